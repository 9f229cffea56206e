#!/usr/bin/env python3
import argparse
import filecmp
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the partition's design file, such as designs/lpbk_quad.json")
    parser.add_argument("--copy", required=True, help="root of the patched copy, such as build/lpbk_top_x8/src")
    parser.add_argument("--root", default=".", help="root of the released sources")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    files = list(design["files"]) + list(design.get("inc") or [])
    if not files:
        raise ValueError("%s lists no source file" % arguments.design)

    differ = []
    for name in files:
        released = os.path.join(arguments.root, name)
        copied = os.path.join(arguments.copy, name)
        if not os.path.isfile(released):
            raise ValueError("no released file %s" % released)
        if not os.path.isfile(copied):
            differ.append("%s missing from the copy" % name)
        elif not filecmp.cmp(released, copied, shallow=False):
            differ.append("%s differs in the copy" % name)
        else:
            print("same  %s" % name)

    if differ:
        for problem in differ:
            print("FAIL %s" % problem)
        print("FAIL %d of the %d sources of %s are not the released ones in %s" % (
            len(differ), len(files), design["top"], arguments.copy))
        return 1
    print("partition sources pass: %d files of %s byte-identical in %s" % (len(files), design["top"], arguments.copy))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL cannot compare the partition's sources: %s" % error)
        sys.exit(2)
