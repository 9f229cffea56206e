=============================
Linden-LPBK integration notes
=============================

Linden-LPBK is handed to chip integration as one hardened block, ``lpbk_top``. It contains four
copies of the lane-quad partition ``lpbk_quad`` and the three error-log macros, and is placed as
a strip between the PHY's lane quads on the south and the host subsystem on the north. Its
behaviour, ports and registers are given in Linden-LPBK specification and Linden-LPBK interface.
From release 1.3 the block is the ECO 1 layout of the top (section Metal-only changes), which
adds ``STATUS.dropped``. The figures come from run 041, the clean-checkout ``make signoff`` of
release 1.6 (commit ``6a54368``), unless a table names another run. In that run every level was
laid out again with the partition's pins and the tops' ports at their released places. The top's
figures are those of its base layout. ECO 1 moves its worst setup and hold slack by 0.01 ps at
most and its power by less than 0.01 mW, lowers its hold slack at SS by 2.5 ps, and moves the
setup slack into the log macros from 243.0 to 240.8 ps. The outline has not changed since
run 018, and every pin and port stands where release 1.5 placed it. The supply pins changed in
release 1.1, and release 1.2 added the ECO stage and the spare cells. Power, current and IR
figures rest on the SRAM macros' typical-only views and are estimates.


Outline and placement
=====================

==========  =================  =========  =================  ============  ===========
Level       Die (um)           Area um2   Core (um)          Core origin   Utilization
==========  =================  =========  =================  ============  ===========
lpbk_quad   142.182 x 113.940  16,200     140.022 x 111.780  (1.08, 1.08)  56.8%
lpbk_top    774.090 x 125.280  96,978     773.010 x 124.200  (0.54, 0.54)  80.8%
==========  =================  =========  =================  ============  ===========

======================  ================  =================  ===========
Instance                Master            Origin (um)        Orientation
======================  ================  =================  ===========
``u_quad0``             lpbk_quad         (0.864, 6.480)     R0
``u_quad1``             lpbk_quad         (153.792, 6.480)   R0
``u_log.u_mem0.u_ram``  fakeram7_256x256  (307.152, 10.800)  MY
``u_log.u_mem1.u_ram``  fakeram7_256x256  (350.352, 10.800)  MY
``u_log.u_mem2.u_ram``  fakeram7_256x256  (431.568, 10.800)  R0
``u_quad2``             lpbk_quad         (476.082, 6.480)   MY
``u_quad3``             lpbk_quad         (629.442, 6.480)   MY
======================  ================  =================  ===========

Origins are the lower-left corners of the placed outlines, as the routed DEF gives them (MY
is written FN there). Inside the partition the ring of lane N (``u_laneN.u_ring.u_ram``,
fakeram_256x64) stands in MY at (1.080 + 34.992N, 15.120) um. Each partition's top-facing
edge points at the central region, where the log macros face the logic between them. The
partitions stand above a 5 um strip along the south edge that holds the top's PIPE port
buffers. The channels between the partitions and beside the central region are 10.75 to
11.26 um wide and hold top buffers only. The top crosses the partitions on M6 and M7.


Pins
====

The pin order file lists each signal pin with its edge, index, direction, layer and
position, read from the routed DEF in the level's own coordinates.

=========  =====  =====  ======  =======  ====================  =========================
Level      Edge   Layer  Inputs  Outputs  Extent (um)           Pitch (um)
=========  =====  =====  ======  =======  ====================  =========================
lpbk_quad  south  M5     144     144      x 3.228 to 138.924    0.432 within a lane
lpbk_quad  east   M4     294     133      y 0.732 to 113.148    0.096 least, 0.264 mean
lpbk_top   south  M5     577     576      x 4.092 to 768.396    0.432 within a lane
lpbk_top   north  M5     42      37       x 308.988 to 462.972  0.096 least
=========  =====  =====  ======  =======  ====================  =========================

A lane's 72 PIPE pins form one group centred on its 35 um column, TX and RX bits of one
index side by side (``pipe_tx_data[0]``, ``pipe_rx_data[0]``, ``pipe_tx_data[1]``) and then
``data_valid``, ``start_block`` and the sync header. Local lane 0 is at the west edge in R0.
The mirrored copies reverse each group and the lane order, so the die's south edge carries
global lanes 0 to 15 from west to east, each top PIPE port straight below its partition pin.

