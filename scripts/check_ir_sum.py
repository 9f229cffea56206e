#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

SUM_LIMIT_PCT = 3.0
TOP_LIMIT_PCT = 2.5


def figure_value(value):
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or value < 0:
        raise ValueError("figure is not a drop: %r" % value)
    return float(value)


def drops(path):
    """Static drop per supply net in percent, from the report's figures and its ir check."""
    with open(path) as handle:
        report = json.load(handle)
    figures = dict(report.get("figures") or {})
    for check in (report.get("checks") or {}).values():
        figures.update(check.get("figures") or {})
    per_net = {}
    for name, value in figures.items():
        match = re.fullmatch(r"ir_drop_pct_(\w+)", name)
        if match:
            per_net[match.group(1)] = figure_value(value)
    if not per_net and "ir_drop_pct" in figures:
        per_net["worst"] = figure_value(figures["ir_drop_pct"])
    if not per_net:
        raise ValueError("no ir_drop_pct figure in %s" % path)
    return per_net


def own_drops(folder, supply, excluded):
    """Worst static drop per supply net over the top's own instances, in percent, from the top run's
    ir/NET.voltage.csv. Instances whose names start with an excluded prefix (the partitions, whose whole
    current the sign-off run draws at one point of each pin shape) are left out."""
    per_net = {}
    for net, ground in (("VDD", False), ("VSS", True)):
        path = os.path.join(folder, "%s.voltage.csv" % net)
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        worst = None
        counted = 0
        for row in rows:
            if any(row["Instance"].startswith(prefix) for prefix in excluded):
                continue
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            counted += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"])
        if not counted:
            raise ValueError("no instance of the top in %s" % path)
        per_net[net] = 100.0 * worst[0] / supply
        print("%-6s top's own instances: %d, worst %.2f mV at %s" % (net, counted, 1000 * worst[0], worst[1]))
    return per_net


def partition_boxes(def_path, lef_path, master):
    """Outline of each copy of the partition in um, and the width of its M5 supply straps."""
    with open(lef_path) as handle:
        lef = handle.read()
    macro = re.search(r"MACRO %s\b(.*?)END %s\b" % (master, master), lef, re.S).group(1)
    width, height = [float(value) for value in re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", macro).groups()]
    widths = set()
    for pin in ("VDD", "VSS"):
        body = re.search(r"PIN %s\b(.*?)END %s\b" % (pin, pin), macro, re.S).group(1)
        for x0, _, x1, _ in re.findall(r"RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", body):
            widths.add(round(float(x1) - float(x0), 4))
    if len(widths) != 1:
        raise ValueError("supply straps of %s are not of one width: %s" % (master, sorted(widths)))
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)" % master,
                                 text):
        boxes[name] = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if not boxes:
        raise ValueError("no %s in %s" % (master, def_path))
    return boxes, widths.pop()


def strap_resistance(folder, net):
    with open(os.path.join(folder, "%s.tcl" % net)) as handle:
        match = re.search(r'"M5" "([0-9.eE+-]+)"', handle.read())
    if not match:
        raise ValueError("no M5 resistance in the run's %s.tcl" % net)
    return float(match.group(1))


