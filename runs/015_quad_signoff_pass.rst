Partition sign-off on the rebuilt partition
===========================================

The partition was rebuilt from synthesis with its reset register asserting on its pin and kept off
the scan chains, and routed with M2 and M4 adjustments of 0.4 and 0.1. ``signoff run
signoff/lpbk_quad.toml -j 8 --record`` then ran on commit ``9427678`` (RTL of ``0a252a8``, whose
checks start once a reset has reached their unit) and gave ``SIGNOFF PASS`` in 12 minutes. An
earlier full run on ``03e7ce7``, before the checks were armed by reset, had passed as well. The
figures went to ``runs/signoff.csv``.

Causes and fixes
----------------

The top's gate-level runs needed a partition whose reset register asserts with its pin. No scan
flop of the kit has an asynchronous set, so the floorplan's scan swap now leaves ``rst`` plain, as
the top already did with its own reset copy. With the new netlist the global route after hold
repair overflowed by one track on two or three gcell edges under lane 2's SRAM pin corner, with
free tracks on each, and the lower adjustments cleared it. The CI chain check's break of chain 3
came from the old reset register, whose QN drove a clock inverter that the check did not follow.

Results
-------

::

  PASS  placement    4 of 4 items passed, 18 s
  PASS  lvs          7 of 7 items passed, 102 s
  PASS  equiv        6 of 6 items passed, 103 s
  PASS  bench        13 of 13 items passed, 434 s
  PASS  gatesim      20 of 20 items passed, 520 s
  PASS  ir           2 of 2 items passed, 598 s
  PASS  mutants      2 of 2 items passed, 647 s
  SIGNOFF PASS lpbk_quad: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================  ==================  ==================
Figure                  run 013             this run
======================  ==================  ==================
setup slack (SS)        +37.7 ps            +33.7 ps
hold slack (FF)         +4.7 ps             +7.3 ps
hold slack (SS)         not recorded        +13.9 ps
power (TT, workload)    35.8 mW             36.1 mW
static drop VDD, VSS    0.27%               0.20%, 0.22%
standard cell area      5,879 um2           5,896 um2
wire length             192,018 um          194,809 um
coverage, lines         98.4%               99.0%
mutants, all, control   28 of 30, 15 of 20  28 of 30, 17 of 20
======================  ==================  ==================

The worst setup path is the TX LFSR advance in lane 2, the worst FF hold path the resync
counter's snapshot in the register block. Every mode (func, mbist, shift, capture) passes at SS,
TT and FF with no negative slack. DRC ran its 258 rules with no marker, and LVS traced the GDS to
the cells' pins, since the kit has no LVS deck.

Not checked
-----------

The partition's own flow reports its extracted timing on one extraction read into both corners
(+27.3 ps setup at SS, +7.0 ps hold at FF); the figures above are sign-off's own.
