=========================
Linden-LPBK specification
=========================

Linden-LPBK is the loopback engine of a PCIe 5.0 x16 test chip. It sits between the
sixteen lanes of the PHY and the chip's host subsystem and measures the error rate of
each lane's looped-back link. Each lane sends a framed pseudo-random stream of
128b/130b blocks on its PIPE transmit port and keeps the data words that it sent in an
SRAM ring. It finds the returned stream in that ring and compares it bit for bit. Errored
words become records in an error log at the top level, and each lane keeps exact counts.
The host reads counts, log and memory test results over an 8-bit register ring.

The engine runs on the PHY's PIPE clock at 1.0 GHz in ASAP7. It is built as four
hardened lane-quad partitions and a top level, with memory BIST and full scan. Its ports,
formats and registers are specified in Linden-LPBK interface.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 50

   * - Level
     - Module
     - Instances
     - Contents
   * - partition
     - ``lpbk_quad``
     - ``u_quad0`` to ``u_quad3``, west to east
     - four lanes, record merge, quad registers, ring MBIST controller
   * - top
     - ``lpbk_top``
     - one
     - partitions, error log, record merge, TX schedule, registers, ring endpoint,
       MBIST sequencer

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Module
     - Level
     - Function
   * - ``lpbk_lane``
     - quad
     - one lane, made of the five units below
   * - ``lpbk_lane_tx``
     - quad
     - payload generator, PIPE TX register, ring write pairing, signature capture
   * - ``lpbk_lane_rx``
     - quad
     - PIPE RX register, block tracking, SKP ordered set strip, SKP watchdog
   * - ``lpbk_sig_table``
     - quad
     - ``SIG_ENTRIES`` entries of signature and ring address, one-cycle match
   * - ``lpbk_lane_cmp``
     - quad
     - ring read pointer and prefetch, compare, lock state machine, record, counters
   * - ``lpbk_ring_mem``
     - quad
     - one 256x64 ring macro with its MBIST collar, port schedule and two pair registers
   * - ``lpbk_quad_merge``
     - quad
     - four lane records to one a cycle, deadline, drop count
   * - ``lpbk_quad_regs``
     - quad
     - register slave for counters, lane state and ring MBIST results
   * - ``lpbk_mbist_march``
     - both
     - March C- controller, parameterized by macro count, width and address bits, with a
       ``scan_en`` port for the test enable of its clock gate
   * - ``lpbk_frame_seq``
     - top
     - TX schedule and the 40-bit word index
   * - ``lpbk_rec_merge``
     - top
     - four quad records to one a cycle, deadline, global lane number, drop count
   * - ``lpbk_log``
     - top
     - row register, write pointer, log read, three ``lpbk_log_mem`` wrappers
   * - ``lpbk_ring_ep``
     - top
     - register ring endpoint in the ``ring_clk`` domain with the ring clock mux and the
       ring reset synchronizer, and its handshake into the core domain
   * - ``lpbk_regs``
     - top
     - configuration, control and status, register bus master to the quads
   * - ``lpbk_mbist_seq``
     - top
     - starts the five controllers together, collects the results, drives
       ``mbist_done``
   * - ``lpbk_clock_gate``, ``lpbk_clock_mux``, ``lpbk_sync``, ``lpbk_reset_sync``
     - both
     - wrappers of the ICG cell, the test clock mux and the synchronizers

``SIG_ENTRIES`` sets the number of signature entries a lane. It is 24, the package
constant ``SIG_TABLE_ENTRIES``, which ``lpbk_quad`` takes as its parameter default. The
default is never overridden at the instance, so that the hardened partition and its RTL
agree. The design accepts 16 to 32 entries (section Searchable loop delay), and 24 is the
value whose partition comes nearest the planned 26,000 cells. The first synthesis (run
record "First synthesis of both levels") measured:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``SIG_ENTRIES``
     - Logic cells of ``lpbk_quad``
     - Flip-flops of ``lpbk_quad``
   * - 16
     - 23,196
     - 7,553
   * - 24
     - 26,681
     - 9,045
   * - 32
     - 28,742
     - 9,601

The plan sized a lane at about 6,000 cells, a partition at 26,000 and the top's own
logic at 12,000, which made 4 x 26,000 + 12,000 = 116,000 cells. As measured at synthesis,
the top holds 15,713 logic cells of its own, most of the excess going to the lane
configuration and seed registers, the ring endpoint and the record merge's queues. The
whole design is 4 x 26,681 + 15,713, about 122,400 cells. The memories are one ring a
lane and three log macros, 19 in all.


Lane data flow
==============

Transmit
--------

All sixteen lanes transmit in lockstep, because PCIe sends SKP ordered sets on all
lanes of a link at once. ``lpbk_frame_seq`` makes one schedule for the whole link. For
each cycle it states whether a word is sent, whether the word starts a block, whether
it belongs to a SKP ordered set, and the index of each data word. The schedule and its
periods are given in Linden-LPBK interface, section Transmit schedule. It reaches all
quads through the same number of registers, so the sixteen TX ports change in the same
cycle.

A 65-cycle period carries 64 words, which are 16 blocks of 130 bits, or 2,080 bits in
65 ns. This is 32 Gb/s a lane and 512 Gb/s for the link, the rate of a x16 link at
32 GT/s. A SKP ordered set as sent takes the place of one data block and carries the same
130 bits, so the rate holds over the whole schedule.

Each lane fills its data blocks with PRBS31 or with the keystream of the PCIe 128b/130b
scrambler, which with the standard's lane seeds is each lane's scrambling sequence
(Linden-LPBK interface, section Payload). The pattern and the seed
are chosen per lane and latched at run start. The generators advance only on data words.

Ring and signatures
-------------------

The lane writes each data word that it sends into its ring at the address given by
the low nine bits of its word index. The ring has 256 rows of two words and so holds the
last 512 words sent. The two words of a row are collected into a pair and written
together, under the port schedule given in section Memories. At most one word is sent
and one is compared in a cycle, so one row written and one row read every two cycles keep
up with both streams. When a run stops after the first word of a row, that half pair is
still written, so the word compares clean when it returns.

