#!/usr/bin/env python3
"""Prints the [power] feed points of the top for sign-off: a point on every M9 strap of a rail that a
bump pad of that rail covers, at the bump's height.

The bumps stand in rows 25 um apart, 50 um apart along a row, each row offset by 25 um from the one
below, the whole pattern centred on the die (x = 12 + 25 (r mod 2) + 50i, y = 12.6 + 25r), with square
pads of 16 um. The rails alternate along every row, and the alternation moves on by one bump every
second row, so each rail has as many bumps as the other and the same pattern shifted by 50 um.
With --centred the pattern's first column moves so that its outer bumps stand equally far from the
die's west and east edges, for a die whose width is not the x16 top's.
"""
import argparse
import re
import sys

PITCH = 50.0
ROW_PITCH = 25.0
PAD = 16.0
ORIGIN = (12.0, 12.6)


def bumps(x_high, y_high, origin_x=ORIGIN[0]):
    """Centre and rail of every bump on the die."""
    found = []
    row = 0
    y = ORIGIN[1]
    while y <= y_high - PAD / 2:
        column = 0
        x = origin_x + (row % 2) * ROW_PITCH
        while x <= x_high - PAD / 2:
            net = "VDD" if (column + (row + 1) // 2) % 2 == 0 else "VSS"
            found.append((net, x, y))
            column += 1
            x += PITCH
        row += 1
        y += ROW_PITCH
    return found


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
    parser.add_argument("--centred", action="store_true")
    arguments = parser.parse_args()
    with open(arguments.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    x_low, y_low, x_high, y_high = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    specials = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)

    print("# feed points on the M9 straps under each bump pad, written by scripts/bump_sources.py")
    print("[power]")
    origin_x = ORIGIN[0]
    if arguments.centred:
        # columns a row pitch apart, half of them in each row, the first a pad and a margin from the edge
        columns = int((x_high - x_low - 2 * ORIGIN[0]) // ROW_PITCH)
        origin_x = x_low + (x_high - x_low - columns * ROW_PITCH) / 2
        print("# bump pattern centred on the die, first column at x = %.3f um" % origin_x)
    placed = bumps(x_high, y_high, origin_x)
    for net in ("VDD", "VSS"):
        net_straps = straps(specials, net, units)
        points = []
        count = 0
        for bump_net, x, y in placed:
            if bump_net != net:
                continue
            covered = [s for s in net_straps if s[1] > x - PAD / 2 and s[0] < x + PAD / 2 and s[2] <= y <= s[3]]
            if not covered:
                raise ValueError("the %s bump at (%.1f, %.1f) covers no strap of its net" % (net, x, y))
            points.extend((round((s[0] + s[1]) / 2, 3), y) for s in covered)
            count += 1
        print("# %s: %d bumps, %d points" % (net, count, len(points)))
        print("sources.%s = [%s]" % (net, ", ".join('["M9", %.3f, %.1f]' % point for point in points)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL %s" % error, file=sys.stderr)
        sys.exit(1)
