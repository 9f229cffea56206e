#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PREFIX = "eco_spare_c"


def read_macros(paths):
    """Size of each macro, and the direction of each of its signal pins."""
    sizes = {}
    pins = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and pin:
                    pins[macro][pin] = words[1]
                elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                    del pins[macro][pin]
                elif words[:1] == ["END"] and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, pins


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        raise ValueError("COMPONENTS declares %s cells and holds %d" % (section.group(1), len(statements)))
    cells = []
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement, re.S)
        if not match:
            raise ValueError("unplaced or unparsed component: %s" % statement[:80])
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, "FIXED" in statement))
    return cells


def read_connections(path, prefix):
    """Nets that reach a cell named with the prefix, each with all of its (cell, pin) connections."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("no NETS section in %s" % path)
    nets = {}
    count = 0
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        count += 1
        if prefix not in statement:
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = head.split()[1].replace("\\", "")
        pins = [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if any(cell.startswith(prefix) for cell, _ in pins):
            nets[name] = pins
    if count != int(section.group(1)):
        raise ValueError("NETS declares %s nets and holds %d" % (section.group(1), count))
    return nets


def taken_spares(cells, pins, nets):
    """Spares that a change has taken, read from the netlist, and what is wrong with the others.

    A tie-low cell drives its cluster's tie net from the start, so it counts as taken only when that
    net reaches a cell other than a spare. Any other spare counts as taken when an output drives a net."""
    on = collections.defaultdict(dict)
    for net, connections in nets.items():
        for cell, pin in connections:
            on[cell][pin] = net
    masters = {name: master for name, master, *_ in cells}
    taken = set()
    problems = []
    for name, master, *_ in cells:
        if not name.startswith(PREFIX):
            continue
        directions = pins.get(master)
        if not directions:
            raise ValueError("no LEF pins for %s" % master)
        driven = [on[name][pin] for pin, direction in directions.items()
                  if direction == "OUTPUT" and pin in on[name]]
        if master.startswith("TIELO"):
            if any(cell == "PIN" or not cell.startswith(PREFIX) for net in driven for cell, _ in nets[net]):
                taken.add(name)
            continue
        if driven:
            taken.add(name)
        for pin in [pin for pin, direction in directions.items() if direction == "INPUT"]:
            if pin not in on[name]:
                problems.append("%s/%s is open" % (name, pin))
            elif not driven and not any(masters.get(cell, "").startswith("TIELO") and cell.startswith(PREFIX)
                                        for cell, _ in nets[on[name][pin]]):
                problems.append("%s/%s is on %s, which no spare tie drives, but %s drives nothing"
                                % (name, pin, on[name][pin], name))
    return taken, problems


def read_taken_report(path):
    """Spares that a change's report names as taken, from its lines 'take CELL -> NET'."""
    named = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["take"]:
                if len(words) < 4 or words[2] != "->":
                    raise ValueError("%s: line not understood: %s" % (path, line.strip()))
                named.add(words[1])
    if not named:
        raise ValueError("%s names no spare taken" % path)
    return named


