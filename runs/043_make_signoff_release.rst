Clean-checkout make signoff of release 1.7
==========================================

``make signoff`` ran on commit ``1ea64dc`` from a fresh clone with an empty ``build/``, beside
the lock, after the grade top's constraints had been mended for its timing classes (run record
"Timing classes of the grade's top in shift and capture at FF") and ``signoff/pending`` had been
removed. It rebuilt all six levels, signed each off with ``--record``, wrote the hand-off views
and ran the project's own checks. The release bars ran in the same clone, each with its own
``--out``.

::

  make signoff: 159 min
  signoff: 0 listed misses
  signoff: 86 passed, 0 failed

=================  ======================================  ===============================
Level              make signoff (``1ea64dc``)              Release bars (``--release``)
=================  ======================================  ===============================
``lpbk_quad``      SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
``lpbk_top``       SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
``lpbk_top_eco1``  SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
``lpbk_quad_g11``  SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
``lpbk_top_g11``   SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
``lpbk_top_x8``    SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
=================  ======================================  ===============================

The lock check passed at every level. ``check-released-layouts`` found the routed DEFs and
netlists of the five x16 levels with their committed checksums, and the derivative's routed DEF
and netlist equal run 041's (sha256 ``428384d1...`` and ``1100bce7...``), so every layout is
release 1.6's. ``check-pin-tables`` found every pin and port at its released place.

The two steps that failed in run 041 passed: ``g11_timing_classes`` in 745 s and
``g11_flat_timing_classes`` in 2,208 s, beside the other class steps. The grade top's sessions in
shift and capture at FF each took about 3.5 min, as its other sessions did:

::

  lpbk_top shift FF setup: classes 4516.77 ps, sign-off 4516.77 ps, 0.00 ps apart
  lpbk_top shift FF hold: classes 10.06 ps, sign-off 10.06 ps, 0.00 ps apart
  lpbk_top capture FF setup: classes 4516.77 ps, sign-off 4516.77 ps, 0.00 ps apart
  timing classes of lpbk_top in capture at FF pass

Against run 041
---------------

Every figure of every level's ``report.json`` equals run 041's but these, all of the grade's
top, and the bench's run times:

==========================  =============  =============
Figure                      run 041        run 043
==========================  =============  =============
setup, shift and capture,   +4,048.80 ps   +4,048.87 ps
SS
setup, the same, TT         +4,353.37 ps   +4,353.75 ps
setup, the same, FF         +4,516.61 ps   +4,516.77 ps
exceptions                  9              10
==========================  =============  =============

Of the project's own checks' summaries and tables (170 files), only the grade's class
summaries and tables of shift and capture differ. The grade's flat timing in those modes moved
by up to 3.2 ps of setup (+4,044.7 to +4,041.5 ps at SS, +4,344.6 to +4,347.0 ps at TT,
+4,506.2 to +4,506.6 ps at FF), because the flat design's reference register changed with the
mean, and its hold is unchanged (+26.9, +16.0 and +8.5 ps). ``runs/signoff.csv``, as written by
``--record``, changes in the grade top's exception count alone.

The x16 and x8 tops keep the released constraints. Their sessions in shift and capture at SS,
TT and FF were repeated on this run's build to print the reference register that the sign-off
helper chooses: in all twelve it lies in the core domain (``u_log.row_data[55]``,
``u_regs.rsp_data[44]`` and ``u_merge.in_record[35]`` in the x16 top; ``u_regs.log_data[29]``,
``u_regs.answer[4]`` and ``u_log.u_mem0.rdata[220]`` in the derivative).

Release bars
------------

The partition bars ran beside ``make signoff`` with the grade top's. Memory ran out as the flat
class sessions of three products ran together, and the kernel stopped the grade top's bar
(its sign-off process) after its ``macros`` check. That bar ran again after ``make signoff`` had
ended, beside the x16 top's, ECO 1's and the derivative's, and passed (31 checks, 52 min). The
partition bars took 50 and 51 min, the tops' 32 (derivative) to 52 min.

::

  SIGNOFF PASS lpbk_quad: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lpbk_quad_g11: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lpbk_top: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lpbk_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lpbk_top_g11: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lpbk_top_x8: 31 passed; not applicable: antenna, rebuilt, faults

CI
--

``.ci/run`` in another fresh clone of ``1ea64dc`` with an empty home gave 32 of 32 steps in 29.5
min, beside ``make signoff``.
