#!/usr/bin/env python3
"""mutant_copy.py SOURCE OUT TOP PATH FILE LINE OLD NEW"""
import pathlib
import re
import shutil
import sys


def instance_line(lines, instance):
    pattern = re.compile(r'^(\s*)(\w+)(\s*(#\(.*\))?\s*)' + re.escape(instance) + r'\s*\(')
    found = [n for n, text in enumerate(lines) if pattern.match(text)]
    if len(found) != 1:
        sys.exit(f"instance {instance}: {len(found)} matches")
    return found[0], pattern


def main():
    source, out, top, path, file, line, old, new = sys.argv[1:]
    source = pathlib.Path(source)
    out = pathlib.Path(out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    # Each module on the path below TOP gets a copy NAME_mutant, and only the instance on the
    # path points at it, so the change reaches exactly that instance.
    parent = top
    leaf = top
    leaf_file = out / f"{top}.sv"
    for instance in [p for p in path.split('.') if p]:
        parent_file = out / f"{parent}.sv"
        lines = parent_file.read_text().splitlines(keepends=True)
        number, pattern = instance_line(lines, instance)
        child = pattern.match(lines[number]).group(2)
        copy = f"{child}_mutant"
        lines[number] = pattern.sub(lambda m: f"{m.group(1)}{copy}{m.group(3)}{instance} (", lines[number], count=1)
        parent_file.write_text(''.join(lines))

        child_lines = (out / f"{child}.sv").read_text().splitlines(keepends=True)
        header = [n for n, text in enumerate(child_lines) if re.match(rf'^module\s+{child}\b', text)]
        if len(header) != 1:
            sys.exit(f"module {child}: {len(header)} headers")
        child_lines[header[0]] = re.sub(rf'\b{child}\b', copy, child_lines[header[0]], count=1)
        leaf_file = out / f"{copy}.sv"
        leaf_file.write_text(''.join(child_lines))
        parent = copy
        leaf = child

    if f"{leaf}.sv" != pathlib.Path(file).name:
        sys.exit(f"{file} is not the module at {path}")
    lines = leaf_file.read_text().splitlines(keepends=True)
    index = int(line) - 1
    if lines[index].count(old) != 1:
        sys.exit(f"{file}:{line}: '{old}' occurs {lines[index].count(old)} times")
    lines[index] = lines[index].replace(old, new)
    leaf_file.write_text(''.join(lines))
    print(f"{leaf_file}:{line}: {lines[index].strip()}")


if __name__ == '__main__':
    main()
