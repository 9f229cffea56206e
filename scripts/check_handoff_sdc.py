#!/usr/bin/env python3
"""Hold the hand-off constraints to sign-off: each reads alone, and its read-back slack equals sign-off's."""

import argparse
import json
import os
import re
import sys

# Anything that reaches outside the file, or a helper's call, is refused.
FORBIDDEN = [
    (re.compile(r"^\s*(source|read_sdc|include)\b"), "sources another file"),
    (re.compile(r"at_mean_arrival|mean_clock_arrival"), "calls the sign-off helper"),
    (re.compile(r"/opt/|\$::env|\$env\("), "names a path or variable outside the hand-off"),
    (re.compile(r"-reference_pin"), "keeps a reference pin"),
]


def lint(path):
    problems = []
    if not os.path.isfile(path):
        return [f"{path} does not exist"]
    clocks = 0
    delays = 0
    for number, line in enumerate(open(path), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, reason in FORBIDDEN:
            if pattern.search(line):
                problems.append(f"{path}:{number} {reason}: {line.strip()}")
        clocks += line.startswith("create_clock")
        delays += line.startswith(("set_input_delay", "set_output_delay"))
    if not clocks or not delays:
        problems.append(f"{path} has {clocks} clocks and {delays} port delays")
    return problems


def port_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"{path}: line not understood: {line.strip()}")
        slacks[words[0]] = (float(words[1]), float(words[2]))
    if not slacks:
        raise ValueError(f"{path} holds no port")
    return slacks


def compare_ports(reference_path, readback_path):
    """Largest change of setup and hold slack at a port, where both are finite."""
    reference = port_slacks(reference_path)
    readback = port_slacks(readback_path)
    if set(reference) != set(readback):
        raise ValueError(f"{reference_path} and {readback_path} hold different ports")
    found = []
    for index, check in enumerate(("setup", "hold")):
        changes = [(readback[port][index] - reference[port][index], port) for port in reference
                   if abs(reference[port][index]) < 1e20 and abs(readback[port][index]) < 1e20]
        worst = max(changes, key=lambda change: abs(change[0])) if changes else (0.0, "-")
        found.append((check, worst[0], worst[1], len(changes)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=JSON",
                        help="sign-off report of a level")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--readback", nargs="+", required=True, help="logs of the read-back sessions")
    parser.add_argument("--sdc", nargs="*", default=[], help="hand-off constraint files")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--ports", nargs=2, action="append", default=[], metavar=("REFERENCE", "READBACK"),
                        help="slack at each port under the committed and under the hand-off constraints")
    args = parser.parse_args()

    failures = []
    for path in args.sdc:
        failures += lint(path)

    figures = {}
    for entry in args.report:
        level, _, path = entry.partition("=")
        if not os.path.isfile(path):
            failures.append(f"no sign-off report of {level} at {path}")
            continue
        report = json.load(open(path))
        if "figures" not in report:
            failures.append(f"no figures in {path}")
            continue
        figures[level] = report["figures"]
        print(f"{level}: sign-off run {report.get('name', 'unnamed')} in {os.path.dirname(path) or '.'}")
    if not args.report:
        failures.append("no sign-off report given")

    readback = {}
    for path in args.readback:
        found = [line.split() for line in open(path) if line.startswith("readback ")]
        if len(found) != 1 or len(found[0]) != 8:
            failures.append(f"{path} holds {len(found)} read-back lines, not one")
            continue
        _, level, mode, corner, _, setup, _, hold = found[0]
        readback[(level, mode, corner)] = {"setup": float(setup), "hold": float(hold)}

    print(f"{'level':10} {'mode':8} {'corner':6} {'check':6} {'sign-off':>10} {'read-back':>10} {'difference':>10}")
    for level in figures:
        for mode in args.modes:
            for corner in args.corners:
                if (level, mode, corner) not in readback:
                    failures.append(f"no read-back of {level} {mode} {corner}")
                    continue
                for check in ("setup", "hold"):
                    name = f"{check}_slack_{mode}_{corner}_ns"
                    if not isinstance(figures[level].get(name), (int, float)):
                        failures.append(f"no figure {name} of {level}")
                        continue
                    signoff = figures[level][name] * 1000.0
                    measured = readback[(level, mode, corner)][check]
                    difference = measured - signoff
                    print(f"{level:10} {mode:8} {corner:6} {check:6} {signoff:10.3f} {measured:10.3f} {difference:+10.3f}")
                    if abs(difference) > args.tolerance:
                        failures.append(f"{level} {mode} {corner} {check} slack differs from sign-off by "
                                        f"{difference:+.3f} ps, more than {args.tolerance} ps")

    # Port paths are listed, not judged: a delay counted from a reference register earns clock
    # reconvergence credit that a plain number can't carry.
    for reference, readback_path in args.ports:
        try:
            for check, change, port, count in compare_ports(reference, readback_path):
                print(f"ports {os.path.basename(readback_path)} {check}: largest change {change:+.3f} ps at {port} "
                      f"({count} ports timed)")
        except (OSError, ValueError) as problem:
            failures.append(str(problem))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"HANDOFF SDC PASS: {len(args.sdc)} constraint files, {len(readback)} read-backs within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
