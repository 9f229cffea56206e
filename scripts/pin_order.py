#!/usr/bin/env python3
"""Writes a level's pin order from its DEF: one row a pin, grouped by die edge, in order along it."""
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("-o", dest="output", required=True)
    arguments = parser.parse_args()
    with open(arguments.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    x0, y0, x1, y1 = [int(v) for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        print("FAIL no PINS section in %s" % arguments.def_file)
        return 1
    rows = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1].replace("\\", "")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not (direction and layer and place):
            print("FAIL pin %s has no direction, layer or place" % name)
            return 1
        x, y = int(place.group(1)), int(place.group(2))
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = x if edge in ("north", "south") else y
        rows.append((edge, along, name, direction.group(1), layer.group(1), x / units, y / units))
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "index", "pin", "direction", "layer", "x_um", "y_um"])
        index = {}
        for edge, _, name, direction, layer, x, y in rows:
            index[edge] = index.get(edge, -1) + 1
            writer.writerow([edge, index[edge], name, direction, layer, "%.3f" % x, "%.3f" % y])
    print("%d pins written to %s" % (len(rows), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
