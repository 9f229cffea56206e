#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

TARGET_UTILIZATION = 0.52
UTILIZATION_RANGE = (0.47, 0.60)
RING_LIFT_RANGE = (12.0, 18.0)
CHANNEL_RANGE = (10.0, 12.0)
CHAIN_SPREAD = 0.10
LAYER_LIMITS = {"lpbk_quad": ("M5", "M5"), "lpbk_top": ("M7", "M9"), "lpbk_top_x8": ("M7", "M9")}
CHAIN_COUNTS = {"lpbk_quad": 6, "lpbk_top": 4, "lpbk_top_x8": 4}
# partitions and log macros of each top
PARTITION_COUNTS = {"lpbk_top": 4, "lpbk_top_x8": 2}
LOG_COUNTS = {"lpbk_top": 3, "lpbk_top_x8": 2}
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
# side that a fakeram's pin edge faces, by DEF orientation
PIN_EDGE = {"N": "west", "FN": "east", "S": "east", "FS": "west", "W": "south", "FE": "south", "E": "north", "FW": "north"}
# a turned fakeram has its M4 pins along a horizontal edge, off the M4 tracks
UPRIGHT = ("N", "FN", "S", "FS")
BUFFER_PREFIXES = ("BUF", "INV", "CKINV", "HB")
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def passed(message):
    print("ok   " + message)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    units = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(row.group(1)) / units, int(row.group(2)) / units
        count, step = int(row.group(4)), int(row.group(6)) / units
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][name] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        design["pins"][name.group(1)] = {
            "net": net.group(1) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    return design


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_common(design, settings, sizes, level):
    die = design["die"]
    components = design["components"]
    unplaced = [name for name, value in components.items() if value[1] is None]
    if unplaced:
        fail("%d instances unplaced, such as %s" % (len(unplaced), unplaced[0]))
    missing = sorted({value[0] for value in components.values() if value[0] not in sizes})
    if missing:
        raise RuntimeError("no LEF size for " + ", ".join(missing[:5]))

    # layers of the flow and of the supply pins
    signal_top, supply_top = LAYER_LIMITS[level]
    layers = settings.get("signal_layers", "")
    if layers.split("-")[-1] == signal_top:
        passed("signal routing up to %s (%s)" % (signal_top, layers))
    else:
        fail("signal routing set to %s, the level routes up to %s" % (layers or "nothing", signal_top))
    if settings.get("supply_pin_layer") != supply_top:
        fail("supply pins set on %s, expected %s" % (settings.get("supply_pin_layer"), supply_top))
    for net in ("VDD", "VSS"):
        layer = design["pins"].get(net, {}).get("layer")
        if layer != supply_top:
            fail("%s pins on %s, expected %s" % (net, layer, supply_top))
    passed("supply pins on %s" % supply_top)

    # keep-outs around macros and partitions
    halo = float(settings["macro_halo"])
    before = len(failures)
    blocks = [name for name, value in components.items() if value[0] in sizes and sizes[value[0]][0] > 10
              and not value[0].startswith("TAP")]
    for name in blocks:
        box = component_box(design, sizes, name)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            fail("%s lies outside the die" % name)
        keepout = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        height = 0.27
        intruding = [row for row in design["rows"] if overlaps(keepout, (row[0], row[1], row[2], row[1] + height))]
        if intruding:
            fail("%d rows inside the %.1f um keep-out of %s" % (len(intruding), halo, name))
    if len(failures) == before:
        passed("%d macros and partitions inside the die with %.1f um keep-outs" % (len(blocks), halo))
    return blocks


def utilization(design, sizes):
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
    area = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in design["components"].values())
    return area / ((core[2] - core[0]) * (core[3] - core[1])), core


def lane_of_pipe_pin(name):
    match = re.match(r"pipe_[tr]x_(\w+)\[(\d+)\]", name)
    if not match:
        raise RuntimeError("cannot read the lane of " + name)
    width = {"data": 32, "sync_header": 2}.get(match.group(1), 1)
    return int(match.group(2)) // width


