=====================
Linden-LPBK interface
=====================

Linden-LPBK meets the PHY at sixteen PIPE lanes on the south edge of the die. The host
reaches it on the north edge through an 8-bit register ring, two MBIST pins, two resets
and the test pins. The lane-quad partition is hardened and handed over on its own, so its
ports are given here as well. The behaviour behind the ports is given in Linden-LPBK
specification.


Top ports
=========

Lane ``k`` of a PIPE bus occupies ``[32k +: 32]`` of the data buses, ``[2k +: 2]`` of the
sync header buses and bit ``k`` of the one-bit buses, 36 bits each way. Global lane ``g``
lives in quad ``q = g / 4``. Its local lane is ``g mod 4`` in quads 0 and 1 and
``3 - (g mod 4)`` in the mirrored quads 2 and 3. The same mapping holds for the PIPE
wiring, configuration, counters, records and MBIST results.

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 8 57

   * - Port
     - Width
     - Dir
     - Edge
     - Function
   * - ``core_clk``
     - 1
     - in
     - south
     - PHY PIPE clock, 1.0 GHz, test clock in ``test_mode``
   * - ``core_rst_n``
     - 1
     - in
     - north
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - 1
     - in
     - north
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - 1
     - in
     - north
     - ring reset, active low, asserted asynchronously
   * - ``pipe_tx_data``
     - 512
     - out
     - south
     - transmitted word of each lane
   * - ``pipe_tx_data_valid``
     - 16
     - out
     - south
     - the word is sent in this cycle
   * - ``pipe_tx_start_block``
     - 16
     - out
     - south
     - the word is the first of a block
   * - ``pipe_tx_sync_header``
     - 32
     - out
     - south
     - sync header of the block that starts
   * - ``pipe_rx_data``
     - 512
     - in
     - south
     - received word of each lane
   * - ``pipe_rx_data_valid``
     - 16
     - in
     - south
     - the word is taken in this cycle
   * - ``pipe_rx_start_block``
     - 16
     - in
     - south
     - the word is the first of a block
   * - ``pipe_rx_sync_header``
     - 32
     - in
     - south
     - sync header of the block that starts
   * - ``ring_in``
     - 8
     - in
     - north
     - request bytes, sampled on ``ring_clk``
   * - ``ring_out``
     - 8
     - out
     - north
     - response bytes, driven from a ``ring_clk`` register
   * - ``mbist_start``
     - 1
     - in
     - north
     - asynchronous, a rising edge starts MBIST
   * - ``mbist_done``
     - 1
     - out
     - north
     - high once all controllers have finished and their results are collected, until
       the next start
   * - ``test_mode``
     - 1
     - in
     - north
     - static, high in scan shift and capture
   * - ``scan_en``
     - 1
     - in
     - north
     - high while shifting
   * - ``scan_in``
     - 28
     - in
     - north
     - chain inputs, quad ``q`` on ``[6q +: 6]`` and the top on ``[27:24]``
   * - ``scan_out``
     - 28
     - out
     - north
     - chain outputs, in the same order

The PIPE ports belong to the ``core_clk`` domain and the ring ports to the ``ring_clk``
domain. Until scan is stitched by the layout flow, ``scan_out`` is tied low and
``scan_in`` is not read.


Partition ports
===============