Every fourth data block, when the index ``w`` of the block's first word is a multiple of
16, the lane stores that word as a signature in entry ``(w / 16) mod SIG_ENTRIES``
together with the ring address ``(w + 4) mod 512`` of the block that follows. The stored
address already points past the matched block, so no adder is needed between a match
and the pointer register. The address is always ``{w[8:4], 4'b0100}``, so an entry stores
only the five bits ``w[8:4]``. With 24 entries the entry number implies none of them,
because 24 is not a power of two.

Search, confirm and lock
------------------------

The RX inputs are registered at the partition pin. The lane tracks blocks by
``pipe_rx_start_block`` and the sync header, and strips each ordered-set block up to
its end word (Linden-LPBK interface, section SKP ordered set). Elastic-buffer edits on
either side of the loop therefore drop out of the compared stream.

A lane is in one of three states, which ``LANE_STATUS`` shows:

SEARCH
   The first word of each returned data block is matched against each valid signature
   entry in one cycle. A hit loads the ring read pointer with the stored address, and the
   lane enters CONFIRM.

CONFIRM
   The rest of the matched block is passed over, and the next two data blocks are
   compared with the ring. For a hit on the block whose first word has index ``w``, these
   are words ``w + 4`` to ``w + 11``. A mismatch returns the lane to SEARCH. After these
   eight clean words the lane is LOCKED from word ``w + 12``, for every loop delay. A hit
   on a word that recurs elsewhere in the stream is rejected here.

LOCKED
   Each returned data word is compared with the ring's word and counted. A word that
   differs yields a record.

Only a returned stream that runs ahead of the transmitter (words after the last word sent,
or an ordered set taken as data words at a short loop) can need a ring row that has not
been written. Such a row is read once it is written. A locked word that reaches the
compare before its row has landed is counted as compared, but whether it is errored, its
mask and its error bits are not specified, for it and for the lane's later words until
the lane returns to SEARCH.

SEARCH and CONFIRM neither count nor record. The first ring read after a pointer load
takes the very next cycle (section Memories), so the row of the next block's first word
lands in time, and the compare takes that row straight from the read-data register. The
expected word's 40-bit index is loaded once, one cycle after the pointer, as the TX word
index less the ring distance. It then advances with each data word compared. The TX index
is read only at that load, because the TX side's idle cycles and SKP ordered sets fall
one round trip before the compare's.

Resync
------

A locked lane returns to SEARCH and counts a resync in two cases:

- Error burst. The compared words are taken in tumbling windows of ``burst_window``
  words, the first starting at lock. When the errored words of one window reach
  ``burst_threshold``, the record of the word that reached it has its burst flag set. A
  threshold of 0 disables the check.
- Lost SKP. A watchdog counts returned data blocks in CONFIRM and LOCKED. It is held at
  zero in SEARCH and cleared at every pointer load, at lock and at each well-formed SKP
  ordered set. When it reaches 400, which one missing SKP ordered set is enough to do,
  the first word of the 400th block is still compared and, in LOCKED, counted. The lane
  then counts a resync and returns to SEARCH. A word that reaches the burst threshold on
  the watchdog's 400th block counts one resync. In CONFIRM the watchdog returns the lane
  to SEARCH without a resync count.

After a resync the lane is in SEARCH from the next word, so the word after the one that
caused it is already matched against the signatures. A hit on that word takes the lane
from LOCKED straight to CONFIRM, and the resync is still counted.

A run start and an MBIST start also return the lane to SEARCH (section
Memory BIST and Linden-LPBK interface, section Where requests meet).

Records and counters
--------------------

Each errored word in LOCKED yields a record of 4 + 40 + 32 + 9 = 85 bits: lane, index of
the expected word, XOR mask of received and expected word, and flags. Its layout is
given in Linden-LPBK interface, section Record. Each lane counts compared words, errored
words and error bits in 48 bits and resyncs in 32 bits. The counters miss no event
and wrap. The error bits of a word are added one cycle after its compared and errored
counts, because the population count of the mask is registered. The host reads the
counters through snapshot registers that all sixteen lanes load in the same cycle, so a
read never splits or loses an increment.

Searchable loop delay
---------------------

The loop delay is the number of cycles from a word at ``pipe_tx_data`` to the same word
at ``pipe_rx_data``. A cycle carries at most one data word, so a loop of ``D`` cycles holds
at most ``D`` words. Signatures are stored every 16 words, so ``SIG_ENTRIES`` entries reach
back 16 x ``SIG_ENTRIES`` words, which is the whole 512-word ring at 32 entries, the most
the design accepts. Two signature strides (32 words) are kept in hand for the write
pairing, the compare's read-ahead and drift of the loop through SKP edits. The design
must therefore lock for all loop delays from 8 to 16 x ``SIG_ENTRIES`` - 32 cycles, which
is 8 to 352 cycles at 24 entries. The lower bound is the shortest loop in which a block's
signature and the next block's ring row are written before the block returns. The loop
delay must be at least 8 cycles.

The testbench's loops reach 300 cycles. That needs at least 21 entries
(16 x 21 - 32 = 304), so the range of ``SIG_ENTRIES`` that the testbench covers is 21 to
32. At 16 entries the design would reach only 224 cycles.


Record pipeline
===============

A record carries its age, the pipeline cycle it is in, counted from the RX pin register
as cycle 1. Each register stage adds one, and each cycle that a record waits in a merge
adds one. The nominal path is:

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Cycle
     - Unit
     - Work
   * - 1
     - ``lpbk_lane_rx``
     - PIPE RX register at the partition pin
   * - 2
     - ``lpbk_lane_rx``
     - block tracking and SKP strip
   * - 3
     - ``lpbk_lane_cmp``
     - signature match and pointer load, or XOR with the expected word
   * - 4
     - ``lpbk_lane_cmp``
     - error decision, record and counters
   * - 5
     - ``lpbk_quad_merge``
     - lane select
   * - 6
     - ``lpbk_quad_merge``
     - output register at the top-facing pin
   * - 7
     - ``lpbk_rec_merge``
     - input register in the central region
   * - 8
     - ``lpbk_rec_merge``
     - quad select and global lane number
   * - 9
     - ``lpbk_log``
     - row register updated
   * - 10
     - ``lpbk_log``
     - row written to the macro

The bound from a returned word at the partition RX pin to its log write is 12 cycles,
which leaves a record two cycles of waiting in the merges. Each merge passes one record a
cycle and counts what it drops.

The quad merge has one wait slot for each lane. A record from a lane either takes the
select stage at once and leaves the partition at age 6, or waits one cycle in its lane's
wait slot and leaves at age 7. Waiting records win over new ones. Within a group the
first lane at or after a round-robin pointer wins, and the pointer, shared by both groups,
moves to the lane after the one taken. A waiting record that is not taken in that cycle is
dropped and counted on ``rec_drop_count``. A record thus leaves the partition at age 7 at
most.

The top merge has an input register and a two-entry queue for each quad. Of the four
queue heads the oldest wins, and ties rotate among the quads. A record that arrives at
age 10 or more, or that would pass age 9 while it waits, is dropped and counted in
``DROP_TOP``.

The log adds exactly two cycles, the row register and the macro write, and stamps each
record's flags ``[8:5]`` with its age at the merge output plus two. It takes one record a
cycle and never stalls the merges, because a log write always wins over a host read. A
record is therefore written at an age of at most 12, with that age in its flags, or
counted exactly once as dropped. An assertion in the RTL checks the age at each log
write.

The log refuses records after its last entry, while capture is off and while the MBIST
controllers run, and counts each refused record as dropped. Each errored word counted in
LOCKED yields one record, and each record is logged or counted as dropped, so the
errored-word counts of a run add up to the log count plus the three drop counts once the
pipeline is empty. Records still in the pipeline at a run start are taken into the new
run (Linden-LPBK interface, section Where requests meet), so the testbench checks this
equality on runs that start with an empty record pipeline.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 30 24

   * - Memory
     - Macro
     - Count
     - Organization
     - Access
   * - lane ring
     - ``fakeram_256x64``, 16.72 x 42.0 um
     - 16, four a quad
     - 256 rows of two 32-bit words
     - one row read or written a cycle, reads first
   * - error log
     - ``fakeram7_256x256``, 33.25 x 84.0 um
     - 3, top
     - 256 rows each, a row holding three records
     - each record rewrites its whole row from the row register

The three log macros hold 3 x 256 = 768 rows of three records, which is 2,304 records. A
row uses 3 x 85 = 255 of the macro's 256 bits. The row register holds the row being
filled, so two records for one row in consecutive cycles are both kept.

Both macros are single-ported, return the old word on a read, have pins on one vertical
edge on M4 and obstructions on M1 to M4. Their views are typical only, so timing derates
them by 10% and any figure that rests on them is an estimate. Each macro sits in a
wrapper that contains its MBIST collar. The collar muxes the functional and the BIST
port, registers the BIST inputs, and registers the read data next to the macro, so BIST
read data returns three cycles after the operation is issued.

A ring's port takes one operation a cycle, shared by the compare's reads and the
pair writes. A read always wins the port. Reads are issued in odd cycles, except the first
row read after a pointer load, which takes the very next cycle whatever its parity. A
pair is written in an even cycle without a read, and a pair that has had to wait may
also take an odd cycle without a read. No more than two pairs ever wait, so two pair
registers suffice. An assertion in the RTL checks this bound.

The host reads the log while capture is stopped. A read that arrives during capture
waits for a cycle with no write to any of the three log macros.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Clock
     - Source
     - Period
     - Registers
   * - ``core_clk``
     - PHY PIPE clock, south edge of the central region
     - 1.0 ns in func and mbist, 10 ns in shift and capture
     - all but the front of the ring endpoint
   * - ``ring_clk``
     - host, north edge
     - 10 ns, asynchronous to ``core_clk``
     - ring shifter, packet parser, response shifter

Four constraint sets time the design:

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 40 28

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Corners
   * - func
     - 0
     - 0
     - both clocks at their own periods, asynchronous to each other
     - setup at SS, hold at SS and FF
   * - mbist
     - 0
     - 0
     - as func, with the memory collars on their BIST ports
     - setup at SS, hold at SS and FF
   * - shift
     - 1
     - 1
     - ``core_clk`` at the test period drives both domains, scan paths only
     - setup at SS, hold at SS and FF
   * - capture
     - 1
     - 0
     - ``core_clk`` at the test period drives both domains, with no asynchronous
       exception between them
     - setup at SS, hold at SS and FF

SS is 0.63 V and 100 C, and FF is 0.77 V. In ``test_mode`` the ring domain is clocked by
``core_clk`` through ``lpbk_clock_mux``, so shift has one clock and needs no lockup
latches, and capture times the paths between the two domains that func treats as
asynchronous.

Register crossing
-----------------

A register access crosses from the ring domain to the core domain by a four-phase
handshake. The ring half holds address, data and direction stable while its request is
high. The request passes a two-stage synchronizer into the core domain, the core half
performs the access
and raises its acknowledge, and the ring half sends the response once it sees the
acknowledge. The request then falls, and the acknowledge falls after it. The core half
drops a waiting access when its synchronized request falls. Its response register is not
reset. The ring half raises no request after its reset until it has seen the
acknowledge low.

The ring half keeps a core-ready flag. The ``core_rst_n`` pin itself clears it at once
through a reset synchronizer in the ring domain, and the flag then passes two more
``ring_clk`` registers before any logic uses it. The acknowledge passes a two-stage
synchronizer and two more ring registers, the same total depth of four stages, so a core
reset is always seen before an answer that raced with it. An access that is pending or
answered while the flag is clear is answered not-ready.

The ring half sees a core reset two ring cycles after it begins. A core reset can be
shorter than that (16 ``core_clk`` cycles at least), so the ring half can raise a request
on the old flag after the core domain has already left its reset. After its reset the core
half therefore takes no request until it has seen the flag clear and then set, through a
two-stage synchronizer in ``core_clk``. The clear that it sees is the reset's own, because
the reset and its release take more than one ring cycle. The flag stays clear for at least
three ring cycles, and the ring half drops a request raised on the old flag in the second
of them, so no such request is left when the core half starts to take requests. The flag is
set one ring cycle before the ring half can raise a request on it, so in func and mbist the
wait adds no delay to an access.
The paths that cross are bounded at one ``core_clk`` period with a maximum delay that
ignores clock latency, and have no hold check. The address and data are held for the
whole synchronization, so the bound keeps them settled before they are sampled.

``ring_in`` passes two byte registers without reset before it reaches the packet parser.
The ring reset synchronizer holds the parser for two cycles after ``ring_rst_n`` rises,
and these registers keep the bytes of a request that begins in those cycles.

Resets
------

``core_rst_n`` and ``ring_rst_n`` assert asynchronously and are released through
``lpbk_reset_sync`` in their own domains. All other registers reset synchronously,
because the kit's scan flip-flops have no asynchronous reset. Each clock gate's enable
includes its domain's reset, so a synchronous reset reaches gated registers. The quads
take the released core reset through the same number of registers, so all lanes leave
reset in the same cycle. What each reset does at the ports is given in Linden-LPBK
interface, section Resets.

Clock gates
-----------

Clock gates are ICG cells behind ``lpbk_clock_gate``, with their test enable on
``scan_en``. They gate the signature entries, the ring pair registers, the counter
snapshots, the configuration, the log row register, the MBIST controllers and disabled
lanes. A lane's gate is open while its latched enable is set, in the cycle of a run
start, while MBIST runs and while the lane is in reset. A lane's enable is latched only at
run start, when its outputs are already idle, so its gate never closes in the middle of a
run. While ``mbist_run`` is high, each lane's run is held low. The quad merge takes a
lane's record only if the lane was clocked in the cycle before, so a record left in the
output register of a stopped lane is not taken again.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Wrapper
     - Ports
     - Contains
   * - ``lpbk_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``ICGx1_ASAP7_75t_R``
   * - ``lpbk_clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out`` (``select`` high gives ``clk1``)
     - ``AO22x2_ASAP7_75t_R``, because the kit has no two-input mux cell
   * - ``lpbk_sync``
     - ``clk``, ``d``, ``q`` (parameters ``WIDTH``, ``STAGES``)
     - flip-flop synchronizer
   * - ``lpbk_reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
     - reset synchronizer, bypassed in ``test_mode``


Memory BIST
===========

One ``lpbk_mbist_march`` in each quad tests its four rings together, and one at the top
tests the three log macros. ``lpbk_mbist_seq`` starts all five at once and waits until
all are done. It then reads the 16 ring results over the quad register buses, so that
``STATUS.mbist_fail`` covers every macro, and raises ``mbist_done``. Each macro's fail
flag and first failing row are readable over the register ring (Linden-LPBK interface,
section Register map) and are kept until the next start.

Starting MBIST ends any run. The lanes stop transmitting, ignore their RX inputs and
return to SEARCH, and capture stops. The sequencer waits 16 cycles, which is longer than
the record bound, so the record pipeline is empty before any macro is written.
Lane clock gates stay open throughout MBIST, so a disabled lane's ring is tested like any
other.

March C- runs the elements up w0, up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0) and down r0, which are 10 operations a row at one operation a cycle. With
four backgrounds (solid, checkerboard, row stripe, column stripe) a run takes
10 x 256 x 4 = 10,240 operation cycles, and a quad controller takes 10,245 cycles from
start to done. The testbench measures 10,367 cycles from ``mbist_start`` to ``mbist_done``
at the ports, which include the start synchronizer, the 16-cycle drain and the reading of
the ring results. This leaves 14,633 cycles of margin below the specification's limit of
25,000. Each macro's result on the RTL and on the routed netlists of both levels, with and
without a planted fault, is given in Linden-LPBK memory BIST results.


