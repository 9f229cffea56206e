Hand-off views of both levels
=============================

``make handoff`` was completed and run on the routed levels and sign-off runs of run 018,
without rebuilding any layout stage. Each level's folder holds the GDS, the LEF, the
netlist with scan and the pin order as before, and for each of SS, TT and FF the Liberty
view, the extraction that sign-off timed and the constraints of the four modes with every
value written out, with a manifest of sizes and sha256 sums. ``make check-handoff-sdc``
read all 24 constraint files back, and ``make handoff-arcs`` compared one Liberty arc a
level and corner with the routed level. ``make check-handoff-sdc-bad`` and ``make
check-handoff-views-bad`` failed as they must. At ``make -j 2``, the hand-off took 8
minutes and the read-back 4 more.

Views and extraction
--------------------

The Liberty views are those that the top's layout and sign-off used, copied under the
corner's name, so their library names stay ``LEVEL_slow``, ``LEVEL_typical`` and
``LEVEL_fast``. Each view session reads one corner's cell libraries, and at the top the
partition's view of the same corner. The constraints that each session now writes beside
its view name only that corner's libraries on their ``# libraries:`` line and hold no
``set_driving_cell``, and the view scripts stop if one appears. The rewritten views were
byte-identical to run 018's, so no stage of the top was redone.

The flow's ``final.spef`` is the router's own extraction with the platform's
``rcx_patterns.rules``, the kit's one set of rules, read into both corners. Sign-off
extracts the routed DEF again with the same rules and its own via resistances, and its
``SS.spef``, ``TT.spef`` and ``FF.spef`` are byte-identical. ``scripts/spef_compare.py``
(flow's first, sign-off's second) gave:

::

  lpbk_quad  capacitance: total 31354.8 fF and 28165.1 fF (second/first 0.8983), median ratio 0.8486
  lpbk_quad  resistance: total 9937591.3 ohm and 10123319.1 ohm (second/first 1.0187)
  lpbk_quad  net cfg_seed[21]: C 0.267 and 0.237 fF, R 119.1 and 119.7 ohm
  lpbk_top   capacitance: total 76636.2 fF and 71530.2 fF (second/first 0.9334), median ratio 0.8753
  lpbk_top   net ring_rst_n: C 0.114 and 0.099 fF, R 93.9 and 95.0 ohm

The hand-off now carries sign-off's extraction as ``LEVEL_SS.spef``, ``LEVEL_TT.spef`` and
``LEVEL_FF.spef``. The three files of a level are one extraction under three names, since
the kit has no separate rules for TT or FF. The flow's extraction is not handed off.

Liberty arcs
------------

The views hold delays without the 5% on-chip-variation derate, which the timer of the
view's user applies. The table compares the rising clock-to-output arc of one port, read
from the view at zero clock slew and 4 fF and derated, with the router's timing of the
routed level under the same conditions. The falling arcs came within 0.6 ps of the rising
ones.

.. list-table::
   :header-rows: 1
   :widths: 11 8 8 12 15 15 15 15

   * - Level
     - Corner
     - Arc
     - View, ps
     - Flow SPEF, ps
     - Difference, ps
     - Sign-off SPEF, ps
     - Difference, ps
   * - lpbk_quad
     - SS
     - late
     - 471.89
     - 471.96
     - -0.07
     - 467.16
     - +4.73
   * - lpbk_quad
     - SS
     - early
     - 407.96
     - 408.49
     - -0.53
     - 403.81
     - +4.14
   * - lpbk_quad
     - TT
     - late
     - 331.28
     - 331.10
     - +0.18
     - 328.31
     - +2.97
   * - lpbk_quad
     - TT
     - early
     - 286.96
     - 287.29
     - -0.33
     - 284.57
     - +2.39
   * - lpbk_quad
     - FF
     - late
     - 251.97
     - 252.04
     - -0.07
     - 250.34
     - +1.63
   * - lpbk_quad
     - FF
     - early
     - 218.96
     - 219.19
     - -0.22
     - 217.59
     - +1.37
   * - lpbk_top
     - SS
     - late
     - 312.70
     - 312.91
     - -0.21
     - 313.11
     - -0.41
   * - lpbk_top
     - SS
     - early
     - 269.91
     - 270.38
     - -0.47
     - 270.59
     - -0.68
   * - lpbk_top
     - TT
     - late
     - 215.44
     - 215.58
     - -0.15
     - 215.98
     - -0.54
   * - lpbk_top
     - TT
     - early
     - 186.79
     - 187.03
     - -0.24
     - 187.37
     - -0.58
   * - lpbk_top
     - FF
     - late
     - 161.11
     - 161.14
     - -0.03
     - 161.62
     - -0.51
   * - lpbk_top
     - FF
     - early
     - 140.26
     - 140.43
     - -0.17
     - 140.83
     - -0.57

The partition's arc is ``core_clk`` to ``reg_rsp_data[30]`` and the top's is ``ring_clk`` to
``ring_out[5]``. Against the extraction it was written from, each view is within 0.6 ps.
Against sign-off's, the partition's view is up to 4.7 ps slow at SS, because the flow's
extraction holds more capacitance.

Constraints
-----------

