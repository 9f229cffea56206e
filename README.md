# Linden-LPBK

Linden-LPBK is the loopback engine of a PCIe 5.0 x16 test chip. Each of its sixteen lanes sends
PRBS31 or scrambled 128b/130b data blocks with SKP ordered sets on the PHY's PIPE transmit port,
keeps the last 512 data words that it sent in an SRAM ring, finds the looped-back stream in that
ring and compares it bit for bit. Errored words become records in a 2,304-entry error log. The
block runs on the PIPE clock at 1.0 GHz in ASAP7, with memory BIST on all 19 SRAM macros and full
scan, and is built as four hardened lane-quad partitions (`lpbk_quad`) and a top (`lpbk_top`).

![Placed top level: u_quad0 and u_quad1, the central region with the three log macros, u_quad2 and u_quad3 (mirrored)](doc/images/lpbk_top_placed.png)

## Status

The design is **not signed off**. `make signoff` (run 018, commit `6ceddc1`) rebuilt nothing, since
no stage's inputs had changed since runs 015 and 017, and gave **SIGNOFF PASS** for the partition
`lpbk_quad` and **SIGNOFF OPEN** for the top `lpbk_top`, where 29 checks pass and only `ir` is
open. Sign-off draws each partition's whole current at one point of each of its pin shapes, which
reads 5.39% on VDD and 5.80% on VSS at the partitions. That row stands in `signoff/pending` as a
fault of the command's model, and the project's IR sum check stands in for it: the top's own
instances drop 1.76% and 2.14%, and 2.36% with the partition's 0.22%. Flat timing across both
levels, the scan shift of all 28 chains and the other own checks pass on the routed levels. The
RTL is frozen (specification, section RTL freeze).

Known limits of the verification: the drc check samples 10 um windows (36 of the partition's 180
and 203 of the top's 1,014 a run; five draws of the partition and four of the top passed). Three
mutants survive, two of the partition's draw (6, RX taken during MBIST; 92, the register
response held during the partition's reset) and one of the top's (93, `pointer_loaded` during
reset). Run 019 proved by induction that none of them changes a port of the top, while 6 and
92 do show at the partition's own pins, which the partition's mutant check reaches only
through the top's testbench. Records of words after a SKP ordered set that ended at its sixth
word have their position bits unchecked, since the interface gives such words none. Hold
margins at FF are thin (+7.3 ps in the partition, +8.8 ps at the top, +7.4 ps flat).

| Target | Specification | Measured | Run |
|---|---|---|---|
| line rate, 16 lanes each way | 512 Gb/s | 512.0 Gb/s | 018, testbench `workload` |
| MBIST, start to done | at most 25,000 cycles | 10,371 cycles | 018, testbench `mbist` |
| record latency, RX pin to log write | at most 12 cycles | 10 to 12 (record ages at the log) | testbench `errors`, `log` |
| partition size | about 26,000 cells | 27,291 cells at synthesis (`SIG_ENTRIES` = 24) | 015 |
| top's own size | about 12,000 cells | 15,763 cells at synthesis | 017 |
| SLVT share | at most 35% of cells | 1.1% at the top, 3.4% over the whole, routed | own check `check-slvt` |
| partition utilization | 52% | 52.0% at floorplan | 001 |
| top channels | at most 12 um | 10.75 to 11.26 um | 004, 012 |
| partition setup and hold, extracted, all modes | no negative slack | +33.7 ps setup (SS), +7.3 ps hold (FF) | 015, 018 |
| top setup and hold, extracted, all modes | no negative slack | +27.7 ps setup (SS), +8.8 ps hold (FF) | 017, 018 |
| flat timing across both levels, all modes | no negative slack | +27.3 ps setup (SS), +7.4 ps hold (FF) | 017, 018 |
| memory paths, func and mbist | 40 ps setup slack | 621.4 ps (partition), 106.6 ps (top) | own check `check-memory-paths` |
| static IR drop | 0.5% partition, 2.5% top, 3% summed | 0.22%; 2.14% (top's instances); 2.36% | 015, 017 |
| scan chains | six a partition, four at the top, within 10% | 1,557 to 1,558; 1,302 to 1,303 | own checks on the routed DEFs |
| DRC, LVS | clean | clean at both levels | 015, 017 |
| power (TT, workload) | none | 36.1 mW a partition, 184 mW in all | 015, 017 |

The own checks ran on the routed levels in run 018. Figures that rest on the SRAM macros'
typical-only views (slack at the macro pins, power, IR drop) are estimates.

## Building

The project needs the installed `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Verilator, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every result and is never committed;
a stage is redone when the content of its inputs changes, not their dates.

| Command | Does |
|---|---|
| `make ci` | the test command: function checks of both levels (bench, and at the top coverage and mutants), the partition through placement with equivalence, the floorplan, scan and SLVT checks with their bad cases, and early sign-off of both levels (what `.ci/run` calls) |
| `make synth-quad synth-top count` | synthesis of both levels and their cell counts |
| `make quad-gds` | the partition from synthesis to a routed, merged GDS |
| `make top-gds` | the top on the partition's views, to a GDS holding the four partitions |
| `make quad-place-timing top-place-timing` | placed timing at SS in func and mbist |
| `make pictures check-floorplan` | layout pictures and the floorplan and scan targets |
| `make equiv-quad` | equivalence of the partition netlist with its RTL |
| `make check-mutant-proofs` | proofs that the surviving mutants change no port of the top, and `make mutant-equiv` their equivalence runs at the pins of each level |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF, SDC and pin order of both levels, under `build/handoff` |
| `make signoff` | both levels rebuilt, signed off and checked by the project's own scripts, one line a step |
| `signoff run signoff/lpbk_quad.toml`, then `signoff run signoff/lpbk_top.toml` | sign-off of each level |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model, the testbench and the SRAM and cell models for simulation |
| `constraints/` | SDC of each level in `func`, `mbist`, `shift` and `capture` |
| `flow/` | the layout flow, a Tcl library driven by make |
| `signoff/`, `design.json`, `designs/` | sign-off configuration of both levels, the locked limits and the open items |
| `scripts/`, `tests/` | the project's own checks, their testbenches and the bad inputs in `tests/cases/` that they must refuse |
| `doc/` | the specification, the interface, the design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job |