Scan
====

Every register is a scan flip-flop, except the first stages of the reset synchronizers,
which ``test_mode`` bypasses. Each partition has six chains and the top has four, 28 in
all. Quad ``q`` uses ``scan_in[6q +: 6]`` and the top uses bits 24 to 27. The chains are
stitched by placement after the first global placement, with lengths within 10% among
the chains of each level. Until then ``scan_out`` is tied low.

At synthesis a partition has 9,045 flip-flops (section Levels and units) and the top
5,104 of its own, which gives chains of about 9,045 / 6 = 1,508 bits in a partition and
5,104 / 4 = 1,276 at the top. The chain counts are fixed, so the two levels cannot be
balanced against each other, and the spread between them is recorded. A full load of the
longest chain takes 1,508 x 10 ns = 15.1 us.


Floorplan
=========

The die is a strip between the PHY's lane quads on the south and the host subsystem on
the north. From west to east it holds ``u_quad0`` and ``u_quad1`` (orientation R0), the
central region, and ``u_quad2`` and ``u_quad3`` (orientation MY). Each partition's
top-facing edge therefore points at the central region. The mirrored partitions map their
local lane ``j`` to global lane 4q + 3 - ``j``, so the lanes run in PHY order from west to
east.

Partition
---------

The outline is derived from the planned cell count. Utilization counts cells, taps and
macros over the core area ``A``, so

``A = (N x a + M x A_ring) / U``

