Ring registers without a clock in the grade top's test modes
=============================================================

A check of release 1.7's constraints, made from a clean checkout of ``5a29653``, reported the
grade top's ring registers without a clock in both test modes:

.. code-block:: text

  lpbk_top_g11:constrained:clock/shift: 174 register clock pins have no clock: u_ring.ack_delay[0]$_DFF_P_/CLK, ...
  lpbk_top_g11:constrained:clock/capture: 174 register clock pins have no clock: u_ring.ack_delay[0]$_DFF_P_/CLK, ...

Sign-off's own ``constrained`` check passed on the same layout (``clock/shift`` and
``clock/capture``: 0 register clock pins have no clock).

Diagnosis
---------

Release 1.7 cut the test clock mux's ``core_clk`` leg (``u_ring.u_clock_mux.u_mux``, A1 to Y)
with ``set_disable_timing`` while the mean clock arrival was measured in shift and capture, and
restored it with ``unset_disable_timing`` at the next line. The 174 registers are the ring
domain's, which reach ``core_clk`` only through that leg. Sessions of sta and the router on the
rebuilt layout found every ring register clocked after the constraints, but sign-off's audit of
the constraint commands records the ``set_disable_timing`` call at line 45 and nothing of its
undoing, so a reading of the commands finds the ring clock cut. Sign-off's exceptions check also
counted the cut as a tenth exception.

The cut served to keep a ring register from being the reference pin of the port budgets, with
which the timer's queries from a set of registers did not end (run record "Timing classes of the
grade's top in shift and capture at FF"). Its cause was found this time. At FF the register
nearest the mean is ``u_ring.response[27]``, and two input ports lie ahead of its clock pin:
``test_mode``, the mux's select, and ``ring_clk``, its deselected leg. Both had input delays
referenced to that pin. Each trial ran the worst setup query from core registers to core
registers in shift at FF, in sta, on the rebuilt layout with that reference set by hand and the
cut removed:

=========================================================  ======================
Trial                                                      Filtered query
=========================================================  ======================
``test_mode`` and ``ring_clk`` with referenced delays      no answer in 15 min
``test_mode`` without a delay, ``ring_clk`` with one       no answer in 10 min
``ring_clk`` without a delay, ``test_mode`` with one       no answer in 10 min
neither port with a delay                                  2 s
=========================================================  ======================

This agrees with run 042's trials, in which dropping one of the two delays did not help.

Fix
---

In shift and capture ``test_mode`` is held by case analysis and ``ring_clk`` reaches only the
deselected leg of the mux, so neither starts a timed path there. The grade top's common
constraints now give neither port an input delay in those modes, and measure the mean over every
register, as the released constraints do. The cut is gone (``constraints/g11/lpbk_top_common.sdc``).
``tests/cases/g11_constraints.sed`` lists the new change among the grade's own in place of the
cut, so ``g11-check-constraints`` passes, and its bad case is still refused.

Results
-------

The grade top laid out again from the new constraints on the working build is byte-identical
(``final.def`` sha256 ``497d08b4...``, ``final.v`` ``78a6d308...``). Sign-off's timing group on it
(``--only timing``) passed all eight checks. The audit of shift and capture records no
``set_disable_timing`` call, and the reference at FF is ``u_ring.response[27]`` again.

==========================  ==================  ==================  ==================
Sign-off figure             run 041             release 1.7         new constraints
==========================  ==================  ==================  ==================
setup, shift at SS          +4,048.80 ps        +4,048.87 ps        +4,048.8 ps
setup, shift at TT          +4,353.37 ps        +4,353.75 ps        +4,353.4 ps
setup, shift at FF          +4,516.61 ps        +4,516.77 ps        +4,516.6 ps
hold, shift at FF           +10.06 ps           +10.06 ps           +10.06 ps
exceptions                  9                   10                  9
timed endpoints             54,314              54,314              54,314
==========================  ==================  ==================  ==================

Capture gives the same figures as shift. The figures are as release 1.6 had them. The timing
classes of the grade top, which run from the sign-off run, and the rest of the steps ran in the
release run (run record "Clean-checkout make signoff of release 1.8"). The check that reported
the two findings is not installed here, so the fix rests on the commands it reads: the grade
top's constraints no longer cut any arc in shift and capture.
