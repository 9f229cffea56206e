x8 bench against its surviving mutants
======================================

The derivative's sign-off on the working build (run 037) passed its mutant thresholds but left
five survivors, and the clean-checkout run of release 1.5 ran the same bench. Each survivor got
a check from the specification, or a proof that no port of the top can show it. Only the
derivative's bench patch and the proofs changed, so the layout is as released.

=======  =======  ==============================================================  ==========================================
Mutant   Draw     Change                                                          Outcome
=======  =======  ==============================================================  ==========================================
26       all      bit 1 of lane 7's burst threshold inverted in the burst enable  caught: ``x8_map`` runs lane 7 at a
                                                                                  threshold of 2 and checks every lane's
                                                                                  resyncs
90       control  a search does not clear lane 4's read-in-flight flags          caught: ``resync`` puts a match right
                                                                                  after a resync on every lane of the
                                                                                  mirrored quad
113      control  ``LOG_DATA`` loaded in every waiting cycle of a log read        caught: ``reset_ring`` cuts 13
                                                                                  ``LOG_ADDR`` writes by ring resets around
                                                                                  the log's macro read
93       control  lane 7's ``pointer_loaded`` not cleared by reset               proved silent: the x16's 93 in another
                                                                                  instance, lemmas ``cmp_93``,
                                                                                  ``quad_merge_data`` and the derivative's
                                                                                  ``x8_rec_merge_data``, ``x8_log_data``
112      control  lane 6 takes every block start as a data block in one cycle     proved silent: ``x8_rx_cmp_112`` and the
                                                                                  same chain
=======  =======  ==============================================================  ==========================================

Each new check was seen to fail on its mutant, applied by hand to a scratch copy of the
derivative's RTL::

  x8_map (26):     lane 7 RESYNCS 0, expected 1; COMPARED 2179, expected 2165
  resync (90):     lane 4 COMPARED 1626, expected 1506; RESYNCS 40, expected 52
  reset_ring (113): LOG_DATA1 1040, neither its index 1041 nor 1039

The proofs run by ``make x8-check-mutant-proofs``: all five lemmas DONE (PASS) at depth 2, 8 s.
Its bad case (the block start held at 1 on the same line) fails at depth 3, step 2.

Sign-off on the working build, ``--only design,bench,mutants`` at 4 cores (9.8 min)::

  PASS  bench        16 of 16 items passed
  PASS  mutants      all 100 % (at least 85), 30 of 30 caught
                     control 90 % (at least 70), 18 of 20 caught; survivors 93, 112

======================  =====================  =====================
Draw                    Run 037 (and 038)      This run
======================  =====================  =====================
all                     29 of 30               30 of 30
control                 16 of 20               18 of 20
======================  =====================  =====================

The reset_ring run grew from 15,403 to 22,003 cycles, within its 30,000-cycle limit. The
other sign-off checks of the derivative were not rerun for this bench change.