def print_change(arguments, cells, clusters, taken):
    """Each cluster's cells taken by the change and those left, and by kind in the clusters it took from."""
    members = collections.OrderedDict((cluster, []) for cluster in clusters)
    for name, master, *_ in cells:
        if name.startswith(PREFIX):
            members[name[:len(PREFIX) + 2]].append((name, master.split("_")[0]))
    print(arguments.title)
    print("-" * len(arguments.title))
    print()
    print(".. table generated by scripts/spare_clusters.py from %s" % arguments.def_file)
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Cluster")
    print("     - Cells")
    print("     - Taken by %s" % arguments.change)
    print("     - Left")
    print("     - Flip-flops, clock gates, ties left")
    touched = []
    for cluster, cluster_cells in members.items():
        names = sorted((name[len(cluster) + 1:] for name, _ in cluster_cells if name in taken), key=natural)
        left = [kind for name, kind in cluster_cells if name not in taken]
        if names:
            touched.append(cluster)
        print("   * - %s" % cluster.replace(PREFIX, "c"))
        print("     - %d" % len(cluster_cells))
        print("     - %s" % (", ".join(names) if names else "none"))
        print("     - %d" % len(left))
        print("     - %d, %d, %d" % tuple(sum(kind.startswith(start) for kind in left) for start in ("SDF", "ICG", "TIE")))
    print()
    total = sum(len(cluster_cells) for cluster_cells in members.values())
    print("%s took %d of the %s spare cells, from %d of the %d clusters, and %s are left."
          % (arguments.change, len(taken), "{:,}".format(total), len(touched), len(members),
             "{:,}".format(total - len(taken))))
    if not touched:
        return

    # by kind, in the clusters that lost cells
    print()
    print("Cells of each kind left in the clusters that %s took from, of those placed:" % arguments.change)
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Cell")
    for cluster in touched:
        print("     - %s" % cluster.replace(PREFIX, "c"))
    kinds = sorted({kind for cluster in touched for _, kind in members[cluster]}, key=str.lower)
    for kind in kinds:
        print("   * - %s" % kind)
        for cluster in touched:
            placed = [name for name, other in members[cluster] if other == kind]
            left = sum(name not in taken for name in placed)
            print("     - %s" % ("%d of %d" % (left, len(placed)) if placed else "not placed"))


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--unit", action="append", default=[],
                        help="NAME=REGEX of the unit's cells, or NAME=REGEX@Y for those below Y um")
    parser.add_argument("--title", required=True)
    parser.add_argument("--change", help="name of a change on the spares: tabulate what it took and what is left")
    parser.add_argument("--taken", help="the change's report, whose 'take' lines must name the spares taken")
    arguments = parser.parse_args()

    sizes, pins = read_macros(arguments.lef)
    cells = read_components(arguments.def_file)
    clusters = collections.OrderedDict()
    standard_area = 0.0
    standard_cells = 0
    failures = []
    taken = set()
    if arguments.change:
        taken, failures = taken_spares(cells, pins, read_connections(arguments.def_file, PREFIX))
    for name, master, x, y, fixed in cells:
        if master not in sizes:
            raise ValueError("no LEF size for %s" % master)
        width, height = sizes[master]
        if not master.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram", "lpbk_")):
            standard_area += width * height
            standard_cells += 1
        if name.startswith(PREFIX):
            cluster = name[:len(PREFIX) + 2]
            clusters.setdefault(cluster, []).append((master, x, y, width, height))
            if not fixed:
                taken_by = "taken by %s but " % arguments.change if name in taken else ""
                failures.append("%s is %snot fixed" % (name, taken_by))
    if not clusters:
        raise ValueError("no cell named %s* in %s" % (PREFIX, arguments.def_file))

    if arguments.change:
        if arguments.taken:
            named = read_taken_report(arguments.taken)
            for name in sorted(named - taken):
                failures.append("%s names %s taken, but it drives no net" % (arguments.taken, name))
            for name in sorted(taken - named):
                failures.append("%s drives a net, but %s does not name it taken" % (name, arguments.taken))
        print_change(arguments, cells, clusters, taken)
        for failure in failures:
            print("FAIL " + failure, file=sys.stderr)
        return 1 if failures else 0

    # clusters
    print(arguments.title)
    print("-" * len(arguments.title))
    print()
    print(".. table generated by scripts/spare_clusters.py from %s" % arguments.def_file)
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Cluster")
    print("     - Box (um)")
    print("     - Cells")
    print("     - Area (um2)")
    print("     - Flavour")
    print("     - Flip-flops, clock gates, ties")
    spare_area = 0.0
    spare_cells = 0
    centres = {}
    for cluster, members in clusters.items():
        left = min(x for _, x, _, _, _ in members)
        bottom = min(y for _, _, y, _, _ in members)
        right = max(x + w for _, x, _, w, _ in members)
        top = max(y + h for _, _, y, _, h in members)
        area = sum(w * h for _, _, _, w, h in members)
        flavours = {master.rsplit("_", 1)[1] for master, *_ in members}
        flops = sum(1 for master, *_ in members if master.startswith("SDF"))
        gates = sum(1 for master, *_ in members if master.startswith("ICG"))
        ties = sum(1 for master, *_ in members if master.startswith("TIE"))
        spare_area += area
        spare_cells += len(members)
        centres[cluster] = ((left + right) / 2, (bottom + top) / 2)
        print("   * - %s" % cluster.replace(PREFIX, "c"))
        print("     - %.2f %.2f %.2f %.2f" % (left, bottom, right, top))
        print("     - %d" % len(members))
        print("     - %.2f" % area)
        print("     - %s" % " ".join(sorted(flavours)))
        print("     - %d, %d, %d" % (flops, gates, ties))
    print()
    print("%d clusters, %d spare cells of %d standard cells (%.2f%%), %.1f um2 of %.1f um2 of standard-cell area (%.2f%%)."
          % (len(clusters), spare_cells, standard_cells, 100.0 * spare_cells / standard_cells,
             spare_area, standard_area, 100.0 * spare_area / standard_area))

    # each unit's reach to the nearest two clusters, from its cells' corners
    if arguments.unit:
        print()
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Unit")
        print("     - Cells")
        print("     - Farthest cell to its nearest cluster (um)")
        print("     - Farthest cell to its second nearest (um)")
        for entry in arguments.unit:
            unit, _, pattern = entry.partition("=")
            pattern, _, below = pattern.partition("@")
            below = float(below) if below else float("inf")
            matcher = re.compile(pattern)
            members = [(x, y) for name, master, x, y, _ in cells
                       if matcher.search(name) and not name.startswith(PREFIX) and y < below]
            if not members:
                failures.append("unit %s has no cell matching %s" % (unit, pattern))
                continue
            first = second = 0.0
            for x, y in members:
                reach = sorted(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
                first = max(first, reach[0])
                second = max(second, reach[1] if len(reach) > 1 else reach[0])
            print("   * - %s" % unit)
            print("     - %d" % len(members))
            print("     - %.1f" % first)
            print("     - %.1f" % second)
        print()
        print("Reach is the Manhattan distance from a cell's corner to a cluster box's centre.")
    for failure in failures:
        print("FAIL " + failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, AttributeError, ValueError, IndexError, KeyError) as error:
        print("FAIL cannot tabulate spare clusters: %r" % error, file=sys.stderr)
        sys.exit(2)
