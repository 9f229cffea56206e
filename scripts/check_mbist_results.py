#!/usr/bin/env python3
import argparse
import re
import sys

MACROS = 19
CYCLE_LIMIT = 25000
STATUS_DONE = 1 << 3
STATUS_BUSY = 1 << 2
STATUS_FAIL = 1 << 4
RESULT_FAIL = 1 << 31
RESULT_TESTED = 1 << 30

CYCLES = re.compile(r"^mbist (?P<run>\w+): (?P<cycles>\d+) cycles from mbist_start to mbist_done, STATUS 0x(?P<status>[0-9a-f]{8})$")
RESULT = re.compile(r"^mbist (?P<run>\w+): macro (?P<macro>\d+), (?P<name>[^:]+): "
                    r"(?:pass|fail at row (?P<row>\d+)) \(0x(?P<raw>[0-9a-f]{8})\)$")
PLANTED = re.compile(r"^mbist (?P<run>\w+): planted \S+ row \d+ bit \d+ stuck at [01]$")
BENCH_DONE = "MBIST BENCH DONE: 0 errors"


def read_expected(path, macros):
    """Reads lines 'RUN MACRO pass' or 'RUN MACRO fail ROW'; MACRO * stands for every macro not listed."""
    runs = []
    listed = {}
    others = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) == 3 and words[2] == "pass":
                result = ("pass", None)
            elif len(words) == 4 and words[2] == "fail" and words[3].isdigit():
                result = ("fail", int(words[3]))
            else:
                raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            run, macro = words[0], words[1]
            if run not in runs:
                runs.append(run)
            if macro == "*":
                others[run] = result
            elif macro.isdigit() and int(macro) < macros:
                listed.setdefault(run, {})[int(macro)] = result
            else:
                raise ValueError("%s:%d: no macro %s" % (path, number, macro))
    expected = {}
    for run in runs:
        for macro in range(macros):
            result = listed.get(run, {}).get(macro, others.get(run))
            if result is None:
                raise ValueError("%s: run %s gives no result for macro %d" % (path, run, macro))
            expected.setdefault(run, {})[macro] = result
    return expected


def describe(result):
    return "pass" if result[0] == "pass" else "fail at row %d" % result[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expected", required=True, help="expected result of every macro in every run")
    parser.add_argument("--macros", type=int, default=MACROS, help="macros under MBIST in the design")
    parser.add_argument("log", help="log of the MBIST bench")
    arguments = parser.parse_args()

    expected = read_expected(arguments.expected, arguments.macros)
    with open(arguments.log) as handle:
        lines = handle.read().splitlines()

    problems = []
    cycles = {}
    status = {}
    results = {}
    for line in lines:
        if line.startswith("ERROR"):
            problems.append("the bench reported: %s" % line)
            continue
        if not line.startswith("mbist "):
            continue
        match = CYCLES.match(line)
        if match:
            run = match.group("run")
            if run in cycles:
                problems.append("run %s printed its cycles twice" % run)
            cycles[run] = int(match.group("cycles"))
            status[run] = int(match.group("status"), 16)
            continue
        match = RESULT.match(line)
        if match:
            run, macro = match.group("run"), int(match.group("macro"))
            if macro in results.setdefault(run, {}):
                problems.append("run %s printed macro %d twice" % (run, macro))
            row = match.group("row")
            results[run][macro] = (("fail", int(row)) if row is not None else ("pass", None), int(match.group("raw"), 16))
            continue
        if PLANTED.match(line):
            continue
        problems.append("unread line: %s" % line)
    if BENCH_DONE not in lines:
        problems.append("the bench did not end with '%s'" % BENCH_DONE)

    for run in results.keys() | cycles.keys():
        if run not in expected:
            problems.append("run %s is not in %s" % (run, arguments.expected))
        for macro in sorted(results.get(run, {})):
            if macro >= arguments.macros:
                problems.append("run %s printed macro %d, the design has %d" % (run, macro, arguments.macros))

    for run, macros in expected.items():
        if run not in cycles:
            problems.append("%s: no cycles line" % run)
        else:
            print("%s: %d cycles from mbist_start to mbist_done, STATUS 0x%08x" % (run, cycles[run], status[run]))
            if cycles[run] > CYCLE_LIMIT:
                problems.append("%s: %d cycles, the limit is %d" % (run, cycles[run], CYCLE_LIMIT))
            any_fail = any(result[0] == "fail" for result in macros.values())
            want = STATUS_DONE | (STATUS_FAIL if any_fail else 0)
            if status[run] != want:
                problems.append("%s: STATUS 0x%08x, expected 0x%08x" % (run, status[run], want))
        for macro, want in macros.items():
            seen = results.get(run, {}).get(macro)
            if seen is None:
                problems.append("%s macro %d: no result line" % (run, macro))
                continue
            result, raw = seen
            print("%s macro %2d: %s (0x%08x)" % (run, macro, describe(result), raw))
            if result != want:
                problems.append("%s macro %d: read %s, expected %s" % (run, macro, describe(result), describe(want)))
            wanted_raw = RESULT_TESTED | ((RESULT_FAIL | want[1]) if want[0] == "fail" else 0)
            if result == want and raw != wanted_raw:
                problems.append("%s macro %d: register 0x%08x, expected 0x%08x" % (run, macro, raw, wanted_raw))

    if problems:
        for problem in problems:
            print("FAIL %s" % problem)
        print("MBIST RESULTS FAIL: %d problems in %s" % (len(problems), arguments.log))
        return 1
    print("MBIST RESULTS PASS: %d of %d macros as expected in each of %d runs in %s" % (
        arguments.macros, arguments.macros, len(expected), arguments.log))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print("FAIL %s" % error)
        sys.exit(2)
