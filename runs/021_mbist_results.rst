Memory BIST results on the RTL and the routed netlists
======================================================

The specification asks for every macro's pass or fail and first failing row to be readable
over the register ring, and for the memory test to pass in RTL and netlist simulation.
The testbench's mbist and mbist_fault runs compare the results without printing them, and
sign-off's gatesim runs them on one level's netlist at a time. The march had not run on
the routed netlists of both levels together. A memory test bench (``lpbk_mbist_tb``) now
starts the march from the pin, reads ``STATUS`` and all 19 results over the ring and prints
a line for each macro. A check script compares that log with the expected result of every
macro.

The runs were made on commit ``9340070``. The netlist runs read copies of the routed
netlists of run 018 (written from the layouts of runs 015 and 017, sha256 ``600d12f6...``
for the partition and ``bf82f3ce...`` for the top), with the top's netlist and the
partition's netlist for its four copies in one simulation::

  make check-mbist-rtl-pass check-mbist-rtl-faults check-mbist-bad
  make check-mbist-netlist-pass check-mbist-netlist-faults \
      MBIST_QUAD_NETLIST=<partition netlist of run 018> MBIST_TOP_NETLIST=<top netlist of run 018>

A short netlist run to 3 us of simulated time took 8.8 s. The whole march was then cheap
enough to run in full on two threads, and nothing in the design or the bench was shortened.

Results
-------

Lines of the netlist faults run, with the passing macros left out::

  mbist ring_fault: planted u_quad2.u_lane0.u_ring.u_ram row 173 bit 37 stuck at 1
  mbist ring_fault: 10367 cycles from mbist_start to mbist_done, STATUS 0x00000018
  mbist ring_fault: macro 11, ring of lane 11 (u_quad2.u_lane0): fail at row 173 (0xc00000ad)
  mbist log_fault: planted u_log.u_mem2.u_ram row 58 bit 131 stuck at 0
  mbist log_fault: 10367 cycles from mbist_start to mbist_done, STATUS 0x00000018
  mbist log_fault: macro 18, log macro 2 (u_log.u_mem2): fail at row 58 (0xc000003a)
  28613 core cycles simulated
  MBIST BENCH DONE: 0 errors
  MBIST RESULTS PASS: 19 of 19 macros as expected in each of 2 runs in build/checks/mbist/netlist_faults.log

The RTL and netlist logs of each run are the same line for line.

==============================  ========================  ==========  ==========
Target                          Result                    Cycles      Time
==============================  ========================  ==========  ==========
``check-mbist-rtl-pass``        19 pass                   10,367      1.2 s
``check-mbist-rtl-faults``      lane 11 row 173, log      10,367 and  1.7 s
                                macro 2 row 58, 18 pass   10,367
``check-mbist-netlist-pass``    19 pass                   10,367      14.3 s
``check-mbist-netlist-faults``  lane 11 row 173, log      10,367 and  13.7 s
                                macro 2 row 58, 18 pass   10,367
``check-mbist-bad``             both cases refused        none        0.4 s
==============================  ========================  ==========  ==========

The time of the netlist pass target includes writing the cell and clock gate models.

=============================================  ===============  ===============
Figure                                         run 018          this run
=============================================  ===============  ===============
march on both routed levels together           not run          19 of 19 pass
planted faults on both routed levels together  not run          read at rows
results printed for each macro                 none             19 a march
cycles from ``mbist_start`` to ``mbist_done``  10,371           10,367
=============================================  ===============  ===============

The 10,371 cycles of run 018 are the testbench's mbist run, which starts the march in
mid-traffic with a log read waiting on it. This run starts from idle.

The bad target refused a first failing row one off and a log with one result line removed::

  FAIL ring_fault macro 11: read fail at row 173, expected fail at row 174
  FAIL ring_fault macro 4: no result line

As a trial outside the committed cases, a copy of the partition netlist with the D pin of
``u_march.fail_row[1]`` moved to the net of ``fail_row[0]`` read row 175 for the ring fault,
and the netlist faults check failed on it.

Not checked
-----------

The netlists ran without delays, so operation at 1.0 GHz rests on static timing. The
march was started from the pin with the lanes idle, and one seed was run from an unknown
start. Only single stuck bits applied by the SRAM models at their reads were planted, one
macro at a time. The kit's own macro views were not simulated. The netlist targets are not
part of ``make signoff`` or ``make ci``.
