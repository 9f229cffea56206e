#!/usr/bin/env python3
"""Copy Liberty files with the when condition taken off each clock gate's clock-to-output arc.

The kit's integrated clock gates make their CLK to GCLK arc conditional on ENA or SE. A timer
that holds SE or ENA by case analysis then passes no clock edge through the gate, and leaves
every register behind it untimed. The copies are for run-time use only.
"""

import argparse
import gzip
import os
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")


def enabling(line):
    """True for the condition of the arc that passes the clock, which holds whenever ENA or SE is 1."""
    condition = line.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    if not re.fullmatch(r"[\sA-Za-z()]*", expression):
        raise ValueError(f"condition not understood: {condition}")
    return all(eval(expression, {}, {"ENA": ena, "SE": se}) for ena, se in ((1, 0), (0, 1), (1, 1)))


def convert(lines):
    stack = []
    gate_cell = False
    gate_pin = False
    removed = 0
    kept = []
    for line in lines:
        opens = line.count("{")
        match = GROUP.match(line)
        if match:
            kind = match.group(1)
            if kind == "cell":
                gate_cell = False
            elif kind == "pin":
                gate_pin = False
            stack.append(kind)
            opens -= 1
        stack.extend(["other"] * opens)

        stripped = line.strip()
        if stripped.startswith("clock_gating_integrated_cell"):
            gate_cell = True
        elif stripped.startswith("clock_gate_out_pin") and "true" in stripped:
            gate_pin = True
        elif (stripped.startswith("when") and gate_cell and gate_pin and stack[-2:] == ["pin", "timing"]
              and enabling(stripped)):
            removed += 1
            continue
        kept.append(line)

        for _ in range(line.count("}")):
            if not stack:
                raise ValueError(f"unbalanced braces at: {stripped}")
            stack.pop()
    if stack:
        raise ValueError("unbalanced braces at the end")
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("-o", "--output-dir", required=True)
    args = parser.parse_args()

    os.makedirs(args.output_dir, exist_ok=True)
    for path in args.libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            lines = source.readlines()
        kept, removed = convert(lines)
        if removed == 0:
            print(f"FAIL no clock gate arc with a condition in {path}")
            return 1
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        with open(os.path.join(args.output_dir, name), "w") as target:
            target.writelines(kept)
        print(f"{name}: {removed} conditions removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
