Clean-checkout make signoff and the release bars (release 1.1)
===============================================================

``make signoff`` ran once from a fresh clone of commit ``e177c43`` with an empty ``build/``, in
111 minutes. It rebuilt both levels from synthesis to GDS, ran the sign-off command on each with
``--record``, built the hand-off views and ran the project's own checks on the routed levels.
Then ``signoff run --release`` ran on each level in the same clone, the partition's beside the
top's sign-off and the top's beside the hand-off and the own checks. Against release 1.0 the
commit carries the bump map with both rails alternating along every row, the 0.408 um partition
supply pins, and the two fixes that the wider pins needed (run record "Bump map and partition
supply pins").

Steps
-----

::

  PASS  quad-build (47 s)
  PASS  quad-signoff (952 s)
  PASS  top-build (123 s)
  PASS  top-signoff (1411 s)
  PASS  handoff (1125 s)
  PASS  handoff_sdc (552 s)
  PASS  flat_timing (99 s)
  PASS  timing_classes (856 s)
  PASS  flat_timing_classes (1399 s)
  PASS  ir_sum (4 s)
  PASS  hold_margin (0 s)
  PASS  scan_shift_quad (4 s)
  PASS  scan_shift_top (6 s)
  PASS  scan_chains_quad (5 s)
  PASS  scan_chains_top (4 s)
  PASS  reset_x (0 s)
  PASS  slvt (1 s)
  PASS  floorplan (4 s)
  PASS  memory_paths (8 s)
  PASS  record_latency (2 s)
  PASS  mbist_results (34 s)
  signoff: 0 listed misses
  signoff: 21 passed, 0 failed

The two sign-off steps ended with::

  SIGNOFF PASS lpbk_quad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lpbk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable under ``--record``, which writes the figures instead. Both levels
and the project's scripts pass, so the design is signed off on this commit.

Release bars
------------

::

  signoff run signoff/lpbk_quad.toml --release -j 4    SIGNOFF PASS lpbk_quad: 29 passed (22 min)
  signoff run signoff/lpbk_top.toml --release -j 6     SIGNOFF PASS lpbk_top: 30 passed (30 min)

Both ran beside other steps, so their times are longer than alone.

Figures
-------

=================================  ==========================  ==========================
Figure                             run 025 (commit 315071a)    this run (commit e177c43)
=================================  ==========================  ==========================
partition verdict                  SIGNOFF PASS, release PASS  SIGNOFF PASS, release PASS
top verdict                        SIGNOFF OPEN (ir), release  SIGNOFF PASS, release PASS
                                   FAIL
partition setup SS / hold FF       +31.1 / +9.1 ps             +30.2 / +8.9 ps
top setup SS / hold FF             +152.2 / +11.4 ps           +132.8 / +10.0 ps
flat setup SS / hold FF            +30.7 / +9.1 ps             +29.8 / +9.0 ps
ir, sign-off, top VDD / VSS        2.25% / 2.89%               1.07% / 1.07%
top's grid at the landings         1.36% / 1.83%               0.91% / 0.84%
sum with the partition             2.06%                       1.19%
partition IR                       0.23%                       0.23%
power, partition / whole           36.1 / 183.8 mW             36.1 / 183.8 mW
memory paths into rings / logs     633.9 / 187.0 ps            631.9 / 207.3 ps
memory paths out, least            677.8 ps                    678.7 ps
SLVT partition / top / whole       5.1% / 2.1% / 4.7%          5.1% / 1.3% / 4.5%
scan chains                        6 x 1,557-1,558, 4 x        the same, 28 chains shifted
                                   1,302-1,303                 intact
MBIST, start to done               10,367 cycles from idle     10,367 cycles from idle
make signoff                       20 of 21 steps, 94 min      21 of 21 steps, 111 min
=================================  ==========================  ==========================

The layout of this run is the layout of run 027 (the routed DEFs of both levels have the same
md5 sum in both build folders), and its sign-off figures equal run 027's.

Not run here: the timing classes at TT, which the scripts gained after this commit; they ran on
run 027's files (run record "Timing classes at every corner").
