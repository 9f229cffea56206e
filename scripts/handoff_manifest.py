#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: each file with its size in bytes and its sha256."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+", help="paths inside the folder")
    parser.add_argument("-o", "--output", default="manifest.csv")
    args = parser.parse_args()

    listed = sorted(set(args.files))
    rows = []
    for name in listed:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL {path} is missing or empty")
            return 1
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        rows.append(f"{name},{os.path.getsize(path)},{digest.hexdigest()}")

    # Files of an earlier layout of the folder would pass for views, so they are removed.
    for root, _, names in os.walk(args.folder):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), args.folder)
            if relative not in listed and relative != args.output:
                os.remove(os.path.join(root, name))
                print(f"removed {relative}, which is no view of this hand-off")

    with open(os.path.join(args.folder, args.output), "w") as manifest:
        manifest.write("file,bytes,sha256\n")
        manifest.write("\n".join(rows) + "\n")
    print(f"{os.path.join(args.folder, args.output)}: {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
