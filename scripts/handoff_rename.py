#!/usr/bin/env python3
"""Write a hand-off view with its design names replaced, and nothing else changed."""

import argparse
import re
import struct
import sys

# GDS records that hold a cell's name: its definition and a reference to it (single or array)
STRNAME = 0x06
SNAME = 0x12


def gds_name(name, names):
    for old, new in names.items():
        if name == old:
            return new
        # the merge prefixes the partition's own via cells with its name
        if name.startswith(old + "_"):
            return new + name[len(old):]
    return name


def rename_gds(source, output, names):
    data = open(source, "rb").read()
    pieces = []
    start = 0
    position = 0
    renamed = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"{source}: record of {length} bytes at offset {position}")
        if kind in (STRNAME, SNAME):
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii")
            new = gds_name(name, names)
            if new != name:
                text = new.encode("ascii")
                text += b"\0" * (len(text) % 2)
                pieces.append(data[start:position])
                pieces.append(struct.pack(">HBB", 4 + len(text), kind, data[position + 3]) + text)
                start = position + length
                renamed += 1
        position += length
    pieces.append(data[start:])
    with open(output, "wb") as handle:
        handle.write(b"".join(pieces))
    return renamed


def word(name):
    return re.escape(name) + r"(?![\w$])"


def text_rules(kind, old, new):
    """(pattern, replacement) pairs of the places that name a design in a view of that kind"""
    name = word(old)
    if kind == "lef":
        return [(rf"^(\s*(?:MACRO|FOREIGN|END)\s+){name}", rf"\g<1>{new}")]
    if kind == "lib":
        return [(rf"^(\s*library\s*\(\s*\"?){re.escape(old)}_", rf"\g<1>{new}_"),
                (rf"^(\s*cell\s*\(\s*\"?){name}", rf"\g<1>{new}")]
    if kind == "v":
        return [(rf"^(\s*module\s+){name}", rf"\g<1>{new}"),
                (rf"^(\s*){name}(\s+\S+\s*\()", rf"\g<1>{new}\g<2>")]
    if kind == "spef":
        return [(rf'^(\*DESIGN\s+"){name}"', rf'\g<1>{new}"'),
                (rf"(\s\*D\s+){name}", rf"\g<1>{new}")]
    raise ValueError(f"no view of kind {kind}")


def rename_text(kind, source, output, names):
    rules = [(re.compile(pattern), replacement) for old, new in names.items()
             for pattern, replacement in text_rules(kind, old, new)]
    renamed = 0
    with open(source) as reading, open(output, "w") as writing:
        for line in reading:
            if not any(old in line for old in names):
                writing.write(line)
                continue
            for pattern, replacement in rules:
                line, count = pattern.subn(replacement, line)
                renamed += count
            writing.write(line)
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", required=True, choices=["gds", "lef", "lib", "v", "spef"])
    parser.add_argument("--name", action="append", default=[], metavar="OLD=NEW", help="a design name and its new name")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    names = dict(entry.split("=", 1) for entry in args.name)
    if not names or any(not old or not new for old, new in names.items()):
        print(f"FAIL names not understood: {args.name}")
        return 1
    if args.kind == "gds":
        renamed = rename_gds(args.source, args.output, names)
    else:
        renamed = rename_text(args.kind, args.source, args.output, names)
    if renamed == 0:
        print(f"FAIL {args.source} names none of {', '.join(names)}")
        return 1
    print(f"wrote {args.output}: {renamed} names replaced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
