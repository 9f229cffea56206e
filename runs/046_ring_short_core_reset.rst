Writes performed after a short core reset answered not-ready
=============================================================

A write of ``LANE_SEED`` 0 whose last byte was sampled at ring edge 0, followed by a core reset
that fell 0.5 ns after edge 1 and lasted 17 ``core_clk`` cycles, was answered ``8'hC0`` and yet
performed: the read that followed returned ``32'h0000_7000`` instead of the reset value
``32'h0000_0001``. The new testbench test ``reset_short`` sweeps the reset's fall over the two
ring cycles after the last byte (0.25 to 19.75 ns in 0.5 ns steps) and its length over 16 to 20
cycles, 201 writes in all. On release 1.8's ring endpoint:

.. code-block:: text

  ERROR at 993.5 ns: write of 0x00007000 to LANE_SEED 0 with a core reset 10.50 ns after its last byte for 17 cycles answered 0xc0, then LANE_SEED 0 read 0x00007000 expected 0x00000001
  reset_short: 201 writes across a short core reset, 201 answered 0xC0, 0 answered 0x82, 7 failed
  reset_short: 201 writes across a short core reset, 201 answered 0xC0, 0 answered 0x82, 24 failed   (+period_ns=0.909)

The seven failing points at 1.0 GHz are holds of 16 and 17 cycles with the fall 0.25 to 1.75 ns
after edge 1. Every other test passed on that RTL.

Diagnosis
---------

The core reset clears the core-ready flag's synchronizer in the ring domain at once, but the
flag that the ring half's logic reads passes two more ring registers, which the core reset does
not clear. The ring half therefore sees a reset two ring edges after it begins. The access became
pending at edge 2. At edge 3 the ring half still saw the flag set and raised its request, after
the reset had begun and, with a reset this short, after it had ended. At edge 4 it saw the flag
clear, dropped the request and answered ``8'hC0``. The core half had left its reset three
``core_clk`` cycles after ``core_rst_n`` rose, had already seen the request low, and took the
request while it was high from edge 3 to edge 4. Its rule of taking a request only after seeing
it low cannot hold off a request that is raised on the stale flag after the reset.

Fix
---

The flag that the ring half reads is synchronized into ``core_clk`` (``u_ready_sync``), and after
its reset the core half takes no request until it has seen the flag clear and then set
(``CORE_WAIT_CLEAR``, ``CORE_WAIT_SET``), in place of the wait for a low request. The clear that
it sees is the reset's own, because the reset (16 cycles at least) and its release last longer
than a ring cycle. The flag stays clear for at least three ring cycles, and the ring half drops a
request raised on the old flag at the second of them, so none is left when the core half starts.
The flag is set one ring cycle before the ring half can raise a request on it, so no access
takes longer in func. No asynchronously cleared signal is read by several ring registers, as the
design review's S2 requires.

Every top was laid out again from the fix (``0a87b66``): ``lpbk_top`` with its ECO 1 build,
``lpbk_top_g11`` and ``lpbk_top_x8``. The partitions' routed DEF and netlist are unchanged. With
the pin placer the new netlists moved 22 north ports of each top along the edge, so the tops'
floorplans now place them from the tables of their released positions (``flow/lpbk_top/ports.tcl``
and the grade's and derivative's own), as the partitions do. ECO 1's change list runs on the new
top with the same spare kinds (c06 and c07), now the flop ``eco_spare_c07_sdfhx1_2`` on
``clknet_leaf_81_core_clk``, and its frozen exceptions name the new nets. The derivative's
crossing entry for chains 12 and 13 names the ring registers that end them now. One chain of
each top is one flop longer.

The project's equivalence checks of the ECO 1 top and the grade's top ended without an answer
(``INCONCLUSIVE (exit 2): no-proof``, after about 10 min) on the new netlists, where they had
passed in 1.5 and 2 min. The derivative's passed in 6 s. With the top synthesis's stages as hints
the grade's top passed in 4 s.

Results
-------

Working build, sign-off of each top with ``-j 4`` on ``0a87b66``:

=================  ====================================  =====================================
Level              Sign-off                              Notes
=================  ====================================  =====================================
``lpbk_top``       29 passed; ``levels``, ``record``     partition run predates the RTL change
``lpbk_top_eco1``  30 passed; ``record``                 figures moved from the record
``lpbk_top_g11``   30 passed; ``record``                 excepted endpoints 676 -> 528
``lpbk_top_x8``    29 passed; ``crossings``, ``record``  chain-end entry named the old registers
=================  ====================================  =====================================

``levels`` failed because the partition's sign-off run was made before ``rtl/lpbk_ring_ep.sv``
changed, which is among the partition's design files, and ``record`` because the figures moved
beyond their tolerances from ``runs/signoff.csv``. Both are rewritten by the clean-checkout run.
The derivative's crossings passed with the mended entry (``--only crossings``). Mutants: 100% at
every top (control mutants 95%, 90% at the derivative).

===================================  ==================  ==================
Figure (sign-off)                    release 1.8         new layouts
===================================  ==================  ==================
x16 top setup (SS) / hold (FF)       +153.0 / +10.1 ps   +14.3 / +10.6 ps
grade top setup (SS) / hold (FF)     +103.3 / +10.1 ps   +110.4 / +10.9 ps
x8 top setup (SS) / hold (FF)        +123.9 / +9.9 ps    +137.3 / +11.5 ps
x16 top cell area                    4,195.8 um2         4,507.5 um2
x16 top wire length                  507,780 um          493,784 um
power, TT workload (x16)             183.1 mW            183.1 mW
IR drop, x16 top                     1.06%               1.06%
===================================  ==================  ==================

The x16 top's worst setup path is now the feed-through from ``scan_in[0]`` to ``u_quad0``'s
``scan_in[0]`` at the far west, timed in func with the 350 ps port budget: 280 um of wire behind
six buffers. At global route it had +12.6 ps, and the repair before detailed routing sized 5,634
cells and added 5,513 buffers over the top to keep its margin, which explains the larger cell
area. The path carries no data in func; it is met, and no setting was changed for it.

Not checked here: the partitions were not signed off again on the working build (their layouts
are unchanged); the clean-checkout run does both levels.