``lpbk_quad`` has one parameter, ``SIG_ENTRIES``. Its inputs are registered at the pin
inside the partition, and each output except ``scan_out`` comes from a register. Every
port but the clock and the scan ports is timed on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 7 6 61

   * - Port
     - Width
     - Dir
     - Function
   * - ``core_clk``
     - 1
     - in
     - clock, pin at the middle of the top-facing edge
   * - ``rst_n``
     - 1
     - in
     - synchronous core reset, active low. The pin registers take it directly, so a
       request or run start in the first cycle with ``rst_n`` high is accepted. The rest
       of the partition takes it registered once more.
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - test controls
   * - ``scan_in``, ``scan_out``
     - 6 each
     - in, out
     - the partition's six chains
   * - ``pipe_tx_data``
     - 128
     - out
     - local lane ``j`` on ``[32j +: 32]``
   * - ``pipe_tx_data_valid``, ``pipe_tx_start_block``
     - 4 each
     - out
     - bit ``j`` for local lane ``j``
   * - ``pipe_tx_sync_header``
     - 8
     - out
     - local lane ``j`` on ``[2j +: 2]``
   * - ``pipe_rx_data``
     - 128
     - in
     - as ``pipe_tx_data``
   * - ``pipe_rx_data_valid``, ``pipe_rx_start_block``
     - 4 each
     - in
     - as the TX bits
   * - ``pipe_rx_sync_header``
     - 8
     - in
     - as ``pipe_tx_sync_header``
   * - ``frame_restart``
     - 1
     - in
     - one-cycle pulse in the cycle before a run's first word, restarts the lanes
   * - ``frame_run``
     - 1
     - in
     - a run is active
   * - ``frame_valid``
     - 1
     - in
     - this cycle carries a word
   * - ``frame_start``
     - 1
     - in
     - this word starts a block
   * - ``frame_skp``
     - 1
     - in
     - this word belongs to a SKP ordered set
   * - ``frame_word``
     - 2
     - in
     - word number in its block
   * - ``frame_word_index``
     - 40
     - in
     - index of this data word, meaningful when ``frame_valid`` is high and
       ``frame_skp`` low
   * - ``cfg_enable``, ``cfg_pattern``
     - 4 each
     - in
     - bit ``j`` for local lane ``j``, pattern 0 for PRBS31 and 1 for scrambled
   * - ``cfg_seed``
     - 124
     - in
     - local lane ``j`` on ``[31j +: 31]``
   * - ``cfg_burst_threshold``
     - 32
     - in
     - local lane ``j`` on ``[8j +: 8]``
   * - ``cfg_burst_window``
     - 64
     - in
     - local lane ``j`` on ``[16j +: 16]``
   * - ``cfg_snapshot``
     - 1
     - in
     - one-cycle pulse. The live counters are copied into their snapshot registers at
       the end of the cycle after the pulse is at the port. A word at ``pipe_rx_data`` in
       cycle c is counted in the snapshot of a pulse at the port in cycle c + 3 or later,
       and its error bits in that of a pulse in cycle c + 4 or later.
   * - ``reg_req_valid``
     - 1
     - in
     - one-cycle read request
   * - ``reg_req_addr``
     - 6
     - in
     - quad-local register address
   * - ``reg_rsp_valid``
     - 1
     - out
     - one-cycle pulse, once for each request, 3 cycles after it
   * - ``reg_rsp_data``
     - 32
     - out
     - read data, valid with ``reg_rsp_valid``
   * - ``rec_valid``
     - 1
     - out
     - a record is in the output register
   * - ``rec_data``
     - 85
     - out
     - the record, local lane in ``[82:81]`` and ``[84:83]`` zero
   * - ``rec_age``
     - 4
     - out
     - age of the record in the output register
   * - ``rec_drop_count``
     - 3
     - out
     - records that the quad merge dropped in this cycle, 0 to 4
   * - ``mbist_run``
     - 1
     - in
     - level, a rising edge starts the quad's controller and a low level stops it
   * - ``mbist_done``
     - 1
     - out
     - level, high after the controller has finished, until ``mbist_run`` falls

The TX schedule reaches all lanes through the same number of registers. The TX ports
carry a word two cycles after its frame inputs are at the pins, and ``mbist_run`` stops the
lanes from the word whose frame inputs are at the pins in the cycle in which it rises. The
configuration inputs are static during a run, and each lane latches its own at
``frame_restart``. The top sends one register request at a time and waits for its
response.

.. list-table:: Quad-local registers, read-only
   :header-rows: 1
   :widths: 18 30 52

   * - Address
     - Register
     - Contents
   * - ``8j + 0``
     - lane status
     - ``[1:0]`` state of local lane ``j``, live
   * - ``8j + 1`` to ``8j + 7``
     - lane counters
     - compared low and high, errored low and high, bits low and high, resyncs, as
       snapshot values in the order of the top's map
   * - ``6'h20 + j``
     - ring MBIST result
     - ``[31]`` fail, ``[30]`` tested, ``[7:0]`` first failing row of lane ``j``'s ring
   * - other
     - none
     - reads 0


PIPE lane format
================

Words and blocks
----------------

A word has 32 bits. Symbol ``k`` of a word is bits ``[8k+7:8k]``, and symbol 0 is sent
first. A block has four words. The sync header is presented with the block's first word,
the one with ``start_block`` high, and is ``2'b10`` for a data block and ``2'b01`` for an
ordered-set block. The engine sends no ordered set other than SKP.

