#!/usr/bin/env python3
"""Compare the total capacitance and resistance of each net in two SPEF files."""

import argparse
import statistics
import sys


def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if key == "*PORTS":
                section = None
                continue
            if key == "*D_NET":
                section = None
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]), 0.0, 0]
                continue
            if key in ("*CONN", "*CAP"):
                section = key
                continue
            if key == "*RES":
                section = "res"
                continue
            if key == "*END":
                section = None
                net = None
                continue
            if section == "map" and len(words) == 2:
                names[key] = words[1]
            elif section == "res" and net is not None:
                nets[net][1] += float(words[3])
                nets[net][2] += 1
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--nets", nargs="*", default=[], help="nets to list one by one")
    args = parser.parse_args()

    first = read_spef(args.first)
    second = read_spef(args.second)
    common = sorted(set(first) & set(second))
    if not common:
        print("FAIL no net in common")
        return 1

    print(f"nets: {len(first)} in {args.first}, {len(second)} in {args.second}, {len(common)} in both")
    for label, index, unit, scale in (("capacitance", 0, "fF", 1e3), ("resistance", 1, "ohm", 1.0)):
        total_first = sum(first[net][index] for net in common) * scale
        total_second = sum(second[net][index] for net in common) * scale
        ratios = [second[net][index] / first[net][index] for net in common if first[net][index] > 0]
        print(f"{label}: total {total_first:.1f} {unit} and {total_second:.1f} {unit} "
              f"(second/first {total_second / total_first:.4f}), "
              f"median ratio {statistics.median(ratios):.4f}, "
              f"5% {statistics.quantiles(ratios, n=20)[0]:.4f}, 95% {statistics.quantiles(ratios, n=20)[-1]:.4f}")
    print(f"resistors: {sum(first[net][2] for net in common)} and {sum(second[net][2] for net in common)}")

    for net in args.nets:
        if net not in first or net not in second:
            print(f"FAIL net {net} missing")
            return 1
        print(f"net {net}: C {first[net][0] * 1e3:.3f} and {second[net][0] * 1e3:.3f} fF, "
              f"R {first[net][1]:.1f} and {second[net][1]:.1f} ohm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