``core_clk`` enters the top on the south edge at x = 385.980 um on M5, in the middle of the
central region, and the partition on its east edge at y = 56.988 um on M4 (the west edge in
the MY copies). The north edge carries the scan ports of quads 0 and 1 and the top's scan inputs
at x = 308.988 to 311.580 um, the top's scan outputs, the test controls, MBIST pins, resets and
register ring at 402.684 to 428.220 um, and the scan ports of quads 2 and 3 at 460.764 to
462.972 um.


Clock
=====

``core_clk`` drives the top's own tree and a buffered trunk to each partition's clock pin.
The trunk reaches each pin earlier than the mean arrival at the top's registers by the
partition's insertion delay, so registers on both sides of a crossing are clocked together.
The insertion delay is the mean of the minimum and maximum clock tree path of the
partition's timing view at the slew on its pin. The layout flow pads early pins with buffers
at SS and FF and reports the remaining skew, positive where the partition is clocked later.

======  ==============  ==============  =========  ==============  ==============  ==============
Corner  Partition tree  Insertion       Registers  Partition pins  Lead            Skew
======  ==============  ==============  =========  ==============  ==============  ==============
SS      183.7 to 244.7  218.6 to 218.8  389.1      169.6 to 180.8  208.3 to 219.5  -0.9 to +10.5
TT      138.1 to 183.7  not reported    288.8      not reported    not reported    not reported
FF      112.7 to 151.7  135.2 to 135.3  235.2      113.4 to 114.3  120.9 to 121.8  +13.5 to +14.5
======  ==============  ==============  =========  ==============  ==============  ==============

Figures are in ps, on the extracted tree. The partition tree is the latency range of its
registers in its views. The registers column is the mean arrival at the top's registers, and
the lead is that less the arrival at the partition pins. The flow neither balances nor reports
TT, so the TT arrival at the registers is sign-off's. The top's budgets count from the mean
arrival at its registers (385.9, 288.8 and 233.9 ps at SS, TT and FF in sign-off), so the
chip's tree must reach the ``core_clk`` pin that much earlier than the PHY's PIPE registers.


Resets
======

==============  =========  ==========  ==========================================
Pin             Level      Domain      Requirement
==============  =========  ==========  ==========================================
``core_rst_n``  top        core_clk    low for at least 16 ``core_clk`` cycles
``ring_rst_n``  top        ring_clk    low for at least 4 ``ring_clk`` cycles
``rst_n``       partition  core_clk    driven by the top's ``quad_rst_n`` register
==============  =========  ==========  ==========================================

Both top resets are active low, independent, assert at once and are released through two
synchronizer stages in their own domain (Linden-LPBK interface, section Resets). All other
registers reset synchronously, so a domain's clock must run while its reset is low. The four
partitions get the released core reset through the same number of registers. The
partition's reset register asserts with ``rst_n`` and releases on ``core_clk``.

