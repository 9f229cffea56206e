Surviving mutants proved silent at the top
==========================================

Three mutants survived the mutant check of run 018: 6 and 92 of the partition's draw and 93
of the top's. Each was reproduced in a copy of the RTL under ``build/mutants``, with the
change in exactly the instance that sign-off names, and examined at the ports of the
partition and of the top. None of them can be caught by a testbench of the top, because
each changes only a partition output in cycles where the top does not read it. The RTL is
frozen, so the three stay in the draw. They are now covered by proofs that they change no
port of the top, and by the review rows M1 to M3 (Linden-LPBK design review).

The resync run of the testbench also gained SKP ordered sets longer than six words without
an end word in their first six, which the reference model now handles as the interface
states. The RTL agrees with the model on them.

Causes
------

Mutant 6 (``take = pin_valid``, lane 0 of every partition) lets the receive side take
words while MBIST runs. Its set tracking, position and SKP flags then move on while the
original's stay frozen. The compare is held in SEARCH by ``stop``, and the signature table
is cleared in the same cycles, so no search can hit. The differing receive state is
rebuilt by the next data block start, and the lane cannot leave SEARCH before a hit on a
data block start. What remains is the flag fields that the compare registers in every
cycle, which reach the partition's ``rec_data`` while ``rec_valid`` is low.

Mutant 92 (``rsp_valid`` set in reset in ``lpbk_quad_regs``) raises ``reg_rsp_valid``
of every partition from the first edge of its reset until the second edge after
``rst_n`` rises. The partition's ``rst`` follows the top's ``core_rst`` by at most one
edge, so the top's register block is in reset, idle or decoding in those cycles, and only
its wait states read a quad response.

Mutant 93 (no reset of ``pointer_loaded`` in the compare of ``u_quad1.u_lane0``) matters
only when a signature hits at the first edge of a reset. The pointer flag is then high in
the next cycle, and the expected index is loaded from the ring pointer during the reset,
while the lane is in SEARCH and takes no word. The index is loaded again one cycle after
the next hit, before any word is compared, so only ``rec_index`` and ``rec_mask`` of
lane 4 differ, and only while ``rec_valid`` is low.

Proofs
------

``make check-mutant-proofs`` proves nine lemmas by k-induction from a start of zeros, each
on two copies of one unit with shared inputs. The lemmas and what each proves are listed in
the tools notes. Chained, they give the result for each survivor:

=========  ====================================================  ==============================
Mutant     Lemmas                                                Proved
=========  ====================================================  ==============================
6          ``rx_cmp_6``, ``sig_search``, ``quad_merge_data``,    no difference at any port of
           ``rec_merge_data``, ``log_data``                      the top, for all time
92         ``quad_regs_92``, ``regs_92``, ``reset_92``           no difference at any port of
                                                                 the top, for all time
93         ``cmp_93``, ``quad_merge_data``,                      no difference at any port of
           ``rec_merge_data``, ``log_data``                      the top, for all time
=========  ====================================================  ==============================

The claim holds for every input sequence from a start of zeros with the core reset low at
the first edge, the condition under which ``reset_92`` is proved. The lemmas cut the log
and ring macros at their pins and prove the pins equal, and they take the partition's
reset relation from ``reset_92``, proved on the whole of ``lpbk_top``. ``make
check-mutant-proofs-bad`` puts the change of caught mutant 3 (``read_landing`` set by its
reset) into the compare lemma, which fails on an assertion at step 1. Each lemma was also
weakened once by hand, with an assumption dropped or an assertion tightened, and each then
failed.

::

  PASS  cmp_93           depth 2  DONE (PASS, rc=0)
  PASS  rx_cmp_6         depth 2  DONE (PASS, rc=0)
  PASS  sig_search       depth 1  DONE (PASS, rc=0)
  PASS  quad_merge_data  depth 2  DONE (PASS, rc=0)
  PASS  rec_merge_data   depth 2  DONE (PASS, rc=0)
  PASS  log_data         depth 2  DONE (PASS, rc=0)
  PASS  quad_regs_92     depth 2  DONE (PASS, rc=0)
  PASS  regs_92          depth 4  DONE (PASS, rc=0)
  PASS  reset_92         depth 2  DONE (PASS, rc=0)

  FAIL  cmp_93           depth 2  DONE (FAIL, rc=2); failed assertion cmp_93._witness_.check_682
        at cmp_93.sv:50.5-50.97 step 1
  a mutant that the testbench catches refused as expected

Equivalence runs
----------------

