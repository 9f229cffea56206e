#!/usr/bin/env python3
"""prove.py BUILD [--design NAME --rtl DIR] [--mutant NUMBER=FILE.json] [--only LEMMA ...] | BUILD --copies"""
import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
RTL = ROOT / "rtl"
MODELS = ROOT / "tb" / "models"

# The change of each survivor, as sign-off describes it. Mutant 93 is reported at line 114,
# the assignment that the condition on line 113 guards. 93q is the same change in a partition
# of its own, for the equivalence runs at the partition's pins.
MUTANTS = {
    "6": {"top": "lpbk_quad", "path": "u_lane0.u_rx", "file": "rtl/lpbk_lane_rx.sv", "line": 53,
          "old": "& !mbist_active", "new": "& 1'b1"},
    "92": {"top": "lpbk_quad", "path": "u_regs", "file": "rtl/lpbk_quad_regs.sv", "line": 96,
           "old": "rsp_valid <= 1'b0", "new": "rsp_valid <= 1'b1"},
    "93": {"top": "lpbk_top", "path": "u_quad1.u_lane0.u_cmp", "file": "rtl/lpbk_lane_cmp.sv", "line": 113,
           "old": "if (rst)", "new": "if (1'b0)"},
    "93q": {"top": "lpbk_quad", "path": "u_lane0.u_cmp", "file": "rtl/lpbk_lane_cmp.sv", "line": 113,
            "old": "if (rst)", "new": "if (1'b0)"},
}

GATE = [RTL / "lpbk_clock_gate.sv", MODELS / "ICGx1_ASAP7_75t_R.sv"]
RTL_ALL = sorted(p for p in RTL.glob("*.sv") if not p.name.endswith("_pkg.sv"))

# lemma: (mutant whose copy it reads, files, depth)
LEMMAS = {
    "cmp_93": ("93", GATE + [RTL / "lpbk_lane_cmp.sv", "MUTANT/lpbk_lane_cmp_mutant.sv"], 2),
    "rx_cmp_6": ("6", GATE + [RTL / "lpbk_lane_rx.sv", "MUTANT/lpbk_lane_rx_mutant.sv", RTL / "lpbk_lane_cmp.sv"], 2),
    "sig_search": (None, GATE + [RTL / "lpbk_sig_table.sv"], 1),
    "quad_merge_data": (None, [RTL / "lpbk_quad_merge.sv"], 2),
    "rec_merge_data": (None, [RTL / "lpbk_rec_merge.sv"], 2),
    "log_data": (None, GATE + [HERE / "fakeram7_256x256_pins.sv", RTL / "lpbk_log_mem.sv", RTL / "lpbk_log.sv"], 2),
    "quad_regs_92": ("92", GATE + [RTL / "lpbk_quad_regs.sv", "MUTANT/lpbk_quad_regs_mutant.sv"], 2),
    "regs_92": (None, GATE + [RTL / "lpbk_regs.sv"], 4),
    "reset_92": (None, [MODELS / "ICGx1_ASAP7_75t_R.sv", MODELS / "AO22x2_ASAP7_75t_R.sv",
                        HERE / "fakeram_256x64_pins.sv", HERE / "fakeram7_256x256_pins.sv"] + RTL_ALL, 2),
}

# The x8 derivative's survivors, numbered as in its own draw. Its RTL is the patched copy given with
# --rtl, from which every file of rtl/ named below is read instead.
X8_MUTANTS = {
    "93": dict(MUTANTS["93"], top="lpbk_top_x8"),
    "112": {"top": "lpbk_top_x8", "path": "u_quad1.u_lane1.u_rx", "file": "rtl/lpbk_lane_rx.sv", "line": 55,
            "old": "(pin_header != HEADER_OS)", "new": "1'b1"},
}

X8_LEMMAS = {
    "cmp_93": LEMMAS["cmp_93"],
    "x8_rx_cmp_112": ("112", GATE + [RTL / "lpbk_lane_rx.sv", "MUTANT/lpbk_lane_rx_mutant.sv", RTL / "lpbk_lane_cmp.sv"], 2),
    "quad_merge_data": LEMMAS["quad_merge_data"],
    "x8_rec_merge_data": (None, [RTL / "lpbk_rec_merge.sv"], 2),
    "x8_log_data": (None, GATE + [HERE / "fakeram7_256x256_pins.sv", RTL / "lpbk_log_mem.sv", RTL / "lpbk_log.sv"], 2),
}

