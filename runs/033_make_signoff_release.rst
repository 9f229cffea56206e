Clean-checkout make signoff and the release bars (release 1.3)
===============================================================

``make signoff`` ran once from a fresh clone of commit ``e09d423`` with an empty ``build/``, in
207 minutes. It rebuilt the partition and the top from synthesis to GDS as in release 1.2,
then ECO 1 on the top's ECO output, ran the sign-off command on all three levels with
``--record``, checked that the base stages' input files are as in release 1.2, built the
hand-off views with the top's from ECO 1, and ran the project's own checks on the routed base
levels and on the ECO top. Then ``signoff run --release`` ran on ``lpbk_top_eco1`` in the same
clone with its own output folder, beside the hand-off and the own checks. The partition and
the released top are unchanged, so their release 1.2 bars (run 031) stand. The ECO top's own-check
steps were also started by hand in the same clone beside ``make signoff``, to see them early. That
copy ran ahead of the base steps that two of them read (the base scan shift log and the summaries
of the timing classes) and failed on those two. The steps above, which ran in order, are the
record.

Steps
-----

::

  PASS  quad-build (55 s)
  PASS  quad-signoff (822 s)
  PASS  top-build (146 s)
  PASS  top-signoff (1286 s)
  PASS  eco1-build (50 s)
  PASS  eco1-signoff (1644 s)
  PASS  base_unchanged (0 s)
  PASS  handoff (1128 s)
  PASS  handoff_sdc (526 s)
  PASS  flat_timing (136 s)
  PASS  timing_classes (1866 s)
  PASS  flat_timing_classes (1876 s)
  PASS  ir_sum (3 s)
  PASS  hold_margin (0 s)
  PASS  scan_shift_quad (3 s)
  PASS  scan_shift_top (5 s)
  PASS  scan_chains_quad (4 s)
  PASS  scan_chains_top (4 s)
  PASS  spare_clusters (5 s)
  PASS  reset_x (1 s)
  PASS  slvt (1 s)
  PASS  floorplan (2 s)
  PASS  memory_paths (9 s)
  PASS  record_latency (1 s)
  PASS  mbist_results (31 s)
  PASS  eco1_scan_shift_top (8 s)
  PASS  eco1_scan_chains_top (4 s)
  PASS  eco1_reset_x (4 s)
  PASS  eco1_mbist_results (2 s)
  PASS  eco1_record_latency (1 s)
  PASS  eco1_slvt (3 s)
  PASS  eco1_equiv (1 s)
  PASS  eco1_flat_timing (139 s)
  PASS  eco1_timing_classes (883 s)
  PASS  eco1_flat_timing_classes (1719 s)
  PASS  eco1_ir_sum (3 s)
  PASS  eco1_hold_margin (0 s)
  PASS  eco1_memory_paths (4 s)
  PASS  eco1_bad_cases (38 s)
  signoff: 0 listed misses
  signoff: 39 passed, 0 failed

The three sign-off steps ended with::

  SIGNOFF PASS lpbk_quad: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lpbk_top: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS lpbk_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable under ``--record``, which writes the figures instead. The ECO top's
rows in runs/signoff.csv are new.

Release bars
------------

::

  signoff run signoff/lpbk_top_eco1.toml --release -j 6    SIGNOFF PASS lpbk_top_eco1: 31 passed (29 min)

Base unchanged
--------------

``check-base-unchanged`` read the stage stamps of both base levels and the release 1.2
sources::

  77 project files read by the base stages, against 5b275d8
  base inputs unchanged since 5b275d8

Its bad case, against release 1.1, was refused. The base levels' ``final.def`` files have run
031's checksums, and the ECO top's ``final.def`` and ``final.v`` have run 032's.

Frozen
------

::

  lpbk_quad      cells_added=950 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=289
  lpbk_top       cells_added=1045 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=272
  lpbk_top_eco1  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=41

The ECO top's ``frozen`` passed its nine items against the released top's ``final.def``:
ports, pins, pin order, outline, placement, ``base_layers``, the clock tree with the one new
sink excepted, M1 with its vias (35 new V1 cuts on the rewired nets excepted), and no except
name that matches nothing. The four goals on cells added, removed, moved and resized passed at 0.

Figures
-------

=================================  ==========================  ==========================
Figure                             run 031 (release 1.2)       this run (release 1.3)
=================================  ==========================  ==========================
partition verdict                  SIGNOFF PASS, release PASS  SIGNOFF PASS
top verdict                        SIGNOFF PASS, release PASS  SIGNOFF PASS
ECO top verdict                    no ECO 1                    SIGNOFF PASS, release PASS
partition setup SS / hold FF       +30.2 / +8.9 ps             +30.2 / +8.9 ps
top setup SS / TT / FF, func       +118.3 / +317.7 / +391.9    +118.3 / +317.7 / +391.9 ps
top hold SS / TT / FF, func        +28.8 / +18.3 / +6.6 ps     +28.8 / +18.3 / +6.6 ps
ECO top setup SS / TT / FF, func   no ECO 1                    +118.4 / +317.7 / +391.9 ps
ECO top hold SS / TT / FF, func    no ECO 1                    +28.8 / +18.3 / +6.7 ps
ECO top setup SS, shift            no ECO 1                    +4,027.9 ps (top +4,028.7)
new paths, hold FF                 no ECO 1                    +26.3 ps into the flag, +47.2 ps
                                                               through the read
flat setup SS / hold FF           +29.8 / +6.6 ps             +29.8 / +6.6 ps, with the ECO
                                                               top the same
flat, new paths, hold FF           no ECO 1                    +24.9 ps (core_rst into the flag)
power, partition / whole           36.10 / 183.9 mW            36.10 / 183.9 mW (ECO top
                                                               183.92 mW)
ir, sign-off, top and ECO top      1.07%                       1.07% at both
IR sum with the partition          1.16%                       1.16%
top cells placed, cell area        26,661, 4,182.4 um2         26,661, 4,182.4 um2 at both
spares used / left at the top      0 / 1,067                   15 / 1,052 (c06 3, c07 12)
mutants, all / control (top)       30 of 30, 19 of 20          30 of 30, 19 of 20 at both
bench, line rate and MBIST         512.0 Gb/s, 10,371 cycles   the same on the ECO top
memory paths into the log macros   136.9 ps                    136.9 ps, ECO top 135.1 ps
scan chains                        28, spare flops on none     the same on the ECO top, its new
                                                               flop on none
equivalence of the ECO netlist     no ECO 1                    equivalent to the patched RTL
                                                               (sign-off equiv and eco1-equiv)
make signoff                       22 of 22 steps, 103 min     39 of 39 steps, 207 min
=================================  ==========================  ==========================

Sign-off counts 125,179 cells over all levels at the ECO top against 125,217 at the top, because
its ``files.synth`` is the patched RTL synthesized again, which maps 38 fewer cells than the
release 1.2 synthesis. The layout's cells are the same.

Not checked: the flag's rule that it stays set when a counter wraps (2^32 drops) is not
tested by the bench and rests on the equivalence proof. Faults in the flag's cone are not
observed by scan shift, since the flop is on no chain.
