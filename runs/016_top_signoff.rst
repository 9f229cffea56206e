Top sign-off with the buffered test_mode net and the narrower via stacks
========================================================================

The top was rebuilt on the partition of run 015's first full pass (commit ``03e7ce7``), with
``test_mode`` buffered by the placement repair and the M5-to-M8 power stacks held to six rows of
cuts. ``signoff run signoff/lpbk_top.toml -j 8 --record`` ran on commit ``cd013df`` and ended
``SIGNOFF FAIL`` after 22 minutes: 25 checks passed, and gatesim, crossings, ir and levels failed.

What this run closed
--------------------

======================  ==========================  ==========================
Check                   run 014                     this run
======================  ==========================  ==========================
electrical              ``test_mode`` 770.7 ps      passed, 25 of 25
drc                     697 markers (M6.W.2, V7)    passed, no marker
gatesim, synthesized    0 of 10                     10 of 10
setup slack (SS)        +34.1 ps                    +27.3 ps
hold slack              +7.6 ps                     +9.8 ps (FF)
======================  ==========================  ==========================

Failures and their fixes
------------------------

``gatesim`` failed the ten runs of the final netlist from seed 1::

  fail final/test=workload: fails from seed1: %Error: lpbk_quad_regs.sv:107: Assertion failed in
  lpbk_tb.dut.u_u_quad0.u_regs.a_one_response_per_request

From a random power-up state the top's register for the partitions' reset can already hold its
asserted level, so its output makes no edge when the reset arrives, and the partition's reset
register keeps its random value until the first clock edge. The assertion ran on random state at
that edge. Each unit's assertions now start once it has seen its reset (``0a252a8``); a gatesim
run of this layout afterwards passed 20 of 20.

``crossings`` found the top chain 25 ending on ``u_ring.byte_in[1]``, a ring-domain register, at
``scan_out[25]`` in func and mbist, and both reset pins reaching core-domain registers in capture,
where the synchronizers are bypassed. Both have entries now, with their reasons, and a crossings
run afterwards passed.

``ir`` read 3.81% (26.7 mV) at ``u_quad3``. The run draws each partition's whole current at one
point of each of its M5 pin shapes, level with the partition's middle row, and 1.4 mA then runs
along 3.7 um of a 0.12 um strap to the nearest M8 via stack. Inside the partition, the rails feed
the straps all along their length. The top's own instances dropped 4.7 mV (0.68%). This run also
fed the grid over all of its M9 straps, where the specification asks for the bump pads only.

``levels`` failed because the RTL changed after the partition's pass.

Not checked
-----------

The run's figures went to ``runs/signoff.csv`` and were replaced by the next recorded run.