# design: (survivors, lemmas, packages)
DESIGNS = {
    "lpbk_top": (MUTANTS, LEMMAS, ["lpbk_pkg.sv"]),
    "lpbk_top_x8": (X8_MUTANTS, X8_LEMMAS, ["lpbk_pkg.sv", "lpbk_x8_pkg.sv"]),
}


def sby_file(lemma, files, depth):
    names = " ".join(pathlib.Path(f).name for f in files)
    listed = "\n".join(str(f) for f in files)
    # The design's own assertions are left out, as sign-off's mutant check leaves them out.
    return f"""[options]
mode prove
depth {depth}

[engines]
smtbmc yices
smtbmc z3

[script]
read_slang -D SYNTHESIS --top {lemma} {names}
prep -top {lemma}
chformal -remove a:src=lpbk_*
memory
opt
formalff -declockgate
setundef -zero -init
setundef -undriven -anyseq
opt_clean

[files]
{listed}
"""


def make_copy(build, number, change, rtl):
    copy = build / number / "rtl"
    subprocess.run([sys.executable, str(HERE / "mutant_copy.py"), str(rtl), str(copy), change["top"], change["path"],
                    change["file"], str(change["line"]), change["old"], change["new"]], check=True)
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--mutant", action="append", default=[])
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--depth", type=int)
    parser.add_argument("--copies", action="store_true")
    parser.add_argument("--design", choices=DESIGNS, default="lpbk_top")
    parser.add_argument("--rtl", default=str(RTL))
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    rtl = pathlib.Path(args.rtl).resolve()
    survivors, table, packages = DESIGNS[args.design]
    for name in packages:
        if not (rtl / name).is_file():
            sys.exit(f"no package {rtl / name}")

    mutants = dict(survivors)
    for item in args.mutant:
        number, file = item.split("=", 1)
        mutants[number] = json.loads(pathlib.Path(file).read_text())

    if args.copies:
        for number in mutants:
            make_copy(build, number, mutants[number], rtl)
        return 0

    lemmas = args.only or list(table)
    width = max(16, max(len(name) for name in table) + 1)
    results = []
    for lemma in lemmas:
        number, files, depth = table[lemma]
        depth = args.depth or depth
        files = [rtl / f.name if isinstance(f, pathlib.Path) and f.parent == RTL else f for f in files]
        if number is not None:
            copy = make_copy(build, number, mutants[number], rtl)
            files = [copy / f.split("/", 1)[1] if isinstance(f, str) else f for f in files]
        files = [rtl / name for name in packages] + files + [HERE / f"{lemma}.sv"]

        work = build / "proofs"
        work.mkdir(exist_ok=True)
        (work / f"{lemma}.sby").write_text(sby_file(lemma, files, depth))
        try:
            run = subprocess.run(["sby", "-f", f"{lemma}.sby"], cwd=work, capture_output=True, text=True,
                                 timeout=args.timeout)
            log = run.stdout + run.stderr
        except subprocess.TimeoutExpired:
            log = f"time-out after {args.timeout} s"
        (work / f"{lemma}.log").write_text(log)
        done = [line for line in log.splitlines() if "DONE (" in line]
        verdict = "PASS" if done and "DONE (PASS" in done[-1] else "FAIL"
        failed = [line.split("summary:")[-1].strip() for line in log.splitlines() if "failed assertion" in line]
        detail = done[-1].split("]")[-1].strip() if done else log.strip().splitlines()[-1] if log.strip() else "no output"
        results.append(f"{verdict}  {lemma:{width}s} depth {depth}  {detail}" + (f"; {failed[0]}" if failed else ""))
        print(results[-1], flush=True)

    (build / "proofs.txt").write_text("\n".join(results) + "\n")
    return 0 if all(r.startswith("PASS") for r in results) else 1


if __name__ == "__main__":
    sys.exit(main())