``make THREADS=2 mutant-equiv`` ran the equivalence tool in its sequential mode from a
16-cycle reset, with the mutated RTL synthesized and compared with a reference of the
original. At the partition's pins it found the differences of 6 and 92. It found no
relation between the registers for the whole top, nor for 93 in a partition of its own,
and gave no answer, which is recorded here and counts as no proof. Each of those ended on
the same message::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
  share at 1310 s; no-proof no relation between the registers was found; the reset leaves
  registers unset, so it may hold with unset_registers: chosen_after_reset

The suggested setting weakens the claim and was not used.

=================  ==========  ===============================================================
Mutant             Level       Verdict
=================  ==========  ===============================================================
6                  partition   not equivalent: ``rec_data[0]`` in frame 48 (eight cycles after
                               the reset, with ``mbist_run`` high and ``rec_valid`` low)
92                 partition   not equivalent: ``reg_rsp_valid`` in frame 33 (the first cycle
                               after the reset, 1 against 0)
93 (in u_lane0)    partition   no answer after 1,655 s (budget-exhausted, no relation found)
93                 top         no answer after 1,310 s
6                  top         no answer after 1,289 s
92                 top         no answer after 1,280 s
=================  ==========  ===============================================================

Frames are half cycles of ``core_clk``. A bounded check of ``cmp_93`` with the record
fields compared in every cycle fails at step 3, which shows the difference of 93 at the
compare's pins.

Sign-off
--------

::

  signoff run signoff/lpbk_top.toml -j 2 --only lock,design,bench,coverage,mutants --out build/so-top
  PASS  bench        14 of 14 items passed, 146 s
  PASS  coverage     3 of 3 items passed, 152 s
  PASS  mutants      2 of 2 items passed, 982 s
        note: survivor 93 (control): rtl/lpbk_lane_cmp.sv:114: u_quad1.rst stuck at 0 as the
        condition of 'pointer_loaded <= 1'b0;', in the logic of u_quad1.u_lane0.u_cmp.pointer_loaded
  SIGNOFF PARTIAL lpbk_top (not signed off): 4 passed; not applicable: lock; ...

  signoff run signoff/lpbk_quad.toml -j 2 --only lock,design,bench,mutants --out build/so-quad
  PASS  bench        13 of 13 items passed, 83 s
  PASS  mutants      2 of 2 items passed, 344 s
        note: survivor 6 (all): rtl/lpbk_lane_rx.sv:53: '!mbist_active' stuck at 1, ...
        note: survivor 92 (control): rtl/lpbk_quad_regs.sv:93: bit 0 of a constant inverted ...
  SIGNOFF PARTIAL lpbk_quad (not signed off): 3 passed; not applicable: lock; ...

==========================  ==================  ==================
Item                        run 018             this run
==========================  ==================  ==================
top mutants, all            30 of 30            30 of 30
top mutants, control        19 of 20            19 of 20
partition mutants, all      29 of 30            29 of 30
partition mutants, control  19 of 20            19 of 20
survivors proved silent     none                3 of 3, at the top
top coverage, lines         98.5% (1230/1249)   98.5% (1230/1249)
top coverage, branches      97.6% (526/539)     97.6% (526/539)
simulation time, all runs   11.9 s              11.1 s
==========================  ==================  ==================

The simulation time is sign-off's ``rtl_simulation_s`` of the top's bench check, the ten
runs in Verilator. The partition's run took 12.7 s.

Long SKP ordered sets
---------------------

In the resync run lane 7 returns an eight-word set whose end word is lost, lane 15 a
seven-word set whose end word comes seventh, and lane 10 a six-word set without its end
word followed by a data block without its block start. The words after the sixth are
compared as data words. Lanes 7 and 15 record them, the first with flag [4], and
resynchronize on the burst, and lane 10 compares the unframed block clean and
resynchronizes on the watchdog, which the bad set did not clear. The resync run passes in
Verilator and in the simulator (54,573 cycles, 20 records), and fails on all three lanes
with the model of the commit before. The RTL gives the words after the sixth the positions
that follow the last data word (0 and 1). The interface gives such a word no position in a
data block, so the bench leaves bits [1:0] of their records unchecked.

Not checked
-----------

The proofs start from zeros, so other power-up states are covered only after a reset, as in
the reset check of ``reset_92``. They cut the macros at their pins and take equal pins to
mean equal read data. The partition's survivors stay visible at its own pins
(``rec_data`` while ``rec_valid`` is low, ``reg_rsp_valid`` in reset), which the
partition's mutant check cannot see, because the partition is tested only through the
top's bench. The positions of records of words after a long SKP ordered set are
unspecified and unchecked.
