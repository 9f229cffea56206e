#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_header(handle):
    """Timescale in ns and the identifier of every signal by hierarchical name."""
    scopes = []
    ids = {}
    timescale = None
    text = ""
    for line in handle:
        text += line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        if words[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*([a-z]+)", " ".join(words[1:-1]))
            timescale = int(match.group(1)) * UNITS[match.group(2)] / 1e-9
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            ids[".".join(scopes + [name])] = (code, width)
        elif words[0] == "$enddefinitions":
            break
    if timescale is None:
        raise ValueError("no timescale")
    return timescale, ids


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--from-ns", type=float, required=True, help="the end of reset")
    parser.add_argument("signals", nargs="+", help="hierarchical names, each with =VALUE for a value that it must hold")
    arguments = parser.parse_args()

    wanted = {}
    for signal in arguments.signals:
        name, _, value = signal.partition("=")
        wanted[name] = int(value, 0) if value else None

    with open(arguments.vcd) as handle:
        timescale, ids = read_header(handle)
        missing = [name for name in wanted if name not in ids]
        if missing:
            raise ValueError("%s not in %s" % (", ".join(missing), arguments.vcd))
        codes = {}
        for name in wanted:
            codes.setdefault(ids[name][0], []).append(name)

        # value at the end of reset and every change after it
        start = arguments.from_ns / timescale
        now = 0
        held = {name: None for name in wanted}
        seen = {name: [] for name in wanted}
        for line in handle:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line.startswith("#"):
                now = int(line[1:])
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            elif line[0] in "rR":
                continue
            else:
                value, code = line[0], line[1:]
            for name in codes.get(code, []):
                if now <= start:
                    held[name] = value
                else:
                    seen[name].append((now, value))
    if now <= start:
        raise ValueError("the dump ends at %.1f ns, before %.1f ns" % (now * timescale, arguments.from_ns))

    failures = 0
    for name, expected in wanted.items():
        width = ids[name][1]
        values = [(start, held[name] or "x")] + seen[name]
        unknown = [(time, value) for time, value in values if re.search(r"[xXzZ]", value)]
        if unknown:
            time, value = unknown[0]
            print("FAIL %s unknown after reset: %s at %.1f ns" % (name, value.lower(), time * timescale))
            failures += 1
            continue
        wrong = [(time, value) for time, value in values if expected is not None and int(value, 2) != expected]
        if wrong:
            time, value = wrong[0]
            print("FAIL %s reads %d at %.1f ns, expected %d after reset" % (name, int(value, 2), time * timescale, expected))
            failures += 1
            continue
        print("%s known from %.1f to %.1f ns, %d bits, %d changes, last %d" % (
            name, arguments.from_ns, now * timescale, width, len(seen[name]), int(values[-1][1], 2)))
    if failures:
        print("FAIL %d of %d signals unknown or wrong after reset" % (failures, len(wanted)))
        return 1
    print("reset values known: %d signals" % len(wanted))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print("FAIL cannot read the dump: %s" % error)
        sys.exit(2)
