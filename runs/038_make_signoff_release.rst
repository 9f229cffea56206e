Clean-checkout make signoff and the release bars (release 1.5)
==============================================================

``make signoff`` ran on commit ``526a626`` from a fresh clone with an empty ``build/``, beside
the lock, so that each level's ``lock`` check compared the limits (the clones of runs 031 to
036 had no lock beside them). It built the six levels, the x8 derivative among them, signed
each off, wrote the hand-off views of the three products and ran the project's own checks, with
independent steps side by side. CI ran on the same commit beside it.

::

  make signoff: 114 min
  signoff: 0 listed misses
  signoff: 85 passed, 0 failed

=================  =====================  ========================================
Level              Verdict                Checks
=================  =====================  ========================================
``lpbk_quad``      SIGNOFF PASS           29 passed (lock passed); levels n/a
``lpbk_top``       SIGNOFF PASS           30 passed (lock passed)
``lpbk_top_eco1``  SIGNOFF PASS           30 passed (lock passed)
``lpbk_quad_g11``  SIGNOFF PASS           29 passed (lock passed); levels n/a
``lpbk_top_g11``   SIGNOFF PASS           30 passed (lock passed)
``lpbk_top_x8``    SIGNOFF PASS           30 passed (lock passed)
=================  =====================  ========================================

Antenna, rebuilt, faults and record were not applicable at every level. The record check wrote
each level's figures to ``runs/signoff.csv``, and every figure equals the committed row, so the
file did not change. ``check-released-layouts`` found the ten routed DEFs and netlists of the
five released levels, the grade's among them, with their committed checksums, and the
derivative's build gave the same routed DEF and netlist as the working build of run 037.

Sign-off times at the tops, four runs side by side at 4 cores each: ``lpbk_top_x8`` 2,074 s and
``lpbk_top_g11`` 3,071 s, against about 1,000 s for a top alone. The partitions took about
1,300 s each, side by side at 6 cores.

The derivative's own checks in this run::

  flat func SS: setup WNS 29.8 ps TNS 0.0 ps, hold WNS 26.2 ps TNS 0.0 ps
  flat func FF: setup WNS 354.1 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps
  flat shift SS: setup WNS 3970.6 ps TNS 0.0 ps, hold WNS 26.2 ps TNS 0.0 ps
  worst  partition 0.25% + top 0.98% = 1.24%  pass
  worst setup slack into the macros 211.2 ps, out of them 684.7 ps, required 40.0 ps
  lpbk_top_x8    15678 cells      14 SLVT   0.1%  pass
  whole         84622 cells    3460 SLVT   4.1%  pass
  ring_fault: 10319 cycles from mbist_start to mbist_done, STATUS 0x00000018
  MBIST RESULTS PASS: 10 of 10 macros as expected in each of 2 runs in build/checks/x8/mbist/netlist_faults.log
  errors: 21 records, age at log write 10 to 12
  HANDOFF NAMES PASS: 42 views carry lpbk_quad, lpbk_top_x8
  HANDOFF SDC PASS: 24 constraint files, 24 read-backs within 1.0 ps

Scan shift passed through all 16 chains with the committed lengths, the routed netlist was
proved equivalent to the derivative's RTL, the partition's 15 files were identical in its
sources, and its 15 bad cases were refused. The 1.1 GHz grade's hand-off views carried
``lpbk_quad_g11`` and ``lpbk_top_g11`` and read back within 1.0 ps, and the released views
``lpbk_quad`` and ``lpbk_top``.

Release bars
------------

``signoff run signoff/lpbk_top_x8.toml --release`` in the same clone, with its own ``--out``, at
12 cores (11.5 min)::

  SIGNOFF PASS lpbk_top_x8: 31 passed; not applicable: antenna, rebuilt, faults
  figures: bench_line_gbps=256 bench_mbist_cycles=10323 synth_cells=10876 die_area_um2=52220
    cell_area_um2=2537.8 power_mw=98.579 period_ns=1 setup_slack_ns=0.13122 hold_slack_ns=0.009371

CI
--

``.ci/run`` in another fresh clone of ``526a626`` with an empty home gave 32 of 32 steps in
26 min, beside this run, over its 20-minute aim. The derivative's lock, design, bench and
mutants took 412 s of it.

A CI run on the commit before ``74324e8``, started with a bare environment that had no ``FLOW_HOME``, stopped
at the partition's floorplan (``can't read "::env(FLOW_HOME)"``), since the Makefile gave the
variable a default without exporting it to the layout scripts. With the export, the same bare
environment gave 32 of 32 steps in 18.4 min, the derivative's function in 246 s.

Not run here
------------

The derivative's bench as strengthened after this commit (run record "x8 bench against its
surviving mutants") was not part of this run, and the grade's and the released levels' release
bars were not rerun, since their layouts did not change (release 1.4's and 1.2's stand).
