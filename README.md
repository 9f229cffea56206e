# Linden-LPBK

Linden-LPBK is the loopback engine of a PCIe 5.0 x16 test chip. Each of its sixteen lanes sends
PRBS31 or scrambled 128b/130b data blocks with SKP ordered sets on the PHY's PIPE transmit port,
keeps the last 512 data words that it sent in an SRAM ring, finds the looped-back stream in that
ring and compares it bit for bit. Errored words become records in a 2,304-entry error log. The
block runs on the PIPE clock at 1.0 GHz in ASAP7, with memory BIST on all 19 SRAM macros and full
scan, and is built as four hardened lane-quad partitions (`lpbk_quad`) and a top (`lpbk_top`).

![Routed top level: u_quad0 and u_quad1, the central region with the three log macros, u_quad2 and u_quad3 (mirrored), with the top's M7 wires](doc/images/lpbk_top_routed.png)

The routed top, 774 x 125 um, west to east: `u_quad0`, `u_quad1`, the central region with the
three log macros, `u_quad2` and `u_quad3` (mirrored), with 11 um channels between them and the
top's M7 wires crossing the partitions (`make pictures`).

## Targets and results

Figures come from the clean-checkout `make signoff` of run 025 on commit `315071a`, unless the
last column names another run. Figures that rest on the SRAM macros' typical-only views (slack
at the macro pins, power, IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| line rate, 16 lanes each way | 512 Gb/s | 512.0 Gb/s | 025, testbench `workload` |
| MBIST, start to done | at most 25,000 cycles | 10,371 cycles in mid-traffic; 10,367 from idle on the RTL and the routed netlists | 025, testbench `mbist`, own check `check-mbist` |
| MBIST results over the ring | each macro's pass/fail and first failing address | 19 of 19 pass; planted faults read at their rows (ring of lane 11, row 173; log macro 2, row 58) | 025, `check-mbist` |
| record latency, RX pin to log write | at most 12 cycles | 10 to 12 (record ages at the log) | 025, `check-record-latency` |
| partition size | about 26,000 cells | 27,379 cells at synthesis (`SIG_ENTRIES` = 24) | 025 |
| top's own size | about 12,000 cells | 15,763 cells at synthesis; 125,217 over all levels | 025 |
| SLVT share | at most 35% of cells | 5.1% in the partition, 2.1% at the top, 4.7% over the whole, routed | 025, `check-slvt` |
| partition utilization, outline | 52%; die at most 16,300 um2 | 52% at RTL freeze; 142.18 x 113.94 um, 16,200 um2 | 025 (goals) |
| top outline, channels | die at most 97,500 um2; channels at most 12 um | 774.09 x 125.28 um, 96,978 um2; 10.75 to 11.26 um | 025 (goals), `check-floorplan` |
| partition setup and hold, extracted, all modes | no negative slack; 5 ps hold margin | +31.1 ps setup (SS), +9.1 ps hold (FF) | 025 |
| top setup and hold, extracted, all modes | no negative slack; 5 ps hold margin | +152.2 ps setup (SS), +11.4 ps hold (FF) | 025 |
| flat timing across both levels, all modes | no negative slack | +30.7 ps setup (SS), +9.1 ps hold (FF); TNS 0 in all four modes | 025, `check-flat-timing` |
| memory paths, func and mbist | 40 ps setup slack | 633.9 ps into the rings, 187.0 ps into the log macros, at least 677.8 ps out of them | 025, `check-memory-paths` |
| static IR drop | 0.5% partition, 2.5% top, 3% summed | 0.23%; top's grid at the landings 1.36% VDD, 1.83% VSS; 2.06% summed; sign-off reads 2.89% (VSS) at a partition draw point | 025, `check-ir-sum` |
| scan chains | six a partition, four at the top, within 10% | 6 x 1,557 to 1,558 a partition, 4 x 1,302 to 1,303 at the top; scan shift passes through all 28 chains on the routed netlists | 025, own checks on the routed DEFs and netlists |
| DRC, LVS | clean | clean at both levels | 025 |
| power (TT, workload) | none | 36.1 mW a partition, 183.8 mW in all | 025 |

## Status

The design is **not signed off**. In run 025, a `make signoff` from a fresh clone with an
empty `build/`, the partition `lpbk_quad` gave **SIGNOFF PASS** (29 checks) and the top
`lpbk_top` **SIGNOFF OPEN**: 28 checks pass and `ir` is open on VSS alone. Sign-off draws
each partition's whole current at one point of each of its strap pins and reads 2.89% there,
over the top's 2.5%. Of that, 7.5 to 9 mV lie in the 0.12 um strap pin between the nearest
landing of the top's stacks and the draw point, where the partition's own rails would feed the
strap along its length. The top's grid down to the landings drops at most 1.83%, which the
project's IR sum check reads from the same run's voltage and current files and holds to 2.5%
and, with the partition's 0.23%, to 3%. The row stands in `signoff/pending` as a fault of the
command's point model. The RTL is frozen (specification, section RTL freeze), and so is the
outline (section Frozen outline).

## Release 1.0

Release 1.0 is commit `315071a`, tagged `v1.0`, on which run 025 ran. Its verdicts are
SIGNOFF PASS for `lpbk_quad` and SIGNOFF OPEN for `lpbk_top` (the `ir` row above), so it is
released from the routed databases of that run without being signed off. At the release bars
(`signoff run --release`) the partition gave SIGNOFF PASS (29 checks) and the top SIGNOFF FAIL
on `ir` alone, since a pending row does not count there (29 checks pass). The hand-off views
(`make handoff`) are GDS, LEF, netlist and pin order of each level, with the Liberty view, sign-off's extraction and the resolved SDC of
each mode at each corner, and a manifest. Later commits on the branch add only records and
documents.

## Known limits

- The top's `ir` check is open as above.
- The drc check samples 10 um windows, 36 of the partition's 180 and 203 of the top's 1,014 in
  a run. Windows that no draw reached were not checked.
- Mutants 6 and 92 of the partition's draw and 93 of the top's survive the bench. Each is
  proved by k-induction to change no port of the top (run record "Surviving mutants proved
  silent at the top"); 6 and 92 do change the partition's own ports, in cycles where the top
  does not read them.
- Records of words after a SKP ordered set that ended at its sixth word have their position
  bits unchecked, since the interface gives such words none.
- The SRAM macros have typical-only views, so figures that rest on them are estimates.
- The partition's Liberty view, written from the flow's extraction, was up to 4.7 ps slow at SS
  against sign-off's extraction in run 020 (integration notes, section Hand-off views).

## Building

The project needs the installed `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD with OpenSTA, Verilator, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every result and is never committed;
a stage is redone when the content of its inputs changes, not their dates.

| Command | Does |
|---|---|
| `make ci` | the test command: function checks of both levels (bench, and at the top coverage and mutants), the partition through placement with equivalence, the floorplan, scan and SLVT checks with their bad cases, the bad cases of the IR, hold-margin, record-latency, MBIST and hand-off checks, the MBIST result checks on the RTL, and early sign-off of both levels (what `.ci/run` calls) |
| `make synth-quad synth-top count` | synthesis of both levels and their cell counts |
| `make quad-gds` | the partition from synthesis to a routed, merged GDS |
| `make top-gds` | the top on the partition's views, to a GDS holding the four partitions |
| `make quad-place-timing top-place-timing` | placed timing at SS in func and mbist |
| `make pictures check-floorplan` | layout pictures and the floorplan and scan targets |
| `make equiv-quad` | equivalence of the partition netlist with its RTL |
| `make check-mbist check-mbist-bad` | the memory test on the RTL and on the routed netlists of both levels, with and without planted faults, each macro's result read over the register ring ([Linden-LPBK memory BIST results](doc/mbist_results.rst)) |
| `make handoff` | GDS, LEF, netlist and pin order of both levels, with the Liberty view, sign-off's extraction and the resolved SDC of each mode at each corner, and a manifest, under `build/handoff` (after sign-off) |
| `make check-handoff-sdc` | each hand-off SDC read back on the hand-off netlist and SPEF, against the sign-off slack of its mode and corner within 1 ps |
| `make timing-classes flat-timing-classes` | the worst path of each timing class at each level in every mode, setup and hold at SS, TT and FF, held to sign-off's figures, and across the partition's edge in the flat design (runs 022 and 023), and the func slack of each row of the slack table in Linden-LPBK integration notes, section Timing budgets, in `build/checks/timing_classes/summary.rst` |
| `make check-mutant-proofs` | proofs that the surviving mutants change no port of the top, and `make mutant-equiv` their equivalence runs at the pins of each level |
| `make signoff` | both levels rebuilt, signed off and checked by the project's own scripts, one line a step |
| `signoff run signoff/lpbk_quad.toml`, then `signoff run signoff/lpbk_top.toml` | sign-off of each level |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model, the testbench, the memory test bench and the SRAM and cell models for simulation |
| `constraints/` | SDC of each level in `func`, `mbist`, `shift` and `capture` |
| `flow/` | the layout flow, a Tcl library driven by make |
| `signoff/`, `design.json`, `designs/` | sign-off configuration of both levels, the locked limits and the open items |
| `scripts/`, `tests/` | the project's own checks, their testbenches, and in `tests/cases/` their inputs, among them the bad ones that they must refuse |
| `doc/` | the specification, the interface, the design review, integration notes and the memory BIST results |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job |
