#!/usr/bin/env python3
import argparse
import json
import re
import sys


def hold_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = dict(report.get("figures") or {})
    found = {}
    for name, value in figures.items():
        match = re.fullmatch(r"hold_slack_(\w+)_(SS|TT|FF)_ns", name)
        if match:
            if isinstance(value, dict):
                value = value.get("value")
            if not isinstance(value, (int, float)) or isinstance(value, bool):
                raise ValueError("%s is not a slack: %r" % (name, value))
            found[(match.group(1), match.group(2))] = 1000.0 * value
    if not found:
        raise ValueError("no hold_slack_MODE_CORNER_ns figure in %s" % path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a level's sign-off run")
    parser.add_argument("--margin-ps", type=float, required=True)
    parser.add_argument("--corners", default="SS,FF", help="corners that must be present")
    arguments = parser.parse_args()

    figures = hold_figures(arguments.report)
    failed = False
    for corner in arguments.corners.split(","):
        if not any(key[1] == corner for key in figures):
            failed = True
            print("FAIL no hold figure at %s in %s" % (corner, arguments.report))
    for (mode, corner), slack in sorted(figures.items()):
        verdict = "ok  " if slack >= arguments.margin_ps else "FAIL"
        failed |= slack < arguments.margin_ps
        print("%s hold %-8s %s %+.1f ps (margin %.1f ps)" % (verdict, mode, corner, slack, arguments.margin_ps))
    if failed:
        print("FAIL hold slack below the level's margin of %.1f ps" % arguments.margin_ps)
        return 1
    print("hold margin held in %d modes and corners" % len(figures))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL cannot read the hold slack: %s" % error)
        sys.exit(2)
