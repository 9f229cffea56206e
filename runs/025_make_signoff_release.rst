Clean-checkout make signoff and the release bars (release 1.0)
===============================================================

``make signoff`` ran once from a fresh clone of commit ``315071a`` with an empty ``build/``, in
94 minutes. It rebuilt both levels from synthesis to GDS, ran the sign-off command on each with
``--record``, built the hand-off views and ran the project's own checks on the routed levels.
Then ``signoff run --release`` ran on each level in the same clone. Besides run 018's design, the
commit carries the frozen outline, the top's mesh at 5.4 um (run 024), the partition's PIPE
input budget of 460 ps (run 023) and the long SKP sets in the testbench (run 019). The top's
crossing entry for a scan chain ending in the ring domain was dropped before this run, because a
first clean run on commit ``fe78a27`` failed crossings on it: the top, re-stitched after the
partition's views changed, no longer has such a chain end. That run was stopped after its top
sign-off step.

Steps
-----

::

  PASS  quad-build (46 s)
  PASS  quad-signoff (744 s)
  PASS  top-build (127 s)
  FAIL  top-signoff (1286 s)
        SIGNOFF OPEN lpbk_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  handoff (1011 s)
  PASS  handoff_sdc (506 s)
  PASS  flat_timing (86 s)
  PASS  timing_classes (728 s)
  PASS  flat_timing_classes (1048 s)
  PASS  ir_sum (3 s)
  PASS  hold_margin (0 s)
  PASS  scan_shift_quad (4 s)
  PASS  scan_shift_top (6 s)
  PASS  scan_chains_quad (3 s)
  PASS  scan_chains_top (3 s)
  PASS  reset_x (1 s)
  PASS  slvt (1 s)
  PASS  floorplan (2 s)
  PASS  memory_paths (6 s)
  PASS  record_latency (1 s)
  PASS  mbist_results (27 s)
  signoff: 20 passed, 1 failed

The partition's step passed with ``SIGNOFF PASS lpbk_quad: 29 passed``. The top's step fails
because only SIGNOFF PASS passes it. Its one open item is the pending row
``lpbk_top:ir:drop/VSS``::

  OPEN  ir           1 of 2 items passed, 543 s
          fail drop/VSS: 2.8924 % (at most 2.5), 20.2 mV at u_quad3 (701.976, 63.45)

The IR sum check on the same run reads the top's grid at the landings at most 12.78 mV (1.83%)
on VSS and 9.50 mV (1.36%) on VDD, and 2.06% with the partition's 0.23%.

Release bars
------------

::

  signoff run signoff/lpbk_quad.toml --release -j 6    SIGNOFF PASS lpbk_quad: 29 passed (15 min)
  signoff run signoff/lpbk_top.toml --release -j 6     SIGNOFF FAIL lpbk_top (not signed off): 29 passed;
                                                       failed: ir (26 min)

At the release bars a pending row does not count, so the top's ``ir`` item fails there and
nothing else does. The partition passes them.

Figures
-------

================================  ==========================  ==========================
Figure                            run 018 (commit 6ceddc1)    this run (commit 315071a)
================================  ==========================  ==========================
partition verdict                 SIGNOFF PASS (28)           SIGNOFF PASS (29), release PASS
top verdict                       SIGNOFF OPEN, ir            SIGNOFF OPEN, ir (VSS only)
partition setup SS / hold FF      +33.7 / +7.3 ps             +31.1 / +9.1 ps
top setup SS / hold FF            +27.7 / +8.8 ps             +152.2 / +11.4 ps
flat setup SS / hold FF           +27.3 / +7.4 ps             +30.7 / +9.1 ps
partition cells at synthesis      27,291                      27,379
ir, sign-off, top VDD / VSS       5.39% / 5.80%               2.25% / 2.89%
top's grid at the landings        not read                    1.36% / 1.83%
partition IR                      0.22%                       0.23%
power, partition / top            36.1 / 184.0 mW             36.1 / 183.8 mW
mutants, top all / control        30 of 30, 19 of 20          30 of 30, 19 of 20
mutants, partition                29 of 30, 19 of 20          29 of 30, 19 of 20
coverage, top lines / branches    98.5% / 97.6%               98.5% / 97.6%
memory paths, into the macros     621.4 / 106.6 ps            633.9 / 187.0 ps
make signoff steps                15 of 16                    20 of 21
================================  ==========================  ==========================

The top's setup figure rose because its worst func path was a scan input into a ring-domain
register under the crossing bound (run 022), and the re-stitched chains no longer end there.

Not checked
-----------

The drc check sampled 36 of the partition's 180 windows and 203 of the top's 1,014, both in
the sign-off runs and at the release bars. Windows that no draw reached were not checked. The
surviving mutants' proofs (run 019) and the timing classes ran on RTL and on this run's layout
respectively, and the equivalence tool gave no answer at the top's pins for any survivor. The
SRAM macros' views are typical only, so power, IR drop and macro-pin slack are estimates. The
layout of this run is the same, byte for byte, as the routed DEFs built in the working tree
before it (partition and top), which shows the flow repeats at its pinned thread counts.