with ``N`` = 26,000 cells, ``M`` = 4 rings of 16.72 x 42.0 = 702 um2 and ``U`` = 52%. The
average cell area ``a`` is assumed to be 0.20 um2. That assumes a third of the cells are
scan flip-flops of about 0.36 um2 and the rest average about 0.11 um2. The formula gives
(5,200 + 2,809) / 0.52 = 15,400 um2.

Each lane stands in a column with its ring. A lane needs (6,000 x 0.20 + 702) / 0.52 =
3,660 um2, a column of about 33 um at a height of 112 um. The merge, the quad registers
and the MBIST controller need about 770 um2 and form a column of about 7 um along the
top-facing edge. The outline is therefore about 140 x 112 um (15,680 um2, 51% at the
planned count). With the 26,681 cells measured at synthesis the formula gives
(5,336 + 2,809) / 0.52 = 15,660 um2, which the planned outline still holds. The frozen outline
below follows from the netlist at RTL freeze.

A lane's 72 PIPE pins stand on the south edge below its column, on M5 at a pitch of about
0.46 um. Its ring stands in the column with the pin edge toward the lane's logic and its
lower edge about 15 um above the south edge, so the I/O registers and the collar share the
strip below and beside it. The signature table and the compare sit above the ring. The
top-facing edge carries the other 427 ports on M4, at a pitch of about 0.26 um over the
edge's height.

Die
---

Plain channels of at most 12 um separate the partitions from each other and from the
central region and hold only top buffers. The central region takes the rest of the
width, 768 - 4 x 140 - 4 x 12 = 160 um. It holds the three log macros with their pin edges
facing the row register, the merge and the frame sequencer between them, and the ring
endpoint, the MBIST sequencer and the test ports along its north edge. Its macros and the
top's own cells, at the count measured at synthesis, fill
(3 x 33.25 x 84.0 + 15,713 x 0.20) / (160 x 112) = 64% of it at most, since part of the
top's cells stand in the channels and the strip below.

A strip about 5 um deep along the south die edge holds the top's buffer on each PIPE
port, because sign-off wants a buffer at each switching port of each level. The north
edge's ports have their buffers in the central region. The height is the partition's
112 um, the 5 um strip and a 5 um margin along the north edge, 122 um in all, and the die
is about 768 x 122 um, an aspect ratio of 6.3 to 1.

Records and schedule signals of ``u_quad0`` and ``u_quad3`` cross their neighbors on M6
and M7, about 200 um, with buffers in the channels, and are registered at both ends.

Frozen outline
--------------

The outline was frozen at RTL freeze and is written into each level's floorplan settings as
fixed figures, so that a later netlist or ECO cannot move it. The partition's core follows
from 52% utilization of the frozen netlist: 5,313 um2 of cells after the scan swap and
2,809 um2 of rings need 8,122 / 0.52 = 15,619 um2. Four lane columns of 35 um give a core
width of 2,593 sites (140.02 um), and the area then needs 111.55 um of height, rounded up to
414 rows (111.78 um). With a 1.08 um margin all round, the die is 142.18 x 113.94 um.

The top's width is four partitions, four channels of 11 um (inside the 12 um limit), and a
central region of 3 x 33.25 + 10 + 48 = 157.75 um for the log macros, the gap between the first
two and their logic, rounded up to 158.11 um. Partitions and macros stand on a grid of 0.432 um,
which keeps their pins on the top's tracks, and the margins and that grid make up the rest.
Its height is the partition's, the 5 um south strip and a 5 um north margin.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Core (sites x rows)
     - Die (um)
     - Area (um2)
   * - ``lpbk_quad``
     - 2,593 x 414
     - 142.18 x 113.94
     - 16,200 (limit 16,300)
   * - ``lpbk_top``
     - 14,315 x 460
     - 774.09 x 125.28
     - 96,978 (limit 97,500)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_quad0``
     - 0.864, 6.480
     - R0
   * - ``u_quad1``
     - 153.792, 6.480
     - R0
   * - ``u_quad2``
     - 476.082, 6.480
     - MY
   * - ``u_quad3``
     - 629.442, 6.480
     - MY
   * - ``u_log.u_mem0.u_ram``
     - 307.152, 10.800
     - MY
   * - ``u_log.u_mem1.u_ram``
     - 350.352, 10.800
     - MY
   * - ``u_log.u_mem2.u_ram``
     - 431.568, 10.800
     - R0

The central region spans x = 306.90 to 465.01 um. The channels beside it are 11.18 and
11.26 um wide, and those between partitions 10.75 and 11.18 um. The floorplan check holds
the built die and these places to the figures above.

Layers and pins
---------------

Partitions route signals on M1 to M5 and have their supply pins on M5. The top routes on
M1 to M7 and crosses the partitions on M6 and M7 only. M8 and M9 carry power. The die's
south edge holds the 1,152 PIPE ports in lane order and ``core_clk``. The north edge holds
the resets, the register ring, the MBIST pins and the test ports, 79 in all.

The partition's PIPE pins and ``core_clk`` are placed by rule. Its other pins, on the edge that
faces the top's centre, stand where the pin placer put them in the first layout, from a table of
their positions (one for each speed grade), because the placer puts them elsewhere for a changed
netlist and the top's north ports, which it places against them, would then move as well.
``make check-pin-tables`` holds the routed partitions' pins to their tables and every port of the
x16 top, the 1.1 GHz top and the x8 top to the positions of release 1.5.


Spare cells
===========

Each level carries clusters of spare cells, so that a small logic fix after its base layers
are fixed is a metal-only change. The clusters are the first change list of each level's ECO
stage. They are placed on the routed database on sites that only fill cells held, and no other
cell moves. The fill under a cluster is removed and the gaps that are left are filled again.

Contents
--------

A cluster holds what a small fix needs. Two neighbouring clusters hold an 8-bit counter with
an enable and a compare against a register: 8 flip-flops, 8 XOR gates for the increment with
the enable as the carry input, 8 XNOR gates for the compare, and the two-input gates, AOI and
OAI gates and inverters of the carry chain and the compare's AND tree.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 4
     - scan flip-flop, on no chain
   * - ``INVx2``, ``INVx4``
     - 2 each
     - inverters of two drives
   * - ``BUFx2``, ``BUFx4``
     - 2 each
     - buffers of two drives
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     -
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     -
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     -
   * - ``XOR2x2``, ``XNOR2x2``
     - 4 each
     -
   * - ``AO22x1``
     - 2
     - 2:1 mux with a spare inverter on its select, since the kit has no mux cell
   * - ``TIEHIx1``
     - 1
     - constant 1 for a fix, output open
   * - ``TIELOx1``
     - 11
     - one for every 8 spare inputs
   * - ``ICGx1``
     - 1
     - clock gate, in every second cluster

A cluster has 48 cells and 5.63 um2, or 49 cells and 5.89 um2 with its clock gate. Each
cluster takes the threshold flavour that most cells within 10 um of its point have.

Every spare input is tied low through the cluster's own tie cells, and every output is
open. A spare flip-flop's clock, scan enable and scan input are tied low, so it stays off
the scan chains and the chain lengths are unchanged. Instances are named
``eco_spare_cNN_CELL_K`` and their tie nets ``eco_spare_cNN_low_K``. No other instance or net
has a name that starts with ``eco_spare``, so the prefix names the spares and nothing else.
The spares are placed locked (FIXED in DEF), so that later legalization cannot move them,
and they and their tie nets are held from repairs.

Placement
---------

Each cluster has a point, and its cells take the free sites nearest that point, the widest
cell first. In the partition, each lane column holds one column of clusters, centred on the
free part of the column beside the ring, with five rows over the core's height. The cluster
pitch is 35 um across, the lane pitch, and 22.4 um up. The column along the top-facing edge,
which holds the merge and the quad registers, falls in lane 3's column.