def check_outline(design, settings, level):
    """The built outline against the figures frozen in the level's settings."""
    margin = float(settings["core_margin"])
    width = int(settings["core_sites"]) * SITE_WIDTH + 2 * margin
    height = int(settings["core_rows"]) * ROW_HEIGHT + 2 * margin
    die = design["die"]
    if abs(die[2] - die[0] - width) > 0.001 or abs(die[3] - die[1] - height) > 0.001:
        fail("die %.3f x %.3f um, the frozen outline is %.3f x %.3f um" % (die[2] - die[0], die[3] - die[1], width, height))
    else:
        passed("die %.3f x %.3f um as frozen (%d sites, %d rows)" % (width, height, int(settings["core_sites"]),
                                                                   int(settings["core_rows"])))
    if level == "lpbk_quad":
        return
    components = design["components"]
    moved = []
    places = {name: (float(x), float(y), None) for name, x, y in
              re.findall(r"(\S+)\s+\{\s*([-0-9.]+)\s+([-0-9.]+)\s*\}", settings["partition_origins"])}
    for name, x, y, orientation in re.findall(r"(\S+)\s+\{\s*([-0-9.]+)\s+([-0-9.]+)\s+(\w+)\s*\}",
                                              settings["log_places"]):
        places[name] = (float(x), float(y), ORIENTATIONS[orientation])
    expected = PARTITION_COUNTS[level] + LOG_COUNTS[level]
    if len(places) != expected:
        fail("the settings give %d partition and log macro places, expected %d" % (len(places), expected))
    for name, (x, y, orientation) in sorted(places.items()):
        if name not in components:
            moved.append("%s missing" % name)
            continue
        _, built_x, built_y, built_orientation = components[name]
        if abs(built_x - x) > 0.001 or abs(built_y - y) > 0.001 or orientation not in (None, built_orientation):
            moved.append("%s at %.3f %.3f %s, frozen at %.3f %.3f %s" % (name, built_x, built_y, built_orientation,
                                                                      x, y, orientation or ""))
    if moved:
        fail("moved from the frozen outline: %s" % "; ".join(moved))
    else:
        passed("partitions and log macros at their frozen places")


def check_pipe_order(design, pins, level):
    lanes = {}
    for name in pins:
        lanes.setdefault(lane_of_pipe_pin(name), []).append(design["pins"][name]["x"])
    ordered = sorted(lanes)
    for lane, following in zip(ordered, ordered[1:]):
        if max(lanes[lane]) >= min(lanes[following]):
            fail("%s pipe pins of lane %d reach past those of lane %d" % (level, lane, following))
            return lanes
    passed("%d pipe pins south in lane order, %d lanes west to east" % (len(pins), len(lanes)))
    return lanes