On TX, ``start_block`` is high only with ``data_valid`` high, and the sync header is
defined only with ``start_block``. On RX a word is taken only when ``data_valid`` is high,
and the sync header is read only with ``start_block``.

SKP ordered set
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - As sent
     - As accepted
   * - length
     - 4 words
     - 2 to 6 words
   * - leading words
     - ``32'hAAAA_AAAA`` three times
     - ``32'hAAAA_AAAA`` one to five times
   * - end word
     - ``32'h0000_00E1``
     - symbol 0 equal to ``8'hE1``, symbols 1 to 3 ignored

On RX, a block whose sync header is ``2'b01`` is a SKP ordered set. Its words up to and
including the first word whose symbol 0 is ``8'hE1`` are stripped. It is well formed when
its first word is ``32'hAAAA_AAAA`` and its end word comes within six words. An ordered
set that is not well formed ends at its sixth word or at the next block start, whichever
comes first, is stripped, and does not count as a
SKP ordered set for the lane's watchdog. Words that follow it before the next block start
are taken as data words and compared. A block with any other sync header is a data block
of four words.

Payload
-------

Each lane fills its data blocks from one generator, selected by ``LANE_CFG.pattern`` and
loaded from ``LANE_SEED`` at run start. A generator takes 32 steps for each data word and
holds during SKP words and idle cycles. Bit ``k`` of the word (``k`` = 0 to 31) is the
output of step ``k + 1``.

PRBS31 (pattern 0) has the state ``p[30:0]``, which is loaded with ``seed[30:0]``, or with
``31'h1`` when that is zero. One step is::

   b = p[30] ^ p[27]
   p = {p[29:0], b}

and its output is ``b``. This is x^31 + x^28 + 1.

