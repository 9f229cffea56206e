===============================
Linden-LPBK integration notes
===============================

Linden-LPBK is handed to chip integration as one top level, ``lpbk_top``, that contains
four instances of one hardened partition, ``lpbk_quad``. The top is placed as a strip
between the PHY's lane quads and the host subsystem, with the PIPE ports on its south
edge and the host's ports on its north edge. Its size, floorplan and budgets are derived
in Linden-LPBK specification, and its ports and registers are given in Linden-LPBK
interface.


Views
=====

``make handoff`` builds the views of each level from a clean checkout and gathers them in
``build/handoff/lpbk_quad`` and ``build/handoff/lpbk_top``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - the routed layout, with the partition merged into the top
   * - LEF
     - outline, pins and obstructions, M1 to M5 for the partition and M1 to M7 for the
       top, with supply pins on M5 for the partition
   * - Liberty
     - one timing view for each corner, written in a session that holds only that
       corner
   * - netlist
     - the final Verilog netlist, scan included, with macros and the partition as
       instances
   * - SPEF
     - the flow's extraction, from the platform's one set of extraction rules (sign-off
       extracts each corner anew)
   * - SDC
     - one constraint file for each mode (func, mbist, shift, capture), which source the
       sign-off command's constraint helper
   * - pin order
     - one row a pin with its edge, place along the edge, direction, layer and position

Any figure that rests on the SRAM macros' typical-only views is an estimate.


Partition
=========

The partition is placed four times. ``u_quad0`` and ``u_quad1`` stand in orientation R0
and ``u_quad2`` and ``u_quad3`` in MY, so each top-facing edge points at the central
region. The partition has one parameter, ``SIG_ENTRIES``, whose default is the package
constant ``SIG_TABLE_ENTRIES`` and which is left at that default at all instances. Its RTL
stays in the top's source list, so the top's simulation runs the partition as RTL and its
netlist simulation uses the partition's netlist.

Pin order
---------

The 288 PIPE pins stand on the south edge on M5, 72 under each lane's column, with local
lane 0 at the partition's west edge in R0. The mirrored partitions therefore place local
lane 3 to the west, and the die's south edge carries global lanes 0 to 15 from west to
east. The other ports stand on the top-facing edge on M4, with ``core_clk`` at its middle.
The pin positions are set by the pin placement script and are part of the LEF.

Budgets
-------

The partition's constraints carry the port budgets given in Linden-LPBK specification,
section Timing budgets. The top-facing budget is the same for all four instances. The
PIPE budgets depend on the clock's arrival at each instance's clock pin, and the
partition takes the worst of the four at each corner. After assembly, flat timing from the
netlists and parasitics of both levels is the check that these budgets were right.

Timing views
------------

Each arc of the partition's Liberty view is referenced to its ``core_clk`` pin. An output
arc includes the partition's own clock insertion delay and the output register's
clock-to-output delay, and an input check includes the insertion delay of the capturing
register. The view is written from a constraint file without a driving cell on the clock
port, because a driving cell there would be counted into every arc. The insertion delay
that the top's trunk must lead by is read from the partition's clock latency report at
each corner.

The top drives ``core_clk`` to each partition's clock pin earlier than to its own
registers by that insertion delay, so registers on both sides of a crossing are clocked
together. The top is timed with the partition's views and does not see paths inside the
partition.


Power and test
==============

The partition's supply pins are its vertical M5 straps. The top's M8 and M9 mesh reaches
each strap through stacked vias, and the partition's share of the static drop assumes
that it is fed at those pins. The top's supply pins are its M9 straps, and the bump grid
that its drop was signed off with is given in Linden-LPBK specification, section Power. The partition's six scan chains and its ``mbist_run`` and
``mbist_done`` pins stand on its top-facing edge. The top owns the resets. It
synchronizes ``core_rst_n``, registers it, and gives it to the partitions through the
same number of registers, so all sixteen lanes leave reset in the same cycle.