def check_quad(design, settings, sizes):
    die = design["die"]
    value, core = utilization(design, sizes)
    if abs(float(settings["utilization"]) - TARGET_UTILIZATION) > 1e-6:
        fail("the flow sizes the core for %s, the target is %.2f" % (settings["utilization"], TARGET_UTILIZATION))
    if UTILIZATION_RANGE[0] <= value <= UTILIZATION_RANGE[1]:
        passed("utilization %.1f%% (target %.0f%%)" % (100 * value, 100 * TARGET_UTILIZATION))
    else:
        fail("utilization %.1f%%, outside %.0f%% to %.0f%%" % (100 * value, 100 * UTILIZATION_RANGE[0], 100 * UTILIZATION_RANGE[1]))

    # rings in their lane columns, pin edge toward the lane logic
    pitch = float(settings["lane_pitch"])
    orient = ORIENTATIONS[settings["ring_orientation"]]
    rings = [name for name, value in design["components"].items() if value[0] == settings["ring_master"]]
    before = len(failures)
    if len(rings) != 4:
        fail("%d rings, expected 4" % len(rings))
    for name in sorted(rings):
        lane = int(re.search(r"u_lane(\d)", name).group(1))
        master, x, y, ring_orient = design["components"][name]
        column = (core[0] + lane * pitch - 0.5, core[0] + (lane + 1) * pitch + 0.5)
        box = component_box(design, sizes, name)
        if ring_orient != orient:
            fail("%s turned %s, expected %s" % (name, ring_orient, orient))
        if not (column[0] <= box[0] and box[2] <= column[1]):
            fail("%s at x %.2f leaves lane column %d (%.1f to %.1f um)" % (name, x, lane, column[0], column[1]))
        lift = y - die[1]
        if not RING_LIFT_RANGE[0] <= lift <= RING_LIFT_RANGE[1]:
            fail("%s lower edge %.2f um above the south edge" % (name, lift))
    if len(failures) == before:
        passed("rings turned %s in lane columns of %.0f um, lower edges %s um up" %
               (settings["ring_orientation"], pitch, ", ".join("%.1f" % (design["components"][n][2] - die[1]) for n in sorted(rings))))

    # pins: pipe south on the vertical pin layer, the rest on the top-facing edge
    edge = settings["top_facing_edge"]
    pipe = [name for name in design["pins"] if name.startswith("pipe_")]
    others = [name for name in design["pins"] if not name.startswith("pipe_") and name not in ("VDD", "VSS")]
    for name in pipe:
        pin = design["pins"][name]
        if abs(pin["y"] - die[1]) > 0.5 or pin["layer"] != settings["pin_layer_south"]:
            fail("%s not on the south edge on %s" % (name, settings["pin_layer_south"]))
            break
    lanes = check_pipe_order(design, pipe, "partition")
    for lane, xs in lanes.items():
        if min(xs) < core[0] + lane * pitch - 0.5 or max(xs) > core[0] + (lane + 1) * pitch + 0.5:
            fail("pipe pins of lane %d leave its column" % lane)
    edge_coordinate = die[2] if edge == "right" else die[0]
    stray = [name for name in others if abs(design["pins"][name]["x"] - edge_coordinate) > 0.5
             or design["pins"][name]["layer"] != settings["pin_layer_side"]]
    if stray:
        fail("%d pins off the %s edge or off %s, such as %s" % (len(stray), edge, settings["pin_layer_side"], stray[0]))
    else:
        passed("%d other pins on the %s edge on %s" % (len(others), edge, settings["pin_layer_side"]))


