#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_LIMIT = 0.35
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_cells(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        raise ValueError("no module in %s" % path)
    total = 0
    slvt = 0
    for master, flavour in CELL.findall(text):
        if master.startswith(PHYSICAL):
            continue
        total += 1
        slvt += flavour == "SL"
    if total == 0:
        raise ValueError("no standard cells in %s" % path)
    return module.group(1), text, total, slvt


def judge(name, total, slvt):
    share = slvt / total
    verdict = "pass" if share <= SLVT_LIMIT else "FAIL"
    print("%-10s %8d cells %7d SLVT %5.1f%%  %s" % (name, total, slvt, 100 * share, verdict))
    return share <= SLVT_LIMIT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="netlist of the hardened partition")
    parser.add_argument("--top", help="netlist of the top, which instantiates the partition")
    parser.add_argument("--copies", type=int, help="copies of the partition that the top must hold")
    arguments = parser.parse_args()

    passed = True
    partition, _, partition_total, partition_slvt = count_cells(arguments.partition)
    passed &= judge(partition, partition_total, partition_slvt)

    if arguments.top:
        top, text, top_total, top_slvt = count_cells(arguments.top)
        passed &= judge(top, top_total, top_slvt)
        copies = len(re.findall(r"^\s*%s\s+\S+\s*\(" % partition, text, re.M))
        if copies == 0:
            raise ValueError("%s holds no instance of %s" % (arguments.top, partition))
        if arguments.copies is not None and copies != arguments.copies:
            raise ValueError("%s holds %d copies of %s, expected %d" % (arguments.top, copies, partition, arguments.copies))
        passed &= judge("whole", top_total + copies * partition_total, top_slvt + copies * partition_slvt)
        print("whole counts %d copies of %s" % (copies, partition))

    if not passed:
        print("FAIL SLVT share above %.0f%%" % (100 * SLVT_LIMIT))
        return 1
    print("SLVT share passes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL cannot count cells: %s" % error)
        sys.exit(2)
