Clean-checkout make signoff of release 1.9
==========================================

``make signoff`` ran on commit ``6312539`` from a fresh clone with an empty ``build/``, beside
the lock, after the ring endpoint's repair and the new layouts of every top (run record "Writes
performed after a short core reset answered not-ready"). It rebuilt all six levels, signed each
off with ``--record``, wrote the hand-off views and ran the project's own checks. The release
bars ran in the same clone, each with its own ``--out``.

::

  make signoff: 127 min
  signoff: 0 listed misses
  signoff: 85 passed, 1 failed

=================  ======================================  ===============================
Level              make signoff (``6312539``)              Release bars (``--release``)
=================  ======================================  ===============================
``lpbk_quad``      SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
``lpbk_top``       SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
``lpbk_top_eco1``  SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
``lpbk_quad_g11``  SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
``lpbk_top_g11``   SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
``lpbk_top_x8``    SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
=================  ======================================  ===============================

The lock check passed at every level. The builds reproduced the working build's layouts:
``check-released-layouts`` found the committed checksums of the five x16 levels, and
``check-pin-tables`` every pin and port at its released place. ``eco1_equiv`` passed in 26 s
through the patched RTL's synthesized netlist, and ``g11_equiv`` in 29 s. The timing classes of
every top and the flat classes passed (``timing_classes`` 529 s, ``g11_timing_classes`` 501 s,
``flat_timing_classes`` 838 s, ``g11_flat_timing_classes`` 848 s). The reference registers of
the x16 top, ECO 1 and the derivative in shift and capture, read from their sign-off sessions,
lie in the core domain in all eighteen.

The failed step
---------------

::

  FAIL  eco1_bad_cases (25 s)
  flat timing of func at FF passes
  make[1]: *** [tools/checks.mk:367: eco1-check-flat-timing-bad] Error 1

The bad case of ECO 1's flat hold check adds 50 ps of hold uncertainty at the drop flag's flop
and must be refused. Its constraints (``tests/cases/lpbk_top_func_eco1_hold.sdc``) still named
``eco_spare_c07_sdfhx1_1``, the flop that ECO 1 took on release 1.8's top. On the new top the
change list takes ``eco_spare_c07_sdfhx1_2``, so no uncertainty was added and the new paths kept
+25.7 ps of hold. The check itself passed (``eco1_flat_timing``). Commit ``145f5f1`` names the new
flop; in the same clone, pulled to it, the step passed:

::

  longer chain refused as expected
  new paths below the hold margin refused as expected
  STATUS bit 6 unwired refused as expected

No single run has therefore passed all 86 steps of release 1.9.

Against run 045
---------------

``runs/signoff.csv``, as written by ``--record`` in the clone, changes in the four tops' rows
(the partitions' are unchanged):

=========================  ==================  ==================
Figure                     run 045             run 047
=========================  ==================  ==================
x16 top setup (SS)         +153.0 ps           +14.3 ps
x16 top hold (FF)          +10.1 ps            +10.6 ps
x16 top cell area          4,195.8 um2         4,507.5 um2
x16 top synthesis cells    15,763              15,841
x16 flat setup / hold      +26.7 / +7.0 ps     +22.0 / +7.2 ps
grade top setup / hold     +103.3 / +10.1 ps   +110.4 / +10.9 ps
x8 top setup / hold        +123.9 / +9.9 ps    +137.3 / +11.5 ps
log macro paths in (x16)   +240.8 ps (ECO 1)   +109.0 ps (ECO 1)
IR summed x16 / grade      1.22 / 1.42%        1.24 / 1.37%
=========================  ==================  ==================

The x16 top's worst setup path is the ``scan_in[0]`` feed-through to ``u_quad0`` in func (run
record "Writes performed after a short core reset answered not-ready").

Release bars
------------

The partitions' and the derivative's bars ran beside ``make signoff`` (39, 31 and 37 min), the
three x16 tops' after it (41, 44 and 43 min).

::

  SIGNOFF PASS lpbk_quad: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lpbk_quad_g11: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS lpbk_top_x8: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lpbk_top: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lpbk_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS lpbk_top_g11: 31 passed; not applicable: antenna, rebuilt, faults

CI (``.ci/run``, fresh clone, empty home) gave 32 of 32 steps in 35.5 min on ``d675645``
(``6312539`` with ``tools/README.rst`` changed) beside ``make signoff``.