def check_top(design, settings, sizes, level):
    die = design["die"]
    components = design["components"]
    partitions = settings["partitions"].split()
    if len(partitions) != 2 * PARTITION_COUNTS[level]:
        fail("the settings place %d partitions, %s has %d" % (len(partitions) // 2, level, PARTITION_COUNTS[level]))
    boxes = {}
    for name, orientation in zip(partitions[0::2], partitions[1::2]):
        if name not in components:
            fail("no partition %s" % name)
            continue
        if components[name][3] != ORIENTATIONS[orientation]:
            fail("%s turned %s, expected %s" % (name, components[name][3], orientation))
        boxes[name] = component_box(design, sizes, name)
    names = partitions[0::2]
    if [name for name, _ in sorted(boxes.items(), key=lambda item: item[1][0])] != names:
        fail("partitions not in order %s west to east" % " ".join(names))
    passed("partitions %s west to east, turned %s" % (" ".join(names), " ".join(partitions[1::2])))

    # channels and the south buffer strip
    # The log macros stand in the central region, between the west and the east half of the partitions.
    strip = float(settings["buffer_strip"])
    before = len(failures)
    half = len(names) // 2
    west, east = names[half - 1], names[half]
    for first, second in list(zip(names[:half], names[1:half])) + list(zip(names[half:], names[half + 1:])):
        channel = boxes[second][0] - boxes[first][2]
        if not CHANNEL_RANGE[0] - 0.5 <= channel <= CHANNEL_RANGE[1]:
            fail("channel of %.2f um between %s and %s" % (channel, first, second))
    logs = [name for name, value in components.items() if value[0] == settings["log_master"]]
    log_boxes = [component_box(design, sizes, name) for name in logs]
    west_gap = min(box[0] for box in log_boxes) - boxes[west][2]
    east_gap = boxes[east][0] - max(box[2] for box in log_boxes)
    for gap, side in ((west_gap, west), (east_gap, east)):
        if not CHANNEL_RANGE[0] - 0.5 <= gap <= CHANNEL_RANGE[1]:
            fail("channel of %.2f um between %s and the nearest log macro" % (gap, side))
    if len(failures) == before:
        passed("gaps between partitions %s um, log macros %.2f and %.2f um from the partitions beside them" %
               (", ".join("%.2f" % (boxes[b][0] - boxes[a][2]) for a, b in zip(names, names[1:])), west_gap, east_gap))
    low = min(box[1] for box in boxes.values())
    if low - die[1] < strip - 0.01:
        fail("partitions reach %.2f um above the south edge, into the %.1f um strip" % (low - die[1], strip))
    strip_rows = [row for row in design["rows"] if row[1] + 0.27 <= low]
    if not strip_rows or sum(row[2] - row[0] for row in strip_rows) < 0.5 * (die[2] - die[0]):
        fail("no buffer strip rows below the partitions")
    passed("south strip %.2f um deep with %d rows, partitions clear of it" % (low - die[1], len(strip_rows)))

    # log macros around the row register, pin edges facing it
    count = LOG_COUNTS[level]
    centre = ((max(box[2] for box in log_boxes if box[3] - box[1] > 60) + min(box[0] for box in log_boxes if box[3] - box[1] > 60)) / 2
              if len(log_boxes) == count else None)
    if centre is None:
        fail("%d log macros, expected %d" % (len(logs), count))
    else:
        middle_y = sum(box[3] for box in log_boxes) / count
        for name, box in zip(logs, log_boxes):
            if components[name][3] not in UPRIGHT:
                fail("%s turned %s, log macros must stand upright" % (name, components[name][3]))
            facing = PIN_EDGE[components[name][3]]
            if not box[0] > boxes[west][2] or not box[2] < boxes[east][0]:
                fail("%s outside the central region" % name)
            toward = {"east": centre > box[2] - 0.01, "west": centre < box[0] + 0.01,
                      "north": middle_y > box[3] - 0.01, "south": middle_y < box[1] + 0.01}[facing]
            if not toward:
                fail("%s pin edge faces %s, away from the row register" % (name, facing))
        passed("log macros %s upright with pin edges %s" % (" ".join(sorted(logs)),
               " ".join(PIN_EDGE[components[name][3]] for name in sorted(logs))))

    # pins
    pipe = [name for name in design["pins"] if name.startswith("pipe_")]
    north = [name for name in design["pins"] if not name.startswith("pipe_") and name not in ("VDD", "VSS", "core_clk")]
    for name in pipe + ["core_clk"]:
        if abs(design["pins"][name]["y"] - die[1]) > 0.5:
            fail("%s not on the south edge" % name)
            break
    check_pipe_order(design, pipe, "top")
    stray = [name for name in north if abs(design["pins"][name]["y"] - die[3]) > 0.5
             or not boxes[west][2] < design["pins"][name]["x"] < boxes[east][0]]
    if stray:
        fail("%d ports off the north edge of the central region, such as %s" % (len(stray), stray[0]))
    else:
        passed("%d ring, MBIST, reset and test ports on the north edge of the central region" % len(north))

    # a buffer in the strip on every pipe port
    unbuffered = []
    for name in pipe:
        net = design["pins"][name]["net"]
        cells = [inst for inst, _ in design["nets"].get(net, []) if inst != "PIN"]
        buffered = [inst for inst in cells if components[inst][0].startswith(BUFFER_PREFIXES)
                    and components[inst][2] is not None and components[inst][2] < low]
        if not buffered:
            unbuffered.append(name)
    if unbuffered:
        fail("%d pipe ports without a buffer in the south strip, such as %s" % (len(unbuffered), unbuffered[0]))
    else:
        passed("every pipe port has its buffer in the south strip")


def check_chains(design, settings, level):
    components = design["components"]
    loads = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
                continue
            if pin in ("Y", "QN", "Q"):
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def next_scan_step(net, end_port):
        """Follows buffers from net to the next SI pin or to the chain's scan_out port."""
        frontier = [net]
        for _ in range(8):
            found = []
            following = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin == end_port:
                        found.append(("PIN", pin))
                    elif inst != "PIN" and pin == "SI":
                        found.append((inst, pin))
                    elif inst != "PIN" and components[inst][0].startswith(BUFFER_PREFIXES) and pin == "A":
                        output = net_of.get((inst, "Y"))
                        if output:
                            following.append(output)
            if found:
                return found
            frontier = following
        return []

    flops = {name for name, value in components.items() if value[0].startswith("SDF")}
    count = CHAIN_COUNTS[level]
    if int(settings["scan_chains"]) != count:
        fail("the flow stitches %s chains, the level needs %d" % (settings["scan_chains"], count))
    base = int(settings["scan_port_base"])
    lengths = []
    seen = set()
    sync_patterns = settings.get("sync_first_stages", "").split()
    for chain in range(base, base + count):
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        if start not in design["pins"] or end not in design["pins"]:
            fail("no ports %s and %s" % (start, end))
            continue
        net = design["pins"][start]["net"]
        length = 0
        last = None
        while True:
            steps = next_scan_step(net, end)
            if len(steps) != 1:
                fail("chain %d breaks after %d flops (%d ways on)" % (chain, length, len(steps)))
                break
            inst, pin = steps[0]
            if inst == "PIN":
                break
            if inst in seen:
                fail("chain %d loops at %s" % (chain, inst))
                break
            seen.add(inst)
            length += 1
            last = inst
            net = net_of.get((inst, "QN"))
        lengths.append(length)
        if last and any(fnmatch.fnmatchcase(last.replace("\\", ""), pattern) for pattern in sync_patterns):
            fail("chain %d ends on the synchronizer stage %s" % (chain, last))
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_SPREAD:
            fail("chain lengths %s differ by %.1f%%" % (lengths, 100 * spread))
        else:
            passed("%d chains of %s flops (spread %.1f%%)" % (len(lengths), "/".join(map(str, lengths)), 100 * spread))
    missing = flops - seen
    if missing:
        fail("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))

    # scan enables through a buffer tree from the port
    port_net = design["pins"]["scan_en"]["net"]
    direct = [pin for inst, pin in loads.get(port_net, []) if pin == "SE"]
    if len(direct) > 64:
        fail("scan_en drives %d scan enables unbuffered" % len(direct))
    stray = 0
    for flop in flops:
        net = net_of.get((flop, "SE"))
        for _ in range(64):
            if net == port_net or net is None:
                break
            driver = drivers.get(net)
            if not driver or not components[driver[0]][0].startswith(BUFFER_PREFIXES):
                net = None
                break
            net = net_of.get((driver[0], "A"))
        if net != port_net:
            stray += 1
    if stray:
        fail("%d scan enables not reached from scan_en" % stray)
    else:
        passed("scan_en reaches %d scan enables through buffers" % len(flops))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--partition-lef", action="append", default=[])
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    level = settings.get("design")
    if level not in LAYER_LIMITS:
        raise RuntimeError("settings name no known level: %s" % level)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, name) for name in ("fakeram_256x64.lef", "fakeram7_256x256.lef")]
    sizes = read_lef_sizes(lefs + arguments.partition_lef)
    design = read_def(arguments.def_file)

    print("%s: %s" % (level, arguments.def_file))
    check_outline(design, settings, level)
    check_common(design, settings, sizes, level)
    if level == "lpbk_quad":
        check_quad(design, settings, sizes)
    else:
        check_top(design, settings, sizes, level)
    check_chains(design, settings, level)

    if failures:
        print("%d floorplan checks failed" % len(failures))
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, AttributeError, ValueError, IndexError) as error:
        print("FAIL cannot check: %r" % error)
        sys.exit(2)
