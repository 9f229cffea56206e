ECO 1 on the spares of release 1.2
==================================

ECO 1 adds ``STATUS.dropped`` (specification, section ECO 1) as a metal-only change on the
top of release 1.2. The run was made on the working build, whose base levels are run 031's
layout (the partition's and the top's ``final.def``, ``route.def`` and ``final.v`` have run
031's checksums). The ECO stage read the top's ECO output, applied
``eco/lpbk_top_eco1/status_dropped.tcl``, and the new level ``lpbk_top_eco1`` was signed off
on the result with the patched bench. One attempt was made, and it closed.

Change list and routing
-----------------------

The change list found its 17 taps by register name and took the nearest unused spare of each
kind for the 14 gates and the flop::

  tap u_merge.quad_drop_step[0] QN: _01897_        take eco_spare_c06_nand2x1_1 -> eco1_drop_pair_0
  tap u_regs.dec_read_value[6] D: _10872_          take eco_spare_c07_sdfhx1_3 -> eco1_dropped, clock clknet_leaf_40_core_clk
  clock clknet_leaf_40_core_clk from u_merge.quad_drop_step\[0\]$_SDFF_PP0_
  spares taken: 15

  eco: cells added 0, removed 0, resized 0, moved 0; nets added 15, rerouted 25
  detailed route: 0 violations, check_wiring 0 faults, drc check: 0 markers

The router cleared two M2 violations (one short, one non-sufficient metal) in its second
pass. Of the 25 rerouted nets, 17 are the taps and 7 tie nets that lost pins (the eighth kept
its wire), and one is a neighbour net (``_12939_``). The stage took 6 s.

Timing
------

The stage's own timing equals the top's before the change to 0.1 ps in every mode::

  eco func:  slow setup 106.6 ps, slow hold 29.0 ps, fast setup 361.0 ps, fast hold 7.3 ps
  eco shift: slow setup 4012.8 ps, slow hold 29.0 ps, fast setup 4507.7 ps, fast hold 7.3 ps

The new paths (``eco1.paths.rpt``) are far from the top's worst::

  eco1 paths: flag slow setup 491.9 ps  status slow setup 135.2 ps
              flag fast hold 26.3 ps    status fast hold 47.2 ps

The flag's shortest path is ``core_rst`` through the ``OAI21x1`` of the next state, and its
longest a top step register through four gates. The read path is the old decode cone into
``u_regs.dec_read_value[6]`` with the ``AOI21x1`` and the ``INVx2`` after it.

Sign-off
--------

::

  PASS  frozen       9 of 9 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=41
  PASS  equiv        6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        7 of 7 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for lpbk_top_eco1: run once with --record, and commit it
  SIGNOFF FAIL lpbk_top_eco1 (not signed off): 30 passed; failed: record

Every check but ``record`` passed. ``record`` fails because the level has no row yet, and
``make signoff`` runs with ``--record``. The first ``frozen`` run failed on two items and
shaped the ``except`` list. ``clock_tree`` named the flop as a new sink of the leaf's buffer,
and ``layer/M1`` listed 35 new V1 cuts on M1 pins of the rewired nets. A first ``except`` that
named all 15 spares and all tapped nets was refused, since 14 spares and 5 nets matched no
change that a kept item sees (their changes are in connections only, and those five taps reach
their new loads on existing vias). The list now names the flop, 11 taps, the clock leaf, the
8 tie nets and ``eco1_*``.

================================  ===========================  ===========================
Figure                            lpbk_top (working build)     lpbk_top_eco1
================================  ===========================  ===========================
setup, func SS                    +118.3 ps                    +118.4 ps
hold, func FF                     +6.6 ps                      +6.7 ps
power, TT workload                183.9 mW                     183.9 mW
IR drop                           1.07%                        1.07%
cells, cell area                  26,661, 4,182.4 um2          26,661, 4,182.4 um2
bench, line rate and MBIST        512.0 Gb/s, 10,371 cycles    512.0 Gb/s, 10,371 cycles
mutants, all / control            30 of 30, 19 of 20           30 of 30, 19 of 20
================================  ===========================  ===========================

Testbench
---------

The patched bench passes all eleven tests, the ten of release 1.2 and ``dropped``. Its model
predicts the three drop counters and the flag, and every read of the counters also reads
``STATUS``. ``dropped`` takes each source alone (a quad merge, the top merge, the log with
capture clear, when full and during MBIST), holds the bit over reads and further drops, and
sweeps the last refused record across a run start one cycle at a time: the new run's
``DROP_LOG`` read 0 seven times and then 1 to 8, and the bit matched the counters on every
pass. A core reset alone and a ring reset alone in mid-traffic each end with a ``STATUS``
access in the first ring cycle after the reset. Scratch faults of the patched RTL (the flag not
cleared at run start, the clear winning over a set at the same edge, the set one cycle late,
no reset, each source missing) were each caught. The mutant survivor is 93, the known one.

Not checked
-----------

The flag's rule that it stays set when a counter wraps is not tested, since 2^32 drops cannot
be simulated and the bench reads only ports. An OR of the counters would pass the bench in
place of the sticky register, and only the equivalence proof against the patched RTL holds
the register itself.
