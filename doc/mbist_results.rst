================================
Linden-LPBK memory BIST results
================================

Linden-LPBK tests its 19 SRAM macros with March C- at the core clock, all in one run. One
controller in each partition tests the four rings, and one at the top tests the three log
macros (Linden-LPBK specification, section Memory BIST). Each macro's fail flag, tested
flag and first failing row are read from ``MBIST_RESULT`` 0 to 18 over the register ring
(Linden-LPBK interface, section Register map). The results below were made by run 021 on
the RTL and on the routed netlists of run 018, with no fault and with one planted fault in
each kind of macro.


Bench
=====

The memory test bench ``lpbk_mbist_tb`` holds the PIPE inputs and the test pins low,
resets both domains and reads ``ID``. It raises ``mbist_start`` at a falling edge of
``core_clk`` and counts rising edges of ``core_clk`` until ``mbist_done`` is seen high at the
port. In mid-march it reads ``STATUS``, which must show ``mbist_busy`` alone. After
``mbist_done`` it reads ``STATUS`` and the 19 results and prints one line for each macro.
The lanes are idle, so the march starts with no run to stop.

The netlist runs take the top's routed netlist and the partition's routed netlist for each
of the four copies. The cells are modelled from the slow Liberty without delays, the clock
gates by the models of the scan shift check, and the macros by the testbench's SRAM models.
The simulation is four-state, and every register and macro row starts unknown.

A planted fault holds one bit of one row of one macro at a fixed value on every read of
that row. For such a fault the first failing row of March C- is the faulty row itself. The
first element writes the background, the second reads it and writes its complement, and
the third reads the complement, so the faulty row fails within the first background and no
other row can fail. A bit stuck at 1 under the solid background fails at the read of the
second element, and a bit stuck at 0 at the read of the third.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12 12

   * - Run
     - Planted fault
     - ``STATUS``
     - Cycles, RTL
     - Cycles, netlist
   * - pass
     - none
     - ``0x08``
     - 10,367
     - 10,367
   * - ring fault
     - ``u_quad2.u_lane0.u_ring.u_ram`` (ring of lane 11), row 173, bit 37 stuck at 1
     - ``0x18``
     - 10,367
     - 10,367
   * - log fault
     - ``u_log.u_mem2.u_ram`` (log macro 2), row 58, bit 131 stuck at 0
     - ``0x18``
     - 10,367
     - 10,367

Each march ends well within the specification's limit. The testbench's own mbist run, which
starts the march in mid-traffic with a log read waiting on it, measures 10,371 cycles
(run 018).


Results
=======

Every macro read ``0x4000_0000`` (tested, passed) except the two faulty ones, which read
``0xC000_00AD`` and ``0xC000_003A``. The RTL and netlist logs of each run are the same
line for line.

.. list-table::
   :header-rows: 1
   :widths: 8 26 11 11 11 11 11 11

   * - Macro
     - Instance
     - Pass, RTL
     - Pass, netlist
     - Ring fault, RTL
     - Ring fault, netlist
     - Log fault, RTL
     - Log fault, netlist
   * - 0
     - ``u_quad0.u_lane0``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 1
     - ``u_quad0.u_lane1``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 2
     - ``u_quad0.u_lane2``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 3
     - ``u_quad0.u_lane3``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 4
     - ``u_quad1.u_lane0``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 5
     - ``u_quad1.u_lane1``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 6
     - ``u_quad1.u_lane2``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 7
     - ``u_quad1.u_lane3``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 8
     - ``u_quad2.u_lane3``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 9
     - ``u_quad2.u_lane2``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 10
     - ``u_quad2.u_lane1``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 11
     - ``u_quad2.u_lane0``
     - pass
     - pass
     - fail, row 173
     - fail, row 173
     - pass
     - pass
   * - 12
     - ``u_quad3.u_lane3``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 13
     - ``u_quad3.u_lane2``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 14
     - ``u_quad3.u_lane1``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 15
     - ``u_quad3.u_lane0``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 16
     - ``u_log.u_mem0``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 17
     - ``u_log.u_mem1``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 18
     - ``u_log.u_mem2``
     - pass
     - pass
     - pass
     - pass
     - fail, row 58
     - fail, row 58

Macros 0 to 15 are the rings of global lanes 0 to 15, in the mirrored order of partitions
2 and 3. The instance column gives the lane's wrapper, whose macro is ``u_ring.u_ram``.
For the log macros the macro itself is ``u_ram``.


Checks
======

``make check-mbist-rtl-pass``, ``check-mbist-rtl-faults``, ``check-mbist-netlist-pass``
and ``check-mbist-netlist-faults`` run the bench and compare its log with the expected
result of every macro. The netlist targets take ``MBIST_QUAD_NETLIST`` and
``MBIST_TOP_NETLIST``, by default the routed netlists under ``build/checks``. A check fails
on a missing, repeated or unread result line, a result other than the expected one, a
result without the tested flag, a ``STATUS`` other than done with the expected fail flag,
a march longer than the specification's limit, an error of the bench or a bench that did
not finish.
``make check-mbist-bad`` shows it refusing a first failing row one off and a log with one
result line removed.


Not covered
===========

- The netlists run without delays. Operation at 1.0 GHz rests on static timing in the
  mbist mode, not on these runs.
- The march is started from the pin with the lanes idle. A start by ``CONTROL`` and a
  start in mid-traffic are tested by the testbench's mbist and mbist_fault runs, which
  sign-off ran in run 018 on the RTL and on each level's final netlist, with the
  partition as RTL at the top, but not on both routed levels together.
- The planted faults are single stuck bits, one macro at a time, applied by the SRAM
  models at their reads. Coupling, transition and address faults are not planted, and
  the kit's own macro views are not simulated.
- Each netlist run used one seed from an unknown start. Random two-state starts were not
  run on the routed netlists of both levels together.
