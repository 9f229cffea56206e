=========================
Linden-LPBK design review
=========================

The plan of Linden-LPBK was reviewed by reading, against the requirements alone, in
three independent passes made apart from its writing. One pass took ordinary operation,
one took limits, errors and mode changes, and one took the budgets. Each worked concrete
cases through the plan by hand and kept only faults that it could show with a failing
case. The revised plan was read again in the same way, which found S1 to S5. The plan was
fixed for each finding, and the specification and the interface describe the fixed
design. Rows M1 to M3 are the mutants that survived sign-off's mutant check on the frozen
RTL, each with the reason that no test of the top can catch it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Each of the top's PIPE ports ran straight to a partition pin with no buffer
       between, so the top's electrical check, which wants a buffer or pad at each
       switching port, failed on all of them.
     - high
     - A strip about 5 um deep along the south die edge holds a top buffer on every PIPE
       port, and the partition's PIPE budget includes that buffer and its wire. The
       north-edge ports are buffered in the central region.
     - top sign-off, electrical check, and the floorplan check script (strip present,
       partitions clear of it)
   * - R2
     - The throughput figure counted received blocks only when they were compared. SKP
       ordered sets are stripped before the compare, so a sustained run read
       512 x 369 / 370 = 510.6 Gb/s and missed the target.
     - high
     - The figure counts each block sent or received at its length over whole
       periods, and the same run checks that every data block received while locked was
       compared.
     - bench run "workload", goal ``bench_line_gbps``
   * - R3
     - The expected word's index was the TX index less the ring distance at each
       compare. The TX side pauses for SKP ordered sets and idle cycles one round trip
       before the compare does, so a locked lane's records carried indices up to five
       words off for about a fifth of the time.
     - high
     - The index is loaded once, one cycle after the pointer, and then advances with each
       data word compared.
     - bench run "errors" (SKP edits, 300-cycle loop, each index against the model)
   * - R4
     - A ring reset hit a log read that was waiting during capture. The host's next write
       raised a new request and took the old read's acknowledge as its answer, so the
       write was reported done and never performed.
     - high
     - The core half drops a waiting access when its synchronized request falls. After
       its reset the ring half raises no request until it has seen the acknowledge low.
     - bench run "reset_ring" (reset during the waiting read, then a write in the first
       ring cycle after it)
   * - R5
     - A core reset in the middle of an access cleared the response before the ring half
       sampled it, and the host read 0 with a normal status. A request pending across the
       reset was performed on freshly reset state.
     - high
     - The ring half keeps a core-ready flag that the core reset clears at once, and
       accesses pending or answered while it is clear are answered not-ready. After its
       reset the core half takes a request only once it has seen the flag clear and then
       set, and its response register is not reset. S2 later deepened the flag's
       synchronization.
     - bench run "reset_core" (accesses around both reset edges, in the first ring cycle
       after release, and writes swept against short resets that begin in the two ring
       cycles after their last byte, also run alone as "reset_short")
   * - R6
     - Nothing stopped the lanes when MBIST started. Locked lanes compared March data as
       errors, and their records reached the log while its controller marched it, giving
       false failures or records neither logged nor counted.
     - medium
     - Starting MBIST ends any run. The lanes stop sending and return to search, capture
       stops, and the controllers start once the record pipeline is empty.
     - bench run "mbist" (started in mid-traffic, counters and log unchanged, all macros
       pass)
   * - R7
     - Registers behind a closed clock gate did not see the synchronous reset. A disabled
       lane kept its counters and watchdog through a core reset, and an MBIST controller
       resumed in the middle of a march.
     - medium
     - Each clock gate's enable includes its domain's reset.
     - bench run "reset_core" (one lane disabled, then enabled, reads zero counts and
       locks)
   * - R8
     - The drop budget gave 1.0% to a partition and 2.0% to the top. The rings alone
       load each 50 um bump cell with about 5.7 mW, about 2.3 W/mm2 under a ring, which
       scales to about 1.9% at the top before any logic, while a partition fed over its
       M5 straps drops only about 0.2%.
     - medium
     - The split is 0.5% in a partition and 2.5% at the top, with feed points on every M9
       strap across each bump pad.
     - sign-off IR check at both levels on the first grid
   * - R9
     - Six chains a partition and four at the top are fixed by the requirements. With
       about 9,500 registers in a partition and 2,900 at the top, chains cannot be within
       10% of each other across the die.
     - medium
     - None across the levels, since the chain counts are fixed. Lengths are held within
       10% among the chains of each level, and the spread between levels is recorded.
     - scan check script and scan shift simulation through all chains
   * - S1
     - A second run started without a reset, after a first run left lanes locked,
       compared new words against the old ring position and reported false errors.
     - high
     - At each run start the lane returns to search, invalidates its signatures and
       discards prefetched ring data before the first word is sent. Configuration,
       enable included, is latched only at run start.
     - bench run "restart"
   * - S2
     - The core-ready flag was cleared asynchronously and read directly by several
       ring-domain registers. They could see it differently and leave a request high that
       the core half never takes, which hung register access until a ring reset.
     - high
     - The flag passes two more ``ring_clk`` stages after its asynchronously reset
       synchronizer before any logic uses it. The core acknowledge is synchronized
       through the same total depth, so a core reset is seen before an answer that raced
       with it. Because the ring half sees the reset two ring cycles late, the core half
       waits after its reset for the flag to clear and set (R5), so a request raised on
       the old flag is never taken.
     - bench run "reset_core" (accesses around both reset edges, and the short-reset
       sweep of R5) and the crossing check of sign-off
   * - S3
     - Gating a disabled lane's clock stopped its ring's MBIST, so a good macro was
       reported as failing. Gating it in the middle of a run could freeze record valid or
       TX valid high.
     - medium
     - The lane's gate is open throughout MBIST. A lane's enable is latched only at run
       start, when its outputs are already idle, so the gate never closes in the middle
       of a run.
     - bench runs "mbist" (one lane disabled) and "reset_core"
   * - S4
     - The partition's PIPE budgets were referenced to ``core_clk`` at the die pin and
       left out the trunk delay to the partition's clock pin, about 100 ps for
       ``u_quad0``. RX hold and TX setup then fail only after assembly.
     - high
     - Both levels count their port budgets from the mean clock arrival at their own
       registers, and the trunk reaches each partition early by its insertion delay. The
       partition's PIPE budgets carry the difference of the two mean arrivals (``t_clk``),
       subtracted from the input delays and added to the output delays at each corner, and
       hold is closed inside the partition.
     - flat timing across both levels at SS and FF
   * - S5
     - Scan capture between the ring and core domains was timed in no mode, because func
       treats the two as asynchronous and shift times only scan paths.
     - medium
     - A fourth constraint set, capture, has ``test_mode`` high, ``scan_en`` low and
       ``core_clk`` driving both domains at the test clock. It is timed at SS for setup
       and at SS and FF for hold, without the asynchronous clock exception.
     - sign-off timing in mode capture
   * - M1
     - Mutant 6 of the partition's draw (``!mbist_active`` stuck at 1 in ``take`` of
       ``u_lane0.u_rx``) lets lane 0 take RX words during MBIST. The partition's
       ``rec_data`` then changes while ``rec_valid`` is low, which no testbench of the top
       can see.
     - low
     - None, since the RTL is frozen. The receive state that differs is rebuilt by the
       next data block start, before the lane can leave SEARCH, and only valid records
       reach the log.
     - proof, run 019: lemmas ``rx_cmp_6``, ``sig_search``, ``quad_merge_data``,
       ``rec_merge_data`` and ``log_data`` (no difference at the top's ports)
   * - M2
     - Mutant 92 of the partition's draw (``rsp_valid`` set in reset in ``u_regs``) raises
       the partition's ``reg_rsp_valid`` during its reset and in the first cycle after,
       a response to no request.
     - low
     - None, since the RTL is frozen. The top's register block is in reset or idle in
       those cycles and reads no quad response.
     - proof, run 019: lemmas ``quad_regs_92``, ``regs_92`` and ``reset_92`` (no difference
       at the top's ports)
   * - M3
     - Mutant 93 of the top's draw (no reset of ``pointer_loaded`` in
       ``u_quad1.u_lane0.u_cmp``) lets a hit at a reset edge load the expected index
       during the reset, so ``rec_index`` and ``rec_mask`` of lane 4 change while
       ``rec_valid`` is low.
     - low
     - None, since the RTL is frozen. The index is loaded again one cycle after the next
       hit, before any word is compared.
     - proof, run 019: lemmas ``cmp_93``, ``quad_merge_data``, ``rec_merge_data`` and
       ``log_data`` (no difference at the top's ports)

The cases that were worked through and found sound include the depth of the one-cycle
match, the SKP strip for each accepted length, the lost-SKP watchdog, the ring's even and
odd schedule against the TX rate, the record format and log capacity, the record bound
with its ten fixed stages, the MBIST length, the crossings over a neighbor at SS and FF,
the SRAM pin slack, the pin counts on all edges, and the partition area against its
utilization.

Closure
=======

The frozen design's sign-off results were then read against the requirements class by
class, which found C1 to C9. Rows C10 to C13 came from the top's static drop and
from the levels' sign-off after the partition's supply pins were widened. Rows C14 and C15
came from reading release 1.1 as a block that later changes start from.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The layout flow sized the partition's core from the netlist's cell area, so a later
       netlist or ECO would have moved the frozen outline and the top around it.
     - medium
     - The outline is written into both levels' floorplan settings as fixed figures (core
       in sites and rows, partition origins, log macro places), derived in the
       specification, section Frozen outline.
     - floorplan check with the bad case of a taller die (CI), sign-off goals on
       ``die_area_um2``
   * - C2
     - The top's grid was checked only over its own instances. Where its stacks land on the
       partitions' strap pins, its mesh dropped up to 2.87% (VDD) and 3.35% (VSS), over the
       top's 2.5%, because it carries four times the top's own current.
     - high
     - Each net's M8 and M9 straps stand every 5.4 um in place of 10.8 um. The landings
       drop at most 1.36% and 1.83%.
     - IR sum check at the landings, with its bad case; run record "Top grid at the
       partitions' landings"
   * - C3
     - The top's worst func setup path started at ``scan_in[24]``, so the headline slack was
       that of a test path, and no figure was given for each class of path.
     - low
     - None needed in the design. The path is the SI setup check of a ring-domain scan
       flip-flop under the crossing bound, which keeps an arc without a condition while
       ``scan_en`` is held at 0. The constraints say so, and each level's worst path of
       every class is recorded in every mode and corner (the worst func data path at the
       top has 61.3 ps on run 018).
     - timing classes of both levels held to sign-off's figures; run record "Worst paths by
       timing class at each level"
   * - C4
     - Hold margins at FF were thin (7.3 ps in the partition, 8.8 ps at the top) with no
       margin stated for the difference between a partition's own timing and flat timing.
     - medium
     - The specification keeps 5 ps of hold slack at every corner of each level's own
       sign-off, the flow repairs to 10 ps, and flat timing must show none negative.
     - hold margin check with its bad case; flat timing check
   * - C5
     - Three mutants survived sign-off's mutant check (partition 6 and 92, top 93), shown
       without effect by aimed bench runs but not proved.
     - low
     - None in the design, which is never changed to remove a mutant. Each is proved by
       k-induction to change no port of the top (rows M1 to M3).
     - mutant proofs with their bad case; run record "Surviving mutants proved silent at
       the top"
   * - C6
     - The reference model did not model SKP ordered sets longer than six words without an
       end word, which the specification defines.
     - low
     - The reference model follows the interface: a set with no end word in its first six
       words ends at its sixth word and does not clear the watchdog, and the words after it
       up to the next block start are compared as data.
     - bench run "resync", which sends such sets on the looped-back stream
   * - C7
     - The hand-off carried one SPEF from the flow's extraction and constraint files that
       source the sign-off command's helper, so flat timing could not be rebuilt from it.
     - medium
     - The hand-off carries sign-off's extraction under each corner's name and constraint
       files of each mode and corner with every value resolved.
     - SDC read-back check against sign-off within 1 ps, with its bad cases; run record
       "Hand-off views of both levels"
   * - C8
     - Each macro's pass/fail and first failing address were not shown read over the ring on
       the routed netlists, nor a planted fault read at its address.
     - medium
     - None needed in the design. A memory test bench reads every macro's result over the
       register ring on the RTL and on the routed netlists of both levels, with one fault
       planted in a ring and one in a log macro.
     - MBIST result checks with their bad cases; run record "Memory BIST results on
       the RTL and the routed netlists"
   * - C9
     - The partition's PIPE input budget allowed 40 ps for the top's port buffer and wire.
       The routed top spends up to about 105 ps there at SS, with the hold buffers that its
       0 ns minimum input delay asks for, so the partition's own RX slack read 65 ps above
       the flat figure.
     - low
     - The partition's PIPE input budget is 460 ps (outputs keep 390 ps), derived in the
       specification, section PIPE pins of a partition.
     - flat timing by class beside each level alone; run record "Flat timing by class
       across the partition's edge"
   * - C10
     - The bump map gave VDD three rows of bumps and VSS two (48 and 30 bumps, 156 and 98
       feed points), though both rails carry the same 262.6 mA, so the top's grid dropped
       1.83% on VSS against 1.36% on VDD at the partitions' landings.
     - medium
     - Both rails alternate along every row of bumps, 39 bumps each (specification, section
       Bumps).
     - sign-off ``ir`` of the top with this map alone and with the wider pins, and the IR sum
       check's split at the worst pin; run records "Bump map and partition supply pins" and
       "Clean-checkout make signoff and the release bars (release 1.1)"
   * - C11
     - The partition's supply pins were 0.12 um M5 straps, each taking about 2.4 mA from the
       top through stacks of six cuts a layer. Between the nearest landing and the point
       where sign-off draws the partition's current, the pin dropped 7.5 to 9.0 mV of the
       top's 20.2 mV, and the top's sign-off read 2.89% on VSS against 2.5%.
     - high
     - The pins are 0.408 um wide, the widest of M5's width table, and the top's stacks onto
       them hold 6 x 5 cuts a layer (specification, section Partition supply pins).
     - sign-off ``ir`` of both levels; run records "Bump map and partition supply pins" and
       "Clean-checkout make signoff and the release bars (release 1.1)"
   * - C12
     - With the wider pins, the partition's slew repair at global routing sized the top
       scan enable net's driver down from BUFx12f to BUFx2 behind the buffers that it added,
       and the routed slew read 0.350 ns at SS against the 0.32 ns limit on 8 pins.
     - medium
     - The repair gets the tree's nets but never its buffers.
     - partition sign-off ``electrical``; run record "Bump map and partition supply pins"
   * - C13
     - With the wider pins, the rings' M4-to-M5 vias took the full strap width with M4 pads
       96 nm tall, an even multiple of M4's minimum width. The partition's own run covers them
       with the rings' LEF pins, but the top's view of the partition holds no ring layout, and
       the top's drc failed on 842 M4.W.3 markers.
     - medium
     - The rings' vias keep two columns of cuts, which gives 24 nm pads.
     - top sign-off ``drc``; run records "Bump map and partition supply pins" and
       "Clean-checkout make signoff and the release bars (release 1.1)"
   * - C14
     - Neither level's flow had an ECO stage, although the requirements ask for ECO files per
       block. Every change so far rebuilt the level from a stage, and nothing applied a
       change to a routed database while holding the rest of its layout.
     - medium
     - Each level's flow has an ECO stage after detailed routing. It applies the level's
       change lists in order, routes what they touched incrementally, stops on any routing
       violation, and reports the changes and its own timing in every mode at SS and FF.
       Sign-off's ``[frozen]`` check compares its output with the routed database before it.
     - sign-off ``frozen`` at both levels; run record "Clean-checkout make signoff and the
       release bars (release 1.2)"
   * - C15
     - Neither level carried spare cells, so any logic fix after the base layers were fixed
       meant placing the level again.
     - medium
     - Clusters of spare cells are the ECO stage's first change list, 20 in the partition
       and 22 at the top (specification, section Spare cells), off the scan chains and held
       in place.
     - sign-off of both levels with the spares, the scan chain check with its bad case of a
       loose flop, the cluster tables of the integration notes; run record "Clean-checkout
       make signoff and the release bars (release 1.2)"
   * - C16
     - ECO 1's flip-flop is a spare with its scan enable and scan input tied low, so it is on
       no chain and a fault in its cone is not observed by shift. Were it stitched in, the
       chain lengths and the tester's patterns of release 1.2 would change.
     - low
     - The flop stays off the chains, the chains keep their lengths, and the flag's function
       is tested by the testbench and proved by equivalence (specification, section ECO 1).
     - scan chain check and scan shift through all 28 chains on the ECO netlist, sign-off
       ``equiv`` and ``bench`` of ``lpbk_top_eco1``; run records "ECO 1 on the spares of
       release 1.2" and "Clean-checkout make signoff and the release bars (release 1.3)"
   * - C17
     - The register block's lane configuration is clocked by a gated clock that runs only on
       configuration writes and during reset. A flag tapped onto a leaf of that clock would
       miss every drop between writes, and would read 0 after a lossy run.
     - high
     - The flop is clocked from the leaf that clocks the drop counters' step registers, the
       ungated ``core_clk``, so it sees every cycle in which a record is counted.
     - sign-off ``clocks``, ``equiv`` (clock source and edge) and ``frozen`` (the one new sink
       named), the testbench's drop tests on the patched RTL; run records "ECO 1 on the spares
       of release 1.2" and "Clean-checkout make signoff and the release bars (release 1.3)"
   * - C18
     - ECO 1 adds short paths at the fast corner: ``core_rst`` into the flag through one gate,
       and the flag into ``u_regs.dec_read_value[6]`` through two. The top's worst hold at
       FF was +6.6 ps in release 1.2, 1.6 ps above the 5 ps margin.
     - medium
     - None needed: the new paths read +26.3 ps and +47.2 ps of hold at FF on the ECO
       stage's extraction, and the top's worst hold path is unchanged.
     - ECO stage timing, sign-off ``slack`` of ``lpbk_top_eco1``, flat timing and the hold
       margin check on the ECO top; run records "ECO 1 on the spares of release 1.2" and
       "Clean-checkout make signoff and the release bars (release 1.3)"
   * - C19
     - The 1.1 GHz grade takes more SLVT and larger cells on its late paths, which also make
       its short paths faster. At FF the released top kept only 1.6 ps over the 5 ps hold
       margin, so a faster grade could miss hold at a level or flat.
     - medium
     - The grade repairs hold to the same 10 ps in the flow as the released levels and is
       held to the 5 ps margin at each level and flat. The grade's levels read +8.5 ps
       (partition) and +11.1 ps (top) of hold at FF in sign-off.
     - sign-off ``slack`` of ``lpbk_quad_g11`` and ``lpbk_top_g11``, the hold margin check and
       flat timing on the grade; run records "Speed grade at 1.1 GHz" and "Clean-checkout make
       signoff and the release bars (release 1.4)"
   * - C20
     - SLVT cells leak several times more than RVT, and the grade runs 10% faster, so its
       power and the IR drop that it causes could pass the figures that the grid was sized
       for.
     - low
     - None needed: the grade's SLVT share is lower than the released levels' (3.9% and 1.5%
       against 5.0% and 2.0%), its power at TT on the workload is 194.6 mW against 183.9 mW,
       and its drop 0.27% in the partition and 1.14% at the top, within 0.5% and 2.5%.
     - sign-off ``power`` and ``ir`` of both grade levels, the SLVT share check and the IR sum
       on the grade; run records "Speed grade at 1.1 GHz" and "Clean-checkout make signoff
       and the release bars (release 1.4)"
   * - C21
     - The SRAM macros' read and write paths and the March controllers run at the core
       period, so at 909 ps the memory paths could lose their 40 ps of setup slack and
       MBIST could fail at speed.
     - medium
     - The grade's constraints time the memory paths in func and mbist at 909 ps, and the
       memory test runs at the grade's period on the RTL and on the routed netlists.
     - sign-off ``slack`` and ``bench`` (the ``mbist`` tests at 0.909 ns), the memory path
       check and the MBIST result check on the grade's routed netlists; run record
       "Clean-checkout make signoff and the release bars (release 1.4)"
   * - C22
     - The PIPE budgets stay at 350 ps, because the PHY's delays do not shrink with the
       period, so they take 38.5% of the period instead of 35%, and the partition's 600 ps
       outside its top-facing pins leaves 279 ps inside instead of 370 ps.
     - medium
     - The budgets stay as released, and the grade is laid out and signed off against them.
       At 909 ps the partition's least setup slack is on the payload generator's advance
       (``u_lane3.u_tx.lfsr[21]`` to itself), +21.2 ps in sign-off, and ``rst_n`` into the
       synchronous resets comes next at +22.0 ps. Flat timing across both levels judges the
       crossings as they are.
     - sign-off ``slack`` and ``corners`` of both grade levels, flat timing and the flat
       timing classes on the grade; run records "Speed grade at 1.1 GHz",
       "Clean-checkout make signoff and the release bars (release 1.4)" and "Clean-checkout
       make signoff of release 1.7"


x8 derivative
=============

The plan of the x8 derivative, ``lpbk_top_x8`` on two of the released partitions, was
reviewed by reading, against the requirements, the first plan and the finished design, in
one pass over ordinary operation, limits and mode changes, and budgets. The plan was fixed
for D1 and D2 before the derivative was built. Rows D3 to D10 are the derivative's own
hazards, each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The sizes of the design (quads, lanes, log rows and records, log and MBIST macros)
       all came from the one package, which is also the first of the partition's design
       files. Patching it made the partition's RTL in the derivative's copy differ from the
       RTL of the partition's sign-off run, so the top's ``levels`` check, which needs that
       run on the same GDS and RTL, could not pass. An equivalence proof of the partition
       would pass and not help.
     - high
     - The derivative's constants are in a package of their own, imported only by the
       derivative's top units. Every file of the partition's design file stays
       byte-identical in the copy.
     - the make check of the partition's files in the copy, with its bad case; sign-off
       ``levels`` of ``lpbk_top_x8``
   * - D2
     - Continuous integration ran only the derivative's bench, while the plan also asks for
       its mutants there, and the requirements want an early sign-off run on every level's
       synthesized netlist. A constraint or setting copied from the x16 that names
       ``u_quad2``, ``u_log.u_mem2`` or ``scan_in[24]`` would first fail in the four-hour
       ``make signoff``.
     - medium
     - Continuous integration builds the derivative's sources, runs sign-off's lock,
       design, bench and mutants checks on it, synthesizes its top and runs the early
       sign-off on that netlist.
     - the derivative's steps of continuous integration
   * - D3
     - The partitions' crossing budgets (600 ps outside the top-facing pins) were set for the
       x16, where records of the end partitions cross a neighbour. In the shorter strip the
       wires are shorter, but the top's tree and buffers differ, so a crossing could miss
       setup or hold in the new context.
     - medium
     - None needed in the plan. The derivative is timed flat across both levels in every
       mode at SS, TT and FF.
     - flat timing and the flat timing classes on the derivative
   * - D4
     - ``u_quad1`` is mirrored, so its local lane ``j`` is global lane 7 - ``j``. A top that
       took the x16's rule (mirrored from quad 2 on) would number the east lanes' records,
       counters and configuration in reverse.
     - high
     - The top mirrors the partitions of the east half, quad 1 in the derivative. Records'
       lane field, counters and configuration follow the PIPE pin order.
     - the bench's tests on all eight lanes (records' lane field and counters against the
       TX and RX pin order)
   * - D5
     - The x16's addresses of lanes 8 to 15 and macros 10 to 18 lie inside decoded ranges.
       A decode that only dropped the upper lanes' registers could alias lane 8 onto lane 0
       or answer a macro 10 read with a ring's result.
     - medium
     - The derivative decodes lanes at ``16'h0100`` to ``16'h017F`` and results at
       ``16'h0010`` to ``16'h0019`` only. The other addresses are unmapped, read 0 and
       ignore writes (interface, section x8 derivative).
     - the bench's test of the absent lanes' and macros' addresses
   * - D6
     - The log's row arithmetic and full count were built for 768 rows and 2,304 records. A
       derivative that kept either would write past its two macros or stop at the wrong count.
     - medium
     - The log takes its rows, records and macros from the derivative's package, stops at
       1,536 records and counts later ones in ``DROP_LOG``.
     - the bench's log test at exactly 1,536 records and the next one refused
   * - D7
     - The MBIST sequencer collects one result a macro and ends when all have reported. With
       ten macros a sequencer sized for nineteen would wait for results that never come or
       read absent ones.
     - medium
     - The sequencer is sized by the derivative's package. Faults are planted in a ring of
       ``u_quad1`` and in log macro 1 and must be read at their own result index.
     - the bench's MBIST tests, and MBIST on the routed netlist with its results over the
       ring
   * - D8
     - The bump array is shorter, so the partitions' current reaches fewer bumps, and the
       top's drop at the landings on the partitions' supply pins could rise.
     - low
     - Bumps alternate VDD and VSS at the x16's pitch over the derivative's die, and the drop
       is summed with the partition's.
     - sign-off ``ir`` of ``lpbk_top_x8`` and the IR sum check
   * - D9
     - The scan ports shrink to 16 bits. Chains stitched with the x16's port base (24) would
       name absent ports, and the top's own chains could grow past the partition's 1,558 flops.
     - medium
     - The top's four chains use ``scan_in[15:12]``, are balanced within 10% and stay below
       the partition's length.
     - scan shift through all 16 chains of the routed netlist against committed lengths, the
       scan chain check, the floorplan check
   * - D10
     - A core reset with ten macros and eight lanes could leave a control output unknown
       where the x16 had none, for example a result register of an absent macro.
     - low
     - None needed: absent macros have no register.
     - the four-state reset check on the derivative's RTL and routed netlist
