#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="report.json of the partition's run")
    parser.add_argument("--top", required=True, help="report.json of the top's run")
    parser.add_argument("--top-voltages", help="the top run's ir folder: the top's drop is then read over its own "
                        "instances from NET.voltage.csv, and held to the top's own limit as well")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts, for --top-voltages")
    parser.add_argument("--exclude", action="append", default=[], help="instance prefix left out, for --top-voltages")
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
