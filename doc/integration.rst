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
``build/handoff/lpbk_quad`` and ``build/handoff/lpbk_top``. It takes the extraction from
each level's sign-off run, so both levels must have been signed off first (``make
signoff`` does both in that order). ``LEVEL`` below stands for the level's name and
``CORNER`` for SS, TT or FF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the routed layout, with the partition merged into the top
   * - ``LEVEL.lef``
     - outline, pins and obstructions, M1 to M5 for the partition and M1 to M7 for the
       top, with supply pins on M5 for the partition
   * - ``LEVEL_CORNER.lib``
     - the timing view of one corner, written in a session that holds only that corner
   * - ``LEVEL.v``
     - the final Verilog netlist, scan included, with macros and the partition as
       instances, and with the fill, decap and tap cells, which have no timing view
   * - ``LEVEL_CORNER.spef``
     - the extraction that sign-off timed at that corner
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - the constraints of one mode (func, mbist, shift, capture) at one corner, with
       every value written out
   * - ``LEVEL_pins.csv``
     - one row a pin with its edge, place along the edge, direction, layer and position
   * - ``manifest.csv``
     - each file above with its size in bytes and its sha256

The kit has one set of extraction rules, so sign-off's three extractions of a level are
the same file, and the manifest shows the same sha256 for all three. Each stands for the
corner in its name, and the corners differ by their libraries alone. The flow's own
extraction, from which the Liberty views are written, is not handed off.

Constraints
-----------

The committed constraints count the port budgets from each clock's mean arrival at the
level's registers, through a helper of the sign-off command that picks the register
nearest that mean. The hand-off files carry the result as numbers, so they depend on the
corner and source nothing. A maximum delay holds the budget plus that register's late
clock arrival (an input) or the budget less it (an output), and a minimum delay uses the
early arrival in the same way. Each file names the register and both arrivals in its
header. The files also set the units (ps, fF) and on-chip-variation analysis.

Read back in a clean session on the hand-off netlist and extraction, with the corner's
libraries and at the top the partition's view of the corner, every file gives sign-off's
worst setup and hold slack within 1 ps (``make check-handoff-sdc``, run record "Hand-off
views of both levels"). Two settings of the timer are needed for that:

- Recovery, removal and clock-gating checks are timed, as in sign-off.
- The clock-to-GCLK arc of each ICG cell is timed without its ``when`` condition, as in
  sign-off. With the condition, a timer passes no clock edge through a gate whose ``SE``
  is held at 1, and every register behind it goes untimed in shift mode. The partition's
  shift hold slack at FF then read 9.4 ps in place of 7.3 ps.

The slack at every port equals its slack under the committed constraints within 0.01 ps,
with one exception. At the top in func and mbist, the path from ``ring_clk`` to
``scan_out[25]`` runs under the ``set_max_delay -ignore_clock_latency`` bound between the
clocks. That bound ignores the reference register's latency, which the plain output delay
holds, so the path reads 890 ps of slack at SS in place of 458 ps, and 817 ps in place of
560 ps at FF.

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

The views hold delays without the on-chip-variation derate, and a timer applies the
constraints' 5% to them as to any cell. They are written from the flow's extraction, which
comes from the same rules as sign-off's but holds about 11% more total capacitance. The
partition's clock-to-output arc of ``reg_rsp_data[30]`` was therefore 4 to 5 ps slower at
SS than the routed partition on sign-off's extraction, 2 to 3 ps at TT and under 2 ps at
FF. The top's arc of ``ring_out[5]`` was within 0.7 ps at every corner (run record
"Hand-off views of both levels").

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
