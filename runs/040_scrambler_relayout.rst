Pattern 1 as the PCIe scrambler, and every level laid out again
=================================================================

Pattern 1 sent the 128b/130b scrambler's sequence reversed in time: with the lane-0 seed of the
PCI Express Base Specification (``23'h1DBFBC``) lane 0's first data word read ``2E1E_FEDC``
where the standard's scrambler gives ``9894_BD6C``. The payload generator was a Fibonacci
register that took the polynomial's exponents as its taps, which realizes the reciprocal
polynomial, and the interface and the reference model described the same register. Two lane
assertions also stopped the simulation on legal returned streams that run ahead of the
transmitter. The repair is in ``lpbk_lane_tx`` and ``lpbk_lane_cmp``, which every level holds,
so all six levels were laid out again on the working build. This record covers that work up to
the release run (run record "Clean-checkout make signoff of release 1.6").

Tests first
-----------

Two tests were written from the interface and the standard before the repair, and both failed
on the released RTL:

- ``scrambler``: pattern 1 on all sixteen lanes with the standard's lane seeds, every lane's
  first 1,600 TX data words against the bench's own Galois register, which is held to lane 0's
  first two words. ``ERROR at 6568.5 ns: lane 0 scrambler data word 0: expected 9894bd6c, seen
  2e1efedc``.
- ``rx_ahead`` with three cases: (a) ``a_load_read`` failed at 1636.5 ns in
  ``u_quad0.u_lane0.u_cmp``, (b) ``a_row_landed`` at 4526.5 ns in lanes 2, 5 and 7 (24
  failures), (c) ``a_row_landed`` at 2243.5 and 2245.5 ns in ``u_quad0.u_lane3``.

Case (a) stops the run after word W + 3 with W = 832, not 800: run start and stop are ring
writes, so a run's length moves in steps of one ring cycle and no stop ends a run at word 803.
The test takes the first multiple of 16 from 800 that can end a run (1,056 at 0.909 ns) and
fails unless exactly W + 4 words were sent.

The generator now steps the register as the standard draws it (D22 out, into D0 and the XORs
in front of D2, D5, D8, D16 and D21), and ``a_row_landed`` became the cover ``c_row_late``,
``c_load_unwritten`` was added, and ``a_load_read`` holds for a loaded row that the transmitter
has written. With that, ``make sim`` passed 12 of 12 tests, ECO 1's bench 14 of 14 and the
derivative's 18 of 18.

First layouts
-------------

============================  =======================================================
Level                         First attempt on the working build
============================  =======================================================
``lpbk_quad``                 closed, no overflow, 0 violations, sign-off +38.4 / +9.7 ps
``lpbk_quad_g11``             global route overflowed by one track on two M2 edges
``lpbk_top``                  closed
``lpbk_top_eco1``             ECO 1 stage clean, frozen failed on its except list
``lpbk_top_g11``              closed
``lpbk_top_x8``               closed, crossings failed
============================  =======================================================

- The grade's partition overflowed the adjusted M2 capacity by one track on two gcell edges
  just above lane 3's ring macro, among the signature table's compare cells (14 of 13 and 19 of
  18), where the router read the area as 96% of what detailed routing can fill. At a cut of
  0.35 two edges still overflowed by one; at 0.3 both global routes passed and detailed routing
  ended with 0 violations (``flow/lpbk_quad_g11/route.tcl``).
- ECO 1's frozen except list named the base netlist's nets and clock leaf as the release 1.5
  top had them. It now gives the nets of the stage's change report that the kept items see.
- The derivative's chain 12 ended on ``u_ring.ring_out[3]`` and chain 13 on a core-domain
  register, where its crossing entry named ``u_ring.byte_in[7]`` and
  ``u_ring.core_ready_delay[0]``. The entry was changed to name ``ring_out[3]``; with the pins
  held (below) the chains end as in release 1.5 again, and the entry went back to its released
  form after the release run's sign-off failed on it.

Sign-off runs of these layouts, without ``--record``, gave SIGNOFF PASS for the grade's
partition and failed elsewhere only on ``record`` (figures moved from the recorded ones), on
``levels`` at the tops whose partition run had failed ``record``, and on the derivative's
crossings before its entry was mended. The x16 top read +23.5 ps setup (SS), on a path from
``scan_in[4]`` into ``u_quad0``, against +118.3 ps in release 1.5.

Pins moved
----------

A rebuild of release 1.5 from its commit reproduced its checksums, and its routed DEFs were
compared pin by pin with the new ones. The pin placer had put 418 of the partition's 717 pins
(417 in the grade) elsewhere on its top-facing edge, and the x16 top, whose north ports the
same placer places against the partitions' pins, had 25 of its 1,234 ports moved by up to
5.7 um (``core_rst_n``, ``mbist_start``, ``mbist_done``, ``ring_clk`` and ``ring_in`` among
them). The south PIPE pins, placed by rule, had not moved.

Each partition floorplan now places its 426 top-facing pins from a table written by
``scripts/pin_table.py`` from its released DEF (``flow/lpbk_quad/pins.tcl``,
``flow/lpbk_quad_g11/pins.tcl``). With the partitions' pins held, every port of the three tops
came back to its released position, layer and size (1,232, 1,232 and 632 signal ports), and
ECO 1 took the same kinds of spares from clusters c06 and c07 as in release 1.3.
``check-pin-tables`` holds the routed levels to these tables, and its bad case, a table with
one pin moved, was refused.

=========================================  ===============  ===============  ===============
Flow's extracted timing (ps)               release 1.5      first layout     pins held
=========================================  ===============  ===============  ===============
``lpbk_quad`` slow setup / fast hold       see run 038      +32.0 / +10.0    +22.4 / +7.9
``lpbk_quad_g11`` slow setup / fast hold   see run 038      +15.3 / +7.1     +17.3 / +9.3
``lpbk_top`` slow setup / fast hold        see run 038      +29.8 / +9.1     +95.8 / +9.6
``lpbk_top_g11`` slow setup / fast hold    see run 038      +74.5 / +6.1     +80.1 / +9.7
``lpbk_top_x8`` slow setup / fast hold     +128.0 / +9.8    not recorded     +119.9 / +9.4
=========================================  ===============  ===============  ===============

These are the flow's own timing on its own extraction, in every mode at once, and differ from
sign-off's.

Not run on the working build
----------------------------

The layouts with the pins held were not signed off on the working build; the release run
signed them off. The release bars were run in the release clone only.
