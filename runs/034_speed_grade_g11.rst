Speed grade at 1.1 GHz
======================

The grade's two levels, ``lpbk_quad_g11`` and ``lpbk_top_g11`` (specification, section Speed
grades), were built on the working build from the released RTL (the top from the RTL with
ECO 1's patch) and the released flow, with constraints that differ from the released ones in
the core period alone (909 ps in func and mbist). The released levels were rebuilt beside them
in the same build, with the timing and ECO figures of the release 1.3 record. The first
attempt closed the partition, and the top closed after one routing setting. Both levels gave
SIGNOFF PASS.

First attempt
-------------

Synthesis sized both levels for 909 ps. The partition came out 46 cells larger than at
1.0 GHz (27,425 against 27,379) and met the period by the synthesis estimate with 42 ps to
spare; the top came out at 15,886 cells, 59 ps to spare::

  lpbk_quad      1.0 GHz  27,379 cells  LVT 5.0%  RVT 91.5%  SLVT 3.4%
  lpbk_quad_g11  1.1 GHz  27,425 cells  LVT 7.2%  RVT 88.6%  SLVT 4.2%

The stage summaries of the partition at SS and FF (worst / total negative, ps)::

  budgets:       slow setup -30.3/-105.6  slow hold -58.2  fast hold -39.2   (before repair)
  repaired:      slow setup   0.0/0.0     slow hold  26.4  fast hold  10.0   (tree built)
  global_route:  slow setup   5.6/0.0     slow hold  23.4  fast hold   6.6
  repaired:      slow setup  17.6/0.0     slow hold  19.8  fast hold   9.9
  extracted:     slow setup  25.6/0.0     slow hold  20.3  fast hold   8.7

After placement the partition's least setup slack was +8.5 ps, on a top-facing output
(``start`` to ``scan_out[0]`` in func). On the extracted layout the ten worst setup paths all run
from the ``rst_n`` pin, whose 600 ps outside budget leaves 279 ps at the grade's period, into
the synchronous resets of the configuration registers (``burst_threshold[18]`` +25.6 ps). The
payload generator's advance, the partition's worst path at 1.0 GHz, is not among them.

The top's first route stage stopped at global routing::

  Error: route.tcl, 52 global route overflows on 1 gcell edges
  violation type: Horizontal congestion ... capacity:28 usage:28 ... (378.48, 100.89) on M2

The edge lies above the middle log macro, in the row register's logic, which the released top's
route stage names as the one place where M2 overflowed at a cut of 0.15. At the grade's period
that region holds 190 cells within 4 um of the edge against the released top's 186. The grade's
route stage (``flow/lpbk_top_g11/route.tcl``) keeps the released stage and sets M2's cut to
0.05. No other setting changed::

  global route: no overflow
  repaired:  slow setup 90.6/0.0 ps  slow hold 24.6 ps  fast hold 10.2 ps
  detailed route: 0 violations; drc check: 0 markers
  extracted: slow setup 88.1/0.0 ps  slow hold 25.0 ps  fast setup 295.2 ps  fast hold 11.3 ps

A copy of the whole route script was first used and then replaced by the override of M2's
cut alone; the routed DEF came out the same to the byte. Moving the grade's constraints into
``constraints/g11/`` and rebuilding gave the same DEF and netlists of both levels as well.

Sign-off
--------

::

  SIGNOFF PASS lpbk_quad_g11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: bench_line_gbps=563.3 bench_mbist_cycles=10371 synth_cells=27425 power_mw=38.299
    period_ns=0.909 setup_slack_ns=0.023851 hold_slack_ns=0.008477
  SIGNOFF PASS lpbk_top_g11: 30 passed; not applicable: antenna, rebuilt, faults, record
  figures: bench_line_gbps=563.3 bench_mbist_cycles=10371 synth_cells=15886 power_mw=194.61
    period_ns=0.909 setup_slack_ns=0.1073 hold_slack_ns=0.011095 max_delays_ns=0.909

The partition's first sign-off run was stopped and run again, because its constraint files
were moved into ``constraints/g11/`` while it ran and its ``clocks`` and ``constrained``
checks then could not read them.

================================  ==================  ==================
Figure (sign-off)                 1.0 GHz (run 033)   1.1 GHz (this run)
================================  ==================  ==================
partition setup, SS               +30.2 ps            +23.9 ps
partition hold, FF                +8.9 ps             +8.5 ps
partition cells, routed           34,472              34,199
partition cell area               6,063.2 um2         6,065.5 um2
partition utilization             57.1%               57.2%
partition power (TT, workload)    36.1 mW             38.3 mW
partition IR drop                 0.25%               0.27%
top setup, SS                     +118.3 ps           +107.3 ps
top hold, FF                      +6.6 ps             +11.1 ps
top cells, routed                 26,661              28,311
top cell area                     4,182.4 um2         4,331.0 um2
top IR drop                       1.07%               1.14%
power, all levels                 183.9 mW            194.6 mW
SLVT share, partition / top       5.0% / 2.0%         3.9% / 1.5%
line rate                         512.0 Gb/s          563.3 Gb/s
MBIST, start to done              10,371 cycles       10,371 cycles
================================  ==================  ==================

The 1.0 GHz column is the release 1.3 record's and ``runs/signoff.csv``'s; its top rows are
those of ``lpbk_top`` (the ECO 1 top differs in hold by 0.1 ps).

Not run here
------------

The project's own checks on the grade (flat timing, timing classes, scan shift, reset, MBIST,
memory paths, equivalence) and the release bars come with the clean-checkout run of release
1.4.