At the top the clusters follow the top's own logic.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Place
     - Clusters
     - Units near it
   * - band north of the log macros, pitch 31.6 um
     - 5
     - ring endpoint, MBIST sequencer, registers, merge
   * - gap between the second and third log macro, pitch 28 um
     - 3
     - merge, frame sequencer, log row register
   * - gap between the first two log macros
     - 1
     - first macro's read registers and collar
   * - band south of the log macros, one under each
     - 3
     - log write and read registers
   * - channels on either side of the central region
     - 2
     - registers that feed the inner partitions
   * - PIPE buffer strip, two under each partition, pitch 71 um
     - 8
     - PIPE port buffers

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 24 30

   * - Level
     - Clusters
     - Spare cells
     - Share of cells
     - Share of standard-cell area
   * - ``lpbk_quad``
     - 20
     - 970
     - 2.83% of 34,287
     - 1.92% (115.2 of 6,003 um2)
   * - ``lpbk_top``
     - 22
     - 1,067
     - 3.97% of 26,853
     - 3.02% (126.7 of 4,196 um2)

The partition's spares take the usual 2% of its standard-cell area, and its measured utilization
is 56.8% within the frozen outline, the spares filling 0.7% of the core. The top takes 3%,
because its own logic lies in narrow strips (the PIPE strip along the whole die, the channels
and the bands beside the log macros), each of which needs clusters of its own. With them the
farthest named cell of every unit is within 29.5 um of a cluster in the partition and within
38.4 um at the top. The second nearest cluster is within 50.8 um in the partition, and at the
top within 72.7 um of the registers in the channels and 106 um along the PIPE strip. These
figures come from the cluster tables of the integration notes, which run 041, the clean-checkout
``make signoff`` of release 1.6, wrote again from its layouts.


ECO 1
=====

ECO 1 adds ``STATUS.dropped`` (bit 6), a flag that reads 1 once any of the three drop
counters has counted a record since the last run start or core reset (section Register map of
the interface notes). A host then learns from one read whether a run lost records, and the
three counters are only read when it did. The change is made on the top's base layout as a
metal-only change on its spare cells, so the base layers of the top stay as the base layout has
them. The partitions are unchanged by it.

The RTL in ``rtl/`` builds the base layout. The change is a patch to a copy of it, with a second patch to the testbench and the reference model, and the
layout change is a change list on the top's released database. The flag is carried by the ECO 1
layout of the top, from release 1.3 on.

Why metal-only
--------------

The flag is a small cone on registers that exist, close to two clusters in the gap between
the second and third log macro, so the spares there can carry it. Respinning the base layers
would rebuild and sign off the whole top again for one register bit. A metal-only change keeps
every cell, fill cell and M1 shape where it is and changes only signal wires and vias from V1
to M7.

Logic cone
----------

The flag follows the counters' own count events. A drop counter of the merge adds its step
register (``quad_drop_step``, ``top_drop_step``, five bits each) at every edge, and ``DROP_LOG``
adds the log's ``refused`` register, so the flag is set at the edge at which a counter first
counts. A run start restarts the counters from the same step registers, so it clears the flag
unless a record is counted at that edge::

    dropped <= ~core_rst & ((dropped & ~run_start) | step registers not zero | refused)

The read adds the flag to bit 6 of the value that ``u_regs.dec_read_value`` takes in the
decode cycle of a ``STATUS`` read, in front of that register's data input. Every register of
the kit gives its complement on ``QN``, so the cone takes the complements as they are and the new
flip-flop holds the complement of the flag on ``Q``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Gate
     - Count
     - Function
   * - ``NAND2x1``
     - 5
     - any count in a pair of step bits
   * - ``NOR2x1``, ``NAND2x1``
     - 2, 1
     - any count in the first eight step bits
   * - ``AOI21x1``
     - 1
     - flag held, or any count in the last two step bits
   * - ``NAND2x1``
     - 1
     - the above, or a refusal
   * - ``OAI21x1``
     - 1
     - next state, cleared by ``core_rst``
   * - ``SDFHx1``
     - 1
     - the flag
   * - ``NOR2x1``, ``AOI21x1``, ``INVx2``
     - 1 each
     - decode cycle of a ``STATUS`` read, flag onto bit 6

The taps are found by register name (``u_merge.quad_drop_step``, ``u_merge.top_drop_step``,
``u_log.refused``, ``u_regs.run_start``, ``core_rst``, ``u_regs.in_decode``,
``u_regs.read_status`` and the data input of ``u_regs.dec_read_value[6]``), and each gate takes
the nearest unused spare of its kind.

Spares taken
------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Cluster
     - Taken
     - Left of those kinds
   * - c06
     - 3 ``NAND2x1``
     - 1 ``NAND2x1``
   * - c07
     - 4 ``NAND2x1``, 3 ``NOR2x1``, 2 ``AOI21x1``, 1 ``OAI21x1``, 1 ``INVx2``, 1 ``SDFHx1``
     - 0, 1, 0, 1, 1 and 3

The other 20 clusters of the top are untouched. The integration notes list every cluster
after the change.

Clock
-----

The flag's flip-flop is clocked from the leaf of the core clock tree that clocks the drop
counters' step registers, which is the ungated ``core_clk`` and runs in every cycle in which a
record can be counted. The gated configuration clock of the register block would not serve,
because it runs only on configuration writes and during reset. The new sink adds one flip-flop
load to that leaf.

Cost in test
------------

The flag's flip-flop keeps its scan enable and scan input tied low, so it is on no scan chain
and the 28 chains keep their release 1.2 lengths. Scan capture still loads it from its cone, but
a fault in the cone is observed only through ``STATUS`` reads in functional patterns, not
by shift. The flag adds 15 cells and 15 nets to a top of about 27,000 cells, so the loss of
coverage is small, and its function is tested by the testbench and proved by equivalence.


Power
=====

A partition has M1 and M2 rails and vertical M5 straps. The straps are its supply pins
and cross each ring's M4 supply stripes. The top has the same rails and straps in the
central region and the channels, and an M8 and M9 mesh over the whole die that reaches
all M5 straps through stacked vias. Each rail's M8 and M9 straps are 1.6 um wide and repeat
every 5.4 um. The top's stacks land on every partition strap pin where an M8 strap of its
net crosses it, 504 landings a net in each partition.

The static drop limit of 3% a rail is shared between the levels, since their drops add.
A partition, fed over its M5 strap pins, gets 0.5%, and the top, which carries all the
macros' current from the bumps, gets 2.5%, so 0.5% + 2.5% = 3.0%. At the typical
corner's 0.70 V these are 3.5 mV and 17.5 mV. Sign-off takes 4 mW for each 256x64 macro
and 8 mW for each 256x256, so a partition's rings draw 16 mW and the top carries
16 x 4 + 3 x 8 = 88 mW of macro power.

Bumps
-----

The bumps stand on 16 um pads in five rows 25 um apart, 50 um apart along each row, and
each row is offset by 25 um from the one below. The pattern is centred on the die. Both
rails alternate along every row, and the alternation moves on by one bump every second row,
so the two rails have the same number of bumps and the same pattern, shifted by 50 um.
Every partition then sees both rails at the same distance. Each pad covers two or three M9
straps of its rail, and sign-off is given a feed point on every such strap at the bump's
height.

.. list-table::
   :header-rows: 1
   :widths: 10 24 30 12 12 12

   * - Row
     - y (um)
     - Bump x (um)
     - VDD
     - VSS
     - Rail of the first bump
   * - 1
     - 12.6
     - 12 + 50i, i = 0 to 15
     - 8
     - 8
     - VDD
   * - 2
     - 37.6
     - 37 + 50i, i = 0 to 14
     - 7
     - 8
     - VSS
   * - 3
     - 62.6
     - 12 + 50i, i = 0 to 15
     - 8
     - 8
     - VSS
   * - 4
     - 87.6
     - 37 + 50i, i = 0 to 14
     - 8
     - 7
     - VDD
   * - 5
     - 112.6
     - 12 + 50i, i = 0 to 15
     - 8
     - 8
     - VDD

