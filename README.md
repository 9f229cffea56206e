# Linden-LPBK

Linden-LPBK is the loopback engine of a PCIe 5.0 x16 test chip. Each of its sixteen lanes sends
PRBS31 or scrambled 128b/130b data blocks with SKP ordered sets on the PHY's PIPE transmit port,
keeps the last 512 data words that it sent in an SRAM ring, finds the looped-back stream in that
ring and compares it bit for bit. Errored words become records in a 2,304-entry error log. The
block runs on the PIPE clock at 1.0 GHz in ASAP7, with memory BIST on all 19 SRAM macros and full
scan, and is built as four hardened lane-quad partitions (`lpbk_quad`) and a top (`lpbk_top`).
A second speed grade of the same design runs the core clock at 1.1 GHz (`lpbk_quad_g11` and
`lpbk_top_g11`), and an x8 derivative for a PCIe 5.0 x8 test chip places two of the released
partitions around a smaller top with two log macros (`lpbk_top_x8`).

![Routed top level: u_quad0 and u_quad1 (green), the central region with the three log macros (blue), u_quad2 and u_quad3 (mirrored), with the top's M7 wires](doc/images/lpbk_top_routed.png)

The routed top, 774 x 125 um, west to east: `u_quad0`, `u_quad1`, the central region with the
three log macros, `u_quad2` and `u_quad3` (mirrored), with 11 um channels between them and the
top's M7 wires crossing the partitions (`make pictures`; partitions green, log macros blue).

## Targets and results

Figures of the x16 at 1.0 GHz come from run 047, the clean-checkout `make signoff` of release
1.9, in which every top was laid out again; the partition's own figures are release 1.6's (run
041), since its layout is unchanged. The 1.1 GHz grade's and the x8 derivative's figures are in
section Release 1.9. Figures that rest on the
SRAM macros' typical-only views (slack at the macro pins, power, IR drop) are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| line rate, 16 lanes each way | 512 Gb/s | 512.0 Gb/s | 047, testbench `workload` |
| pattern 1 | the PCIe 128b/130b scrambler | every lane's first 1,600 data words equal the standard's keystream for the standard's lane seeds | 047, testbench `scrambler` |
| MBIST, start to done | at most 25,000 cycles | 10,371 cycles in mid-traffic; 10,367 from idle on the RTL and the routed netlists | 047, testbench `mbist`, own check `check-mbist` |
| MBIST results over the ring | each macro's pass/fail and first failing address | 19 of 19 pass; planted faults read at their rows | 047, `check-mbist` |
| record latency, RX pin to log write | at most 12 cycles | 10 to 12 (record ages at the log) | 047, `check-record-latency` |
| not-ready answer (`8'hC0`) | the access was not performed | 201 of 201 writes swept against short core resets answered `8'hC0` and not performed, at 1.0 and 0.909 ns | 047, testbench `reset_short` (also in `reset_core`) |
| partition size | about 26,000 cells | 27,499 cells at synthesis (`SIG_ENTRIES` = 24) | 041 |
| top's own size | about 12,000 cells | 15,841 cells at synthesis; 125,775 over all levels | 047 |
| SLVT share | at most 35% of cells | 2.6% in the partition, 4.0% at the top, 2.9% over the whole, routed | 047, `check-slvt` |
| partition utilization, outline | 52%; die at most 16,300 um2 | 52% at RTL freeze, 56.8% routed with the spares; 142.18 x 113.94 um, 16,200 um2 | 041 (goals) |
| top outline, channels | die at most 97,500 um2; channels at most 12 um | 774.09 x 125.28 um, 96,978 um2; 10.75 to 11.26 um | 041 (goals), `check-floorplan` |
| pins and ports | | every pin of both partitions and every port of the three tops where release 1.5 had them | 047, `check-pin-tables` |
| partition setup and hold, extracted, all modes | no negative slack; 5 ps hold margin | +27.0 ps setup (SS, payload generator), +7.2 ps hold (FF) | 041 |
| top setup and hold, extracted, all modes | no negative slack; 5 ps hold margin | +14.3 ps setup (SS, `scan_in[0]` to `u_quad0` in func), +10.6 ps hold (FF); ECO 1 +15.2 / +10.6 ps | 047 |
| flat timing across both levels, all modes | no negative slack | +22.0 ps setup (SS), +7.2 ps hold (FF); TNS 0 in all four modes at SS, TT and FF | 047, `check-flat-timing` |
| memory paths, func and mbist | 40 ps setup slack | 653.5 ps into the rings, 109.1 ps into the log macros (109.0 ps with ECO 1), at least 669.2 ps out of them | 047, `check-memory-paths` |
| static IR drop | 0.5% partition, 2.5% top, 3% summed | partition 0.31%; top 1.06%; 1.24% summed | 047, sign-off and `check-ir-sum` |
| scan chains | six a partition, four at the top, within 10% | 6 x 1,557 to 1,558 a partition, 4 x 1,302 to 1,303 at the top, spare flops on none; scan shift passes through all 28 chains on the routed netlists | 041, own checks on the routed DEFs and netlists |
| spare cells | none | 20 clusters, 970 cells in the partition; 22 clusters, 1,067 cells at the top, of which ECO 1 took 15 (1,052 left) | 047, `make doc/spare_clusters.rst doc/spare_clusters_eco1.rst` |
| DRC, LVS | clean | clean at both levels and on the ECO 1 top | 047 |
| power (TT, workload) | none | 35.9 mW a partition, 183.1 mW in all | 047 |
| `STATUS.dropped` (ECO 1) | set by any counted drop, cleared by run start and core reset | the patched testbench passes its 12 runs, `dropped` among them; the ECO netlist is equivalent to the patched RTL, through its synthesized netlist | 047, sign-off `bench` and `equiv` of `lpbk_top_eco1`, `eco1-equiv` |
| ECO 1 metal-only | no cell added, removed, moved or resized; base layers kept | 0, 0, 0 and 0; `base_layers`, M1 and placement unchanged; 15 spares rewired, 40 nets rerouted | 047, sign-off `frozen` and goals of `lpbk_top_eco1` |

## Status

Release 1.9 (section Release 1.9) gave SIGNOFF PASS at every level of both products and both
speed grades: `lpbk_quad`, `lpbk_top` and the ECO 1 top `lpbk_top_eco1` at 1.0 GHz,
`lpbk_quad_g11` and `lpbk_top_g11` at 1.1 GHz, and the x8 derivative `lpbk_top_x8` on two
`lpbk_quad`, in run 047, one clean-checkout `make signoff` of commit `6312539`, and the release
bars passed at every level in the same clone. It is **not signed off** by the project's rule,
because the same run failed one of its 86 steps: `eco1_bad_cases`, the refusal test of ECO 1's
flat hold check, whose bad-case constraints still named the flop that ECO 1 took on release 1.8's
top, so its planted hold fault was never planted. The design and its checks passed. The case is
mended in `145f5f1` and the step passed when run again in the same clone; no single run has
passed all 86 steps since. Release 1.8 (run 045) is the last release signed off in one run, and
it has the ring endpoint fault that release 1.9 mends. `signoff/pending` holds no row. The RTL in `rtl/` is
frozen, and changed after release 1.2 for the scrambler and the lane's assertions and, in release
1.9, for the ring endpoint's wait after a core reset, each change named with its failing test
(specification, section RTL freeze); the outline and every pin are as released (section Frozen
outline). ECO 1 and the derivative are patches to copies of the sources; ECO 1 is a metal-only
change on the top's layout, and the grade and the derivative's top are laid out from their own
settings.

## Release 1.9

Release 1.9 is commit `6312539`, on which run 047 ran. It mends the register ring endpoint: a
register access answered not-ready (`8'hC0`) was still performed when a core reset shorter than
two ring cycles began just after its last byte. The ring half sees a core reset two `ring_clk`
edges late, through the core-ready flag's two ring stages, so it could raise the pending request
on the old flag after the reset had ended, and the core half, already out of reset, took it. After
its reset the core half now takes no request until it has seen the flag clear and then set,
through a two-stage synchronizer in `core_clk` (specification, section Register crossing;
interface, sections Resets and Where requests meet; design review rows R5 and S2). The new
testbench test `reset_short` sweeps the reset's fall over the two ring cycles after a write's last
byte in 0.5 ns steps and its length over 16 to 20 cycles (201 writes), and runs at the end of
`reset_core` too, since sign-off takes twelve bench runs. On release 1.8's RTL 7 of the 201 writes
were answered `8'hC0` and performed (24 at 909 ps); on release 1.9's none (run record "Writes
performed after a short core reset answered not-ready").

The ring endpoint is in the top, so every top was laid out again: `lpbk_top`, its ECO 1 build
`lpbk_top_eco1`, `lpbk_top_g11` and `lpbk_top_x8`. The partitions' routed DEFs and netlists are
release 1.6's. The tops' floorplans now place their north ports from tables of their released
positions (`flow/lpbk_top/ports.tcl` and the grade's and derivative's own), since the pin placer
moved 22 of them for the new netlists; every pin and port is where release 1.5 had it. ECO 1's
change list runs on the new top with the same spares of clusters c06 and c07, and its frozen
exceptions name the new top's nets. No ECO or metal-change script is left unused. One chain of
each top is one flop longer (x16 and grade 1,303, derivative 898). The project's equivalence of
the ECO 1 top now passes through the patched RTL's synthesized netlist, and the grade top's job
takes its synthesis's stages as hints, since on the new netlists the checker found no relation in
one job without them (tools/README.rst).

| Level | Product | Sign-off (run 047) | Release bars (run 047's clone) |
|---|---|---|---|
| `lpbk_quad` | x16 and x8, 1.0 GHz | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `lpbk_top` | x16, 1.0 GHz | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| `lpbk_top_eco1` | x16, 1.0 GHz | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| `lpbk_quad_g11` | x16, 1.1 GHz | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `lpbk_top_g11` | x16, 1.1 GHz | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| `lpbk_top_x8` | x8, 1.0 GHz | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

`make signoff` took 127 min (beside CI and the partitions' and derivative's release bars) and
counted 85 steps passed and 1 failed (`eco1_bad_cases`, above). The lock check passed at every
level, `check-released-layouts` found the committed checksums, and the timing classes of every
top, the grade's among them, passed. CI (`.ci/run`, fresh clone, empty home) gave 32 of 32 steps
in 35.5 min on `d675645`, which differs from `6312539` in `tools/README.rst` alone, beside
`make signoff` (over the 20-minute aim under that load).

Figures of release 1.9 (run 047) against release 1.8 (run 045, whose figures are run 041's). The
partitions' figures are unchanged. Figures that rest on the SRAM macros' typical-only views
(macro slack, power, IR drop) are estimates.

| Figure | Specification | x16, 1.0 GHz | x16, 1.1 GHz | x8, 1.0 GHz |
|---|---|---|---|---|
| top setup (SS) / hold (FF) | no negative slack; 5 ps hold margin | +153.0 / +10.1 -> +14.3 / +10.6 ps | +103.3 / +10.1 -> +110.4 / +10.9 ps | +123.9 / +9.9 -> +137.3 / +11.5 ps |
| flat, both levels, all modes: setup (SS) / hold (FF) | no negative slack | +26.7 / +7.0 -> +22.0 / +7.2 ps | +21.1 / +8.5 -> +21.1 / +8.5 ps | +26.7 / +7.2 -> +26.7 / +7.2 ps |
| memory paths into / out of the log macros (SS) | 40 ps | 240.8 / 674.2 -> 109.0 / 669.2 ps (ECO 1) | 118.6 / 577.5 -> 176.3 / 584.6 ps | 214.4 / 675.2 -> 219.1 / 675.7 ps |
| SLVT share: top, whole | at most 35% | 1.6, 2.5% -> 4.0, 2.9% | 1.6, 3.4% -> 2.6, 3.6% | 0.1, 2.2% -> 0.1, 2.2% |
| top cells routed; cell area | | 26,853 -> 32,252; 4,195.8 -> 4,507.5 um2 | 28,303 -> 27,544 | 15,693 -> 15,989 |
| top's own cells at synthesis | about 12,000 | 15,763 -> 15,841 | | 10,669 |
| power (TT, workload), all levels | | 183.1 -> 183.1 mW | 193.5 -> 193.4 mW | 98.2 -> 98.3 mW |
| static IR drop: top, summed | 2.5%, 3% | 1.06, 1.22% -> 1.06, 1.24% | 1.14, 1.42% -> 1.13, 1.37% | 1.13, 1.29% -> 1.13, 1.29% |
| line rate; MBIST, start to done | 512 / 563.0 / 256 Gb/s; 25,000 cycles | 512.0 Gb/s; 10,371 | 563.3 Gb/s; 10,371 | 256.0 Gb/s; 10,323 |
| scan chains at the top | within 10% | 4 x 1,302-1,303 (chain 26 now 1,303) | 4 x 1,302-1,303 (chain 25 now 1,303) | 4 x 897-898 (chain 14 now 898) |
| ECO 1 nets rerouted | | 43 -> 40 | | |

The x16 top's worst setup path is now the test port feed-through from `scan_in[0]` to
`u_quad0`'s `scan_in[0]`, 280 um west, timed in func with the 350 ps port budget. It had +12.6 ps
after global routing, and the repair before detailed routing resized 5,634 cells and added 5,513
buffers over the top to keep its margin, which is why the top's cell area grew by 7%. The path
carries no data in func; no setting was changed for it.

## Release 1.8

Release 1.8 is commit `6d63530`, signed off by run 045, a clean-checkout `make signoff` (86 of 86
steps) with the release bars passed at every level. Its layouts and figures are release 1.6's. In
shift and capture the grade top's constraints set no input delay on `test_mode` and `ring_clk`
and cut no timing arc, where release 1.7 had cut the ring clock mux's `core_clk` leg while the
mean clock arrival was measured (run records "Ring registers without a clock in the grade top's
test modes" and "Clean-checkout make signoff of release 1.8").

## Release 1.7

Release 1.7 is commit `1ea64dc`, signed off by run 043, a clean-checkout `make signoff` (86 of 86
steps) with the release bars passed at every level. Its layouts and figures are release 1.6's,
except that the grade top counted one more timing exception, and its constraints cut the ring
clock mux's `core_clk` leg in shift and capture while the mean clock arrival was measured (run
record "Clean-checkout make signoff of release 1.7"). Release 1.8 replaces that cut.

## Release 1.6

Release 1.6 is commit `08d31e1`, and it was not signed off: in run 041, its `make signoff`, the
grade's two timing-class steps did not pass, and the derivative passed its sign-off only in a
second, partial run, so no single run passed every step. Run 041's `make signoff` ran on
`6a54368`; the commits between change the derivative's crossing entry, a comment of the grade's
route stage, `signoff/pending`, documents and records, and the derivative's sign-off, the steps
that read it and the release bars ran again on them (run record "Clean-checkout make signoff of
release 1.6"). Later commits are documents, records, the second row of `signoff/pending`, and
the gate name in the partition equivalence bad case (`d5e40dc`), on which CI ran. Pattern 1 is
now the keystream of the PCIe 128b/130b scrambler as the PCI Express Base Specification draws
it, with `LANE_SEED` bit k loaded into Dk, so that the standard's lane seeds give each lane's
scrambling sequence (interface, section Payload); until release 1.5 the lane sent that sequence
reversed in time. Two assertions of the lane's compare, which stopped a simulation on legal
returned streams that run ahead of the transmitter, are a cover and a narrower check. The repair
is in the partition's RTL, so every level was laid out and signed off again: `lpbk_quad`,
`lpbk_top`, ECO 1 on the new top (`lpbk_top_eco1`), the 1.1 GHz grade's two levels and the x8
derivative. Every pin and port of every level is where release 1.5 had it (`check-pin-tables`),
and the outlines, macros and partition places are unchanged. Every ECO change list and patch
still runs on the new layouts (the spare lists of both levels, ECO 1's change list, the
derivative's patches), so none is left out of the build. The interface and specification also
correct two false statements and close twelve gaps (`LOG_DATA0` to `LOG_DATA2` are not reset,
the answer wait at the end of MBIST, and behaviour that the design has and the documents did not
state).

| Level | Product | Sign-off (run 041) | Release bars (run 041) |
|---|---|---|---|
| `lpbk_quad` | x16 and x8, 1.0 GHz | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `lpbk_top` | x16, 1.0 GHz | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| `lpbk_top_eco1` | x16, 1.0 GHz | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| `lpbk_quad_g11` | x16, 1.1 GHz | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `lpbk_top_g11` | x16, 1.1 GHz | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| `lpbk_top_x8` | x8, 1.0 GHz | SIGNOFF PASS, 30 checks (run again on the mended entry) | SIGNOFF PASS, 31 checks |

`make signoff` took 173 min beside the release bars and CI, and counted 82 steps passed and 4
failed: the derivative's sign-off (its crossing entry, mended in `6c637e2`), the derivative's
bad cases (whose sign-off folder the rerun was rewriting), and the grade's two timing-class
steps, which release 1.7 mends. The lock check passed at every level. CI (`.ci/run`, fresh
clone, empty home) gave 32 of 32 steps in 22.5 min on `d5e40dc`.

Figures of release 1.6 (run 041) against release 1.5 (run 038). The x16's top figures are those
of `lpbk_top_eco1`, its released layout, where they differ. Figures that rest on the SRAM
macros' typical-only views (macro slack, power, IR drop) are estimates.

| Figure | Specification | x16, 1.0 GHz | x16, 1.1 GHz | x8, 1.0 GHz |
|---|---|---|---|---|
| partition setup (SS) / hold (FF) | no negative slack; 5 ps hold margin | +30.2 / +8.9 -> +27.0 / +7.2 ps | +23.9 / +8.5 -> +21.2 / +8.5 ps | the x16's partition |
| worst register path in the partition (SS) | | payload generator, +27.0 ps | payload generator, +21.2 ps | |
| top setup (SS) / hold (FF) | no negative slack; 5 ps hold margin | +118.4 / +6.7 -> +153.0 / +10.1 ps | +107.3 / +11.1 -> +103.3 / +10.1 ps | +131.2 / +9.4 -> +123.9 / +9.9 ps |
| flat, both levels, all modes: setup (SS) / hold (FF) | no negative slack | +29.8 / +6.6 -> +26.7 / +7.0 ps | +33.2 / +8.0 -> +21.1 / +8.5 ps | +29.8 / +9.0 -> +26.7 / +7.2 ps |
| memory paths into / out of the rings (SS) | 40 ps | 632.0 / 678.8 -> 653.5 / 678.8 ps | 544.2 / 591.0 -> 532.6 / 580.0 ps | |
| memory paths into / out of the log macros (SS) | 40 ps | 135.1 / 673.5 -> 240.8 / 674.2 ps | 119.9 / 575.6 -> 118.6 / 577.5 ps | 211.2 / 684.7 -> 214.4 / 675.2 ps |
| SLVT share: partition, top, whole | at most 35% | 5.0, 2.0, 4.5% -> 2.6, 1.6, 2.5% | 3.9, 1.5, 3.5% -> 3.8, 1.6, 3.4% | 5.0, 0.1, 4.1% -> 2.6, 0.1, 2.2% |
| cells routed: partition, top | | 34,472, 26,661 -> 34,287, 26,853 | 34,199, 28,311 -> 34,162, 28,303 | top 15,678 -> 15,693 |
| partition cells at synthesis | about 26,000 | 27,379 -> 27,499 | 27,425 -> 27,369 | |
| power (TT, workload), all levels | | 183.9 -> 183.1 mW | 194.6 -> 193.5 mW | 98.6 -> 98.2 mW |
| static IR drop: partition, top, summed | 0.5%, 2.5%, 3% | 0.25, 1.07, 1.16% -> 0.31, 1.06, 1.22% | 0.27, 1.14, 1.27% -> 0.29, 1.14, 1.42% | 0.25, 1.14, 1.24% -> 0.31, 1.13, 1.29% |
| line rate; MBIST, start to done | 512 / 563.0 / 256 Gb/s; 25,000 cycles | 512.0 Gb/s; 10,371 | 563.3 Gb/s; 10,371 | 256.0 Gb/s; 10,323 |
| record latency; scan chains | 12 cycles; within 10% | 10 to 12; 6 x 1,557-1,558, 4 x 1,302-1,303 | the same | 10 to 12; 4 x 897-898 at the top |
| pins and ports against release 1.5 | | all in place | all in place | all in place |

Changes since release 1.5:

- `rtl/lpbk_lane_tx.sv` steps the scrambler as a Galois register, D22 feeding D0 and the XORs in
  front of D2, D5, D8, D16 and D21. The reference model and the interface follow it. The 32-step
  advance has fewer XOR inputs a bit than before (at most 12 against 15).
- `rtl/lpbk_lane_cmp.sv`: `a_row_landed` is the cover `c_row_late`, `c_load_unwritten` covers a
  load of an unwritten row, and `a_load_read` holds for a loaded row that the transmitter has
  written. Synthesis reads none of them, so the netlist changes by the scrambler alone.
- The testbench has the tests `scrambler` (all sixteen lanes on the standard's seeds, 1,600 data
  words each against the bench's own scrambler) and `rx_ahead` (three returned streams that run
  ahead of the transmitter), and `lanes`, which runs both for sign-off lists already at eleven
  runs. Both failed on release 1.5's RTL. ECO 1's and the derivative's bench patches are rebased
  on it, and the derivative's combined test runs both at eight lanes.
- Each partition floorplan places its top-facing pins from a table of their released positions
  (`flow/lpbk_quad/pins.tcl`, `flow/lpbk_quad_g11/pins.tcl`, written by `scripts/pin_table.py`).
  The pin placer had put 418 of them elsewhere for the new netlist and 25 of the x16 top's north
  ports moved with them. `make check-pin-tables` holds the partitions to their tables and the
  three tops' ports to release 1.5 (tables now in `flow/lpbk_top*/ports.tcl`), and `make signoff` runs
  it with its bad case.
- The grade's partition routes with an M2 global-route cut of 0.3. It was set while the
  partition's pins had moved, when the released 0.4 overflowed by one track on two gcell edges
  above lane 3's ring macro. With the pins held, 0.4 also passes global route; the grade keeps
  0.3, with which it was laid out and signed off.
- `check-released-layouts` and `check-base-unchanged` hold the new layouts (base commit
  `3fbfd26`). ECO 1's frozen exceptions and the derivative's crossing entry name the nets and
  registers of the new layouts.

Weak points:

- Sign-off draws its mutants afresh from the changed RTL: the partition's survivors are numbered
  5 and 92 (5 is the change that was 6, `!mbist_active` stuck at 1 in `lpbk_lane_rx`), the top's
  93 as before. The proofs of `make check-mutant-proofs` keep the old numbers as labels, and their nine lemmas
  passed again on the new RTL on the working build.
- The covers `c_row_late` and `c_load_unwritten` are not counted by any check. What a lane does
  with ahead-running words is unspecified and unchecked, as the interface says.
- Test `rx_ahead` case (a) runs at W = 832 (1,056 at 909 ps) where the input was drawn at
  W = 800, since no run can stop after word 803.
- The project's simulator reports a failed assertion and exits with status 1 but runs on, and
  the bench may then print BENCH PASS. `make sim` fails on the exit status; a checker that read
  only BENCH PASS would not.
- The partition's pins stand where the placer put them for the netlist that they were first
  laid out with, and the tables keep them there for every later netlist.
- The grade top's timing-class sessions in shift and capture at FF sat in their first query
  without output (82 min) and were stopped; sign-off's timing of those modes passed. Release
  1.7 mends their constraints.

## Release 1.5

Release 1.5 is commit `526a626`, on which run 038 ran. It adds the x8 derivative
`lpbk_top_x8` (specification, section x8 derivative; interface, section x8 derivative): the
loopback engine of a PCIe 5.0 x8 test chip, built from two of the released `lpbk_quad`
partitions, read from the partition's build and never laid out again, around a smaller top
with two log macros (1,536 records), in a strip of 416.8 x 125.3 um. Its RTL, bench and model
changes are patches in `derivative/lpbk_top_x8/`, applied to a copy of the sources after ECO
1's, so it carries release 1.3's function. The five released levels are rebuilt with the same
routed DEF and netlist as before (`check-released-layouts`, which now holds the grade's too),
and every file that their stages read is as in release 1.2 (`check-base-unchanged`). Later
commits are records and documents, the derivative's bench strengthened against its surviving
mutants and the proofs of the two that no test can catch (run 039), and the Makefile's export of
`FLOW_HOME` for a CI run with a bare environment; none changes a layout or the design's sources.

| Level | Product | Sign-off (run 038) | Release bars |
|---|---|---|---|
| `lpbk_quad` | x16 and x8, 1.0 GHz | SIGNOFF PASS, 29 checks | release 1.2's stand (run 031), layout unchanged |
| `lpbk_top` | x16, 1.0 GHz | SIGNOFF PASS, 30 checks | release 1.2's stand (run 031), layout unchanged |
| `lpbk_top_eco1` | x16, 1.0 GHz | SIGNOFF PASS, 30 checks | release 1.3's stand (run 033), layout unchanged |
| `lpbk_quad_g11` | x16, 1.1 GHz | SIGNOFF PASS, 29 checks | release 1.4's stand (run 036), layout unchanged |
| `lpbk_top_g11` | x16, 1.1 GHz | SIGNOFF PASS, 30 checks | release 1.4's stand (run 036), layout unchanged |
| `lpbk_top_x8` | x8, 1.0 GHz | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (run 038, same clone) |

The clone of run 038 had the lock beside it, so every level's `lock` check compared the
limits and passed. `make signoff` took 114 min for its 85 steps, and none failed.

![Routed x8 derivative: u_quad0 and u_quad1 (green, u_quad1 mirrored), the central region with the two log macros (blue), with the top's M7 wires](doc/images/lpbk_top_x8_routed.png)

The routed derivative, 417 x 125 um, at the scale of the x16's picture above (`make
x8-pictures`): `u_quad0`, the central region with the two log macros facing each other and the
merge, row register and log read path between them, and `u_quad1` (mirrored), with 11 um
channels.

The derivative against the x16 at 1.0 GHz, both from run 038 (the x16's top figures are those
of `lpbk_top_eco1`, its released layout, and its timing class rows those of `lpbk_top`, which differ
by 0.1 ps at most). Figures that rest on the SRAM macros' typical-only
views (macro slack, power, IR drop) are estimates.

| Figure | Specification | x16, `lpbk_top` | x8, `lpbk_top_x8` |
|---|---|---|---|
| line rate, each way | 512 and 256 Gb/s | 512.0 Gb/s | 256.0 Gb/s |
| partitions, log macros, MBIST macros | | 4, 3, 19 | 2, 2, 10 |
| top's own cells at synthesis | about 12,000 and 11,500 | 15,763 (15,719 with the derivative's synthesis) | 10,870 |
| top's cells routed, with spares and repair | | 26,661 | 15,678 |
| cells over all levels | | 125,179 | 65,600 |
| top's standard-cell area | | 4,182.4 um2 | 2,537.8 um2 |
| die | at most 97,500 and 55,000 um2 | 774.09 x 125.28 um, 96,978 um2 | 416.83 x 125.28 um, 52,220 um2 |
| top utilization | | 80.7% | 78.6% |
| top setup, func and mbist, SS / TT / FF | no negative slack | +118.4 / +317.7 / +391.9 ps | +131.2 / +281.5 / +363.4 ps |
| top setup, shift and capture, SS | no negative slack | +4,027.9 ps | +3,978.1 ps |
| top hold, SS / TT / FF | 5 ps margin | +28.8 / +18.3 / +6.7 ps | +38.1 / +22.0 / +9.4 ps |
| flat, both levels, all modes: setup SS, hold FF | no negative slack | +29.8 / +6.6 ps | +29.8 / +9.0 ps |
| top, registers to partition pins (SS, setup / hold) | | +166.7 / +111.0 ps | +258.1 / +142.6 ps |
| top, partition pins to registers (SS) | | +276.9 / +95.1 ps | +427.9 / +116.5 ps |
| top, PIPE inputs to partition pins (SS; hold FF) | | +282.3 ps; +21.6 ps | +343.6 ps; +11.1 ps |
| top, partition pins to PIPE outputs (SS) | | +197.3 / +162.5 ps | +194.5 / +178.4 ps |
| memory paths into / out of the log macros (SS) | 40 ps | 135.1 / 673.5 ps | 211.2 / 684.7 ps |
| SLVT share: partition, top, whole | at most 35% | 5.0%, 2.0%, 4.5% | 5.0%, 0.1%, 4.1% |
| power (TT, workload), all levels | | 183.9 mW | 98.6 mW |
| static IR drop: partition, top, summed | 0.5%, 2.5%, 3% | 0.25%, 1.07%, 1.16% | 0.25%, 1.14%, 1.24% |
| bumps a rail | | 39 | 20 |
| MBIST, start to done (mid-traffic) | at most 25,000 cycles | 10,371 | 10,323 |
| record latency | at most 12 cycles | 10 to 12 | 10 to 12 |
| scan chains: partitions, top | within 10%, top no longer than the partition | 24 x 1,557-1,558; 4 x 1,302-1,303 | 12 x 1,557-1,558; 4 x 897-898 |

Changes since release 1.4:

- The derivative has its own design file, sign-off configuration (`signoff/lpbk_top_x8.toml`
  with the locked limits), build (`make x8-top`), hand-off views (`make x8-handoff`, in
  `build/handoff_x8`) and own checks (`make x8-checks x8-checks-bad`). Its flow has its own
  setup, floorplan, clock trunk and spare list in `flow/lpbk_top_x8/` and `eco/lpbk_top_x8/`,
  and links to the x16 top's other stage scripts. Its constraints are the x16 top's.
- The partition's design files are held byte-identical in the derivative's sources
  (`x8-check-partition-sources`), and each derivative stage first checks the released
  partition's DEF and netlist against their checksums.
- CI builds the derivative's sources and runs its lock, design, bench and mutants, its reset
  check, its top's synthesis and the early sign-off on that netlist.
- `make signoff` builds and signs off all six levels and runs the own checks on each.
- The 1.1 GHz grade's hand-off views carry the design names `lpbk_quad_g11` and `lpbk_top_g11`
  in GDS, LEF, Liberty, netlist, SPEF and SDC, read back by `check-handoff-names`.
- The grade's chain lengths are held to committed references, the partition's equivalence job
  has a bad case (`equiv-quad-bad`), and the ECO 1 top's flat timing and memory path checks read
  the kit's sequential cells like the other levels' (no figure moved).

After the release commit, three tests of the derivative's bench were strengthened for its
surviving mutants, and the two that no test at the top's ports can catch were proved silent
there (run record "x8 bench against its surviving mutants"). The layout and the sources of the
design are unchanged by it.

Weak points of the derivative, none of them open in sign-off:

- Sign-off's bench simulator gave a name that two packages declare the wildcard import's value
  where the language gives the named import's. The derivative's units import their sizes by
  name ahead of the wildcard, which every tool here reads alike, so the order is a workaround.
- The record latency reaches 12 cycles, exactly the bound, as at the x16.
- The derivative's `resync` test runs eight lane scenarios where the x16's ran more: the x16's
  40-word burst, which repeated the 24-word one, is left out. The `dropped` test's drops at the
  top merge take 8-word bursts, since two quads at one record a cycle cannot overflow it with
  single words.
- Top chains 12 and 13 end on ring endpoint registers. Their paths to `scan_out[12]` and `[13]`
  are listed as a crossing of func and mbist, and the hand-off SDC's read-back gives them more
  slack than the committed constraints.
- On the routed netlists three `scan_out` bits (2, 8 and 15) stay unknown after reset in the
  four-state check, which reads the other outputs from the dump, as for the grade.
- The released ECO timing script reads constraints by the design's name, so the derivative runs
  it in a folder whose links give the x16 top's constraints the derivative's name; the released
  stream script runs with its count of partition copies replaced in its text. Both keep the
  released scripts unchanged.
- `handoff-arcs` is not run on the derivative's views.
- The log macros' MBIST results move from `16'h0020` to `16'h0022` at the x16 to `16'h0018` and
  `16'h0019` in the derivative, as the interface gives them, so software that reads them at the
  x16's addresses reads 0.
- CI took 26 min on the release commit beside the release run, over its 20-minute aim; the
  derivative's bench and mutants take 7 min of it.

## Release 1.4

Release 1.4 is commit `fd8be00`, on which run 036 ran. It adds the 1.1 GHz speed grade,
`lpbk_quad_g11` and `lpbk_top_g11` (specification, section Speed grades): the same RTL, with
ECO 1's patch at the top, the same memories, outlines, pin order and budgets, laid out and signed
off again at a core period of 909 ps. Only the period, and the bounds of one period, differ in the grade's constraints
(`constraints/g11/`), and only the top's route stage has a setting of its own (M2's global-route
cut). The released levels are rebuilt by make with the same routed DEF and netlist as before
(`check-released-layouts`), and every file that their stages read is as in release 1.2
(`check-base-unchanged`). Later commits are records and documents, and one that names the
partition's LEF of the IR sum check by a variable of its own (`748a6c8`; the grade's sum is
1.27% before and after).

| Level | Grade | Sign-off (run 036) | Release bars |
|---|---|---|---|
| `lpbk_quad` | 1.0 GHz | SIGNOFF PASS, 28 checks | release 1.2's stand (run 031), layout unchanged |
| `lpbk_top` | 1.0 GHz | SIGNOFF PASS, 29 checks | release 1.2's stand (run 031), layout unchanged |
| `lpbk_top_eco1` | 1.0 GHz | SIGNOFF PASS, 29 checks | release 1.3's stand (run 033), layout unchanged |
| `lpbk_quad_g11` | 1.1 GHz | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `lpbk_top_g11` | 1.1 GHz | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |

In the clone of run 036 the lock check had nothing to compare (no lock beside the clone) and
was not applicable, so each level counts one check fewer than on the working build (run 034).

Both grades' figures from run 036 (the 1.0 GHz top's are those of `lpbk_top_eco1` where it
differs). Figures that rest on the SRAM macros' typical-only views (macro slack, power, IR drop)
are estimates.

| Figure | Specification | 1.0 GHz | 1.1 GHz |
|---|---|---|---|
| core period, func and mbist | | 1,000 ps | 909 ps |
| line rate, 16 lanes each way | 512 Gb/s; 563.0 Gb/s for the grade | 512.0 Gb/s | 563.3 Gb/s |
| partition setup (SS) and hold (FF), sign-off | no negative slack; 5 ps hold margin | +30.2 / +8.9 ps | +23.9 / +8.5 ps |
| top setup (SS) and hold (FF), sign-off | no negative slack; 5 ps hold margin | +118.4 / +6.7 ps | +107.3 / +11.1 ps |
| flat, both levels, all modes: setup (SS) and hold (FF) | no negative slack | +29.8 / +6.6 ps | +33.2 / +8.0 ps |
| worst register path in the partition (SS) | | +30.2 ps, payload generator | +34.0 ps, payload generator |
| memory paths into / out of the rings, into / out of the logs (SS) | 40 ps | 632.0 / 678.8, 135.1 / 673.5 ps | 544.2 / 591.0, 119.9 / 575.6 ps |
| SLVT share: partition, top, whole | at most 35% | 5.0%, 2.0%, 4.5% | 3.9%, 1.5%, 3.5% |
| cells routed: partition, top | | 34,472; 26,661 | 34,199; 28,311 |
| standard-cell area: partition, top | | 6,063.2; 4,182.4 um2 | 6,065.5; 4,331.0 um2 |
| utilization: partition, top | | 57.1%, 80.7% | 57.2%, 80.9% |
| power (TT, workload), all levels | | 183.9 mW | 194.6 mW |
| static IR drop: partition, top, summed | 0.5%, 2.5%, 3% | 0.25%, 1.07%, 1.16% | 0.27%, 1.14%, 1.27% |
| scan chains: partition, top | six and four, within 10% | 6 x 1,557-1,558; 4 x 1,302-1,303 | 6 x 1,557-1,558; 4 x 1,302-1,303 |
| MBIST, start to done | at most 25,000 cycles | 10,371 | 10,371 |
| record latency | at most 12 cycles | 10 to 12 | 10 to 12 |

![Routed partition of the 1.1 GHz grade with its 1,329 SLVT cells in yellow and the four ring macros in blue](doc/images/lpbk_quad_g11_slvt.png)

The grade's partition (`make doc/images/lpbk_quad_g11_slvt.png`): its SLVT cells lie mostly in
the lanes' logic above the rings and along the merge column at the east edge.

Changes since release 1.3:

- The grade's levels have their own sign-off configurations (`signoff/lpbk_quad_g11.toml`,
  `signoff/lpbk_top_g11.toml`, with the locked limits), design files (`designs/`), constraints,
  builds (`make g11-quad g11-top`), hand-off views (`make g11-handoff`, in `build/handoff_g11`)
  and own checks (`make g11-checks`). The top's `levels` check reads the grade's partition run.
- `make signoff` builds and signs off all five levels and runs the own checks on the released
  levels, ECO 1 and the grade, with independent steps side by side. The timing classes run
  their sessions of a mode side by side.
- CI also runs the grade's bench at its own period (`lpbk_top_g11`, lock, design and bench).
- The hand-off manifest names the grade and the commit of each view.
- The interface notes give one outcome for each ring cycle after a core reset, as the RTL
  does, in sections Resets and Where requests meet.
- The ECO 1 top's chain lengths are held to a committed reference
  (`tests/cases/scan_chain_lengths_top.txt`), and the four-state reset check on the routed
  netlists says why six `scan_out` bits stay unknown after reset (tools/README.rst).

Nothing of the grade's sign-off is open. Weak points found on the way, none of them fixed in release 1.4:

- The partition's equivalence job, which the grade's check runs again, has no bad case (closed
  in release 1.5).
- The grade's chain lengths are held within 10% at each level, as the released levels' are, but
  not to a committed reference (closed in release 1.5). Its top chain 26 has one flop more than
  the released top's (1,303 against 1,302), which fits `STATUS.dropped` standing on a chain.
- The record latency reaches 12 cycles, exactly the bound, at both grades.
- Flat setup at SS reads +33.2 ps in the router's flat timing and +34.0 ps in OpenSTA's flat
  classes; the table gives the lower.
- The ECO 1 top's flat timing and memory path checks read the run-time copies of the sequential
  cells (clock-gate arcs without their condition), because `SEQ_LIBERTY_DIR` reaches their
  sessions from make's command line, while the released levels' and the grade's read the kit's
  (closed in release 1.5, with the same figures).

## Release 1.3

Release 1.3 is commit `e09d423`, on which run 033 ran. It adds `STATUS.dropped` (bit 6),
which reads 1 once any drop counter has counted a record since the last run start or core
reset (Linden-LPBK interface, section Register map), as ECO 1: a metal-only change on the
spares of release 1.2's top (specification, section ECO 1). The bit is carried by the ECO 1
layout only. The RTL in `rtl/` is release 1.2's, and the patched copy that describes the new
function is built from `eco/lpbk_top_eco1/` under `build/lpbk_top_eco1/src`.

| Level | Sign-off | Release bars |
|---|---|---|
| `lpbk_quad` | SIGNOFF PASS, 29 checks (`record` writes the figures) | release 1.2's stand (run 031), layout unchanged |
| `lpbk_top` | SIGNOFF PASS, 30 checks (`record` writes the figures) | release 1.2's stand (run 031), layout unchanged |
| `lpbk_top_eco1` | SIGNOFF PASS, 30 checks (`record` writes the figures) | SIGNOFF PASS, 31 checks |

![Register region of the top after ECO 1: the 15 rewired spares and their new nets (magenta), the tapped registers and nets (cyan), and clusters c06 and c07 (yellow)](doc/images/lpbk_top_eco1_registers.png)

Changes since release 1.2:

- ECO 1 rewires 15 spares of clusters c06 and c07, in the gap between the second and third log
  macro: 12 gates of the flag's cone, the flag's flip-flop, and two gates and an inverter that
  put it onto bit 6 of the `STATUS` read. No cell is added, removed, moved or resized, fill
  stays, and M1 and the supply layers are unchanged. The flop is clocked from the drop
  counters' own leaf of the ungated core clock and is on no scan chain (integration notes,
  section Metal-only changes).
- `signoff/lpbk_top_eco1.toml` signs off the ECO top against the patched RTL and bench, with a
  `[frozen]` section against the released top that keeps ports, pins, pin order, outline,
  placement, base layers, the clock tree and M1, and goals of 0 cells added, removed, moved and
  resized.
- The patched testbench checks the flag in every test that reads the drop counters and in a
  test of its own, and its model predicts the counters and the flag.
- The top's hand-off views come from the ECO 1 build, and the manifest names it.
- `make signoff` also checks that every file that the base stages read is as in release 1.2
  (`check-base-unchanged`).

ECO 1 against release 1.2 (run 031) and its own sign-off figures are in the run record
"Clean-checkout make signoff and the release bars (release 1.3)". Still open: the flag's rule
that it stays set when a counter wraps is not tested (2^32 drops), and the cone's faults are
observed only through `STATUS` reads, since the flop is off the chains.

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
- Mutants 93 and 112 of the x8 derivative's draw survive its bench. Each is proved by
  k-induction to change no port of the derivative's top (`make x8-check-mutant-proofs`); 93 is
  the x16's 93 in another instance.
- Records of words after a SKP ordered set that ended at its sixth word have their position
  bits unchecked, since the interface gives such words none.
- The SRAM macros have typical-only views, so figures that rest on them are estimates.
- The partition's Liberty view, written from the flow's extraction, was up to 4.7 ps slow at SS
  against sign-off's extraction in run 020 (integration notes, section Hand-off views).
- Current density is not judged, because the kit's technology LEF states no limit. The worst
  currents in sign-off's model are given in the specification, section Partition supply pins.
- The spare change of release 1.2 itself cannot keep `base_layers`, since the spares take sites
  that fill held. ECO 1, the first metal-only change on them, keeps it.
- ECO 1's flag is tested only where the bench can reach it: its rule that it stays set when a
  counter wraps needs 2^32 drops and is held by the equivalence proof alone.
- The testbench does not hold the design to the outcome of a register access made just after
  a core reset (Linden-LPBK interface, section Where requests meet). Test `reset_core` ends
  such requests at the second and fourth rising edges of `ring_clk` after the release and
  accepts either a normal answer or `8'hC0` for each, so an access refused where it should be
  performed, or the reverse, would pass. The outcomes given there were read from the RTL and
  confirmed by a directed simulation of the RTL with a harness that is not in the repository,
  so that confirmation cannot be rerun from it.
- The 1.1 GHz grade's constraints are copies of the released ones. `g11-check-constraints`
  holds them to the released files and a list of the grade's changes, so that a change to one
  side alone fails CI.
- The memory test bench of the project's own MBIST check has no period setting and runs the
  grade's routed netlists at 1.0 ns without cell delays, so it counts the same cycles as at
  909 ps. The at-speed march at the grade's period is run by sign-off's bench (tests `mbist` and
  `mbist_fault` at 0.909 ns) on the RTL and in its gate simulation of the synthesized and final
  netlists.
- The x16 and x8 tops keep the released constraints, which ECO 1's base and the derivative read.
  In shift and capture those give `test_mode` and `ring_clk` input delays referenced to the
  register nearest the mean clock arrival. Both ports lie ahead of the ring registers' clock, so
  a later layout that puts a ring register nearest the mean would leave the timer's queries from
  a set of registers, and with them the timing classes of those modes, without end (run record
  "Ring registers without a clock in the grade top's test modes"). On the release 1.9 layouts that
  register lies in the core domain in all eighteen test-mode sessions of the x16 top, ECO 1 and
  the derivative (run 047).
- An access that the core half completed just before a core reset can still be answered
  `8'hC0`, since the ring half sees the reset before an acknowledge that raced with it. The reset
  returns the registers that it wrote to their reset values, but a completed log read leaves its
  record in `LOG_DATA0` to `LOG_DATA2`, which are not reset (interface, section Where requests
  meet). This is read from the RTL and not simulated; the register block, which decides when the
  log read lands, is outside the ring endpoint.
- The core half's wait after a core reset holds because the reset, at least 16 `core_clk`
  cycles, and its release last longer than one `ring_clk` cycle; a shorter reset is outside the
  interface. In test mode, where the ring domain runs on `core_clk`, the wait can add one cycle
  to the first access after the reset.
- Test `reset_short` steps the reset's fall in 0.5 ns, which at 1.0 ns meets only two phases of
  `core_clk` against `ring_clk`, whose phase is fixed in the testbench; seeds do not change it. It
  checks that every write is answered and how, but not the edge of the answer.
- `reset_core` runs about four times as long as before (about 97,000 cycles), which lengthens
  sign-off's gate-level and mutant runs of the tops (mutants about 61 min a top with 4 jobs).
- On the release 1.9 tops the equivalence checker finds no relation between the RTL and a routed
  top netlist in one job without the synthesis's stages as hints (the grade top), and none for
  the ECO 1 top with any hints tried, so that proof passes through the patched RTL's synthesized
  netlist in two jobs (tools/README.rst).
- The x16 top's setup margin at SS is +14.3 ps, on the `scan_in[0]` feed-through to `u_quad0`
  timed in func with the 350 ps port budget (section Release 1.9).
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
| `make ci` | the test command: function checks of both levels (bench, and at the top coverage and mutants), of the ECO 1 top on its patched sources (bench and mutants, and its four-state reset check with the bad case) and of the x8 derivative (its partition's files, bench and mutants, reset check, and early sign-off of its synthesized top), the 1.1 GHz grade's bench at its own period and its constraints check, the partition through placement with equivalence, the floorplan, scan and SLVT checks with their bad cases, the bad cases of the IR, hold-margin, record-latency, MBIST and hand-off checks, the MBIST result checks on the RTL, and early sign-off of both levels (what `.ci/run` calls) |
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
| `make scan-chain-lengths` | the released top's 28 chain lengths, which `eco1-check-scan-shift-top` holds the ECO 1 top to, written to `tests/cases/scan_chain_lengths_top.txt` from the scan shift of the released levels' routed netlists |
| `make g11-checks` | the project's own checks on the 1.1 GHz speed grade, run again on the routed netlists, layouts, views, constraints and sign-off runs of `lpbk_quad_g11` and `lpbk_top_g11`, into `build/checks/g11` after both sign-off runs: flat timing (held to core_clk at 909 ps), timing classes at each level and flat, hold margin, IR sum, memory paths, record latency from the errors run at `+period_ns=0.909`, SLVT share, scan shift and chains, four-state reset on the patched RTL and on the routed netlists with STATUS read over the ring, MBIST on the routed netlists, floorplan, and equivalence of each routed level (`g11-equiv`), one target each (`g11-check-...`, `g11-timing-classes`, `g11-flat-timing-classes`), with the bad cases `g11-checks-bad` |
| `make g11-quad g11-top` | the 1.1 GHz grade's partition and top from synthesis to GDS, in `build/lpbk_quad_g11` and `build/lpbk_top_g11` |
| `make g11-handoff g11-check-handoff-sdc` | the grade's hand-off views in `build/handoff_g11`, and their constraints read back against the grade's sign-off (after both grade levels are signed off) |
| `make g11-check-constraints` | the grade's constraints held to the released ones and the list of the grade's changes in `tests/cases/g11_constraints.sed`, with the bad case `g11-check-constraints-bad` |
| `make check-released-layouts` | the released levels' routed DEF and netlist against the checksums in `tests/cases/released_layouts.sha256` |
| `make x8-top x8-pictures` | the x8 derivative's top on the released partition, from its patched sources to a GDS holding two partitions, in `build/lpbk_top_x8`, and its routed picture |
| `make x8-sim` | the derivative's testbench on its patched RTL, one run a test |
| `make x8-checks x8-checks-bad` | the project's own checks on the derivative, into `build/checks/x8` after its sign-off: flat timing, timing classes at the level and flat, hold margin, IR sum, memory paths, record latency, SLVT share, scan shift through its 16 chains against `tests/cases/x8_scan_chain_lengths.txt`, scan chains, four-state reset on its RTL and routed netlist, MBIST on the RTL and routed netlist, floorplan, equivalence of the routed netlist with its RTL (`x8-equiv`), and the partition's files held identical in its sources (`x8-check-partition-sources`), with their bad cases |
| `make x8-handoff x8-check-handoff-sdc` | the derivative's hand-off views in `build/handoff_x8`, with the names and constraints read back |
| `make equiv-quad-bad` | the partition's equivalence job on a netlist with one changed gate, which it must refuse |
| `make signoff` | all six levels rebuilt, signed off and checked by the project's own scripts, with independent steps side by side, one line a step |
| `signoff run signoff/lpbk_quad.toml`, then `signoff run signoff/lpbk_top.toml` | sign-off of each level; the grade's are `signoff/lpbk_quad_g11.toml`, then `signoff/lpbk_top_g11.toml`, and the derivative's `signoff/lpbk_top_x8.toml`, after the partition's |

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model, the testbench, the memory test bench and the SRAM and cell models for simulation |
| `constraints/` | SDC of each level in `func`, `mbist`, `shift` and `capture`, and in `constraints/g11/` those of the 1.1 GHz grade |
| `flow/` | the layout flow, a Tcl library driven by make |
| `eco/` | each level's ECO change lists, in the order that the ECO stage applies them |
| `derivative/` | the x8 derivative's RTL and bench patches, applied to a copy of the sources after ECO 1's |
| `signoff/`, `design.json`, `designs/` | sign-off configuration of both levels, the locked limits and the open items |
| `scripts/`, `tests/` | the project's own checks, their testbenches, and in `tests/cases/` their inputs, among them the bad ones that they must refuse |
| `doc/` | the specification, the interface, the design review, integration notes and the memory BIST results |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job |
