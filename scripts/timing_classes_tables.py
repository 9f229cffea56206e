#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODES = ["func", "mbist", "shift", "capture"]
CORNERS = ["SS", "TT", "FF"]
SIDES = ["setup", "hold"]
CHECKS = [(corner, side) for corner in CORNERS for side in SIDES]

# rows of the budget table in the integration notes, each the worst func path of one class
SUMMARY = [
    ("partition, PIPE inputs", "lpbk_quad", "pipe_in"),
    ("partition, PIPE outputs", "lpbk_quad", "pipe_out"),
    ("partition, top-facing inputs", "lpbk_quad", "other_inputs"),
    ("partition, top-facing outputs", "lpbk_quad", "other_outputs"),
    ("top, registers to partition pins", "lpbk_top", "registers_to_partitions"),
    ("top, partition pins to registers", "lpbk_top", "partitions_to_registers"),
    ("top, PIPE inputs to partition pins", "lpbk_top", "edge_pipe_rx"),
    ("top, partition pins to PIPE outputs", "lpbk_top", "edge_pipe_tx"),
    ("partition, all paths", "lpbk_quad", "all_paths"),
    ("top, all paths", "lpbk_top", "all_paths"),
    ("flat, both levels, all paths", "flat", "all_paths"),
]


def read_summaries(folder, levels, partition_folder=None):
    rows = {}
    for level in levels:
        for mode in MODES:
            for corner in CORNERS:
                level_folder = partition_folder if level == "lpbk_quad" and partition_folder else folder
                path = level_folder / f"{level}.{mode}.{corner}.summary"
                if not path.exists():
                    sys.exit(f"FAIL {path} does not exist")
                for line in path.read_text().splitlines():
                    fields = line.split("\t")
                    if len(fields) != 8:
                        sys.exit(f"FAIL {path}: cannot read '{line}'")
                    _, _, _, side, name, slack, start, end = fields
                    rows.setdefault((level, mode, corner, side), []).append((name, slack, start, end))
                for side in SIDES:
                    if (level, mode, corner, side) not in rows:
                        sys.exit(f"FAIL {path} has no {side} line")
    return rows


def slack_of(rows, level, mode, corner, side, name):
    for row in rows[(level, mode, corner, side)]:
        if row[0] == name:
            return row[1]
    sys.exit(f"FAIL no {level} figure of {name} in {mode}, {side} at {corner}")


def modes_named(group):
    return group[0] if len(group) == 1 else ", ".join(group[:-1]) + " and " + group[-1]


def literal(text):
    return f"``{text}``" if text else ""


def simple_table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


HELD = re.compile(r"^held at ([01]) by case analysis$")


# modes whose tables agree in every cell but the held value share one table
def mode_groups(key_rows):
    def masked(mode):
        return [[HELD.sub("held", cell) for cell in row] for row in key_rows(mode)]

    groups = []
    for mode in MODES:
        for group in groups:
            if masked(group[0]) == masked(mode):
                group.append(mode)
                break
        else:
            groups.append([mode])
    return groups


def merged_rows(key_rows, group):
    rows = [list(row) for row in key_rows(group[0])]
    for index, row in enumerate(rows):
        for column, cell in enumerate(row):
            values = [HELD.match(key_rows(mode)[index][column]) for mode in group]
            if values[0] and len({value.group(1) for value in values}) > 1:
                row[column] = "held by case analysis (" + ", ".join(
                    f"{mode} {value.group(1)}" for value, mode in zip(values, group)) + ")"
    return rows


def overview(rows, levels, title):
    body = []
    for level in levels:
        for corner, side in CHECKS:
            body.append([level, f"{side} at {corner}"] +
                        [slack_of(rows, level, mode, corner, side, "all_paths") for mode in MODES])
    return [title, "~" * len(title), "", simple_table(["Level", "Check"] + MODES, body), ""]


def level_tables(rows, level):
    out = []
    for corner, side in CHECKS:
        def key_rows(mode):
            return [row for row in rows[(level, mode, corner, side)] if not row[0].startswith("edge_")]

        for group in mode_groups(key_rows):
            body = []
            for name, slack, start, end in merged_rows(key_rows, group):
                if slack == "no path":
                    body.append([name, slack, start, ""])
                else:
                    body.append([name, slack, literal(start), literal(end)])
            title = f"{level}, {modes_named(group)}, {side} at {corner}"
            out += [title, "~" * len(title), "", simple_table(["Class", "Slack (ps)", "Startpoint", "Endpoint"], body), ""]
    return out


def flat_tables(rows, top):
    out = []
    for corner, side in CHECKS:
        def key_rows(mode):
            joined = []
            for name, slack, start, end in rows[("flat", mode, corner, side)]:
                if not name.startswith("edge_"):
                    continue
                alone = [slack_of(rows, level, mode, corner, side, name) for level in [top, "lpbk_quad"]]
                joined.append([name[len("edge_"):], slack, *alone,
                               start if slack == "no path" else literal(start), "" if slack == "no path" else literal(end)])
            return joined

        for group in mode_groups(key_rows):
            title = f"{modes_named(group)}, {side} at {corner}"
            header = ["Class", "Flat (ps)", "Top alone", "Partition alone", "Flat startpoint", "Flat endpoint"]
            out += [title, "~" * len(title), "", simple_table(header, key_rows(group[0])), ""]
    return out


def summary_table(rows, top):
    body = []
    for label, level, name in SUMMARY:
        level = top if level == "lpbk_top" else level
        cells = [label]
        for corner in CORNERS:
            figures = []
            for side in SIDES:
                slack = slack_of(rows, level, "func", corner, side, name)
                if slack == "no path":
                    sys.exit(f"FAIL {level} has no {side} path of {name} in func at {corner}")
                figures.append(f"{float(slack):.1f}")
            cells.append(" / ".join(figures))
        body.append(cells)
    return [simple_table(["Slack, setup / hold (ps)"] + CORNERS, body)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--partition", type=pathlib.Path, help="the partition's summaries, if not in the folder")
    parser.add_argument("--top", default="lpbk_top", help="the top level's name in the summaries")
    output = parser.add_mutually_exclusive_group()
    output.add_argument("--flat", action="store_true", help="the flat classes beside each level's own")
    output.add_argument("--summary", action="store_true", help="the budget rows of the integration notes, func")
    args = parser.parse_args()
    if args.flat or args.summary:
        rows = read_summaries(args.folder, ["flat", args.top, "lpbk_quad"], args.partition)
        if args.flat:
            lines = overview(rows, ["flat"], "Worst slack of the flat design") + flat_tables(rows, args.top)
        else:
            lines = summary_table(rows, args.top)
    else:
        rows = read_summaries(args.folder, ["lpbk_quad", args.top], args.partition)
        lines = overview(rows, ["lpbk_quad", args.top], "Worst slack of each level")
        lines += level_tables(rows, "lpbk_quad") + level_tables(rows, args.top)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
