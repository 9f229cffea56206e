#!/usr/bin/env python3
"""Compare a clock-to-output arc of a Liberty view with the routed level's arrival at the port."""

import argparse
import re
import sys


def groups(text, kind):
    """(name, body) of each group of this kind, at any depth."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        depth = 1
        at = match.end()
        while depth:
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        yield match.group(1), text[match.end():at - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def interpolate(axis, values, point):
    if point <= axis[0]:
        low = 0
    elif point >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index in range(len(axis) - 1) if axis[index] <= point)
    share = (point - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + share * (values[low + 1] - values[low])


def table_value(templates, name, body, transition, load):
    variables, axes = templates[name]
    if "values" not in body:
        raise ValueError(f"table without values in template {name}")
    values = numbers(body[body.index("values"):])
    point = {"input_net_transition": transition, "total_output_net_capacitance": load}
    if len(axes) == 1:
        return interpolate(axes[0], values, point[variables[0]])
    rows = [values[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]
    across = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], across, point[variables[0]])


def arcs(path, port, clock, transition, load):
    text = open(path).read()
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        axes = [numbers(axis) for axis in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
        templates[name] = (variables, axes)
    found = {}
    for name, body in groups(text, "pin"):
        if name != port:
            continue
        for _, timing in groups(body, "timing"):
            if f'related_pin : "{clock}"' not in timing or "rising_edge" not in timing:
                continue
            side = "min" if "sdf_cond" in timing else "max"
            for edge in ("rise", "fall"):
                for template, table in groups(timing, f"cell_{edge}"):
                    found[(side, edge)] = table_value(templates, template, table, transition, load)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--timing", required=True, help="log with the routed level's arc lines")
    parser.add_argument("--port", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--load", type=float, required=True, help="load of the constraints, fF")
    parser.add_argument("--early", type=float, required=True, help="early derate of the constraints")
    parser.add_argument("--late", type=float, required=True, help="late derate of the constraints")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    view = arcs(args.lib, args.port, args.clock, 0.0, args.load)
    routed = {}
    for line in open(args.timing):
        words = line.split()
        if len(words) == 7 and words[0] == "arc" and words[3] == args.port:
            routed[(words[4], words[5])] = float(words[6])
    status = 0
    for side in ("max", "min"):
        derate = args.late if side == "max" else args.early
        for edge in ("rise", "fall"):
            if (side, edge) not in view or (side, edge) not in routed:
                print(f"FAIL {args.label}: no {side} {edge} arc of {args.port} in both {args.lib} and {args.timing}")
                status = 1
                continue
            scaled = view[(side, edge)] * derate
            print(f"{args.label} {args.port} {side} {edge}: view {view[(side, edge)]:.2f} ps, derated {scaled:.2f} ps, "
                  f"routed {routed[(side, edge)]:.2f} ps, difference {scaled - routed[(side, edge)]:+.2f} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
