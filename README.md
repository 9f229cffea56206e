# Linden-LPBK

Linden-LPBK is the loopback engine of a PCIe 5.0 x16 test chip. Each of its sixteen lanes sends
PRBS31 or scrambled 128b/130b data blocks with SKP ordered sets on the PHY's PIPE transmit port,
keeps the last 512 data words that it sent in an SRAM ring, finds the looped-back stream in that
ring and compares it bit for bit. Errored words become records in a 2,304-entry error log. The
block runs on the PIPE clock at 1.0 GHz in ASAP7, with memory BIST on all 19 SRAM macros and full
scan, and is built as four hardened lane-quad partitions (`lpbk_quad`) and a top (`lpbk_top`).

![Routed top level: u_quad0 and u_quad1 (green), the central region with the three log macros (blue), u_quad2 and u_quad3 (mirrored), with the top's M7 wires](doc/images/lpbk_top_routed.png)

The routed top, 774 x 125 um, west to east: `u_quad0`, `u_quad1`, the central region with the
three log macros, `u_quad2` and `u_quad3` (mirrored), with 11 um channels between them and the
top's M7 wires crossing the partitions (`make pictures`; partitions green, log macros blue).

## Targets and results

Figures come from run 031, the clean-checkout `make signoff` of release 1.2 on commit
`5b275d8`, unless the last column names another run. Figures that rest on the SRAM macros'
typical-only views (slack at the macro pins, power, IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| line rate, 16 lanes each way | 512 Gb/s | 512.0 Gb/s | 031, testbench `workload` |
| MBIST, start to done | at most 25,000 cycles | 10,371 cycles in mid-traffic; 10,367 from idle on the RTL and the routed netlists | 031, testbench `mbist`, own check `check-mbist` |
| MBIST results over the ring | each macro's pass/fail and first failing address | 19 of 19 pass; planted faults read at their rows (ring of lane 11, row 173; log macro 2, row 58) | 031, `check-mbist` |
| record latency, RX pin to log write | at most 12 cycles | 10 to 12 (record ages at the log) | 031, `check-record-latency` |
| partition size | about 26,000 cells | 27,379 cells at synthesis (`SIG_ENTRIES` = 24) | 031 |
| top's own size | about 12,000 cells | 15,763 cells at synthesis; 125,217 over all levels | 031 |
| SLVT share | at most 35% of cells | 5.0% in the partition, 2.0% at the top, 4.5% over the whole, routed | 031, `check-slvt` |
| partition utilization, outline | 52%; die at most 16,300 um2 | 52% at RTL freeze, 57.1% routed with the spares; 142.18 x 113.94 um, 16,200 um2 | 031 (goals) |
| top outline, channels | die at most 97,500 um2; channels at most 12 um | 774.09 x 125.28 um, 96,978 um2; 10.75 to 11.26 um | 031 (goals), `check-floorplan` |
| partition setup and hold, extracted, all modes | no negative slack; 5 ps hold margin | +30.2 ps setup (SS), +8.9 ps hold (FF) | 031 |
| top setup and hold, extracted, all modes | no negative slack; 5 ps hold margin | +118.3 ps setup (SS), +6.6 ps hold (FF) | 031 |
| flat timing across both levels, all modes | no negative slack | +29.8 ps setup (SS), +6.6 ps hold (FF); TNS 0 in all four modes at SS, TT and FF | 031, `check-flat-timing` |
| memory paths, func and mbist | 40 ps setup slack | 632.0 ps into the rings, 136.9 ps into the log macros, at least 673.5 ps out of them | 031, `check-memory-paths` |
| static IR drop | 0.5% partition, 2.5% top, 3% summed | partition 0.25%; top 1.07% on VDD and on VSS; 1.16% summed | 031, sign-off and `check-ir-sum` |
| scan chains | six a partition, four at the top, within 10% | 6 x 1,557 to 1,558 a partition, 4 x 1,302 to 1,303 at the top, spare flops on none; scan shift passes through all 28 chains on the routed netlists | 031, own checks on the routed DEFs and netlists |
| spare cells | none | 20 clusters, 970 cells, 1.90% of the partition's standard-cell area; 22 clusters, 1,067 cells, 3.03% at the top | 031, `make doc/spare_clusters.rst` |
| ECO stage against its start (`frozen`) | placement, logic, clock tree, pins, outline kept | partition 950 cells added, 289 nets rerouted; top 1,045 and 272; 0 cells moved, removed or resized at either level | 031, sign-off `frozen` |
| DRC, LVS | clean | clean at both levels | 031 |
| power (TT, workload) | none | 36.1 mW a partition, 183.9 mW in all | 031 |

## Status

The design is **signed off**. In run 031, a `make signoff` from a fresh clone with an empty
`build/`, both levels gave **SIGNOFF PASS** with the ECO stage in the flow and the spare cells
in the layout, and every step of the project's own checks passed. At the release bars
(`signoff run --release`) both levels pass as well. There is no pending item. The RTL is frozen
(specification, section RTL freeze), and so is the outline (section Frozen outline).

## Release 1.2

Release 1.2 is commit `5b275d8`, on which run 031 ran.

| Level | Sign-off | Release bars |
|---|---|---|
| `lpbk_quad` | SIGNOFF PASS, 29 checks (`record` writes the figures) | SIGNOFF PASS, 30 checks |
| `lpbk_top` | SIGNOFF PASS, 30 checks (`record` writes the figures) | SIGNOFF PASS, 31 checks |

![Routed partition with its 20 spare clusters (yellow) and the four ring macros (blue)](doc/images/lpbk_quad_spares.png)

Changes since release 1.1:

- Each level's flow has an ECO stage after detailed routing (`flow/LEVEL/eco.tcl`). It applies
  the level's change lists from `eco/LEVEL/` in order, routes what they touched incrementally,
  stops on any routing violation, and reports the changes and its own timing in every mode at
  SS and FF. Its database, DEF and netlist are what the later stages, the hand-off views and
  sign-off read. Each level's sign-off configuration has a `[frozen]` section against the
  routed database before the stage.
- The stage's first change list places clusters of spare cells, off the scan chains and held in
  place (specification, section Spare cells). The integration notes, section Metal-only
  changes, list the clusters and say how a later fix uses them.
- The top was rebuilt on the partition's views from the ECO stage. Its setup slack went from
  +132.8 to +118.3 ps and its FF hold slack from +10.0 to +6.6 ps, on a scan input path between
  the gated configuration clock and the merge (run record "ECO stage and spare clusters on the
  working build").
- Flat timing also runs at TT, and the scan chain check keeps the spare flops off the chains.

The RTL, the constraints, the outline, the pin order, the rings and the supply grid are as in
release 1.1.

## Release 1.1

Release 1.1 is commit `e177c43`, on which run 028 ran (the table of figures as it stood is in
run record "Clean-checkout make signoff and the release bars (release 1.1)").

| Level | Sign-off | Release bars |
|---|---|---|
| `lpbk_quad` | SIGNOFF PASS, 28 checks (`record` writes the figures) | SIGNOFF PASS, 29 checks |
| `lpbk_top` | SIGNOFF PASS, 29 checks (`record` writes the figures) | SIGNOFF PASS, 30 checks |

Changes since release 1.0:

- The bumps alternate between VDD and VSS along every row, 39 a rail (were 48 and 30), so both
  rails drop alike (specification, section Bumps).
- The partition's supply pins are 0.408 um M5 straps instead of 0.12 um, and the top's stacks
  onto them hold 6 x 5 cuts a layer instead of 6 x 1 (section Partition supply pins). The top's
  sign-off `ir` went from 2.25% / 2.89% (VDD / VSS) to 1.07% / 1.07%, and its pending row was
  removed (run records "Bump map and partition supply pins" and "Both levels signed off on the
  wider supply pins").
- The partition's scan enable tree keeps its buffers through the slew repair at global routing,
  and the rings' M4-to-M5 vias keep two columns of cuts, which the wider pins needed.
- The IR sum check also gives the worst current in one strap segment and per um of its width.
- Layout pictures fill the partitions and the log macros.

The layout of both levels changed; the RTL, the constraints and the outline did not. The
hand-off views (`make handoff`, under `build/handoff`) are GDS, LEF, netlist and pin order of each
level, with the Liberty view, sign-off's extraction and the resolved SDC of each mode at each
corner, and a manifest. Later commits on the branch add the timing classes at TT with setup
and hold at every corner and their summary table (project scripts only, run 029 on run 027's
files), records and documents. They change no input of the layout or of sign-off.

## Release 1.0

Release 1.0 is commit `315071a`, on which run 025 ran. The repository carries no tag for it.
The partition gave SIGNOFF PASS and the top SIGNOFF OPEN on `ir` (VSS 2.89% at a partition draw
point, against 2.5%), so 1.0 was released from run 025's routed databases without being signed
off, and the top failed the release bars on `ir` alone.

## Known limits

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
- Current density is not judged, because the kit's technology LEF states no limit. The worst
  currents in sign-off's model are given in the specification, section Partition supply pins.
- No metal-only change has been made on the spares yet, so the way that the integration notes
  give for one (a change list that rewires spares, with `base_layers` in `[frozen]`) has not been
  run. The spare change itself cannot keep `base_layers`, since the spares take sites that fill
  held.
- The top's FF hold slack is +6.6 ps since it was rebuilt on the ECO stage's partition views,
  1.6 ps over the 5 ps margin.
- Run alone at the top (`--only ir`), sign-off's `ir` check counted no current in the
  partitions. With `levels` in the same run (`--only levels,ir`) it counts each partition's own
  run's power, as the full run does, so the top's drop is judged that way (run record "Bump
  map and partition supply pins").

## Building

The project needs the installed `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD with OpenSTA, Verilator, KLayout, GNU make and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every result and is never committed;
a stage is redone when the content of its inputs changes, not their dates.

| Command | Does |
|---|---|
| `make ci` | the test command: function checks of both levels (bench, and at the top coverage and mutants) and of the ECO 1 top on its patched sources (bench and mutants, and its four-state reset check with the bad case), the partition through placement with equivalence, the floorplan, scan and SLVT checks with their bad cases, the bad cases of the IR, hold-margin, record-latency, MBIST and hand-off checks, the MBIST result checks on the RTL, and early sign-off of both levels (what `.ci/run` calls) |
| `make synth-quad synth-top count` | synthesis of both levels and their cell counts |
| `make quad-gds` | the partition from synthesis to a routed, merged GDS |
| `make quad-eco top-eco` | each level's ECO stage, with its change report and its own timing in every mode at SS and FF |
| `make doc/spare_clusters.rst doc/spare_clusters_eco1.rst` | the spare cluster tables of the integration notes, from the ECO stages' DEFs, and the top's clusters after ECO 1 with the spares that it took |
| `make top-gds` | the top on the partition's views, to a GDS holding the four partitions |
| `make quad-place-timing top-place-timing` | placed timing at SS in func and mbist |
| `make pictures check-floorplan` | layout pictures and the floorplan and scan targets |
| `make equiv-quad` | equivalence of the partition netlist with its RTL |
| `make check-mbist check-mbist-bad` | the memory test on the RTL and on the routed netlists of both levels, with and without planted faults, each macro's result read over the register ring ([Linden-LPBK memory BIST results](doc/mbist_results.rst)) |
| `make handoff` | GDS, LEF, netlist and pin order of both levels, with the Liberty view, sign-off's extraction and the resolved SDC of each mode at each corner, and a manifest, under `build/handoff` (after sign-off); from release 1.3 the top's come from ECO 1 (`build/lpbk_top_eco1` and the run of `signoff/lpbk_top_eco1.toml`) |
| `make check-handoff-sdc` | each hand-off SDC read back on the hand-off netlist and SPEF, against the sign-off slack of its mode and corner within 1 ps |
| `make timing-classes flat-timing-classes` | the worst path of each timing class at each level in every mode, setup and hold at SS, TT and FF, held to sign-off's figures, and across the partition's edge in the flat design (runs 022 and 023), and the func slack of each row of the slack table in Linden-LPBK integration notes, section Timing budgets, in `build/checks/timing_classes/summary.rst` |
| `make check-mutant-proofs` | proofs that the surviving mutants change no port of the top, and `make mutant-equiv` their equivalence runs at the pins of each level |
| `make eco1-checks` | the project's own checks on the ECO 1 top, run again on its routed netlist, layout, patched sources and sign-off run beside the partition's: scan shift and chains, four-state reset on the patched RTL and on the routed netlists, MBIST, record latency, SLVT share, equivalence with the patched RTL, flat timing with the new paths held to the 5 ps hold margin, timing classes, IR sum, hold margin and memory paths, into `build/checks/lpbk_top_eco1`, one target each (`eco1-check-...`, `eco1-equiv`, `eco1-timing-classes`, `eco1-flat-timing-classes`), with the bad cases `eco1-check-reset-x-bad`, `eco1-check-scan-shift-top-bad`, `eco1-check-flat-timing-bad` and `eco1-equiv-bad` |
| `make signoff` | both levels and the ECO 1 top rebuilt, signed off and checked by the project's own scripts, one line a step |
| `signoff run signoff/lpbk_quad.toml`, then `signoff run signoff/lpbk_top.toml` | sign-off of each level |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model, the testbench, the memory test bench and the SRAM and cell models for simulation |
| `constraints/` | SDC of each level in `func`, `mbist`, `shift` and `capture` |
| `flow/` | the layout flow, a Tcl library driven by make |
| `eco/` | each level's ECO change lists, in the order that the ECO stage applies them |
| `signoff/`, `design.json`, `designs/` | sign-off configuration of both levels, the locked limits and the open items |
| `scripts/`, `tests/` | the project's own checks, their testbenches, and in `tests/cases/` their inputs, among them the bad ones that they must refuse |
| `doc/` | the specification, the interface, the design review, integration notes and the memory BIST results |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job |
