Clean-checkout make signoff of release 1.8
==========================================

``make signoff`` ran on commit ``6d63530`` from a fresh clone with an empty ``build/``, beside
the lock, after the grade top's constraints had dropped the cut of the ring clock in shift and
capture (run record "Ring registers without a clock in the grade top's test modes"). It rebuilt
all six levels, signed each off with ``--record``, wrote the hand-off views and ran the
project's own checks. The release bars ran in the same clone, each with its own ``--out``.

::

  make signoff: 103 min
  signoff: 0 listed misses
  signoff: 86 passed, 0 failed

=================  ======================================  ===============================
Level              make signoff (``6d63530``)              Release bars (``--release``)
=================  ======================================  ===============================
``lpbk_quad``      SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
``lpbk_top``       SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
``lpbk_top_eco1``  SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
``lpbk_quad_g11``  SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
``lpbk_top_g11``   SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
``lpbk_top_x8``    SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
=================  ======================================  ===============================

The lock check passed at every level. ``check-released-layouts`` found the routed DEFs and
netlists of the five x16 levels with their committed checksums, the derivative's routed DEF and
netlist equal run 041's (sha256 ``428384d1...`` and ``1100bce7...``), and ``check-pin-tables``
found every pin and port at its released place. The grade's class steps passed, ``g11_timing_classes``
in 408 s and ``g11_flat_timing_classes`` in 700 s, with a ring register as the grade top's
reference at FF in shift and capture:

::

  lpbk_top shift FF setup: classes 4516.61 ps, sign-off 4516.61 ps, 0.00 ps apart
  lpbk_top shift FF hold: classes 10.06 ps, sign-off 10.06 ps, 0.00 ps apart
  lpbk_top capture FF setup: classes 4516.61 ps, sign-off 4516.61 ps, 0.00 ps apart
  timing classes of lpbk_top in capture at FF pass

Against runs 041 and 043
------------------------

``runs/signoff.csv``, as written by ``--record``, differs from run 043's in the grade top's
exception count alone (10 to 9), which is run 041's again. The grade top's setup in shift and
capture, and the grade's flat timing in those modes (``g11-check-flat-timing``), are run 041's:

==========================  =============  =============  =============
Figure                      run 041        run 043        run 045
==========================  =============  =============  =============
grade top setup, SS         +4,048.80 ps   +4,048.87 ps   +4,048.80 ps
grade top setup, TT         +4,353.37 ps   +4,353.75 ps   +4,353.37 ps
grade top setup, FF         +4,516.61 ps   +4,516.77 ps   +4,516.61 ps
grade flat setup, SS        +4,044.7 ps    +4,041.5 ps    +4,044.7 ps
grade flat setup, TT        +4,344.6 ps    +4,347.0 ps    +4,344.6 ps
grade flat setup, FF        +4,506.2 ps    +4,506.6 ps    +4,506.2 ps
exceptions, grade top       9              10             9
==========================  =============  =============  =============

Hold is unchanged in all three runs. The reference registers of the other tops in shift and
capture, read from their sign-off sessions, lie in the core domain in all eighteen:
``u_log.row_data[55]``, ``u_regs.rsp_data[44]`` and ``u_merge.in_record[35]`` in the x16 top (SS,
TT, FF), ``u_log.u_mem1.rdata[234]``, ``u_log.u_mem2.bist_wdata_q[67]`` and ``u_regs.run`` in
ECO 1, and ``u_regs.log_data[29]``, ``u_regs.answer[4]`` and ``u_log.u_mem0.rdata[220]`` in the
derivative.

Release bars
------------

The two grade bars ran beside the end of ``make signoff``, the x16 partition's and top's and the
derivative's after it, and ECO 1's last. They took 16 min (grade partition) to 45 min (grade
top), and memory did not run out.

::

  SIGNOFF PASS lpbk_quad: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lpbk_quad_g11: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lpbk_top: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lpbk_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lpbk_top_g11: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lpbk_top_x8: 31 passed; not applicable: antenna, rebuilt, faults

CI
--

``.ci/run`` in another fresh clone of ``6d63530`` with an empty home gave 32 of 32 steps in 23.9
min, beside ``make signoff``.