Each rail has 39 bumps, and sign-off gets 125 feed points on VDD and 128 on VSS. Both rails
carry the same current (261.6 mA at the workload in run 041), so they get the same share of the
bumps. An earlier map gave VDD three rows and VSS two (48 and 30 bumps), and the top's grid then
dropped 1.83% on VSS against 1.36% on VDD at the partitions' landings.

Partition supply pins
---------------------

A partition's supply pins are its current contract with the top, since the top's analysis
sees the partition's current only at those pins. Each lane column holds six VDD and six VSS
straps, so each net has 24 pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - width
     - 0.408 um, the widest of M5's width table under the 0.48 um maximum width
   * - pins a net
     - 24, six in each lane column
   * - pitch
     - 5.832 um a net (a sixth of the lane column), each VDD strap 0.48 um east of a VSS strap
   * - M5 tracks taken
     - about 16% (20 of the 121 tracks of 48 nm in each 5.832 um)
   * - top's stacks onto a pin
     - M5 to M8, 6 rows of 5 cuts on each of V5, V6 and V7, 504 a net
   * - mean current of a pin
     - 2.13 mA (51.2 mA of a partition over 24 pins)
   * - most current in sign-off's model
     - 3.94 mA at one pin, 2.97 mA in one strap segment (7.3 mA a um of width), 2.04 mA
       through one stack (IR sum check of run 041)

The width is set by the current. Sign-off draws a partition's current at one point of each
pin, and at 0.12 um the strap between the nearest landing and that point dropped 7.5 to
9.0 mV of the top's 20.2 mV. At 0.408 um the strap has 3.4 times less resistance, and each
stack holds 30 cuts a layer instead of 6. The stacks keep six rows, since a stack as tall as the
1.6 um M8 strap would leave M6 pads over M6's 0.64 um maximum width. The partition's own stacks from M2 to M5 keep two
columns, so M3 keeps its tracks under the straps. M5 is the least used routing layer of the
partition (15% at global routing), so the wider pins leave it room.

Drop at the landings
--------------------

The top's share is measured where its stacks land on the partitions' strap pins, which is
where the partition's own share begins. Sign-off draws each partition's current at one point
of each strap pin, at the partition's middle row, and reads the drop there. The IR sum check
therefore also reads the landings from sign-off's voltage and current files. The drop at a
draw point, less the strap's I R from a landing to it, bounds the drop at every landing,
because current flows along a strap only toward its draw point.


Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Path
     - Budget
   * - PIPE ports of the top, func and mbist
     - 0.35 ns maximum and 0 ns minimum input and output delay
   * - ring ports, func and mbist
     - 4.5 ns input and output delay against ``ring_clk``
   * - all ports in shift and capture
     - 5.0 ns, half the test clock period
   * - partition to top, each way
     - registered at both ends, 0.60 ns outside the partition and 0 ns minimum
   * - PIPE pins of a partition
     - the top's budget moved to the partition's clock pin, as below
   * - SRAM pins
     - 40 ps of setup slack in func and mbist, with collars and scan in place
   * - all clocks
     - 30 ps setup and 8 ps hold uncertainty, 5% OCV, 10% on typical-only macro views
   * - threshold voltage
     - SLVT at most 35% of cells, LVT unrestricted

Partition to top
----------------

A crossing between a partition and the top has a register at each end. Of the 1.0 ns
period, 30 ps go to uncertainty and 0.60 ns to the top's wire and buffers, which leaves
0.37 ns inside the partition for its register and its wire to the pin. The figure is
initial. It is set in the partition's sign-off configuration and checked by flat timing,
and may be moved between the levels after the first flat run. The top drives a buffered
``core_clk`` trunk to each partition's clock pin, at the middle of its top-facing edge,
and reaches that pin earlier than its own registers by the partition's insertion delay,
read from the partition's timing view. Registers on both sides of each crossing are then
clocked within the port-register skew that sign-off allows.

PIPE pins of a partition
------------------------

A partition's PIPE pins are reached through the top's port buffer and wire, with delay
``t_port``. Its registers are clocked ``t_clk`` after the instant that the top's PIPE
budgets count from. Were that instant the edge at the die pin, ``t_clk`` would hold the
whole trunk delay, about 100 ps for ``u_quad0``. Sign-off counts the budgets of both levels
from the mean clock arrival at their own registers, and the trunk reaches each partition
early by the partition's insertion delay, so ``t_clk`` is the difference of the two mean
arrivals. It is nominally zero and is read from flat timing. The partition's budgets are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Delay at the partition pin
     - Value
   * - input, maximum
     - 0.35 ns + ``t_port`` - ``t_clk``, with the least ``t_clk`` of the four instances
   * - input, minimum
     - ``t_port`` - ``t_clk``, with the greatest ``t_clk``
   * - output, maximum
     - 0.35 ns + ``t_port`` + ``t_clk``, with the greatest ``t_clk``
   * - output, minimum
     - ``t_port`` + ``t_clk``, with the least ``t_clk``

Each term is taken at the corner being timed, with ``t_port`` at its greatest in the
maximum delays and at its least in the minimum delays. The routed top spends up to about
105 ps at SS from a PIPE input port to the partition pin, in its port buffer and the hold
buffers that its 0 ns minimum input delay asks for, and under 40 ps on the way out, so the
partition's maximum delays are 460 ps for inputs and 390 ps for outputs (run record
"Flat timing by class across the partition's edge"). A first budget of 390 ps for inputs
left the partition's own RX slack 65 ps above the flat figure. The minimum input delay can
be negative, and RX hold is then closed inside the partition. Flat timing across both levels at SS and
FF checks the result.

Hold margin
-----------

Inside the top, a partition's clock pin is driven by the top's trunk and its input pins by the
top's drivers, with slews and OCV paths that the partition's own sign-off does not see. Each
level therefore keeps at least 5 ps of hold slack in every mode and corner of its own sign-off,
and flat timing across both levels must show no negative hold slack. The layout flow repairs
hold at both levels to a margin of 10 ps in its own timing, which sign-off's extraction reads a
few picoseconds lower. The hold margin check holds both levels' sign-off figures to 5 ps.

Deepest path
------------

The one-cycle match was planned as the deepest logic. It holds ``SIG_ENTRIES``
comparators of 32 bits fed from registers, a one-hot select of the five stored address
bits and the pointer register, and was estimated by hand at 750 to 800 ps at SS with scan
flip-flops, uncertainty and OCV. At placement the partition's worst path is instead the
payload generator's 32-step advance (run record "Placement of both levels on the current
RTL").


Speed grades
============

The block is built in two speed grades from the same RTL, memories, outlines, pin order and
budgets. The released levels (``lpbk_quad``, ``lpbk_top`` and ``lpbk_top_eco1``) run the core
clock at 1.0 GHz. The 1.1 GHz grade (``lpbk_quad_g11`` and ``lpbk_top_g11``, on four instances of
``lpbk_quad_g11``) is laid out and signed off again at a core period of 909 ps. Each grade has its
own build, sign-off configuration and hand-off views, and the two are never mixed in one top.

What changes
------------

The core period changes, in func and mbist, from 1,000 ps to 909 ps. The bounds that the top's
constraints derive from it change with it: the asynchronous inputs and the two directions of the
register handshake are bounded to one core period. The grade's constraints are the released ones
with these values (``constraints/g11/``).

In shift and capture the grade's top sets no input delay on ``test_mode`` and ``ring_clk``.
``test_mode`` is held by case analysis there, and ``ring_clk`` reaches only the deselected leg of
the test clock mux, so neither port starts a timed path. Both ports lie ahead of the ring
registers' clock pins, and the register that sets the reference pin of the port budgets (the
one nearest the mean clock arrival) may be a ring register. With a delay on either port
referenced to such a pin, the timer's queries from a set of registers do not end.

