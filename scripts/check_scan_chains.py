#!/usr/bin/env python3
import argparse
import re
import sys

SPREAD_LIMIT = 0.10
SYNC_FIRST_STAGE = re.compile(r"_sync\.stage\[0\]")
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    masters = {}
    for statement in section("COMPONENTS"):
        words = statement.split()
        masters[words[1].replace("\\", "")] = words[2]

    pins = {}
    for statement in section("PINS"):
        name = statement.split()[1].replace("\\", "")
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {
            "net": net.group(1).replace("\\", "") if net else None,
            "xy": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }

    connections = {}
    for statement in section("NETS"):
        net = statement.split()[1].replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            connections.setdefault(net, []).append((inst.replace("\\", ""), pin.replace("\\", "")))
    return die, masters, pins, connections


def port_range(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="the level's own chains by port number, such as 0-5")
    parser.add_argument("--through", help="chains that pass through the partitions, such as 0-23")
    parser.add_argument("--ports-per-partition", type=int, default=6)
    parser.add_argument("--edge", required=True, choices=["left", "right", "top", "bottom"])
    parser.add_argument("--spare-prefix", help="spare flops, which stay off the chains, such as eco_spare_")
    arguments = parser.parse_args()

    die, masters, pins, connections = read_def(arguments.def_file)
    net_of = {}
    for net, members in connections.items():
        for member in members:
            net_of[member] = net
    failures = []

    def follow(net, end_port):
        """Steps from a net over buffers to the next scan input, block pin or the end port."""
        frontier = [net]
        for _ in range(16):
            found = []
            following = []
            for current in frontier:
                for inst, pin in connections.get(current, []):
                    if inst == "PIN":
                        if pin == end_port:
                            found.append(("PIN", pin))
                        continue
                    master = masters.get(inst, "")
                    if pin == "SI":
                        found.append((inst, "SI"))
                    elif master.startswith(PASS_THROUGH) and pin == "A" and (inst, "Y") in net_of:
                        following.append(net_of[(inst, "Y")])
                    elif pin.startswith("scan_in[") and "_ASAP7_" not in master:
                        found.append((inst, pin))
            if found:
                return found
            frontier = following
        return []

    def trace(port):
        start = pins.get("scan_in[%d]" % port)
        end = "scan_out[%d]" % port
        if not start or not start["net"] or end not in pins:
            failures.append("chain %d has no connected scan_in and scan_out ports" % port)
            return None
        net = start["net"]
        flops = []
        blocks = []
        while True:
            steps = follow(net, end)
            if len(steps) != 1:
                failures.append("chain %d breaks after %d flops (%d ways on)" % (port, len(flops), len(steps)))
                return None
            inst, pin = steps[0]
            if inst == "PIN":
                return flops, blocks
            if pin == "SI":
                if inst in flops:
                    failures.append("chain %d loops at %s" % (port, inst))
                    return None
                flops.append(inst)
                net = net_of.get((inst, "QN"))
            else:
                blocks.append((inst, pin))
                net = net_of.get((inst, pin.replace("scan_in", "scan_out")))

    # own chains
    lengths = {}
    on_chains = set()
    for port in port_range(arguments.chains):
        result = trace(port)
        if result is None:
            continue
        flops, blocks = result
        if blocks:
            failures.append("chain %d of the level passes through %s" % (port, blocks[0][0]))
        if not flops:
            failures.append("chain %d holds no flops" % port)
            continue
        lengths[port] = len(flops)
        on_chains.update(flops)
        if SYNC_FIRST_STAGE.search(flops[-1]):
            failures.append("chain %d ends on the synchronizer stage %s" % (port, flops[-1]))
        print("chain %d: %d flops, %s to %s" % (port, len(flops), flops[0], flops[-1]))
    if lengths:
        spread = (max(lengths.values()) - min(lengths.values())) / max(lengths.values())
        print("own chains: %d, lengths %d to %d, spread %.1f%%" % (
            len(lengths), min(lengths.values()), max(lengths.values()), 100 * spread))
        if spread > SPREAD_LIMIT:
            failures.append("chain lengths differ by %.1f%%, more than %.0f%%" % (100 * spread, 100 * SPREAD_LIMIT))

    # every scan flop on a chain but the spares, which are on none
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    spares = {name for name in scan_flops if arguments.spare_prefix and name.startswith(arguments.spare_prefix)}
    if spares & on_chains:
        stitched = sorted(spares & on_chains)
        failures.append("%d spare flops on a chain, such as %s" % (len(stitched), stitched[0]))
    if spares:
        print("spare flops off the chains: %d" % len(spares - on_chains))
    if scan_flops - on_chains - spares:
        missing = sorted(scan_flops - on_chains - spares)
        failures.append("%d scan flops on no chain, such as %s" % (len(missing), missing[0]))

    # chains through the partitions
    if arguments.through:
        for port in port_range(arguments.through):
            result = trace(port)
            if result is None:
                continue
            flops, blocks = result
            partition = port // arguments.ports_per_partition
            expected = ("u_quad%d" % partition, "scan_in[%d]" % (port % arguments.ports_per_partition))
            if len(blocks) != 1 or not blocks[0][0].endswith(expected[0]) or blocks[0][1] != expected[1]:
                failures.append("chain %d passes %s, expected %s/%s" % (port, blocks or "no partition", *expected))
            else:
                print("chain %d: through %s/%s with %d top flops" % (port, *blocks[0], len(flops)))

    # scan ports on the named edge
    x_low, y_low, x_high, y_high = die
    coordinate = {"left": (0, x_low), "right": (0, x_high), "bottom": (1, y_low), "top": (1, y_high)}[arguments.edge]
    ports = port_range(arguments.chains) + (port_range(arguments.through) if arguments.through else [])
    for port in ports:
        for name in ("scan_in[%d]" % port, "scan_out[%d]" % port):
            place = pins.get(name, {}).get("xy")
            if place is None or abs(place[coordinate[0]] - coordinate[1]) > 1.0:
                failures.append("%s is not placed on the %s edge (%s)" % (name, arguments.edge, place))

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("scan chains pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, AttributeError, ValueError, IndexError, KeyError, TypeError) as error:
        print("FAIL cannot check scan chains: %r" % error)
        sys.exit(2)