Scrambled idle data (pattern 1) is the keystream of the 128b/130b scrambler of the PCI
Express Base Specification, G(X) = X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1. Its state
``s[22:0]`` holds the scrambler's D0 to D22 and is loaded with ``seed[22:0]``, bit ``k``
into ``Dk``, or with ``23'h1`` when that is zero. One step is::

   o = s[22]
   s = {s[21:0], o} ^ ({23{o}} & 23'h21_0124)

and its output is ``o``, so ``D22`` feeds ``D0`` and the XORs in front of ``D2``, ``D5``,
``D8``, ``D16`` and ``D21``. The scrambled data are zero, so the word is the keystream. A
lane seeded with the value that the standard gives its lane sends that lane's scrambling
sequence (``23'h1DBFBC`` for lane 0, whose first word is ``32'h9894_BD6C``), and lanes 8 to
15 take the seeds of lanes 0 to 7.

Transmit schedule
-----------------

All sixteen lanes follow one schedule, which starts with the run:

- A period has 65 cycles. The first 64 carry a word with ``data_valid`` high, and the
  last is idle with ``data_valid`` low. The first word of a run opens a period, so the
  idle cycle always falls between blocks.
- Blocks repeat in groups of 370, which are 369 data blocks followed by one SKP ordered
  set as sent. The first block of a run is a data block.
- The word index counts the data words sent since the run started, from 0 for the run's
  first data word, in 40 bits. SKP words and idle cycles have no index.

When ``CONTROL.run`` is cleared, or when a lane is disabled at run start, the lane sends
no further word and holds ``data_valid`` low, even within a block. The value of
``pipe_tx_data`` with ``data_valid`` low is not specified.


Record
======

A record has 85 bits. It is read from the log through ``LOG_DATA0`` to ``LOG_DATA2`` and
leaves a partition on ``rec_data``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - ``[84:81]``
     - lane, global lane 0 to 15 in the log, local lane in ``[82:81]`` out of a quad
   * - ``[80:41]``
     - word index of the expected (sent) word
   * - ``[40:9]``
     - XOR mask, received word XOR expected word
   * - ``[8:0]``
     - flags

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Flag bits
     - Meaning
   * - ``[1:0]``
     - position of the word in its data block, 0 to 3
   * - ``[2]``
     - first errored word since the lane locked
   * - ``[3]``
     - this word reached the burst threshold, and the lane returns to search
   * - ``[4]``
     - first data word after a SKP ordered set that ended at its end word or at its sixth
       word
   * - ``[8:5]``
     - age at the log write, written by the log (0 out of a quad)


Register ring
=============

Bytes on ``ring_in`` are sampled at each rising edge of ``ring_clk``, and ``ring_out`` is
driven from a register on ``ring_clk``. ``8'h00`` is idle in both directions. Addresses
are 16-bit word addresses of 32-bit registers. Multi-byte fields are sent least
significant byte first.

.. list-table:: Requests on ``ring_in``
   :header-rows: 1
   :widths: 14 14 72

   * - Request
     - Bytes
     - Contents
   * - read
     - 3
     - ``8'h01``, ``addr[7:0]``, ``addr[15:8]``
   * - write
     - 7
     - ``8'h02``, ``addr[7:0]``, ``addr[15:8]``, ``data[7:0]``, ``data[15:8]``,
       ``data[23:16]``, ``data[31:24]``

.. list-table:: Responses on ``ring_out``
   :header-rows: 1
   :widths: 14 14 72

   * - Response
     - Bytes
     - Contents
   * - read done
     - 5
     - ``8'h81``, then the data
   * - write done
     - 1
     - ``8'h82``
   * - not ready
     - 1
     - ``8'hC0``, the core domain is in reset or not yet seen out of it, and the access
       was not performed, or was completed just before a core reset (section Where
       requests meet)

The bytes of a request follow each other in consecutive cycles, and the parser takes the
bytes after a command byte as that request whatever their values. In the idle state any
byte other than ``8'h01`` and ``8'h02`` is ignored. The bytes of a response also follow each
other in consecutive cycles. A response starts at least one cycle after the last byte of
its request. A not-ready answer starts about 4 ``ring_clk`` cycles after the last request
byte, and a normal answer about 10. A quad register read adds up to 12 ``core_clk``
cycles, an access that meets the collection of the ring results at the end of MBIST waits
up to 100 ``core_clk`` cycles more (50 at the x8), and a log read waits as given in section
Where requests meet.

One access is in progress at a time, from the last byte of its request to the last byte
of its response. A request whose last byte arrives while another is in progress is
discarded with no response, and the parser keeps the packet framing while it is busy. A
request whose last byte is sampled at the edge that drives the last byte of the response,
or later, is taken.
Reads of unmapped addresses return 0, writes to them or to read-only registers are
ignored, and both are answered normally.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 15 19 7 14 45

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - ``16'h0000``
     - ``ID``
     - RO
     - ``32'h4C50_424B``
     - constant
   * - ``16'h0001``
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` run, ``[1]`` capture, ``[4]`` snapshot, ``[5]`` mbist_start
   * - ``16'h0002``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` run, ``[1]`` capture, ``[2]`` mbist_busy, ``[3]`` mbist_done,
       ``[4]`` mbist_fail, ``[5]`` log_full, ``[6]`` dropped (ECO 1 layout)
   * - ``16'h0003``
     - ``WORD_INDEX_LO``
     - RO
     - 0
     - data words sent since run start, at the last snapshot, ``[31:0]``
   * - ``16'h0004``
     - ``WORD_INDEX_HI``
     - RO
     - 0
     - ``[7:0]`` data words sent since run start, at the last snapshot, ``[39:32]``
   * - ``16'h0005``
     - ``LOG_COUNT``
     - RO
     - 0
     - records in the log, 0 to 2,304
   * - ``16'h0006``
     - ``DROP_QUAD``
     - RO
     - 0
     - records dropped by the four quad merges since run start
   * - ``16'h0007``
     - ``DROP_TOP``
     - RO
     - 0
     - records dropped by the top merge since run start
   * - ``16'h0008``
     - ``DROP_LOG``
     - RO
     - 0
     - records that the log refused since run start
   * - ``16'h0009``
     - ``LOG_ADDR``
     - RW
     - 0
     - ``[11:0]`` record number, 0 to 2,303
   * - ``16'h000A``
     - ``LOG_DATA0``
     - RO
     - not reset
     - XOR mask
   * - ``16'h000B``
     - ``LOG_DATA1``
     - RO
     - not reset
     - word index ``[31:0]``
   * - ``16'h000C``
     - ``LOG_DATA2``
     - RO
     - not reset
     - ``[7:0]`` word index ``[39:32]``, ``[16:8]`` flags, ``[27:24]`` lane
   * - ``16'h0010 + i``
     - ``MBIST_RESULT`` ``i``
     - RO
     - 0
     - ``[31]`` fail, ``[30]`` tested, ``[7:0]`` first failing row, for macro ``i``
       = 0 to 18
   * - ``16'h0100 + 16g``
     - ``LANE_CFG`` ``g``
     - RW
     - ``32'h0100_1001``
     - ``[0]`` enable, ``[1]`` pattern, ``[15:8]`` burst threshold, ``[31:16]`` burst
       window
   * - ``16'h0101 + 16g``
     - ``LANE_SEED`` ``g``
     - RW
     - ``g + 1``
     - ``[30:0]`` seed
   * - ``16'h0102 + 16g``
     - ``LANE_STATUS`` ``g``
     - RO
     - 0
     - ``[1:0]`` state, live (0 search, 1 confirm, 2 locked)
   * - ``16'h0103 + 16g``
     - ``COMPARED_LO`` ``g``
     - RO
     - 0
     - compared words ``[31:0]``
   * - ``16'h0104 + 16g``
     - ``COMPARED_HI`` ``g``
     - RO
     - 0
     - ``[15:0]`` compared words ``[47:32]``
   * - ``16'h0105 + 16g``
     - ``ERRORED_LO`` ``g``
     - RO
     - 0
     - errored words ``[31:0]``
   * - ``16'h0106 + 16g``
     - ``ERRORED_HI`` ``g``
     - RO
     - 0
     - ``[15:0]`` errored words ``[47:32]``
   * - ``16'h0107 + 16g``
     - ``BITS_LO`` ``g``
     - RO
     - 0
     - error bits ``[31:0]``
   * - ``16'h0108 + 16g``
     - ``BITS_HI`` ``g``
     - RO
     - 0
     - ``[15:0]`` error bits ``[47:32]``
   * - ``16'h0109 + 16g``
     - ``RESYNCS`` ``g``
     - RO
     - 0
     - resyncs

``g`` is the global lane, 0 to 15. Fields not listed read 0. The counters read from
``COMPARED_LO`` to ``RESYNCS`` are snapshot values, and the drop counters and
``LOG_COUNT`` are cleared at run start. The drop counters are 32 bits wide and wrap. The
reset value of ``LANE_CFG`` gives enable 1, pattern 0, threshold 16 and window 256. A
burst window of 0 is not a valid setting.

``STATUS.dropped`` reads 1 exactly when at least one record has been counted in
``DROP_QUAD``, ``DROP_TOP`` or ``DROP_LOG`` since the last run start or core reset. It is
set at the ``core_clk`` edge at which one of the three counters first counts a record, so in
every cycle it agrees with the counters, and it stays set while the counters go on counting
or wrap to zero. A record dropped by a quad merge (``rec_drop_count`` in cycle ``t``) or by
the top merge in cycle ``t`` is counted at the end of cycle ``t + 2``, and a record that
reaches the log in cycle ``t`` and is refused is counted at the end of cycle ``t + 1``. The
bit is first readable in the next cycle, ``t + 3`` or ``t + 2``, since a read takes every
``STATUS`` bit and every counter from the same cycle, the first core cycle after the core
half has taken the access.

A run start clears ``dropped`` at the edge at which it clears the counters. Records whose
count reaches the counters at that edge belong to the new run (section Where requests
meet), so the counters restart from them and the bit is set at the same edge. Drops from
several sources in one cycle set it once. A core reset clears it, and it reads 0 from the
first access after the reset. A ring reset, a read of ``STATUS`` or of a counter, and
``run`` cleared without a new start leave it as it is.

``dropped`` is carried by the layout of ECO 1, from release 1.3 on. The RTL of release 1.2,
which built the base layout, reads bit 6 as 0, and the change is made as a patch to a copy
of it (specification, section ECO 1).

``CONTROL`` bits 4 and 5 are write-one pulses and read 0:

- Writing ``run`` from 0 to 1 starts a run. The top pulses ``frame_restart`` and clears
  the word index, the lane counters, the log write pointer, ``LOG_COUNT`` and the three
  drop counters. At the restart each lane loads its payload generator, latches its
  configuration, invalidates its signatures, discards prefetched ring data and enters
  search, before the run's first word is sent. Writing ``run`` = 1 while running does
  nothing. Clearing ``run`` stops sending, and the lanes keep comparing the words that
  still return.
- ``capture`` lets records into the log. Records that reach the log while it is clear,
  after the log is full, or while the MBIST controllers run are refused and counted in
  ``DROP_LOG``. Capture does not stop the lanes.
- ``snapshot`` copies the counters of all sixteen lanes and the word index in one cycle.
- ``mbist_start`` starts MBIST like a rising edge of the ``mbist_start`` pin.

``MBIST_RESULT`` ``i`` holds macro ``i``. Macros 0 to 15 are the rings of global lanes 0 to
15, and 16 to 18 are the log macros 0 to 2. A result is cleared at each MBIST start and
by core reset, and is kept after ``mbist_done`` until the next start. ``STATUS.mbist_fail``
is the OR of the fail bits of all 19 results as collected at the end of MBIST, and reads 0
until ``mbist_done`` is set.

``LOG_ADDR`` holds a record number. A write reads that record into ``LOG_DATA0`` to
``LOG_DATA2`` before it is answered, and ``LOG_DATA0`` to ``LOG_DATA2`` hold the last record
read. Reading a record number not below ``LOG_COUNT`` returns unspecified data. The march
overwrites the log macros, so after MBIST a record reads as the march left it, and
``LOG_COUNT`` keeps its value until the next run start.


Resets
======

``core_rst_n`` and ``ring_rst_n`` are independent. Each asserts at once and is released
through two synchronizer stages in its own domain, and every other register resets
synchronously, so the clock of a domain must run while its reset is low. ``core_rst_n``
must be held low for at least 16 ``core_clk`` cycles and ``ring_rst_n`` for at least 4
``ring_clk`` cycles. No port accepts a transfer while the logic behind it is in reset.

A core reset alone:

- stops the lanes, which hold TX ``data_valid`` low and ignore their RX inputs,
- returns the core registers, except ``LOG_DATA0`` to ``LOG_DATA2``, to their reset
  values, which clears ``CONTROL``, the lane
  configuration and seeds, the counters, ``LOG_COUNT``, the drop counters and the MBIST
  results, and abandons an MBIST run with ``mbist_done`` low,
- leaves the log macros' contents as they were,
- ignores a rising edge of ``mbist_start`` while the reset lasts. The pin must be low when
  the core reset ends, to avoid a start at release,
- has ring accesses answered ``8'hC0`` while the core-ready flag is clear. The reset
  clears the flag's synchronizer at once. The flag is set at the fourth rising edge of
  ``ring_clk`` after ``core_rst_n`` rises, or at the fifth when the release comes too
  close to the first edge for the synchronizer's first stage to take it there.

A ring reset alone:

- sends ``8'h00`` on ``ring_out`` from the first ``ring_clk`` edge of the reset,
- ignores ``ring_in`` until the reset ends. The first byte taken is the one sampled at
  the first rising edge of ``ring_clk`` after ``ring_rst_n`` rises, so a request may begin
  in the first ring cycle after the reset,
- discards the answer of an access in flight. Its core half drops the access if it is
  still waiting. A write that the core had already performed stays performed. A
  ``LOG_ADDR`` write whose read is still waiting keeps the new ``LOG_ADDR``, its read is
  cancelled, and ``LOG_DATA0`` to ``LOG_DATA2`` are unchanged,
- leaves the lanes running and the core registers unchanged.

After its reset the ring endpoint raises no request until it has seen the core
acknowledge low, so an old acknowledge is never taken as the answer to a new request.

Ring cycle ``n`` after a reset is the cycle whose byte is sampled at the ``n``-th rising
edge of ``ring_clk`` after the reset pin rises. The ring half decides an access on the
core-ready flag as it stands after the second rising edge that follows the one sampling
its last byte. An access whose last byte is in ring cycle ``n`` after a core reset is
therefore performed when the flag is set at edge ``n + 2`` or earlier. The core half
leaves its reset three ``core_clk`` cycles after ``core_rst_n`` rises and takes no request
until it has seen the flag clear and then set. It sees the flag set about two
``core_clk`` cycles after the ring half does, before the ring half can raise a request on
it, so the wait adds no delay. The outcome for each ring cycle is given in section
Where requests meet.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - host log read (``LOG_ADDR`` write) during capture
     - The read waits for a cycle with no write to any of the three log macros, because
       log writes always win. The wait is bounded, since the log takes at most 2,304
       writes a run. The write is answered once ``LOG_DATA0`` to ``LOG_DATA2`` hold the
       record.
   * - host log read during MBIST
     - The read waits until the controllers have finished, so it is answered after the march
       and may be answered before ``mbist_done`` rises. The data it returns is what the
       march left in the macro, not a record. A read that the log takes before the
       controllers start, 16 cycles after the MBIST start, one that was waiting at the
       start included, is performed before the march and returns the record. A ring reset
       while it waits cancels it cleanly, as at any other time (section Resets).
   * - counter read during an increment
     - Reads return snapshot values only. A snapshot holds the events counted before the
       cycle in which it is taken, and an event in that cycle is in the next snapshot. The
       error bits of a word are counted one cycle after its compared and errored counts,
       so they can fall into the next snapshot.
   * - configuration write to a running lane
     - ``LANE_CFG`` and ``LANE_SEED`` read back the new value at once. The lane keeps the
       values it latched at its run start, enable included, until the next run start.
   * - register access during ring reset
     - The request is ignored and no response is sent.
   * - register access in the first ``ring_clk`` cycle after ring reset
     - The access is performed and answered normally.
   * - register access whose last byte arrives during core reset
     - The access is answered ``8'hC0`` and not performed.
   * - register access whose last byte arrives in the first ``ring_clk`` cycle after
       core reset
     - The core-ready flag is still clear when the access is decided, so it is answered
       ``8'hC0`` and not performed.
   * - register access whose last byte arrives in the second ``ring_clk`` cycle after
       core reset
     - The access is performed and answered normally if the flag was set at the fourth
       edge. If the release came too close to the first edge and the flag was set at the
       fifth, it is answered ``8'hC0`` and not performed.
   * - register access whose last byte arrives in the third ``ring_clk`` cycle after
       core reset or later
     - The access is performed and answered normally.
   * - core reset while an access is pending or answered
     - The access is answered ``8'hC0``, and the host repeats it after the reset. It is
       not performed after the reset, however short the reset, because the core half takes
       no request until the core-ready flag has been cleared and set again (section
       Resets). An access that the core half completed just before the reset can also be
       answered ``8'hC0``. The reset returns the registers that it wrote to their reset
       values, and a completed log read leaves its record in ``LOG_DATA0`` to
       ``LOG_DATA2``.
   * - MBIST started during a run
     - ``run`` and ``capture`` are cleared, the lanes stop sending and return to search,
       records still in flight are counted in ``DROP_LOG``, and the controllers start 16
       cycles later. ``mbist_done`` falls at the start.
   * - MBIST started during MBIST
     - The start is ignored, from the pin and from ``CONTROL`` alike.
   * - ``MBIST_RESULT`` read during MBIST
     - The read returns the result as it stands in the cycle of the read. A macro's fail bit
       and first failing row can therefore read set before its march has finished and before
       ``mbist_done`` rises.
   * - ``run`` written to 1 during MBIST
     - The write is ignored and ``run`` stays 0.
   * - ``capture`` written to 1 during MBIST
     - ``capture`` is set, but the log refuses records while the controllers run and
       counts them in ``DROP_LOG``.
   * - ``run`` or ``capture`` written with ``mbist_start``
     - MBIST starts, and ``run`` and ``capture`` are 0.
   * - register access while the MBIST sequencer collects the ring results
     - The access waits until all ring results are read, up to 100 ``core_clk`` cycles (50
       at the x8), and is then performed and answered normally.
   * - two records for one log row in consecutive cycles
     - Both are kept. The row register holds the row being filled, and each record
       rewrites the whole row from it.
   * - run start after a run without reset
     - The lanes restart as any run start does, so no word of the new run is compared
       against the old ring position. Records of the earlier run still in the record
       pipeline at the start are logged into the new run, or counted in its drop
       counters. One that reaches the log in the cycle of the start itself is counted in
       ``DROP_LOG``.
   * - ``run`` start and ``snapshot`` written together
     - The order is free. The snapshot holds either the values before the clear or zero.
   * - request while another access is in progress
     - The request is discarded with no response.


x8 derivative
=============

``lpbk_top_x8`` is the loopback engine of a PCIe 5.0 x8 test chip. It is built from two
of the released ``lpbk_quad`` partitions and a smaller top with two log macros
(specification, section x8 derivative). Everything that this document gives for the x16
holds for it at eight lanes, except what this section states. The partition and its ports
are unchanged.

Ports
-----

The derivative has the x16's ports with eight lanes. Lane ``k`` of a PIPE bus occupies
``[32k +: 32]`` of the data buses, ``[2k +: 2]`` of the sync header buses and bit ``k`` of
the one-bit buses. Global lane ``g`` lives in quad ``q = g / 4``. Its local lane is
``g mod 4`` in quad 0 (``u_quad0``, west) and ``3 - (g mod 4)`` in the mirrored quad 1
(``u_quad1``, east). The same mapping holds for the PIPE wiring, configuration,
counters, records and MBIST results. The south-edge pin order is lane 0 to lane 7 from
west to east.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Width
     - Differs from the x16
   * - ``pipe_tx_data``, ``pipe_rx_data``
     - 256
     - eight lanes
   * - ``pipe_tx_data_valid``, ``pipe_tx_start_block``, ``pipe_rx_data_valid``,
       ``pipe_rx_start_block``
     - 8 each
     - eight lanes
   * - ``pipe_tx_sync_header``, ``pipe_rx_sync_header``
     - 16 each
     - eight lanes
   * - ``scan_in``, ``scan_out``
     - 16 each
     - quad ``q`` on ``[6q +: 6]`` and the top's four chains on ``[15:12]``

``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``,
``mbist_start``, ``mbist_done``, ``test_mode`` and ``scan_en`` are as at the x16.

Register map
------------

The map is the x16's, with these differences.

.. list-table::
   :header-rows: 1
   :widths: 15 19 7 14 45

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - ``16'h0005``
     - ``LOG_COUNT``
     - RO
     - 0
     - records in the log, 0 to 1,536
   * - ``16'h0006``
     - ``DROP_QUAD``
     - RO
     - 0
     - records dropped by the two quad merges since run start
   * - ``16'h0009``
     - ``LOG_ADDR``
     - RW
     - 0
     - ``[11:0]`` record number, 0 to 1,535
   * - ``16'h000D``
     - ``SIZE``
     - RO
     - ``32'h0600_0008``
     - ``[7:0]`` lanes (8), ``[31:16]`` log records (1,536), constant
   * - ``16'h0010 + i``
     - ``MBIST_RESULT`` ``i``
     - RO
     - 0
     - as at the x16, for macro ``i`` = 0 to 9
   * - ``16'h0100 + 16g`` to ``16'h0109 + 16g``
     - lane registers ``g``
     - as x16
     - as x16
     - as at the x16, for global lane ``g`` = 0 to 7

``MBIST_RESULT`` 0 to 7 are the rings of global lanes 0 to 7, and 8 and 9 are log macros 0
and 1. ``STATUS.mbist_fail`` is the OR of the fail bits of these ten results. ``snapshot``
copies the counters of the eight lanes and the word index in one cycle. ``STATUS.dropped``
is an ordinary register, set and cleared as the x16's register map gives.

The x16 answers ``16'h000D`` as an unmapped address, so a read returns 0 there. Software
that reads ``SIZE`` as 0 has the x16 (16 lanes, 2,304 log records), and one that reads
``32'h0600_0008`` has the derivative.

The addresses of the x16's lanes 8 to 15 (``16'h0180`` to ``16'h01FF``) and of its macros 10
to 18 (``MBIST_RESULT`` 10 to 18, ``16'h001A`` to ``16'h0022``) are unmapped in the
derivative. They are answered as every unmapped address is: a read returns 0 with a normal
read-done response, and a write is ignored and answered write-done.

Log
---

The log holds 1,536 records in 512 rows of three, in two macros of 256 rows. Record ``r``
lies in row ``r / 3`` at slot ``r mod 3``, and row ``w`` is row ``w mod 256`` of macro
``w / 256``. The log stops at 1,536 records, sets ``STATUS.log_full`` and counts later records
in ``DROP_LOG``. A host log read during capture waits for a cycle with no write to either
log macro, and the wait is bounded because the log takes at most 1,536 writes a run.
Reading a record number not below ``LOG_COUNT``, 1,536 to 4,095 included, returns
unspecified data.