The grade's top is synthesized from the RTL with ECO 1's patch, so it carries release 1.3's
function. It is a new layout and not a metal change, so ``STATUS.dropped`` is an ordinary
register there and lies on a scan chain like every other flip-flop of the top.

At the grade's period a line of 16 lanes x 32 bits carries 563.2 Gb/s each way.

What does not change
--------------------

The PHY's own delays do not shrink with the period, so the PIPE budgets stay at 350 ps in and
out, and the partition's PIPE pins keep 460 ps in and 390 ps out. The ring keeps 4.5 ns at
100 MHz, and scan shift keeps 100 MHz with the test pins at half its period. Uncertainty, OCV,
the 5 ps hold margin, the SRAM paths' 40 ps, the SLVT limit of 35%, the IR-drop split, the
12-cycle record bound, the MBIST limit, the outlines, channels, pin order, floorplan, scan
chain counts and the spare clusters are those of the released levels.

The partition keeps 600 ps outside each way on its top-facing pins. Of the 909 ps period,
30 ps go to uncertainty, which leaves 279 ps inside the partition for its register and its
wire to the pin, against 370 ps at 1.0 GHz. The PIPE budgets take 38.5% of the period
instead of 35%. Flat timing across both levels checks both.

How it is reached
-----------------

The grade is built by the released flow's stage scripts on the grade's netlist and
constraints. Synthesis sizes each level for the shorter period, and the layout's repairs
close it, with threshold-voltage swaps among their moves. Only the route stages have settings
of their own. At the top M2 keeps 5% of its tracks out of global routing instead of 10%,
because with 10% one gcell edge above the middle log macro was full (run record "Speed grade at
1.1 GHz"). In the partition M2 keeps 30% instead of 40%, set when two edges above lane 3's ring
overflowed by one track, and the partition's pins stand at the grade's own released places (run
record "Pattern 1 as the PCIe scrambler, and every level laid out again").

At 909 ps the partition's least slack lies on the payload generator's advance
(``u_lane3.u_tx.lfsr[21]`` to itself), with +21.2 ps in the sign-off of run 041. Its top-facing
inputs come next: ``rst_n`` reaches the synchronous resets of the configuration and lane
registers in the 279 ps that its budget leaves with +22.0 ps.


x8 derivative
=============

``lpbk_top_x8`` is the loopback engine of a PCIe 5.0 x8 test chip. It places two of the
released ``lpbk_quad`` partitions around a smaller top with two log macros, in a strip
between the PHY's two lane quads on the south and the host subsystem on the north. Its eight
lanes carry 8 x 32 bits / 1.0 ns = 256.0 Gb/s each way. It is a level of its own beside the
released ones, with its own design file, sign-off configuration, build and hand-off views,
and its module name is ``lpbk_top_x8`` in every view. Its ports and registers are given in
the interface, section x8 derivative.

What is reused
--------------

The partition is the released ``lpbk_quad``: its routed layout, views and sign-off run are
read from the partition's build and never rebuilt for the derivative. Every file of the
partition's design file stays byte-identical in the derivative's sources, so the top's
``levels`` check reads the partition's own run (design review, row D1).

The top's function is release 1.3's, with ECO 1's patch. ``STATUS.dropped`` is an ordinary
register on a scan chain, as in the 1.1 GHz grade. The clocks, modes, budgets, uncertainty,
OCV, the 5 ps hold margin, the SRAM paths' 40 ps, the SLVT limit, the IR-drop split, the
12-cycle record bound, the MBIST limit and the channel width are those of the x16 top at
1.0 GHz, and so are its constraints, which name only ports and the ring clock mux. The macro
power figures are the x16's.

The top's stage scripts for the power grid, placement, routing, the ECO stage, finishing and
views run unchanged, and the stream script runs with two partition copies.

What changes
------------

The derivative's RTL and bench changes are patches in ``derivative/lpbk_top_x8/``, which make
applies to a copy of the sources after ECO 1's patches. Its sizes are in a package of its own,
``lpbk_x8_pkg``, which only the top's units import: two quads, eight lanes, 512 log rows of
three records (1,536), two log macros and ten MBIST macros. ``u_quad1`` is mirrored, as the
x16's east half is, so its local lane ``j`` is global lane 7 - ``j``. The register map gains
``SIZE`` and answers the x16's lanes 8 to 15 and macros 10 to 18 as unmapped. The scan ports
are 16 bits wide, with the partitions' twelve chains and the top's four.

The flow reads the derivative's own setup, floorplan, clock trunk and spare list
(``flow/lpbk_top_x8/``, ``eco/lpbk_top_x8/``). Its other stage scripts are links to the top's,
which then read the derivative's setup. The clock trunk has one buffer in each channel beside
the central region, which drives the clock pin of the partition on that side.

Size
----

The plan put the top's own logic at about 11,500 cells, the x16 top's 15,763 at synthesis with
the per-lane configuration and the merge queues halved and the log's row logic kept. The
first synthesis of the derivative counts 10,870 logic cells of its own, 3,597 of them
flip-flops, on 1,817.7 um2 of standard-cell area. The same synthesis counts 15,719 for the
x16 top. The planned figure is therefore about 10,900 cells. Routed, the top holds 15,693
cells on 2,545.8 um2, spare cells and repair buffers included (run 041).

Outline
-------

The strip has the x16 top's height, 460 rows, with the 5 um south strip for the PIPE port
buffers. From west to east it holds ``u_quad0``, a channel, the central region, a channel and
``u_quad1``. The channels are as wide as the x16's beside its central region, 11.18 and
11.26 um.

The central region is sized from the two log macros and the top's own cells at the cell
density of the x16's central region. In the routed x16 top of run 036 that region is
158.11 um wide and 124.2 um high (19,637 um2). It holds the three log macros (8,379 um2) and
3,240.2 um2 of top cells, a density of 59.2%, and those cells are 1.235 times the top's
standard-cell area at synthesis. The derivative's 1,817.7 um2 at synthesis thus become about
2,245 um2 placed. With the two macros (5,586 um2) the region needs 7,831 / 0.592 = 13,228 um2,
106.5 um of width. On the 0.432 um grid that keeps the macros' pins on the top's tracks it is
106.69 um wide, and the routed derivative of run 037 filled it to 59.2%.

The die is 416.83 x 125.28 um, 52,220 um2, within the 55,000 um2 limit. The plan expected
2 x 142.18 + 2 x 11 + 110 = 416.4 um of width.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Instance
     - Lower-left corner (um)
     - Orientation
   * - ``u_quad0``
     - 0.864, 6.480
     - R0
   * - ``u_log.u_mem0.u_ram``
     - 154.224, 10.800
     - MY
   * - ``u_log.u_mem1.u_ram``
     - 227.664, 10.800
     - R0
   * - ``u_quad1``
     - 272.178, 6.480
     - MY

The core is 7,699 sites by 460 rows. The central region spans x = 154.22 to 260.91 um. The
two log macros stand at its outer edges with their pin edges facing each other, so the merge,
the row register and the log's read path lie between them, 40.19 um wide, and between the
two partitions' record pins. The ring endpoint, the MBIST sequencer and the host-side ports
stand along the region's north edge, and ``core_clk`` enters at the middle of its south edge.

Bumps
-----

The bumps follow the x16's pattern (section Bumps) at the same pitch, centred on the
derivative's die: five rows, both rails alternating along every row. Each rail has 20 bumps,
and sign-off gets 66 feed points on VDD and 64 on VSS.


Verification
------------

The derivative's bench is the released bench with ECO 1's test, at eight lanes and against
``lpbk_top_x8``, with the tests below for what differs. Sign-off's bench takes twelve runs at
most, so it runs the eleven released tests and ``derivative``, which runs the other three and
the released ``scrambler`` and ``rx_ahead`` at eight lanes one after another, each from a fresh
reference model and a reset of both domains.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``x8_map``
     - ``ID`` and ``SIZE``; every register of lanes 8 to 15 and ``MBIST_RESULT`` 10 to 18
       reads 0 with a normal answer, writes to them are ignored and leave lanes 0 to 7 as they
       were; each of the eight lanes errs alone, and its records' lane field, counters and
       status follow the PIPE pin order through the mirrored ``u_quad1``
   * - ``log_full``
     - ``LOG_COUNT``, ``log_full`` and ``DROP_LOG`` at 1,535 and 1,536 records and at the next
       three, records read back across the two macros, and the next run start clearing them
   * - ``mbist_fault_x8``
     - four marches with faults in rings of ``u_quad1`` (results 4 and 7) and in log macro 1
       (result 9), and one without, all ten results and ``mbist_fail`` checked, results 10
       to 18 reading 0
   * - ``derivative``
     - the three runs above, ``scrambler`` and ``rx_ahead`` in one


Verification
============

The specification and a reference model of the lanes, merges and log come before the
RTL. The self-checking top-level testbench is written from this specification by an
engineer other than the RTL's author and tests the partitions where they stand
(``dut.u_quad0`` for the partition's sign-off). Sign-off runs it in RTL and on the
netlists of both levels. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 13 42 45

   * - Run
     - Stimulus
     - Pass criterion
   * - workload
     - clean loop on all 16 lanes, loop delays 8 to 300 cycles
     - ``line_gbps`` 512.0 over at least 24 whole 65-cycle periods, counters exact, no
       records
   * - errors
     - random bit errors, SKP edits, a 300-cycle loop
     - every record matches the model, age at most 12, counters exact
   * - resync
     - error burst, lost SKP ordered set, SKP ordered sets longer than six words without
       an end word in the first six, loop delay changes
     - resync counts exact, the lanes lock again, records and counters exact
   * - skp
     - SKP ordered sets of 2 to 6 words on both sides, gaps in data valid
     - no errors, counters exact
   * - log
     - simultaneous errors on all lanes, a full log, a log read during capture
     - log count plus the three drop counters equals the records made, drops at each merge
   * - reset_core
     - core reset in mid-traffic, accesses at both reset edges and in the first ring cycle
       after, a disabled lane through reset, then the reset_short sweep
     - answers correct or not-ready, counters zero after reset, the lanes lock again, and
       as for reset_short
   * - reset_short
     - writes of ``LANE_SEED`` 0, each with a core reset of 16 to 20 ``core_clk`` cycles that
       falls 0.25 to 19.75 ns after the edge sampling its last byte, in 0.5 ns steps
     - every write answered ``8'hC0`` and ``LANE_SEED`` 0 read back at its reset value
   * - reset_ring
     - ring reset alone in mid-traffic, a reset during a waiting log read, a write in the
       first ring cycle after
     - the write is performed, counters exact
   * - mbist
     - MBIST started in mid-traffic
     - all 19 macros pass, ``mbist_cycles`` below 25,000, counters and log counters
       unchanged
   * - mbist_fault
     - a stuck bit planted in two rings and in a log macro
     - the right macro and first failing row, the other macros pass
   * - restart
     - a second run without reset, after draining and with words in flight
     - no errors, counters exact
   * - scrambler
     - pattern 1 on all 16 lanes with the standard's lane seeds, lanes 8 to 15 taking those
       of lanes 0 to 7
     - the first 1,600 data words of every lane equal the 128b/130b keystream of the bench's
       own scrambler, which is held to lane 0's first two words (``32'h9894_BD6C``,
       ``32'hCED8_C653``), and the stream locks with no errors
   * - rx_ahead
     - three returned streams that run ahead of the transmitter: a run stopped after a
       signature block that then hits in search, two data blocks after the last word sent,
       and a SKP ordered set with sync header ``2'b11`` at an 8-cycle loop
     - the simulation runs on, and a clean run after each locks with no errors and matches
       the model. What the lane does with the ahead-running words is not checked
   * - lanes
     - scrambler and rx_ahead in one run, each from a fresh model and a reset of both
       domains
     - as for the two runs

The workload run prints ``FIGURE line_gbps``, the lesser of the rates sent and received,
summed over the lanes. A data block counts 130 bits and a SKP ordered set 2 bits plus 32 a
word, at the length sent or received. The mbist run prints ``FIGURE mbist_cycles``, the
cycles from ``mbist_start`` to ``mbist_done`` at the ports.

The project's own scripts hold the design to the targets that sign-off does not measure:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Holds the design to
   * - four-state reset
     - no control output unknown after reset, in a four-state simulation of the RTL
   * - scan shift
     - a pattern shifted intact through every one of the 28 chains of the placed or
       routed netlists at the test period
   * - SLVT share
     - the SLVT limit of section Timing budgets, in each level's netlist
   * - scan chains
     - the chain counts and lengths of section Scan, in each placed or routed level
   * - floorplan
     - utilization, channel widths, the south strip, keep-outs, pin sides, macro
       orientation and routing layers of the placed levels
   * - memory-path slack
     - the SRAM pin slack of section Timing budgets, in func and mbist
   * - MBIST results
     - every macro's result read over the register ring after a march from the pin, in
       the RTL and in the routed netlists of both levels. All macros pass with no fault,
       a stuck bit planted in a ring or in a log macro reads as a fail at its row while
       the others pass, and each march ends within the limit of section Memory BIST
   * - record latency
     - the record bound of section Record pipeline, at every log write of the errors run
   * - IR sum
     - the static drop limits of section Power: the top's drop over its own instances at
       most 2.5%, and with the partition's drop at most 3%. The top's drop is read from
       its sign-off run's voltage files, because that run draws each partition's whole
       current at one point of each of its pin shapes
   * - flat timing
     - setup and hold across both levels from each level's netlist and parasitics, in all
       modes at SS and FF


RTL freeze
==========

The RTL is frozen from the commit that asserts the top's released reset copy with its
synchronizer (git ``0b5ac0d``). A later change to ``rtl/`` needs a reason from a sign-off
report, a review finding or a failing test, which its commit names. These changes were made
after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Commit
     - Change
     - Reason
   * - ``421bac1``
     - The partition's reset register and the top's copy for the partitions assert with
       their reset and release on ``core_clk``.
     - top sign-off run 014, gatesim 0 of 20 from random power-up states
   * - ``0a252a8``
     - Each unit's assertions start once a reset has reached the unit (simulation only,
       both synthesized netlists unchanged).
     - top sign-off run 016, gatesim of the final netlist 10 of 20
   * - ``ba8a7dc``
     - Pattern 1 steps the 128b/130b scrambler as the PCI Express Base Specification draws
       it. The compare's ``a_row_landed`` becomes the cover ``c_row_late`` and ``a_load_read``
       holds for a written row only (simulation only).
     - testbench tests ``scrambler`` (lane 0's first word ``2E1E_FEDC`` for ``9894_BD6C``) and
       ``rx_ahead`` (both assertions failed on legal returned streams)
   * - ``0a87b66``
     - After its reset the ring endpoint's core half takes no request until it has seen the
       core-ready flag clear and then set (section Register crossing).
     - testbench test ``reset_short`` (7 of 201 writes answered ``8'hC0`` and performed)

Sign-off
========

Each level is signed off by its own configuration, which includes its locked limits.
The command checks the testbench on RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, timing in all modes at the slow and fast corners with extracted
parasitics, port budgets, electrical limits, placement, routing, the power grid, static
IR drop, DRC and LVS. The partition is run first, then the top, which uses the
partition's views. Sign-off does not judge flat timing, so the project's flat timing
script does. A miss stands in the pending list with its figure until it is closed. The
design is signed off when each level gives a full pass and the project's scripts pass.
