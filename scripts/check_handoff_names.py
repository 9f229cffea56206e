#!/usr/bin/env python3
"""Read the design names back from every hand-off view: each view names its level, and at the top the
partition, by the design names given, and no line or cell carries another level's name."""

import argparse
import glob
import os
import re
import struct
import sys

STRNAME = 0x06
SNAME = 0x12


def gds_cells(path):
    """names of the cells defined in a GDS, and of the cells that each one references"""
    data = open(path, "rb").read()
    cells = {}
    current = None
    position = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"record of {length} bytes at offset {position}")
        if kind in (STRNAME, SNAME):
            name = data[position + 4:position + length].rstrip(b"\0").decode("ascii")
            if kind == STRNAME:
                current = name
                cells.setdefault(current, set())
            elif current is not None:
                cells[current].add(name)
        position += length
    return cells


def carries(name, foreign, expected):
    """the foreign name that a cell name is or starts with, unless it starts with an expected one"""
    if any(name == own or name.startswith(own + "_") for own in expected):
        return None
    for other in foreign:
        if name == other or name.startswith(other + "_"):
            return other
    return None


class Views:
    def __init__(self, levels, partition, foreign=()):
        self.levels = levels
        self.partition = partition
        self.foreign = set(foreign)
        self.failures = []
        self.read = 0

    def fail(self, text):
        self.failures.append(text)

    def expect(self, path, what, found, wanted):
        if found != wanted:
            self.fail(f"{path} {what} {', '.join(sorted(found)) or 'nothing'}, not {', '.join(sorted(wanted))}")

    def scan(self, path, foreign, patterns):
        """each construct's names, and every line that holds a foreign name as a word"""
        found = {key: set() for key in patterns}
        words = re.compile(r"(?<![\w$\\])(" + "|".join(map(re.escape, foreign)) + r")(?![\w$])") if foreign else None
        compiled = {key: re.compile(pattern) for key, pattern in patterns.items()}
        carrying = 0
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                if "lpbk" not in line:
                    continue
                for key, pattern in compiled.items():
                    match = pattern.search(line)
                    if match:
                        found[key].add(match.group(1))
                if words:
                    match = words.search(line)
                    if match:
                        carrying += 1
                        if carrying <= 3:
                            self.fail(f"{path}:{number} carries the name {match.group(1)}: {line.strip()[:100]}")
        if carrying > 3:
            self.fail(f"{path} carries a name of another level on {carrying} lines in all")
        return found

    def level(self, folder, level, corners):
        design = self.levels[level]
        top = level != self.partition
        inner = {self.levels[self.partition]} if top else set()
        expected = {design} | inner
        names = set(self.levels) | set(self.levels.values()) | self.foreign
        foreign = sorted(names - expected, key=len, reverse=True)
        base = os.path.join(folder, level)

        def view(name):
            path = os.path.join(base, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                self.fail(f"{path} is missing or empty")
                return None
            self.read += 1
            return path

        path = view(f"{level}.gds")
        if path:
            try:
                cells = gds_cells(path)
            except (ValueError, struct.error, UnicodeDecodeError) as error:
                self.fail(f"{path} not read: {error}")
                cells = {}
            referenced = set().union(*cells.values()) if cells else set()
            self.expect(path, "has the top cells", set(cells) - referenced, {design})
            self.expect(path, "references the level cells", referenced & (names | expected), inner)
            for name in sorted(cells):
                other = carries(name, foreign, expected)
                if other:
                    self.fail(f"{path} holds cell {name}, which carries the name {other}")

        path = view(f"{level}.lef")
        if path:
            found = self.scan(path, foreign, {"macro": r"^\s*MACRO\s+(\S+)", "end": r"^\s*END\s+(lpbk\S*)"})
            self.expect(path, "has the macros", found["macro"], {design})
            self.expect(path, "ends the macros", found["end"], {design})

        path = view(f"{level}.v")
        if path:
            masters = r"^\s*(" + "|".join(map(re.escape, sorted(names | expected))) + r")\s+\S+\s*\("
            found = self.scan(path, foreign, {"module": r"^\s*module\s+(\S+?)\s*[(;]", "master": masters})
            self.expect(path, "has the modules", found["module"], {design})
            self.expect(path, "has instances of the level masters", found["master"], inner)

        for corner in corners:
            path = view(f"{level}_{corner}.lib")
            if path:
                found = self.scan(path, foreign, {"library": r"^\s*library\s*\(\s*\"?([^\s\")]+)",
                                                  "cell": r"^\s*cell\s*\(\s*\"?([^\s\")]+)"})
                self.expect(path, "has the cells", found["cell"], {design})
                if not all(name.startswith(design + "_") for name in found["library"]) or not found["library"]:
                    self.fail(f"{path} is the library {', '.join(found['library']) or 'of no name'}, not {design}_...")
            path = view(f"{level}_{corner}.spef")
            if path:
                masters = r"\s\*D\s+(" + "|".join(map(re.escape, sorted(names | expected))) + r")(?![\w$])"
                found = self.scan(path, foreign, {"design": r"^\*DESIGN\s+\"([^\"]*)\"", "master": masters})
                self.expect(path, "is the extraction of", found["design"], {design})
                self.expect(path, "has instances of the level masters", found["master"], inner)

        constraints = sorted(glob.glob(os.path.join(base, "sdc", f"{level}_*.sdc")))
        if not constraints:
            self.fail(f"{base}/sdc holds no constraints of {level}")
        for path in constraints:
            self.read += 1
            found = self.scan(path, foreign, {"design": r"^\s*current_design\s+(\S+)"})
            self.expect(path, "is set on the designs", found["design"], {design})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder with one folder a level")
    parser.add_argument("--design", action="append", required=True, metavar="LEVEL=NAME",
                        help="a level and the design name that its views must carry")
    parser.add_argument("--partition", default="lpbk_quad", help="the level that the others instantiate")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--foreign", action="append", default=[], metavar="NAME",
                        help="design name of another product, which no view may carry")
    args = parser.parse_args()

    levels = dict(entry.split("=", 1) for entry in args.design)
    if args.partition not in levels:
        print(f"FAIL no design name given for the partition {args.partition}")
        return 1
    clashing = set(args.foreign) & (set(levels) | set(levels.values()))
    if clashing:
        print(f"FAIL {', '.join(sorted(clashing))} given both as a design name and as a foreign one")
        return 1
    views = Views(levels, args.partition, args.foreign)
    for level in levels:
        views.level(args.folder, level, args.corners)

    for failure in dict.fromkeys(views.failures):
        print(f"FAIL {failure}")
    if views.failures or views.read == 0:
        print(f"HANDOFF NAMES FAIL: {len(views.failures)} findings in {views.read} views")
        return 1
    print(f"HANDOFF NAMES PASS: {views.read} views carry {', '.join(levels[level] for level in levels)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