Each hand-off constraint file is written in a session set up as sign-off times the level:
the routed DEF with the LEFs, sign-off's extraction of the corner, propagated clocks, and
the committed constraints read from the project's root. A port delay against a reference
register becomes the budget plus that register's clock arrival (inputs) or less it
(outputs), late for a maximum delay and early for a minimum delay. The first attempt took
the early arrival for an output's maximum delay, as the capture edge of a setup check
would be. Its read-back of the partition's shift setup at SS gave 4,437.06 ps against
4,450.23 ps, and the timer's report of that port showed that a reference pin of an output
takes the late arrival with no clock reconvergence credit.

Both sessions time the clock gates without the ``when`` condition on their clock arc, as
sign-off does. Read with the kit's libraries as they are, the partition's shift hold slack
at FF was 9.44 ps against sign-off's 7.31 ps, since the gates with ``SE`` held at 1 passed
no clock edge.

The read-back runs in a clean session on the hand-off netlist and extraction. The table
gives the figures that the specification names, setup at SS and hold at FF. The sign-off
figures are those of run 018.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 18 18 18

   * - Level
     - Mode
     - Corner
     - Check
     - Sign-off slack, ps
     - Read-back slack, ps
     - Difference, ps
   * - lpbk_quad
     - func
     - SS
     - setup
     - 33.748
     - 33.748
     - 0.000
   * - lpbk_quad
     - mbist
     - SS
     - setup
     - 33.748
     - 33.748
     - 0.000
   * - lpbk_quad
     - shift
     - SS
     - setup
     - 4,450.231
     - 4,450.231
     - 0.000
   * - lpbk_quad
     - capture
     - SS
     - setup
     - 4,450.231
     - 4,450.231
     - 0.000
   * - lpbk_quad
     - func
     - FF
     - hold
     - 7.310
     - 7.310
     - 0.000
   * - lpbk_quad
     - mbist
     - FF
     - hold
     - 7.310
     - 7.310
     - 0.000
   * - lpbk_quad
     - shift
     - FF
     - hold
     - 7.310
     - 7.310
     - 0.000
   * - lpbk_quad
     - capture
     - FF
     - hold
     - 7.310
     - 7.310
     - 0.000
   * - lpbk_top
     - func
     - SS
     - setup
     - 27.718
     - 27.719
     - +0.001
   * - lpbk_top
     - mbist
     - SS
     - setup
     - 27.718
     - 27.719
     - +0.001
   * - lpbk_top
     - shift
     - SS
     - setup
     - 4,006.279
     - 4,006.279
     - 0.000
   * - lpbk_top
     - capture
     - SS
     - setup
     - 4,006.279
     - 4,006.279
     - 0.000
   * - lpbk_top
     - func
     - FF
     - hold
     - 9.949
     - 9.949
     - 0.000
   * - lpbk_top
     - mbist
     - FF
     - hold
     - 9.949
     - 9.949
     - 0.000
   * - lpbk_top
     - shift
     - FF
     - hold
     - 8.827
     - 8.827
     - 0.000
   * - lpbk_top
     - capture
     - FF
     - hold
     - 8.827
     - 8.827
     - 0.000

The check compares all 48 figures, setup and hold at each corner, and the largest
difference was 0.001 ps. None of these worst paths starts or ends at an SRAM macro, so none
of the figures rests on the macros' typical-only views.

::

  lpbk_top   capture  TT     hold       17.938     17.939     +0.001
  HANDOFF SDC PASS: 24 constraint files, 24 read-backs within 1.0 ps

Failed or not checked
---------------------

- The slack at each port was compared with the session that read the committed
  constraints. Every port agreed within 0.001 ps except the top's ``scan_out[25]`` and
  ``ring_clk`` in func and mbist. Their path from ``ring_clk`` runs under the
  ``set_max_delay -ignore_clock_latency`` bound between the clocks, which ignores the
  reference register's latency that the plain output delay holds. The hand-off files give it
  432.9 ps more slack at SS, 321.2 ps at TT and 257.5 ps at FF (890.4 against 457.6 ps at SS).
- The router read the hand-off constraints 11.9 ps off sign-off at the top in shift at SS
  (3,994.3 against 4,006.3 ps) and 0.6 ps off for the partition in func at SS. The cause was
  not found. The read-back check uses another timer, which equalled sign-off.
- The constraint files hold each corner's clock arrivals from sign-off's extraction. With
  another extraction, the numbers no longer count from the mean arrival.
- The Liberty views come from the flow's extraction, not from sign-off's, and were not
  rewritten, since the top was laid out and signed off with them.
- One arc a level and corner was compared with the routed level, by the router's timing,
  and the comparison has no limit. Input setup and hold arcs were not compared.
- In the read-back, 55 drivers of the partition and 28 of the top have no parasitics.
  Each drives a net without a load (unconnected outputs of adders and buffers, and at the
  top six record bits of each partition, ``rec_data[8:5]``, ``[83]`` and ``[84]``), which was
  checked once in the netlists by script.
- Nothing was rebuilt, so the run shows the rules on run 018's results only. A clean
  checkout needs the sign-off runs of both levels before ``make handoff``.
