Clean-checkout make signoff of release 1.6
==========================================

``make signoff`` ran on commit ``6a54368`` from a fresh clone with an empty ``build/``, beside
the lock, after every level had been laid out again for the PCIe scrambler with the partitions'
pins held at their released places (run record "Pattern 1 as the PCIe scrambler, and every level
laid out again"). It rebuilt all six levels, signed each off with ``--record``, wrote the
hand-off views and ran the project's own checks. The release bars ran in the same clone, each
with its own ``--out``.

::

  make signoff: 173 min
  signoff: 0 listed misses
  signoff: 82 passed, 4 failed

=================  ======================================  ===============================
Level              make signoff (``6a54368``)              Release bars (``--release``)
=================  ======================================  ===============================
``lpbk_quad``      SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
``lpbk_top``       SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
``lpbk_top_eco1``  SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
``lpbk_quad_g11``  SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 30 passed
``lpbk_top_g11``   SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 31 passed
``lpbk_top_x8``    SIGNOFF FAIL, crossings; rerun PASS 30   SIGNOFF PASS, 31 passed
=================  ======================================  ===============================

The lock check passed at every level. ``check-released-layouts`` found the ten routed DEFs and
netlists of the five released levels with their committed checksums, and ``check-pin-tables``
every pin of both partitions and every port of the three tops at the positions of release 1.5.

Four steps failed
----------------

- ``x8-signoff``: crossings failed. With the pins held, the derivative's chains 12 and 13 end on
  ``u_ring.byte_in[7]`` and ``u_ring.core_ready_delay[0]`` as in release 1.5, and the crossing
  entry still named ``u_ring.ring_out[3]``, written for the layout whose pins had moved. The
  entry went back to its release 1.5 form (``6c637e2``), the clone was moved on to the commits
  after it, whose only change to what the steps read is that entry and a comment in the grade's
  route stage (the grade's routed DEF and netlist keep their checksums with it), and the x8
  sign-off and the steps that read it ran again, 9 of 9 passed in 46 min::

    x8-signoff: SIGNOFF PASS lpbk_top_x8: 30 passed; not applicable: antenna, rebuilt, faults, record
    x8_handoff, x8_handoff_sdc, x8_timing_classes, x8_flat_timing_classes, x8_flat_timing,
    x8_ir_sum, x8_hold_margin, x8_bad_cases: PASS
- ``x8_bad_cases`` failed reading the derivative's sign-off folder while the rerun was writing it.
- ``g11_flat_timing_classes``: its twelve flat sessions passed, at FF in shift and capture too,
  and its table stopped on the summary that the step below did not write.
- ``g11_timing_classes``: the grade top's sessions in shift and in capture at FF loaded and then
  sat in the first class query (core registers, setup) without output, the first for 82 min,
  and were stopped (status 143). The top's other ten sessions and the partition's twelve passed,
  each within 1 ps of sign-off, and sign-off's own timing of these modes at FF passed. The step
  and the flat table step are listed in ``signoff/pending`` and stay open.

Figures
-------

=======================================  ==============================  ==============================
Figure (sign-off and own checks)         release 1.5 (run 038)           release 1.6 (run 041)
=======================================  ==============================  ==============================
partition setup SS / hold FF             +30.2 / +8.9 ps                 +27.0 / +7.2 ps
partition worst register path            payload generator, +30.2 ps     payload generator, +27.0 ps
top (ECO 1) setup SS / hold FF           +118.4 / +6.7 ps                +153.0 / +10.1 ps
flat setup SS / hold FF                  +29.8 / +6.6 ps                 +26.7 / +7.0 ps
grade partition setup / hold             +23.9 / +8.5 ps                 +21.2 / +8.5 ps
grade top setup / hold                   +107.3 / +11.1 ps               +103.3 / +10.1 ps
grade flat setup / hold                  +33.2 / +8.0 ps                 +21.1 / +8.5 ps
derivative top setup / hold              +131.2 / +9.4 ps                +123.9 / +9.9 ps
power, all levels (x16, grade, x8)       183.9, 194.6, 98.6 mW           183.1, 193.5, 98.2 mW
IR sum (x16, grade, x8)                  1.16, 1.27, 1.24%               1.22, 1.42, 1.29%
SLVT whole (x16, grade, x8)              4.5, 3.5, 4.1%                  2.5, 3.4, 2.2%
=======================================  ==============================  ==============================

Sign-off draws its mutants from the changed RTL: the partition's survivors are numbered 5 and 92
and the top's 93, the same changes that the proofs of ``make check-mutant-proofs`` name 6, 92
and 93, whose nine lemmas passed on the new RTL on the working build (not in this run).

The record check wrote each level's figures to ``runs/signoff.csv``, which is committed from the
clone.

Release bars
------------

The first ``--release`` runs of ``lpbk_top`` and ``lpbk_quad_g11`` were killed by the kernel
for want of memory after 156 and 202 s, with six sign-off runs and the last phase of
``make signoff`` side by side, and ran again alone. The derivative's and the second top's ran
at the commits after ``6c637e2``.

CI
--

``.ci/run`` in another fresh clone of ``d5e40dc`` with an empty home gave 32 of 32 steps in
22.5 min, beside the derivative's rerun. A first CI run on ``96662cb``, beside the end of
``make signoff``, failed one step: the partition's equivalence bad case named a gate of the
netlist before the scrambler change and left the new netlist unchanged. ``d5e40dc`` names the
same gate of the new netlist, and the job refused it on the working build.

Not run here
------------

``check-mutant-proofs`` (run on the working build). The grade top's timing classes at FF in
shift and capture did not finish.
