#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: each file with its size in bytes, its sha256, the file
that it was copied or written from, and whether the sign-off run read or wrote that source as it is."""

import argparse
import csv
import functools
import hashlib
import json
import os
import sys


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+", metavar="FILE=SOURCE",
                        help="a path inside the folder and the file that it comes from")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--config", required=True, help="name of the sign-off configuration that the run must be of")
    parser.add_argument("--judged", nargs="+", default=[], help="sources that the run must have read as they are")
    parser.add_argument("--grade", required=True, help="speed grade of the views, such as '1.1 GHz'")
    parser.add_argument("--commit", required=True, help="commit of the sources that built the views")
    parser.add_argument("--partition", help="hand-off folder of the partition, whose manifest's rows are listed too")
    parser.add_argument("-o", "--output", default="manifest.csv")
    args = parser.parse_args()

    failures = []
    sources = {}
    for entry in args.files:
        name, _, source = entry.partition("=")
        if not source:
            failures.append(f"{entry} names no source")
        sources[name] = os.path.normpath(source)

    # the run and what it read, by the paths from the project's root that sign-off gives
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        run = report["name"]
        run_inputs = {os.path.normpath(path): digest for path, digest in report["inputs"].items()}
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL cannot read the sign-off run from {args.report}: {error!r}")
        return 1
    if run != args.config:
        failures.append(f"{args.report} is a run of {run}, not of {args.config}")
    run_folder = os.path.normpath(os.path.dirname(args.report))

    rows = []
    for name in sorted(sources):
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{path} is missing or empty")
            continue
        source = sources[name]
        digest = sha256(path)
        if source in run_inputs:
            judged = run if os.path.isfile(source) and run_inputs[source] == sha256(source) else ""
            if not judged:
                failures.append(f"{source} has changed since the sign-off run {run} read it")
        elif source.startswith(run_folder + os.sep):
            judged = run
        else:
            judged = ""
        rows.append(f"{name},{os.path.getsize(path)},{digest},{source},{judged},{args.grade},{args.commit}")

    # the partition's views as its own manifest lists them, each read again against its checksum
    if args.partition:
        listed = os.path.join(args.partition, args.output)
        try:
            with open(listed, newline="") as handle:
                entries = list(csv.DictReader(handle))
        except OSError as error:
            entries = []
            failures.append(f"cannot read the partition's manifest: {error}")
        if not entries and os.path.isfile(listed):
            failures.append(f"{listed} lists no view")
        for entry in entries:
            path = os.path.join(args.partition, entry["file"])
            if not os.path.isfile(path) or sha256(path) != entry["sha256"] or str(os.path.getsize(path)) != entry["bytes"]:
                failures.append(f"{path} is not the file that {listed} lists")
                continue
            name = os.path.relpath(path, args.folder)
            rows.append(f"{name},{entry['bytes']},{entry['sha256']},{entry['source']},{entry['signoff']},"
                        f"{entry['grade']},{entry['commit']}")

    for source in args.judged:
        source = os.path.normpath(source)
        if source not in run_inputs:
            failures.append(f"the sign-off run {run} did not read {source}, so its extraction is not that layout's")
        elif not os.path.isfile(source) or run_inputs[source] != sha256(source):
            failures.append(f"{source} has changed since the sign-off run {run} read it")

    # An earlier manifest would pass for these views, so it goes as well.
    output = os.path.join(args.folder, args.output)
    if failures:
        for failure in dict.fromkeys(failures):
            print(f"FAIL {failure}")
        if os.path.exists(output):
            os.remove(output)
            print(f"removed {output}, which lists earlier views")
        return 1

    # Files of an earlier layout of the folder would pass for views, so they are removed.
    for root, _, names in os.walk(args.folder):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), args.folder)
            if relative not in sources and relative != args.output:
                os.remove(os.path.join(root, name))
                print(f"removed {relative}, which is no view of this hand-off")

    # written aside and moved over the old manifest, so that an earlier file is never written through
    with open(output + ".new", "w") as manifest:
        manifest.write("file,bytes,sha256,source,signoff,grade,commit\n")
        manifest.write("\n".join(rows) + "\n")
    os.replace(output + ".new", output)
    print(f"{output}: {len(rows)} files, sign-off run {run} ({report.get('verdict', 'no verdict')}) in {run_folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
