Clean-checkout make signoff with steps side by side: stamp race
================================================================

``make signoff`` ran from a fresh clone of commit ``dbc241c`` with an empty ``build/``, the first
run of the new ``scripts/signoff.sh``, which builds and signs off all five levels and runs
independent steps side by side. It took 116 minutes, and 61 of its 63 steps passed: all builds,
the five sign-off runs (each SIGNOFF PASS) and every own check but two steps of the last phase,
which failed at once::

  PASS  g11-top-signoff (2996 s)
  FAIL  handoff (0 s), last lines of build/signoff-steps/handoff.log:
        mv: cannot stat 'build/lpbk_quad/synth.inputs.new': No such file or directory
        make[1]: *** [Makefile:55: build/lpbk_quad/synth.inputs] Error 1
  FAIL  flat_timing_classes (1 s), last lines of build/signoff-steps/flat_timing_classes.log:
        mv: cannot stat 'build/lpbk_quad/synth.inputs.new': No such file or directory

Cause
-----

Every make call rewrites the stamps of the stages that its targets depend on (the rule
``$(BUILD)/%.inputs``), through one fixed file name, ``STAMP.new``. The last phase starts up to six
make calls at once, and each walks back through the partition's stages. Two of them wrote
``build/lpbk_quad/synth.inputs.new`` together, and one moved it away before the other could. The
earlier phases had run several make calls at once too and passed by timing alone.

Fix
---

Each make call now writes its new stamp to a file named with its own process number
(``STAMP.PID``) and moves it over the stamp only when the content differs. A stamp's content is
unchanged, so no stage is redone by the fix (commit ``fd8be00``).

What it showed
--------------

The run was left to finish, and a second clean-checkout run (run 036) was started on the fixed
commit beside its last phase. The hand-off step failed before it made anything, but the next
step of its sequence (``check-handoff-sdc``) built the views and read their constraints back,
and passed; the released levels' flat timing classes were not run. Its figures agree with run 036's where both ran: the five sign-off
verdicts, the released levels' checksums, and the own checks of the grade and of the released
levels. The wall time of phases one to three was 73 minutes (builds 5, partitions' sign-off 18,
tops' sign-off 50 with the checks beside them).
