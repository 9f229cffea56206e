#!/usr/bin/env python3
"""Prints the [power] feed points of the top for sign-off: a point on every M9 strap of a rail that a
bump pad of that rail covers, at the bump's height.

Each rail's bumps lie on a 50 um grid, the two grids offset by half a pitch each way and the whole
pattern centred on the die (VDD at x = 12 + 50i, y = 12.6 + 50j; VSS at x = 37 + 50i, y = 37.6 + 50j),
with square pads of 16 um.
"""
import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
ORIGINS = {"VDD": (12.0, 12.6), "VSS": (37.0, 37.6)}


def straps(text, net, units):
    """x-range and y-range of each vertical M9 stripe of a special net."""
    match = re.search(r"^\s*-\s+%s\s.*?;\s*$" % net, text, re.S | re.M)
    if not match:
        raise ValueError("no special net %s" % net)
    found = []
    for width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
            match.group(0)):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 != x1:
            continue
        half = int(width) / 2
        found.append(((int(x0) - half) / units, (int(x0) + half) / units,
                      min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    if not found:
        raise ValueError("no vertical M9 stripe on %s" % net)
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()
    with open(arguments.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    x_low, y_low, x_high, y_high = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    specials = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)

    print("# feed points on the M9 straps under each bump pad, written by scripts/bump_sources.py")
    print("[power]")
    for net, (x_origin, y_origin) in ORIGINS.items():
        net_straps = straps(specials, net, units)
        points = []
        bumps = 0
        y = y_origin
        while y <= y_high - PAD / 2:
            x = x_origin
            while x <= x_high - PAD / 2:
                covered = [s for s in net_straps if s[1] > x - PAD / 2 and s[0] < x + PAD / 2 and s[2] <= y <= s[3]]
                if not covered:
                    raise ValueError("the %s bump at (%.1f, %.1f) covers no strap of its net" % (net, x, y))
                points.extend((round((s[0] + s[1]) / 2, 3), y) for s in covered)
                bumps += 1
                x += PITCH
            y += PITCH
        print("# %s: %d bumps, %d points" % (net, bumps, len(points)))
        print("sources.%s = [%s]" % (net, ", ".join('["M9", %.3f, %.1f]' % point for point in points)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL %s" % error, file=sys.stderr)
        sys.exit(1)
