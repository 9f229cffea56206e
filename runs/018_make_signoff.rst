make signoff on the frozen design
=================================

``make signoff`` ran twice on the layouts of runs 015 and 017. No stage's inputs had changed, so
nothing was rebuilt, and each run signed off both levels, wrote the hand-off views and ran the
project's own checks on the routed levels. The first ran on commit ``0bc44d4``, with testbench
checks that catch four of the top's five mutant survivors. The second, the one that counts, ran on
commit ``6ceddc1``, which adds checks for two of the partition's four survivors. It took 40
minutes and ended with 15 steps passed and one failed, the top's sign-off, whose verdict is
``SIGNOFF OPEN`` on the listed ``lpbk_top:ir``.

Results
-------

::

  PASS  quad-build (1 s)
  PASS  quad-signoff (710 s)
        SIGNOFF PASS lpbk_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS  top-build (1 s)
  FAIL  top-signoff (1218 s)
        SIGNOFF OPEN lpbk_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
  PASS  handoff (1 s)
  PASS  flat_timing (87 s)
  PASS  ir_sum (0 s)
  PASS  scan_shift_quad (3 s)
  PASS  scan_shift_top (5 s)
  PASS  scan_chains_quad (2 s)
  PASS  scan_chains_top (3 s)
  PASS  reset_x (0 s)
  PASS  slvt (1 s)
  PASS  floorplan (2 s)
  PASS  memory_paths (6 s)
  PASS  record_latency (1 s)
  signoff: 15 passed, 1 failed

The figures of both levels equal those of runs 015 and 017, and the ``record`` check of each level
compared them with ``runs/signoff.csv``.

======================  ==========================  ==========================
Mutants                 runs 015 and 017            this run
======================  ==========================  ==========================
top, all                28 of 30                    30 of 30
top, control            16 of 20                    19 of 20
partition, all          28 of 30                    29 of 30
partition, control      17 of 20                    19 of 20
======================  ==========================  ==========================

Three mutants survive: 93 of the top's draw (the reset of ``pointer_loaded`` in
``lpbk_lane_cmp``), and 6 (RX words taken during MBIST) and 92 (the register response held during
the partition's reset) of the partition's. For each, a bench run with stimulus aimed at it wrote
every output at every cycle, and the trace equalled the RTL's. That shows no effect in those runs
and proves none.

Not checked
-----------

The drc check runs the deck on a sample of 10 um windows, 36 of the partition's 180 and 203 of the
top's 1,014 a run. Besides these runs, drc alone passed with four more draws of the partition
(``--seed`` 2 to 5) and three more of the top (2 to 4). The windows that no draw reached were not
checked.
