Timing classes of the grade's top in shift and capture at FF
=============================================================

In run 041 the own check ``g11-timing-classes`` ran ``lpbk_top_g11``'s session in shift at FF for
82 min without a line of output after loading, and the session in capture at FF stopped at the
same point. Both were stopped, so the step failed, and ``g11-flat-timing-classes`` failed after
it for want of the shift summary. The same steps had passed on release 1.5's layout in run 038.

Diagnosis
---------

The session was repeated by hand on run 041's build, with run 041's netlists, extraction and
views. It again sat in its first query, the worst setup path from the core registers to the core
registers. Stack samples of the timer showed it seeding the arrivals of input ports for the
filtered search of that query, and it was stopped after 5 min.

The port budgets of every mode count from the register that the sign-off helper finds nearest the
mean clock arrival (``at_mean_arrival``), and each session picks it again. Its choice on the
grade top in run 041's layout:

=======  ========================================  ========================================
Mode     SS and TT                                 FF
=======  ========================================  ========================================
func     ``u_regs.log_data[38]``,                  ``u_log.u_mem2.bist_we_q``
         ``u_merge.drop_quad[14]``
shift    ``u_log.u_mem2.rdata[57]``,               ``u_ring.response[27]``
         ``u_log.u_mem0.rdata[101]``
capture  as shift                                  ``u_ring.response[27]``
=======  ========================================  ========================================

Only the two sessions that hung had a ring register as the reference. In shift and capture the
ring registers are clocked by ``core_clk`` through the test clock mux, whose select is the
``test_mode`` port, so every input delay then refers to a pin behind a mux that an input
selects.

Each trial below changed one thing in a copy of the grade's common constraints or of the
class script, and ran the shift session at FF:

==================================================================  =====================
Trial                                                               First query
==================================================================  =====================
reference set by hand to ``u_log.u_mem2.rdata[57]``                 finished
``test_mode`` given its delay without the reference                 no answer in 5 min
``ring_clk`` given no input delay                                   no answer in 5 min
mux arcs from ``A2``, ``B2`` and ``B1`` cut ahead of the helper     finished, 88 s in all
mux arcs from ``A2`` and ``B2`` cut ahead of the helper             finished
the same two arcs cut in the class script, after the constraints    no answer in 4 min
the three arcs cut in the class script, after the constraints       no answer in 5 min
held input ports disabled in the class script                       no answer in 4 min
``core_clk`` leg cut while the mean is measured, then restored      finished, 86 s in all
==================================================================  =====================

The trials that cut arcs ahead of the helper changed the slews at the mux's output, and with
them the helper's choice (``u_log.drop_high[12]`` with the two select arcs cut). Cutting the same
arcs after the constraints, with the ring register still the reference, did not help. So the
query ends or not with the reference pin's domain, and not with the select arcs themselves. Why
the timer's search does not end was not found.

Fix
---

In shift and capture the grade's top cuts the mux's ``core_clk`` leg (A1 to Y) while the mean is
measured and restores it at the next line (``constraints/g11/lpbk_top_common.sdc``). The ring
registers are then left out of the mean and of the choice of reference, and are timed as before.
``tests/cases/g11_constraints.sed`` lists the change among the grade's own, so that
``g11-check-constraints`` holds it.

The x16 and x8 tops keep the released constraints, which ECO 1's base and the derivative read.
Their helper chose core-domain registers in run 041, and their class sessions finished. A later
layout of either could give the same hang.

Results
-------

On run 041's build with the new constraints:

- The grade top's sessions in shift and capture at SS, TT and FF passed, in 86 to 119 s each. The
  classes' least setup slack lies within 0.38 ps of run 041's sign-off, and hold is equal.
- The flat sessions of shift and capture at FF passed in 200 and 204 s (setup +4,508.95 ps, hold
  +8.51 ps).
- The grade top laid out again from the new constraints on the working build gave a route
  database, DEF and netlist equal to run 041's (``final.def`` sha256 ``497d08b4...``).
- With the cut, shift and capture take the same reference registers as func at each corner
  (``u_regs.log_data[38]`` at SS, ``u_merge.drop_quad[14]`` at TT, ``u_log.u_mem2.bist_we_q`` at
  FF).
- Sign-off's timing group on that layout passed (slack, clocks, sdc, constrained, exceptions,
  electrical, corners, parasitics).

==========================  =================  =================
Sign-off figure             run 041            new constraints
==========================  =================  =================
setup, shift at SS          +4,048.80 ps       +4,048.87 ps
setup, shift at TT          +4,353.37 ps       +4,353.75 ps
setup, shift at FF          +4,516.61 ps       +4,516.77 ps
hold, shift at FF           +10.06 ps          +10.06 ps
setup / hold, all modes     +103.26 / +10.06   +103.26 / +10.06
exceptions                  9                  10
==========================  =================  =================

Sign-off counts the cut as a tenth exception, and notes that paths through it are not timed,
although the next line restores the arc. Its timed and excepted endpoints are unchanged (54,314
and 676). The steps themselves ran in the release run (run record "Clean-checkout make signoff
of release 1.7").