def landing_drops(folder, boxes, strap_width, supply):
    """Drop of the top's grid where its stacks land on the partitions' strap pins, per partition and net.

    The run draws each partition's current at one node of each strap pin, and the drop at those nodes is
    the partition's own voltage in NET.voltage.csv at worst. Current flows along a strap only toward its
    draw node, so a landing stands above that node by the I R of the strap between them, which the run's
    NET.current.csv and the strap's width give exactly. The partition's worst draw node less the smallest
    such strap drop bounds every landing from above, and less the largest bounds the worst from below."""
    results = {}
    for net, ground in (("VDD", False), ("VSS", True)):
        ohms = strap_resistance(folder, net)
        worst = {}
        with open(os.path.join(folder, "%s.voltage.csv" % net)) as handle:
            for row in csv.DictReader(handle):
                if row["Instance"] in boxes:
                    volts = float(row["Voltage"])
                    worst[row["Instance"]] = volts if ground else supply - volts
        if set(worst) != set(boxes):
            raise ValueError("%s.voltage.csv lacks partitions %s" % (net, sorted(set(boxes) - set(worst))))
        links = defaultdict(list)
        landings = set()
        stacks = []
        segments = []
        with open(os.path.join(folder, "%s.current.csv" % net)) as handle:
            reader = csv.reader(handle)
            if next(reader)[:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                                    "Node1 X location", "Node1 Y location", "Current"]:
                raise ValueError("unexpected header in %s.current.csv" % net)
            for row in reader:
                if row[0] != "M5" or row[3] not in ("M5", "M6"):
                    continue
                node0 = (float(row[1]), float(row[2]))
                node1 = (float(row[4]), float(row[5]))
                if row[3] == "M6":
                    landings.add(node0)
                    stacks.append((float(row[6]), node0))
                elif node0[0] == node1[0]:
                    current = float(row[6])
                    drop = current * ohms * abs(node1[1] - node0[1]) / strap_width
                    links[node0].append((node1, drop, current))
                    links[node1].append((node0, drop, current))
                    segments.append((abs(current), node0))
        for name, box in sorted(boxes.items()):
            straps = defaultdict(list)
            for node in links:
                if box[0] <= node[0] <= box[2] and box[1] <= node[1] <= box[3]:
                    straps[node[0]].append(node)
            if not straps:
                raise ValueError("no strap of %s on %s in the current file" % (name, net))
            bounds = []
            drawn = []
            nearest = []
            for x, nodes in sorted(straps.items()):
                nodes.sort(key=lambda node: node[1])
                draws = [node for node in nodes if node not in landings and sum(d for _, d, _ in links[node]) > 0]
                if len(draws) != 1:
                    raise ValueError("%s strap at x %.3f on %s has %d draw nodes" % (name, x, net, len(draws)))
                draw = draws[0]
                drawn.append(sum(current for _, _, current in links[draw]))
                index = nodes.index(draw)
                first = []
                for step in (-1, 1):
                    total = 0.0
                    position = index
                    while 0 <= position + step < len(nodes):
                        nearer, farther = nodes[position], nodes[position + step]
                        total += next(d for other, d, _ in links[nearer] if other == farther)
                        if farther in landings:
                            bounds.append((total, farther))
                            if len(first) < (1 if step < 0 else 2):
                                first.append(total)
                        position += step
                if not first:
                    raise ValueError("%s strap at x %.3f on %s has no landing" % (name, x, net))
                nearest.append(min(first))
            least = min(bounds)
            results[(name, net)] = {
                "draw": worst[name],
                "landing_high": worst[name] - least[0],
                "landing_low": worst[name] - max(nearest),
                "strap_low": min(nearest),
                "strap_high": max(nearest),
                "landings": len(bounds),
                "pin_ma": 1000 * max(drawn),
                "stack_ma": 1000 * max(current for current, node in stacks
                                       if box[0] <= node[0] <= box[2] and box[1] <= node[1] <= box[3]),
                "at": least[1],
                "segment_ma": 1000 * max(current for current, node in segments
                                         if box[0] <= node[0] <= box[2] and box[1] <= node[1] <= box[3]),
            }
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="report.json of the partition's run")
    parser.add_argument("--top", required=True, help="report.json of the top's run")
    parser.add_argument("--top-voltages", help="the top run's ir folder: the top's drop is then read over its own "
                        "instances from NET.voltage.csv, and held to the top's own limit as well")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts, for --top-voltages")
    parser.add_argument("--exclude", action="append", default=[], help="instance prefix left out, for --top-voltages")
    parser.add_argument("--top-def", help="the top's routed DEF: with --top-voltages and --partition-lef, the drop at "
                        "the landings on the partitions' strap pins is held to the top's own limit and, with the "
                        "partition's drop, to the sum")
    parser.add_argument("--partition-lef", help="the partition's LEF, for --top-def")
    parser.add_argument("--partition-master", default="lpbk_quad")
    arguments = parser.parse_args()

    partition = drops(arguments.partition)
    top = drops(arguments.top)
    failed = False
    if arguments.top_voltages:
        top = own_drops(arguments.top_voltages, arguments.supply, arguments.exclude)
        for net in sorted(top):
            if top[net] > TOP_LIMIT_PCT:
                failed = True
                print("FAIL static drop of the top's own instances on %s: %.2f%%, above %.1f%%" % (
                    net, top[net], TOP_LIMIT_PCT))
    if arguments.top_def:
        if not arguments.top_voltages or not arguments.partition_lef:
            raise ValueError("--top-def needs --top-voltages and --partition-lef")
        boxes, width = partition_boxes(arguments.top_def, arguments.partition_lef, arguments.partition_master)
        landings = landing_drops(arguments.top_voltages, boxes, width, arguments.supply)
        for (name, net), figures in sorted(landings.items(), key=lambda item: (item[0][1], item[0][0])):
            percent = 100.0 * figures["landing_high"] / arguments.supply
            print("%-6s %s: draw point %.2f mV (%.2f%%) = top's grid to the landing %.2f to %.2f mV + strap pin "
                  "%.2f to %.2f mV; %d landings, at most %.2f mV (%.2f%%) at %.3f %.3f" % (
                      net, name, 1000 * figures["draw"], 100 * figures["draw"] / arguments.supply,
                      1000 * figures["landing_low"], 1000 * figures["landing_high"], 1000 * figures["strap_low"],
                      1000 * figures["strap_high"], figures["landings"], 1000 * figures["landing_high"], percent,
                      *figures["at"]))
            print("%-6s %s: at most %.2f mA drawn at one strap pin, %.2f mA in one strap segment between nodes "
                  "(%.2f mA/um of width), %.2f mA through one stack (current density is not judged: the kit's "
                  "technology LEF states no limit)" % (net, name, figures["pin_ma"], figures["segment_ma"],
                                                       figures["segment_ma"] / width, figures["stack_ma"]))
            if percent > TOP_LIMIT_PCT:
                failed = True
                print("FAIL static drop of the top's grid at the landings of %s on %s: %.2f%%, above %.1f%%" % (
                    name, net, percent, TOP_LIMIT_PCT))
            top[net] = max(top[net], percent)
    if set(partition) != set(top):
        # one level's worst net against the other's per-net figures still bounds the sum
        partition = {"worst": max(partition.values())}
        top = {"worst": max(top.values())}

    for net in sorted(top):
        total = partition[net] + top[net]
        verdict = "pass" if total <= SUM_LIMIT_PCT else "FAIL"
        failed |= total > SUM_LIMIT_PCT
        print("%-6s partition %.2f%% + top %.2f%% = %.2f%%  %s" % (net, partition[net], top[net], total, verdict))
    if failed:
        print("FAIL static drop of the two levels above %.1f%%" % SUM_LIMIT_PCT)
        return 1
    print("static drop sum passes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print("FAIL cannot read the drop: %s" % error)
        sys.exit(2)