A core reset alone stops the lanes, which hold TX ``data_valid`` low and ignore RX. It
returns ``CONTROL``, the lane configuration, counters, log and drop counts and MBIST results
to their reset values and abandons MBIST with ``mbist_done`` low. The log macros keep their
contents. A rising edge of ``mbist_start`` is ignored, and the pin must be low when the reset
ends. Register accesses are answered not-ready (``8'hC0``) until the core-ready flag is set,
at the fourth or fifth rising edge of ``ring_clk`` after ``core_rst_n`` rises (Linden-LPBK
interface, sections Resets and Where requests meet).

A ring reset alone sends ``8'h00`` on ``ring_out``, ignores ``ring_in`` and discards the
answer of an access in flight. The lanes keep running and the core registers are unchanged.
A request may begin in the first ``ring_clk`` cycle after the reset. In shift and capture
``test_mode`` bypasses both synchronizers, and the tester drives the reset pins as test
inputs on the test clock.


Power
=====

The partition's supply pins are its vertical M5 straps, which the top's M8 and M9 mesh
reaches through stacked vias of 6 x 5 cuts a layer wherever an M8 strap of the same net
crosses them, 504 landings a net in each partition. The top's supply pins are its M9 straps.

=========  ===  =====  ==========  ==========  =====  ===============================
Level      Net  Layer  Width (um)  Pitch (um)  Count  Place (um)
=========  ===  =====  ==========  ==========  =====  ===============================
lpbk_quad  VDD  M5     0.408       5.832       24     x from 2.856, y 1.071 to 112.869
lpbk_quad  VSS  M5     0.408       5.832       24     x from 2.376, y 1.057 to 112.883
lpbk_top   VDD  M9     1.6         5.4         143    y 0.531 to 124.749
lpbk_top   VSS  M9     1.6         5.4         143    y 0.531 to 124.749
=========  ===  =====  ==========  ==========  =====  ===============================

Currents are the power of the workload bench run at TT over the typical corner's 0.70 V.
The currents of a partition's pins are read by the IR sum check from the top's sign-off
current files, whose model draws each partition's whole current at one point of each strap,
level with the partition's middle row.

=====================================  ===============  ==================================
Figure (estimate)                      Value            Source
=====================================  ===============  ==================================
top power, TT, workload                183.1 mW         top sign-off, power check
top current, each net                  261.6 mA         183.1 mW / 0.70 V
partition power, TT, workload          35.86 mW         partition sign-off, power check
partition current, each net            51.2 mA          35.86 mW / 0.70 V
partition pin, mean                    2.13 mA          51.2 mA / 24
partition pin, most                    3.94 mA          IR sum check, VSS of ``u_quad1``
strap segment between nodes, most      2.97 mA          IR sum check, VDD of ``u_quad2``
the same per um of strap width         7.3 mA/um        2.97 mA / 0.408 um
stack onto a partition pin, most       2.04 mA          IR sum check, VDD of ``u_quad2``
=====================================  ===============  ==================================

The kit's technology LEF states no current density limit, so these currents were not checked
against one.

The bumps stand on 16 um pads in five rows 25 um apart, 50 um apart along a row, with VDD and
VSS alternating along every row (Linden-LPBK specification, section Bumps). Sign-off feeds each
net at a point on every M9 strap of that net under a pad, at the bump's height. The split of
the current among the bumps was not extracted.

===  =====  =======================  ===========
Net  Bumps  Bumps in rows 1 to 5     Feed points
===  =====  =======================  ===========
VDD  39     8, 7, 8, 8, 8            125
VSS  39     8, 8, 8, 7, 8            128
===  =====  =======================  ===========

=======================================  ===============  ===============  =====
Static drop (estimate)                   VDD              VSS              Limit
=======================================  ===============  ===============  =====
partition, fed over its M5 pins          0.25% (1.75 mV)  0.31% (2.18 mV)  0.5%
top's grid at the landings, at most      0.90% (6.32 mV)  0.84% (5.85 mV)  2.5%
top's own instances                      0.91% (6.34 mV)  0.84% (5.89 mV)  2.5%
top sign-off, at a partition draw point  1.06% (7.43 mV)  1.06% (7.45 mV)  2.5%
partition plus top's grid                                 1.22%            3.0%
=======================================  ===============  ===============  =====

The top's sign-off figure falls at the partitions' draw points. Of its 7.4 mV, the strap pin
from the nearest landing to the draw point takes 1.1 to 3.2 mV on VDD and 1.6 to 4.3 mV on
VSS, and the top's grid the rest. Release 1.0 read 2.25% and 2.89% there, with 0.12 um pins
and a bump map that gave VDD 48 bumps and VSS 30 (run record "Bump map and partition supply
pins").


Timing budgets
==============

Budgets count from the mean clock arrival at the level's own registers, with 30 ps setup and
8 ps hold uncertainty, 5% on-chip variation and 10% on the SRAM macros. Inputs are driven by
``BUFx2_ASAP7_75t_L``, outputs load 4 fF and every minimum delay is 0 ns.

====================================  =========  =======  ==========================================
Ports                                 Level      Maximum  Derivation
====================================  =========  =======  ==========================================
PIPE, func and mbist                  top        0.35 ns  specification
ring, func and mbist                  top        4.5 ns   against ``ring_clk``
test and ``mbist_done``, func, mbist  top        0.35 ns  as PIPE
all, shift and capture                top        5.0 ns   half the test period
PIPE inputs, func and mbist           partition  0.46 ns  0.35 ns and the top's port path (105 ps)
PIPE outputs, func and mbist          partition  0.39 ns  0.35 ns and 40 ps for port buffer and wire
top-facing, func and mbist            partition  0.60 ns  leaves 1.0 - 0.03 - 0.60 = 0.37 ns inside
all, shift and capture                partition  5.2 ns   5.0 ns and 0.2 ns for buffers and wires
====================================  =========  =======  ==========================================

The table below gives the worst slack of each class of path in func mode (mbist is the
same), in the levels' own sign-off timing and in flat timing across both levels, from the
timing classes of run 041. The
partition's PIPE budget takes the skew between the partition's and the top's registers as
zero (Linden-LPBK specification, section Timing budgets), and the skew column in section
Clock gives that term as built. The top times the partitions by their views, so its slack at
a partition pin includes the partition's path to its first register. The top-facing rows
count every partition port other than PIPE and the clock.

===================================  =============  =============  ============
Slack, setup / hold (ps)             SS             TT             FF
===================================  =============  =============  ============
partition, PIPE inputs               272.5 / 41.8   358.4 / 25.1   396.5 / 12.0
partition, PIPE outputs              172.2 / 123.7  303.8 / 80.5   375.4 / 58.1
partition, top-facing inputs         45.3 / 30.3    142.4 / 22.0   189.7 / 13.2
partition, top-facing outputs        152.4 / 111.3  228.5 / 69.3   273.1 / 46.1
top, registers to partition pins     185.3 / 127.9  444.7 / 75.5   569.0 / 42.4
top, partition pins to registers     251.0 / 103.6  485.1 / 69.4   606.6 / 48.1
top, PIPE inputs to partition pins   297.6 / 81.7   418.0 / 44.8   474.1 / 19.5
top, partition pins to PIPE outputs  155.8 / 163.3  304.9 / 112.2  381.6 / 84.6
partition, all paths                 27.0 / 29.4    142.4 / 18.7   189.7 / 7.2
top, all paths                       153.0 / 29.5   304.9 / 18.6   381.6 / 10.2
flat, both levels, all paths         27.0 / 29.4    302.8 / 18.6   379.1 / 7.2
===================================  =============  =============  ============

Each level's figure equals sign-off's worst slack of the same mode, corner and side within
1 ps, which the timing classes check. The flat timing check, in the layout tool's timer, reads
+26.7 ps setup at SS, +281.2 ps at TT and +7.2 ps hold at FF on the same files. In shift and
capture the partition's port paths keep at least 4,362 ps of setup slack at SS, and the least
hold slack of both levels is 7.2 ps at FF, in the partition.


Modes
=====

=======  =============  ===========  ============  ================================================
Mode     ``test_mode``  ``scan_en``  ``core_clk``  ``ring_clk`` and exceptions
=======  =============  ===========  ============  ================================================
func     0              0            1.0 ns        10 ns, crossings and asynchronous pins at 1 ns
mbist    0              0            1.0 ns        as func, with the same constraints
shift    1              1            10 ns         none, the ring domain runs on ``core_clk``
capture  1              0            10 ns         none, and no exception between the domains
=======  =============  ===========  ============  ================================================

Each level has one constraint file for each mode. In func and mbist the ``core_clk`` leg of the
ring clock mux (``u_ring.u_clock_mux.u_mux``, pin A1 to Y) is disabled. The partition has
``core_clk`` alone and takes the same case values. Its ``test_mode`` pin is not read. In shift
and capture the 1.1 GHz grade's top sets no input delay on ``test_mode``, which is held, and
``ring_clk``, which reaches only the deselected leg of the mux (specification, section Speed
grades).


Test access
===========

========  ======================  ======  ======  ==============
Chains    Ports                   Level   Count   Length (flops)
========  ======================  ======  ======  ==============
0 to 23   ``scan_in[6q +: 6]``    quad q  6 each  1,557 to 1,558
24 to 27  ``scan_in[27:24]``      top     4       1,302 to 1,303
========  ======================  ======  ======  ==============

``scan_out`` uses the same bits, and chains 0 to 23 pass through the top with no top
register. A shift runs with ``test_mode`` and ``scan_en`` high at 10 ns, so the longest chain
loads in 1,558 x 10 ns = 15.58 us. The reset synchronizer and core-ready stages, the top's
``core_rst`` and ``quad_rst_n`` registers and the partition's reset register are not on the
chains. The scan shift check shifted a pattern intact through all 28 chains of the routed
netlists at the test period.

=========================  =========  =============================================================
Access                     Level      Use
=========================  =========  =============================================================
``mbist_start``            top        rising edge starts all five controllers (or ``CONTROL[5]``)
``mbist_done``             top        high once all 19 results are collected, until the next start
``STATUS[4:2]``            top        mbist_fail, mbist_done, mbist_busy
``MBIST_RESULT`` i         top        ``16'h0010 + i``, fail, tested and first failing row
``mbist_run``              partition  level, a rising edge starts the quad's controller
``mbist_done``             partition  level, high after the controller has finished
quad register ``6'h20+j``  partition  ring result of local lane j, read by the top
=========================  =========  =============================================================

A result holds fail in ``[31]``, tested in ``[30]`` and the first failing row in ``[7:0]``.
Results 0 to 15 are the rings of global lanes 0 to 15 and 16 to 18 the log macros. A start
ends any run. The testbench measured 10,371 cycles from ``mbist_start`` to ``mbist_done`` at
the ports, against a limit of 25,000.


Hand-off views
==============

``make handoff`` builds the views of each level from a clean checkout and gathers them in
``build/handoff/lpbk_quad`` and ``build/handoff/lpbk_top``. It takes the extraction from
each level's sign-off run, so both levels must have been signed off first (``make
signoff`` does both in that order). ``LEVEL`` below stands for the level's name and
``CORNER`` for SS, TT or FF.

From release 1.3 the top's views come from ECO 1 (section Metal-only changes). They keep
the design name ``lpbk_top`` and the top's pins, and are taken from the ECO 1 build and its
sign-off run instead of the top's.

=========  ========================  ======================================================
Level      Layout, netlist, views    Extraction and sign-off figures
=========  ========================  ======================================================
partition  ``build/lpbk_quad``       run of ``signoff/lpbk_quad.toml``, ``build/signoff/lpbk_quad``
top        ``build/lpbk_top_eco1``   run of ``signoff/lpbk_top_eco1.toml``, ``build/signoff/lpbk_top_eco1``
=========  ========================  ======================================================

The top's Liberty views and LEF (``make top-views``) are written in
``build/lpbk_top_eco1/views`` from the ECO 1 database and the flow's extraction of it.

The 1.1 GHz grade (specification, section Speed grades) is handed off by ``make g11-handoff``
into ``build/handoff_g11/lpbk_quad`` and ``build/handoff_g11/lpbk_top``, with the same file
names as the 1.0 GHz views. A top takes the partition views of its own grade, since the grade's
partition has its own layout, timing and clock insertion delay.

The grade's views carry the design names ``lpbk_quad_g11`` and ``lpbk_top_g11``, so that one
library can hold both grades. The names are written into the views as they are made. The
grade's layouts, netlists and sign-off runs keep ``lpbk_quad`` and ``lpbk_top``, so its GDS,
LEF, Liberty, netlist and SPEF differ from the sources that the manifest gives in these names
alone.

=======  ======================================================================================
View     Carries the grade's design name in
=======  ======================================================================================
GDS      the top cell, the partition cell that the top references, and the partition's via cells
         that the top's stream names after the partition (``lpbk_quad_g11_VIA_...``)
LEF      ``MACRO``, ``FOREIGN`` and ``END``
Liberty  ``cell``, and the library name (``lpbk_quad_g11_slow``)
netlist  ``module``, and the master of the top's four partition instances
SPEF     ``*DESIGN``, and at the top the partition master (``*D``) of each partition pin
SDC      ``current_design`` and the header line
=======  ======================================================================================

``make g11-check-handoff-names`` reads the names back from every view and fails if a view
names a level otherwise or still carries a released name anywhere. ``make
g11-check-handoff-sdc`` runs it as well, and its read-back links the renamed netlist, Liberty
views and SPEF. ``make g11-check-handoff-names-bad`` gives one partition of the top's netlist its
released master name, which must be refused.

============  =====================  ==========================================  ===============================================
Product       Folder                 Design names                                Extraction and sign-off figures
============  =====================  ==========================================  ===============================================
x16, 1.0 GHz  ``build/handoff``      ``lpbk_top`` on four ``lpbk_quad``          runs of ``lpbk_quad`` and ``lpbk_top_eco1``
x16, 1.1 GHz  ``build/handoff_g11``  ``lpbk_top_g11`` on four ``lpbk_quad_g11``  runs of ``lpbk_quad_g11`` and ``lpbk_top_g11``,
                                                                                 from ``build/lpbk_quad_g11`` and
                                                                                 ``build/lpbk_top_g11``
x8, 1.0 GHz   ``build/handoff_x8``   ``lpbk_top_x8`` on two ``lpbk_quad``, the   runs of ``lpbk_quad`` and ``lpbk_top_x8``, from
                                     partition views of the x16 at 1.0 GHz       ``build/lpbk_quad`` and ``build/lpbk_top_x8``
============  =====================  ==========================================  ===============================================

The grade's constraints are those of ``constraints/g11/``. Its top is laid out from the RTL with
ECO 1's patch, so it carries ``STATUS.dropped`` as an ordinary register on a scan chain. Its
chains are stitched anew by placement, so its tester patterns are its own.

The x8 derivative (interface, section x8 derivative) is handed off by ``make x8-handoff`` into
``build/handoff_x8/lpbk_quad`` and ``build/handoff_x8/lpbk_top_x8``. Its partition is the
released 1.0 GHz one, so ``build/handoff_x8/lpbk_quad`` is written by the same rules from the same
build and sign-off run as ``build/handoff/lpbk_quad`` and holds the same files with the same
sha256. The top's views carry ``lpbk_top_x8`` and instantiate ``lpbk_quad`` twice. The top is
timed by the x16 top's constraints, so its SDC files are written from ``constraints/lpbk_top_*.sdc``
and set ``current_design lpbk_top_x8``. Its manifest also lists the partition's views, each with
the row of the partition's manifest under the path ``../lpbk_quad/``, so one file gives every view
that the derivative needs.

``make x8-check-handoff-names`` also refuses a view that carries the top or grade names of the
other products (``lpbk_top``, ``lpbk_top_eco1``, ``lpbk_top_g11``, ``lpbk_quad_g11``). ``make
x8-check-handoff-sdc`` runs it and reads the constraints back as for the x16. The derivative's
scan chains 12 and 13 end on ring-domain registers, so in func and mbist its read-back gives the
paths to ``scan_out[12]`` and ``scan_out[13]`` more slack than the committed constraints do, for
the reason given in section Constraints. ``make x8-check-handoff-names-bad`` sets the top's func
constraints at SS on ``lpbk_top``, which must be refused.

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
     - the final Verilog netlist, scan and spare cells included, with macros and the
       partition as instances, and with the fill, decap and tap cells, which have no
       timing view
   * - ``LEVEL_CORNER.spef``
     - the extraction that sign-off timed at that corner
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - the constraints of one mode (func, mbist, shift, capture) at one corner, with
       every value written out
   * - ``LEVEL_pins.csv``
     - one row a pin with its edge, place along the edge, direction, layer and position
   * - ``manifest.csv``
     - each file above with its size in bytes, its sha256, the file that it was copied or
       written from (``source``), the sign-off run that read or wrote that source as it
       is (``signoff``), empty for a source that sign-off does not read, the speed grade
       (``grade``) and the commit of the sources (``commit``, marked ``-modified`` when the
       checkout had changes)

The kit has one set of extraction rules, so sign-off's three extractions of a level are
the same file, and the manifest shows the same sha256 for all three. Each stands for the
corner in its name, and the corners differ by their libraries alone. The flow's own
extraction, from which the Liberty views are written, is not handed off.

The manifest is written only when the sign-off run is a run of the level's configuration
(``lpbk_quad`` or ``lpbk_top_eco1``), its record of inputs holds the level's DEF with the
sha256 that the DEF has now, and every other source that the run read is unchanged since. An
extraction is therefore never handed off with a layout that its run did not judge. ``make
check-handoff-manifest-bad`` gives a run of another configuration and a run that read an
earlier DEF, and both must be refused.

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

In runs 025 and 028 the slack at every port equals its slack under the committed constraints within
0.001 ps. In run 020, on run 018's layout, one path read looser: a top scan chain then ended on
a ring-domain register, and the path from it to ``scan_out[25]`` ran under the ``set_max_delay
-ignore_clock_latency`` bound between the clocks, which ignores the reference register's
latency that the plain output delay holds (890 ps of slack at SS in place of 458 ps). A layout
whose chains end in the ring domain would read so again.

Any figure that rests on the SRAM macros' typical-only views is an estimate.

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


Metal-only changes
==================

Each level carries clusters of spare cells, placed by the first change list of its ECO
stage (Linden-LPBK specification, section Spare cells). A logic fix after the base layers
are fixed rewires spare cells and touches no cell. It may change the signal wires and vias
from V1 to M5 in the partition and from V1 to M7 at the top. M1 and the layers below it
hold the cells and the rails, and the M5 straps and the M8 and M9 mesh carry the supplies,
so those stay as they are.

A fix after a release is made as its own level, so that the released level stays as it was.
Its RTL and testbench changes are patches in ``eco/LEVEL_ecoN/`` that ``make`` applies to a
copy of the sources under ``build/``. Its change list, a Tcl file in the same folder, is applied
by a stage of its own to the released level's ECO output as ``make`` rebuilds it. The change
list finds the nets to tap by register name, takes the nearest unused spare of each kind,
releases the taken pins from their tie nets and connects them, and adds no cell. The stage
routes the touched nets incrementally, stops on any routing violation, wiring fault or drc
marker, and writes a change report (``eco.changes.rpt``), the list of taps and taken spares
(``eco1.taken.rpt``) and its own timing in every mode at SS and FF (``eco.timing.rpt``). The
change is judged on those reports before the sign-off run.

The fix has a sign-off configuration of its own with the released level's limits. Its design
is the patched copy, ``files.synth`` is the patched RTL synthesized again, so that ``equiv``
proves the changed function, and its ``[frozen]`` section starts from the released level's
``final.def``. It keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``,
``base_layers`` (the same cells in the same places, fill included), ``clock_tree`` and the layer
M1 with its vias, and names under ``except`` the new clock sink and each rewired net that one
of them sees, with the reason. Goals hold the cells added, removed, moved and resized at 0.

ECO 1
-----

ECO 1 adds ``STATUS.dropped`` to the top (Linden-LPBK specification, section ECO 1). It is
``eco/lpbk_top_eco1/`` with ``rtl.patch``, ``bench.patch`` and the change list
``status_dropped.tcl``, the stage ``flow/lpbk_top_eco1/eco.tcl`` and the configuration
``signoff/lpbk_top_eco1.toml``. ``make eco1-route eco1-gds`` builds it in
``build/lpbk_top_eco1/``. The top's hand-off views come from this build from release 1.3 on.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - As run
   * - spares taken
     - c06: 3 ``NAND2x1``. c07: 4 ``NAND2x1``, 3 ``NOR2x1``, 2 ``AOI21x1``, 1 ``OAI21x1``,
       1 ``INVx2``, 1 ``SDFHx1`` (15 cells)
   * - registers tapped at ``QN``
     - ``u_merge.quad_drop_step[4:0]``, ``u_merge.top_drop_step[4:0]``, ``u_log.refused``,
       ``u_regs.run_start``, ``core_rst``, ``u_regs.in_decode``, ``u_regs.read_status``
   * - data input moved
     - ``u_regs.dec_read_value[6]``, now behind the flag's ``AOI21x1`` and ``INVx2``
   * - clock leaf
     - ``clknet_leaf_81_core_clk``, the leaf of ``u_merge.quad_drop_step[0]``
   * - nets
     - 15 new (``eco1_*``), 17 tapped, 8 tie nets that lost pins

The clusters are listed below, with each unit's farthest named cell from its nearest and
second nearest cluster.

.. include:: spare_clusters.rst

ECO 1 is the first such change (Linden-LPBK specification, section ECO 1). It rewires 15
spares of clusters c06 and c07, in the gap between the second and third log macro, into the
sticky drop flag of ``STATUS`` bit 6 and its read path, and adds no cell. Its build is
``build/lpbk_top_eco1`` and its sign-off configuration ``signoff/lpbk_top_eco1.toml``. The
tables below give the top's clusters after the change. A spare counts as taken when an output
drives a net in the ECO 1 DEF (a tie-low cell only when its net reaches a cell other than a
spare). The table is not written unless every taken spare is fixed, no other spare has an
input off its tie net, and the change's own report (``eco1.taken.rpt``) names the same
spares. ``make check-spare-clusters-bad`` plants each of these faults and must be refused.

.. include:: spare_clusters_eco1.rst

.. figure:: images/lpbk_top_eco1_registers.png
   :width: 60%

   The register region of the top after ECO 1, x 395 to 425 um and y 45 to 100 um, from the
   ECO 1 build (``make doc/images/lpbk_top_eco1_registers.png``). Clusters c06 (south) and
   c07 are yellow. The 15 spares that ECO 1 took and its nets ``eco1_*`` are magenta. The
   nets that it taps, with the cells that drive them, are cyan: the merge's step registers
   west of the middle, the registers of the register block on the east side, and the drop
   counters' clock leaf.


x8 derivative
=============

The x8 derivative ``lpbk_top_x8`` is a block of its own for the x8 test chip, placed as a strip
between the PHY's two lane quads on the south and the host subsystem on the north. It contains
two copies of the released ``lpbk_quad`` and two log macros. Its views are in
``build/handoff_x8`` (section Hand-off views). Its behaviour is the x16's at eight lanes
(Linden-LPBK interface, section x8 derivative). Its figures come from
run 041.

============  =================  =========  =================  ============  ===========
Level         Die (um)           Area um2   Core (um)          Core origin   Utilization
============  =================  =========  =================  ============  ===========
lpbk_top_x8   416.826 x 125.280  52,220     415.746 x 124.200  (0.54, 0.54)  78.7%
============  =================  =========  =================  ============  ===========

======================  ================  =================  ===========
Instance                Master            Origin (um)        Orientation
======================  ================  =================  ===========
``u_quad0``             lpbk_quad         (0.864, 6.480)     R0
``u_log.u_mem0.u_ram``  fakeram7_256x256  (154.224, 10.800)  MY
``u_log.u_mem1.u_ram``  fakeram7_256x256  (227.664, 10.800)  R0
``u_quad1``             lpbk_quad         (272.178, 6.480)   MY
======================  ================  =================  ===========

The channels beside the central region are 11.18 and 11.26 um wide, as at the x16. The south
edge holds the 576 PIPE ports of lanes 0 to 7 from west to east, each below the partition pin
that it feeds, and ``core_clk`` at the middle of the central region. The north edge holds the
other 55 ports over the central region. The partitions' supply pins, the top's stacks onto
them and the M8 and M9 mesh are the x16's. Each rail has 20 bumps on the x16's pattern, centred
on the die.

The clock reaches each partition pin through one buffer in the channel on its side. On the
extracted tree the partition pins are reached 97.1 to 97.5 ps (SS) and 63.0 to 63.3 ps (FF) after
the clock port, ahead of the top's registers by about the partition's insertion delay (218.6 to
218.7 and 135.2 ps), and the flow reports 0.0 to 0.5 ps (SS) and 7.7 to 8.1 ps (FF) of remaining
skew between the two sides of the crossings. The top's budgets count from the mean arrival at its
registers, 314.6, 234.9 and 190.1 ps at SS, TT and FF in sign-off.

Scan chains 0 to 11 pass through the partitions on ``scan_in[11:0]`` and ``scan_out[11:0]``,
six a partition (1,557 to 1,558 flops), and the top's four chains use ``[15:12]`` (897 to 898
flops). Chains 12 and 13 end on ring endpoint registers (section Hand-off views). The ten MBIST
results are read over the ring at ``16'h0010`` to ``16'h0019``.


Known limits
============

- The SRAM macros have typical views only. Timing derates them by 10%, and power, current,
  IR drop and macro-pin slack are estimates.
- The drc check samples 10 um windows (36 of the partition's 180 and 203 of the top's 1,014 a
  run). Windows that no draw reached were not checked.
- Mutants 5 and 92 of the partition's draw and 93 of the top's survive the testbench. They
  are proved to change no port of the top, and 5 and 92 change the partition's own ports in
  cycles where the top does not read them (run record "Surviving mutants proved silent at
  the top", where mutant 5 is drawn as 6).
- The hand-off SDC and views carry the limits given in section Hand-off views.
- The layout flow neither balances nor reports the TT clock at the partition pins.
- Current density was not checked, since the kit's technology LEF states no limit.
