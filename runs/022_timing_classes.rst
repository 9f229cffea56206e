Worst paths by timing class at each level
=========================================

The routed levels of run 018 were timed one class of paths at a time with ``make
timing-classes`` on commit ``aad51ca``, and the tables were written again from its summaries
by the table script of commit ``d19ce5a``. Each level was timed alone, as sign-off times it
(the top on the partition's Liberty views), on the netlist of its routed database and the SS
and FF extraction of its sign-off run, with setup at SS and hold at SS and FF in all four
modes. The session reads the kit's and the partition's LEFs, so that ``at_mean_arrival``
leaves the macros out of the mean clock arrival, reads the sequential cells with their clock
gates' clock arcs unconditioned, and reads the parasitics again after the constraints, all as
sign-off does. The figures below come from run 018's layouts and extraction. ``make
timing-classes`` writes them again on any later layout into
``build/checks/timing_classes/levels.rst``, from which the tables at the end are copied.

In every one of the 24 checks the least slack over the classes equals sign-off's figure in
the level's ``report.json`` to 0.01 ps, and the worst path of the level lies in some class.
A run fails if the two differ by more than 1 ps or if the level's worst path lies outside
every class.

==========  ==============  =======  =======  =======  =======
Level       Check           func     mbist    shift    capture
==========  ==============  =======  =======  =======  =======
lpbk_quad   setup at SS     33.75    33.75    4450.23  4450.23
lpbk_quad   hold at SS      13.94    13.94    13.94    13.94
lpbk_quad   hold at FF      7.31     7.31     7.31     7.31
lpbk_top    setup at SS     27.72    27.72    4006.28  4006.28
lpbk_top    hold at SS      28.98    28.98    28.98    28.98
lpbk_top    hold at FF      9.95     9.95     8.83     8.83
==========  ==============  =======  =======  =======  =======

All figures are in ps, and each equals sign-off's to 0.01 ps.

Classes
-------

Registers are the edge-triggered cells that the timer lists for a clock, without the
``fakeram_256x64``, ``fakeram7_256x256`` and ``lpbk_quad`` instances. Macros and partitions
are found by their master. A path of one class can belong to another as well.

======================  ==============================================================
Class                   Paths
======================  ==============================================================
core_registers          from ``core_clk`` registers to ``core_clk`` registers
ring_registers          from ``ring_clk`` registers to ``ring_clk`` registers
core_to_ring            launched by ``core_clk`` and captured by ``ring_clk``, the
                        grouping of the crossing's maximum delay
ring_to_core            launched by ``ring_clk`` and captured by ``core_clk``
core_to_ring_registers  from ``core_clk`` registers to ``ring_clk`` registers
ring_to_core_registers  from ``ring_clk`` registers to ``core_clk`` registers
pipe_in, pipe_out       from ``pipe_rx_*``, to ``pipe_tx_*``
into_rings              to the pins of the ``fakeram_256x64`` instances
out_of_rings            from the ``fakeram_256x64`` instances
into_logs, out_of_logs  the same for ``fakeram7_256x256``
ring_in, ring_out       from ``ring_in``, to ``ring_out``
resets                  from ``rst_n``, ``core_rst_n`` and ``ring_rst_n``
schedule_config         from ``frame_*`` and ``cfg_*``
reg_req, reg_rsp        from ``reg_req_*``, to ``reg_rsp_*``
records                 to ``rec_*``
mbist_start             from ``mbist_start`` (top) and ``mbist_run`` (partition)
mbist_done              to ``mbist_done``
scan_in, scan_out       from ``scan_in``, to ``scan_out``
scan_en, test_mode      from ``scan_en``, from ``test_mode``
into_partitions         to the input pins of the ``lpbk_quad`` instances
out_of_partitions       from the ``lpbk_quad`` instances
all_paths               every path, the level's own worst slack
======================  ==============================================================

A class that has no path gets a row that says why: the level or mode has no such object (no
``ring_clk`` in shift and capture), its ports are held by case analysis, or no path of the
class is timed in that check (the crossings and asynchronous inputs have no hold check).

The scan input in func
----------------------

The top's worst setup path in func and mbist is a test path. Its report, trimmed::

  Startpoint: scan_in[24] (input port clocked by core_clk)
  Endpoint: u_ring.byte_in[7]$_DFF_P_
            (rising edge-triggered flip-flop clocked by ring_clk)
  Path Group: path delay
                   38.19    1.90  432.86 ^ u_log.u_mem1.rdata[139]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          350.00  782.86 v input external delay
       1    0.64    9.10    1.78  784.63 v scan_in[24] (in)
       1    0.60    9.80   25.36  809.99 v rebuffer30/Y (BUFx3_ASAP7_75t_R)
       1    0.65   10.95   28.37  951.02 v hold10521/Y (BUFx2_ASAP7_75t_R)
                   10.95    0.05  951.07 v u_ring.byte_in[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                         1000.00 1000.00   max_delay
                          -21.21  978.79   library setup time
                                   27.72   slack (MET)

Case analysis holds ``scan_en`` and ``test_mode`` at 0 in func and mbist, and both values
reach their cells. In a session set up the same way, ``scan_en`` reaches the flip-flop's
``SE`` pin at 0 through ``scan_enable7388``, ``scan_enable7372`` and ``scan_enable6958``, and
``test_mode`` holds the ring clock mux on ``ring_clk``, so the flip-flop is clocked by
``ring_clk``. The timer still checks ``SI`` because the kit's ``SDFHx1`` has three setup arcs
from ``CLK`` to ``SI``: two under the conditions ``D*SE`` and ``!D*SE``, which the constant
``SE`` disables, and one without a condition, which stays. The 21.21 ps of setup time is that
arc's. The same holds for ``D`` and for the hold arcs, so case analysis on ``scan_en`` removes
neither the ``D`` nor the ``SI`` checks of an ``SDFHx1``. Shift and capture therefore time the
same paths, and their tables differ only in the held values and in hold at the scan inputs.

``scan_in`` has its input delay on ``core_clk``, and ``u_ring.byte_in[7]`` is a ``ring_clk``
register, so the path falls under the crossing's ``set_max_delay 1000 -ignore_clock_latency``
from ``core_clk`` to ``ring_clk``. The bound drops the capture clock's latency, but the input
delay counts from its reference register's clock pin, so the launch side keeps 432.86 ps of
``core_clk`` insertion. A register crossing starts at 0 ps instead: the worst one,
``u_ring.core_response[4]`` to ``u_ring.response[12]``, has 747.65 ps of slack. The rest of
the path is the 350 ps test budget and ``rebuffer30`` with the five hold buffers ``hold10517``
to ``hold10521`` (166.4 ps). In func ``SE`` at 0 leaves ``SI`` unselected, so the path carries
no data there, and the top's worst path that does is ``core_registers`` at 61.30 ps. The other
end of a top chain in the ring domain, ``u_ring.byte_in[1]`` to ``scan_out[25]``, falls under
the opposite bound (457.57 ps), and the top's sign-off configuration lists only that one as a
crossing.

The comment above the crossing bounds in the top's constraints names only the register
requests, while the bounds also take these two scan paths in func and mbist.

Not checked
-----------

The typical corner and setup at FF were not reported by class. The classes overlap and are
taken from the constraints' port groups, so a new port outside them shows only in
``all_paths`` and in the check that the worst path lies in some class. A row that reads "no
timed path" does not tell a false path from a path without constraints. Slack at the pins of
``fakeram_256x64`` and ``fakeram7_256x256`` rests on their typical-only views and is an
estimate. Without the copies of the sequential cells, OpenROAD stops the clock at clock gates
whose test enable is held at 1. The partition's shift figures then moved by 2.95 ps of setup
and 3.61 ps of hold, and its PIPE and ring classes had no path.

Tables
------

lpbk_quad, func and mbist, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  ===========================================  =========================================
Class                   Slack (ps)  Startpoint                                   Endpoint
======================  ==========  ===========================================  =========================================
core_registers          33.75       ``u_lane2.u_tx.lfsr[12]$_DFFE_PP_/QN``       ``u_lane2.u_tx.lfsr[0]$_DFFE_PP_/D``
ring_registers          no path     no ring_clk
core_to_ring            no path     no ring_clk
ring_to_core            no path     no ring_clk
core_to_ring_registers  no path     no ring_clk
ring_to_core_registers  no path     no ring_clk
pipe_in                 356.95      ``pipe_rx_data[6]``                          ``u_lane0.u_rx.pin_data[6]$_DFF_P_/D``
pipe_out                290.93      ``u_lane2.u_tx.pipe_tx_data[4]$_DFF_P_/QN``  ``pipe_tx_data[68]``
into_rings              625.37      ``u_lane0.u_ring.ram_wdata[28]$_DFF_P_/QN``  ``u_lane0.u_ring.u_ram/wd_in[28]``
out_of_rings            676.40      ``u_lane1.u_ring.u_ram/rd_out[6]``           ``u_lane1.u_ring.read_data[6]$_DFF_P_/D``
into_logs               no path     no fakeram7_256x256
out_of_logs             no path     no fakeram7_256x256
ring_in                 no path     no ring_in
ring_out                no path     no ring_out
resets                  50.23       ``rst_n``                                    ``word_index[2]$_SDFF_PP0_/D``
schedule_config         110.48      ``frame_restart``                            ``lane_enable[0]$_SDFFE_PP0P_/D``
reg_req                 163.97      ``reg_req_addr[3]``                          ``req_addr[3]$_SDFF_PP0_/D``
reg_rsp                 150.77      ``u_regs.rsp_data[30]$_SDFF_PP0_/QN``        ``reg_rsp_data[30]``
records                 157.18      ``u_merge.rec_payload[17]$_SDFF_PP0_/QN``    ``rec_data[21]``
mbist_start             198.34      ``mbist_run``                                ``mbist_active$_SDFF_PP0_/D``
mbist_done              154.69      ``mbist_done$_SDFF_PP0_/QN``                 ``mbist_done``
scan_in                 174.11      ``scan_in[0]``                               ``word[1]$_SDFF_PP0_/SI``
scan_out                162.20      ``u_lane3.u_rx.word[28]$_DFF_P_/QN``         ``scan_out[1]``
scan_en                 no path     held at 0 by case analysis
test_mode               no path     held at 0 by case analysis
into_partitions         no path     no lpbk_quad
out_of_partitions       no path     no lpbk_quad
all_paths               33.75
======================  ==========  ===========================================  =========================================

lpbk_quad, shift and capture, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  ===========================================  =========================================
Class                   Slack (ps)  Startpoint                                   Endpoint
======================  ==========  ===========================================  =========================================
core_registers          9033.75     ``u_lane2.u_tx.lfsr[12]$_DFFE_PP_/QN``       ``u_lane2.u_tx.lfsr[0]$_DFFE_PP_/D``
ring_registers          no path     no ring_clk
core_to_ring            no path     no ring_clk
ring_to_core            no path     no ring_clk
core_to_ring_registers  no path     no ring_clk
ring_to_core_registers  no path     no ring_clk
pipe_in                 4546.95     ``pipe_rx_data[6]``                          ``u_lane0.u_rx.pin_data[6]$_DFF_P_/D``
pipe_out                4480.93     ``u_lane2.u_tx.pipe_tx_data[4]$_DFF_P_/QN``  ``pipe_tx_data[68]``
into_rings              9625.37     ``u_lane0.u_ring.ram_wdata[28]$_DFF_P_/QN``  ``u_lane0.u_ring.u_ram/wd_in[28]``
out_of_rings            9676.40     ``u_lane1.u_ring.u_ram/rd_out[6]``           ``u_lane1.u_ring.read_data[6]$_DFF_P_/D``
into_logs               no path     no fakeram7_256x256
out_of_logs             no path     no fakeram7_256x256
ring_in                 no path     no ring_in
ring_out                no path     no ring_out
resets                  4450.23     ``rst_n``                                    ``word_index[2]$_SDFF_PP0_/D``
schedule_config         4510.48     ``frame_restart``                            ``lane_enable[0]$_SDFFE_PP0P_/D``
reg_req                 4563.97     ``reg_req_addr[3]``                          ``req_addr[3]$_SDFF_PP0_/D``
reg_rsp                 4550.77     ``u_regs.rsp_data[30]$_SDFF_PP0_/QN``        ``reg_rsp_data[30]``
records                 4557.18     ``u_merge.rec_payload[17]$_SDFF_PP0_/QN``    ``rec_data[21]``
mbist_start             4598.34     ``mbist_run``                                ``mbist_active$_SDFF_PP0_/D``
mbist_done              4554.69     ``mbist_done$_SDFF_PP0_/QN``                 ``mbist_done``
scan_in                 4574.11     ``scan_in[0]``                               ``word[1]$_SDFF_PP0_/SI``
scan_out                4562.20     ``u_lane3.u_rx.word[28]$_DFF_P_/QN``         ``scan_out[1]``
scan_en                 no path     held by case analysis (shift 1, capture 0)
test_mode               no path     held at 1 by case analysis
into_partitions         no path     no lpbk_quad
out_of_partitions       no path     no lpbk_quad
all_paths               4450.23
======================  ==========  ===========================================  =========================================

lpbk_quad, func, mbist, shift and capture, hold at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  ===========================================================  ==========================================
Class                   Slack (ps)  Startpoint                                                   Endpoint
======================  ==========  ===========================================================  ==========================================
core_registers          20.71       ``u_lane0.u_cmp.window_words[1]$_SDFFE_PP0P_/QN``            ``burst_window[59]$_SDFF_PP0_/SI``
ring_registers          no path     no ring_clk
core_to_ring            no path     no ring_clk
ring_to_core            no path     no ring_clk
core_to_ring_registers  no path     no ring_clk
ring_to_core_registers  no path     no ring_clk
pipe_in                 37.49       ``pipe_rx_data[55]``                                         ``u_lane1.u_rx.pin_data[23]$_DFF_P_/D``
pipe_out                104.01      ``u_lane1.u_tx.pipe_tx_sync_header[1]$_DFF_P_/QN``           ``pipe_tx_sync_header[3]``
into_rings              88.97       ``u_lane2.u_ring.ram_addr[0]$_DFF_P_/QN``                    ``u_lane2.u_ring.u_ram/addr_in[0]``
out_of_rings            148.72      ``u_lane0.u_ring.u_ram/rd_out[48]``                          ``u_lane0.u_ring.read_data[48]$_DFF_P_/D``
into_logs               no path     no fakeram7_256x256
out_of_logs             no path     no fakeram7_256x256
ring_in                 no path     no ring_in
ring_out                no path     no ring_out
resets                  37.82       ``rst_n``                                                    ``seed[106]$_SDFF_PP0_/D``
schedule_config         13.94       ``cfg_seed[21]``                                             ``seed[21]$_SDFF_PP0_/D``
reg_req                 36.16       ``reg_req_addr[1]``                                          ``req_addr[1]$_SDFF_PP0_/D``
reg_rsp                 85.76       ``u_regs.rsp_valid$_SDFF_PP0_/QN``                           ``reg_rsp_valid``
records                 83.48       ``u_merge.rec_payload[36]$_SDFF_PP0_/QN``                    ``rec_data[40]``
mbist_start             42.75       ``mbist_run``                                                ``mbist_active$_SDFF_PP0_/D``
mbist_done              180.32      ``mbist_done$_SDFF_PP0_/QN``                                 ``mbist_done``
scan_in                 37.69       ``scan_in[4]``                                               ``burst_threshold[0]$_SDFF_PP0_/SI``
scan_out                100.89      ``u_lane3.u_sig.g_entry[23].signature[27]$_DFF_P_/QN``       ``scan_out[3]``
scan_en                 no path     held by case analysis (func 0, mbist 0, shift 1, capture 0)
test_mode               no path     held by case analysis (func 0, mbist 0, shift 1, capture 1)
into_partitions         no path     no lpbk_quad
out_of_partitions       no path     no lpbk_quad
all_paths               13.94
======================  ==========  ===========================================================  ==========================================

lpbk_quad, func, mbist, shift and capture, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  ===========================================================  ===========================================
Class                   Slack (ps)  Startpoint                                                   Endpoint
======================  ==========  ===========================================================  ===========================================
core_registers          7.31        ``u_lane0.u_cmp.cnt_resync[17]$_SDFF_PP0_/QN``               ``u_regs.snap_resync[3][18]$_SDFF_PP0_/SI``
ring_registers          no path     no ring_clk
core_to_ring            no path     no ring_clk
ring_to_core            no path     no ring_clk
core_to_ring_registers  no path     no ring_clk
ring_to_core_registers  no path     no ring_clk
pipe_in                 12.40       ``pipe_rx_data[57]``                                         ``u_lane1.u_rx.pin_data[25]$_DFF_P_/D``
pipe_out                48.63       ``u_lane1.u_tx.pipe_tx_sync_header[1]$_DFF_P_/QN``           ``pipe_tx_sync_header[3]``
into_rings              13.04       ``u_lane2.u_ring.ram_wdata[13]$_DFF_P_/QN``                  ``u_lane2.u_ring.u_ram/wd_in[13]``
out_of_rings            168.17      ``u_lane0.u_ring.u_ram/rd_out[48]``                          ``u_lane0.u_ring.read_data[48]$_DFF_P_/D``
into_logs               no path     no fakeram7_256x256
out_of_logs             no path     no fakeram7_256x256
ring_in                 no path     no ring_in
ring_out                no path     no ring_out
resets                  24.60       ``rst_n``                                                    ``burst_window[36]$_SDFF_PP0_/D``
schedule_config         13.94       ``cfg_seed[21]``                                             ``seed[21]$_SDFF_PP0_/D``
reg_req                 12.30       ``reg_req_addr[1]``                                          ``req_addr[1]$_SDFF_PP0_/D``
reg_rsp                 39.16       ``u_regs.rsp_valid$_SDFF_PP0_/QN``                           ``reg_rsp_valid``
records                 38.66       ``u_merge.rec_age[3]$_SDFF_PP0_/QN``                         ``rec_age[3]``
mbist_start             15.18       ``mbist_run``                                                ``mbist_active$_SDFF_PP0_/D``
mbist_done              79.73       ``mbist_done$_SDFF_PP0_/QN``                                 ``mbist_done``
scan_in                 12.47       ``scan_in[4]``                                               ``burst_threshold[0]$_SDFF_PP0_/SI``
scan_out                45.02       ``u_lane3.u_sig.g_entry[23].signature[27]$_DFF_P_/QN``       ``scan_out[3]``
scan_en                 no path     held by case analysis (func 0, mbist 0, shift 1, capture 0)
test_mode               no path     held by case analysis (func 0, mbist 0, shift 1, capture 1)
into_partitions         no path     no lpbk_quad
out_of_partitions       no path     no lpbk_quad
all_paths               7.31
======================  ==========  ===========================================================  ===========================================

lpbk_top, func and mbist, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  ==============================================  ================================================
Class                   Slack (ps)  Startpoint                                      Endpoint
======================  ==========  ==============================================  ================================================
core_registers          61.30       ``u_merge.drop_top[0]$_SDFF_PP0_/QN``           ``u_merge.top_drop_high_next[0]$_SDFFE_PP1P_/D``
ring_registers          9180.49     ``u_ring.packet_write$_DFFE_PP_/QN``            ``u_ring.req_wdata[31]$_DFFE_PP_/D``
core_to_ring            27.72       ``scan_in[24]``                                 ``u_ring.byte_in[7]$_DFF_P_/SI``
ring_to_core            457.57      ``u_ring.byte_in[1]$_DFF_P_/QN``                ``scan_out[25]``
core_to_ring_registers  747.65      ``u_ring.core_response[4]$_DFFE_PP_/QN``        ``u_ring.response[12]$_DFFE_PP_/D``
ring_to_core_registers  751.23      ``u_ring.req_addr[1]$_DFFE_PP_/QN``             ``u_ring.bus_addr[1]$_DFFE_PP_/D``
pipe_in                 291.98      ``pipe_rx_data[3]``                             ``u_quad0/pipe_rx_data[3]``
pipe_out                278.08      ``u_quad1/pipe_tx_data[68]``                    ``pipe_tx_data[196]``
into_rings              no path     no fakeram_256x64
out_of_rings            no path     no fakeram_256x64
into_logs               140.41      ``u_mbist.mbist_run$_SDFFE_PP0P_/QN``           ``u_log.u_mem2.u_ram/wd_in[124]``
out_of_logs             647.32      ``u_log.u_mem0.u_ram/rd_out[25]``               ``u_log.u_mem0.rdata[25]$_DFF_P_/D``
ring_in                 5220.74     ``ring_in[1]``                                  ``u_ring.byte_in[1]$_DFF_P_/D``
ring_out                5274.51     ``u_ring.ring_out[0]$_DFF_P_/QN``               ``ring_out[0]``
resets                  609.18      ``core_rst_n``                                  ``quad_rst_n$_DFF_PP0_/RESETN``
schedule_config         no path     no frame_* or cfg_*
reg_req                 no path     no reg_req_*
reg_rsp                 no path     no reg_rsp_*
records                 no path     no rec_*
mbist_start             817.12      ``mbist_start``                                 ``u_mbist.u_start_sync.stage[0]$_DFF_P_/D``
mbist_done              318.40      ``u_mbist.done$_SDFFE_PP0P_/QN``                ``mbist_done``
scan_in                 27.72       ``scan_in[24]``                                 ``u_ring.byte_in[7]$_DFF_P_/SI``
scan_out                233.38      ``u_quad3/scan_out[1]``                         ``scan_out[19]``
scan_en                 no path     held at 0 by case analysis
test_mode               no path     held at 0 by case analysis
into_partitions         156.44      ``u_frame.frame_word_index[21]$_SDFF_PP0_/QN``  ``u_quad0/frame_word_index[21]``
out_of_partitions       233.38      ``u_quad3/scan_out[1]``                         ``scan_out[19]``
all_paths               27.72
======================  ==========  ==============================================  ================================================

lpbk_top, shift and capture, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  ==========================================  ================================================
Class                   Slack (ps)  Startpoint                                  Endpoint
======================  ==========  ==========================================  ================================================
core_registers          9061.30     ``u_merge.drop_top[0]$_SDFF_PP0_/QN``       ``u_merge.top_drop_high_next[0]$_SDFFE_PP1P_/D``
ring_registers          no path     no ring_clk
core_to_ring            no path     no ring_clk
ring_to_core            no path     no ring_clk
core_to_ring_registers  no path     no ring_clk
ring_to_core_registers  no path     no ring_clk
pipe_in                 4641.33     ``pipe_rx_data[3]``                         ``u_quad0/pipe_rx_data[3]``
pipe_out                4628.73     ``u_quad1/pipe_tx_data[68]``                ``pipe_tx_data[196]``
into_rings              no path     no fakeram_256x64
out_of_rings            no path     no fakeram_256x64
into_logs               9140.41     ``u_mbist.mbist_run$_SDFFE_PP0P_/QN``       ``u_log.u_mem2.u_ram/wd_in[124]``
out_of_logs             9647.32     ``u_log.u_mem0.u_ram/rd_out[25]``           ``u_log.u_mem0.rdata[25]$_DFF_P_/D``
ring_in                 4687.13     ``ring_in[1]``                              ``u_ring.byte_in[1]$_DFF_P_/D``
ring_out                4773.22     ``u_ring.ring_out[0]$_DFF_P_/QN``           ``ring_out[0]``
resets                  4006.28     ``ring_rst_n``                              ``u_ring.response[14]$_DFFE_PP_/D``
schedule_config         no path     no frame_* or cfg_*
reg_req                 no path     no reg_req_*
reg_rsp                 no path     no reg_rsp_*
records                 no path     no rec_*
mbist_start             4725.37     ``mbist_start``                             ``u_mbist.u_start_sync.stage[0]$_DFF_P_/D``
mbist_done              4669.04     ``u_mbist.done$_SDFFE_PP0P_/QN``            ``mbist_done``
scan_in                 4522.35     ``scan_in[2]``                              ``u_quad0/scan_in[2]``
scan_out                4584.03     ``u_quad3/scan_out[1]``                     ``scan_out[19]``
scan_en                 no path     held by case analysis (shift 1, capture 0)
test_mode               no path     held at 1 by case analysis
into_partitions         4522.35     ``scan_in[2]``                              ``u_quad0/scan_in[2]``
out_of_partitions       4584.03     ``u_quad3/scan_out[1]``                     ``scan_out[19]``
all_paths               4006.28
======================  ==========  ==========================================  ================================================

lpbk_top, func and mbist, hold at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  =============================================  ======================================
Class                   Slack (ps)  Startpoint                                     Endpoint
======================  ==========  =============================================  ======================================
core_registers          28.98       ``u_merge.in_age[7]$_DFF_P_/QN``               ``u_merge.second_stays[1]$_DFF_P_/SI``
ring_registers          51.17       ``u_ring.response[12]$_DFFE_PP_/QN``           ``u_ring.response[13]$_DFFE_PP_/SI``
core_to_ring            no path     no timed path
ring_to_core            no path     no timed path
core_to_ring_registers  no path     no timed path
ring_to_core_registers  no path     no timed path
pipe_in                 73.62       ``pipe_rx_data[345]``                          ``u_quad2/pipe_rx_data[57]``
pipe_out                147.16      ``u_quad3/pipe_tx_data[21]``                   ``pipe_tx_data[501]``
into_rings              no path     no fakeram_256x64
out_of_rings            no path     no fakeram_256x64
into_logs               91.57       ``u_log.u_mem1.bist_wdata_q[157]$_DFF_P_/QN``  ``u_log.u_mem1.u_ram/wd_in[157]``
out_of_logs             148.49      ``u_log.u_mem1.u_ram/rd_out[9]``               ``u_log.u_mem1.rdata[9]$_DFF_P_/D``
ring_in                 75.58       ``ring_in[7]``                                 ``u_ring.byte_in[7]$_DFF_P_/D``
ring_out                125.26      ``u_ring.ring_out[5]$_DFF_P_/QN``              ``ring_out[5]``
resets                  no path     no timed path
schedule_config         no path     no frame_* or cfg_*
reg_req                 no path     no reg_req_*
reg_rsp                 no path     no reg_rsp_*
records                 no path     no rec_*
mbist_start             no path     no timed path
mbist_done              246.60      ``u_mbist.done$_SDFFE_PP0P_/QN``               ``mbist_done``
scan_in                 63.79       ``scan_in[25]``                                ``u_merge.in_record[168]$_DFF_P_/SI``
scan_out                161.74      ``u_regs.rsp_data[19]$_DFF_P_/QN``             ``scan_out[26]``
scan_en                 no path     held at 0 by case analysis
test_mode               no path     held at 0 by case analysis
into_partitions         73.62       ``pipe_rx_data[345]``                          ``u_quad2/pipe_rx_data[57]``
out_of_partitions       59.56       ``u_quad1/rec_data[64]``                       ``u_merge.in_record[149]$_DFF_P_/D``
all_paths               28.98
======================  ==========  =============================================  ======================================

lpbk_top, shift, hold at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  =============================================  ===============================================
Class                   Slack (ps)  Startpoint                                     Endpoint
======================  ==========  =============================================  ===============================================
core_registers          28.98       ``u_merge.in_age[7]$_DFF_P_/QN``               ``u_merge.second_stays[1]$_DFF_P_/SI``
ring_registers          no path     no ring_clk
core_to_ring            no path     no ring_clk
ring_to_core            no path     no ring_clk
core_to_ring_registers  no path     no ring_clk
ring_to_core_registers  no path     no ring_clk
pipe_in                 73.11       ``pipe_rx_data[345]``                          ``u_quad2/pipe_rx_data[57]``
pipe_out                147.67      ``u_quad3/pipe_tx_data[21]``                   ``pipe_tx_data[501]``
into_rings              no path     no fakeram_256x64
out_of_rings            no path     no fakeram_256x64
into_logs               91.57       ``u_log.u_mem1.bist_wdata_q[157]$_DFF_P_/QN``  ``u_log.u_mem1.u_ram/wd_in[157]``
out_of_logs             148.49      ``u_log.u_mem1.u_ram/rd_out[9]``               ``u_log.u_mem1.rdata[9]$_DFF_P_/D``
ring_in                 38.05       ``ring_in[7]``                                 ``u_ring.byte_in[7]$_DFF_P_/D``
ring_out                127.90      ``u_ring.ring_out[5]$_DFF_P_/QN``              ``ring_out[5]``
resets                  74.28       ``core_rst_n``                                 ``u_core_reset_sync.stage[1]$_DFF_PN0_/RESETN``
schedule_config         no path     no frame_* or cfg_*
reg_req                 no path     no reg_req_*
reg_rsp                 no path     no reg_rsp_*
records                 no path     no rec_*
mbist_start             68.71       ``mbist_start``                                ``u_mbist.u_start_sync.stage[0]$_DFF_P_/D``
mbist_done              247.11      ``u_mbist.done$_SDFFE_PP0P_/QN``               ``mbist_done``
scan_in                 66.79       ``scan_in[25]``                                ``u_merge.in_record[168]$_DFF_P_/SI``
scan_out                162.25      ``u_regs.rsp_data[19]$_DFF_P_/QN``             ``scan_out[26]``
scan_en                 no path     held at 1 by case analysis
test_mode               no path     held at 1 by case analysis
into_partitions         73.11       ``pipe_rx_data[345]``                          ``u_quad2/pipe_rx_data[57]``
out_of_partitions       59.56       ``u_quad1/rec_data[64]``                       ``u_merge.in_record[149]$_DFF_P_/D``
all_paths               28.98
======================  ==========  =============================================  ===============================================

lpbk_top, capture, hold at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  =============================================  ===============================================
Class                   Slack (ps)  Startpoint                                     Endpoint
======================  ==========  =============================================  ===============================================
core_registers          28.98       ``u_merge.in_age[7]$_DFF_P_/QN``               ``u_merge.second_stays[1]$_DFF_P_/SI``
ring_registers          no path     no ring_clk
core_to_ring            no path     no ring_clk
ring_to_core            no path     no ring_clk
core_to_ring_registers  no path     no ring_clk
ring_to_core_registers  no path     no ring_clk
pipe_in                 73.11       ``pipe_rx_data[345]``                          ``u_quad2/pipe_rx_data[57]``
pipe_out                147.67      ``u_quad3/pipe_tx_data[21]``                   ``pipe_tx_data[501]``
into_rings              no path     no fakeram_256x64
out_of_rings            no path     no fakeram_256x64
into_logs               91.57       ``u_log.u_mem1.bist_wdata_q[157]$_DFF_P_/QN``  ``u_log.u_mem1.u_ram/wd_in[157]``
out_of_logs             148.49      ``u_log.u_mem1.u_ram/rd_out[9]``               ``u_log.u_mem1.rdata[9]$_DFF_P_/D``
ring_in                 38.05       ``ring_in[7]``                                 ``u_ring.byte_in[7]$_DFF_P_/D``
ring_out                127.90      ``u_ring.ring_out[5]$_DFF_P_/QN``              ``ring_out[5]``
resets                  74.28       ``core_rst_n``                                 ``u_core_reset_sync.stage[1]$_DFF_PN0_/RESETN``
schedule_config         no path     no frame_* or cfg_*
reg_req                 no path     no reg_req_*
reg_rsp                 no path     no reg_rsp_*
records                 no path     no rec_*
mbist_start             68.71       ``mbist_start``                                ``u_mbist.u_start_sync.stage[0]$_DFF_P_/D``
mbist_done              247.11      ``u_mbist.done$_SDFFE_PP0P_/QN``               ``mbist_done``
scan_in                 63.28       ``scan_in[25]``                                ``u_merge.in_record[168]$_DFF_P_/SI``
scan_out                162.25      ``u_regs.rsp_data[19]$_DFF_P_/QN``             ``scan_out[26]``
scan_en                 no path     held at 0 by case analysis
test_mode               no path     held at 1 by case analysis
into_partitions         73.11       ``pipe_rx_data[345]``                          ``u_quad2/pipe_rx_data[57]``
out_of_partitions       59.56       ``u_quad1/rec_data[64]``                       ``u_merge.in_record[149]$_DFF_P_/D``
all_paths               28.98
======================  ==========  =============================================  ===============================================

lpbk_top, func and mbist, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  =============================================  =============================================
Class                   Slack (ps)  Startpoint                                     Endpoint
======================  ==========  =============================================  =============================================
core_registers          9.95        ``u_log.u_mem1.bist_wdata_q[152]$_DFF_P_/QN``  ``u_log.u_mem1.bist_wdata_q[146]$_DFF_P_/SI``
ring_registers          13.77       ``u_ring.response[12]$_DFFE_PP_/QN``           ``u_ring.response[13]$_DFFE_PP_/SI``
core_to_ring            no path     no timed path
ring_to_core            no path     no timed path
core_to_ring_registers  no path     no timed path
ring_to_core_registers  no path     no timed path
pipe_in                 20.45       ``pipe_rx_data[328]``                          ``u_quad2/pipe_rx_data[40]``
pipe_out                84.03       ``u_quad3/pipe_tx_data[32]``                   ``pipe_tx_data[448]``
into_rings              no path     no fakeram_256x64
out_of_rings            no path     no fakeram_256x64
into_logs               14.92       ``u_log.u_mem0.bist_wdata_q[38]$_DFF_P_/QN``   ``u_log.u_mem0.u_ram/wd_in[38]``
out_of_logs             161.15      ``u_log.u_mem1.u_ram/rd_out[9]``               ``u_log.u_mem1.rdata[9]$_DFF_P_/D``
ring_in                 30.30       ``ring_in[7]``                                 ``u_ring.byte_in[7]$_DFF_P_/D``
ring_out                55.66       ``u_ring.ring_out[5]$_DFF_P_/QN``              ``ring_out[5]``
resets                  no path     no timed path
schedule_config         no path     no frame_* or cfg_*
reg_req                 no path     no reg_req_*
reg_rsp                 no path     no reg_rsp_*
records                 no path     no rec_*
mbist_start             no path     no timed path
mbist_done              110.19      ``u_mbist.done$_SDFFE_PP0P_/QN``               ``mbist_done``
scan_in                 19.42       ``scan_in[25]``                                ``u_merge.in_record[168]$_DFF_P_/SI``
scan_out                67.97       ``u_regs.rsp_data[19]$_DFF_P_/QN``             ``scan_out[26]``
scan_en                 no path     held at 0 by case analysis
test_mode               no path     held at 0 by case analysis
into_partitions         20.45       ``pipe_rx_data[328]``                          ``u_quad2/pipe_rx_data[40]``
out_of_partitions       40.27       ``u_quad1/reg_rsp_data[25]``                   ``u_regs.rsp_data[57]$_DFF_P_/D``
all_paths               9.95
======================  ==========  =============================================  =============================================

lpbk_top, shift, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  =============================================  ======================================================
Class                   Slack (ps)  Startpoint                                     Endpoint
======================  ==========  =============================================  ======================================================
core_registers          9.95        ``u_log.u_mem1.bist_wdata_q[152]$_DFF_P_/QN``  ``u_log.u_mem1.bist_wdata_q[146]$_DFF_P_/SI``
ring_registers          no path     no ring_clk
core_to_ring            no path     no ring_clk
ring_to_core            no path     no ring_clk
core_to_ring_registers  no path     no ring_clk
ring_to_core_registers  no path     no ring_clk
pipe_in                 20.28       ``pipe_rx_data[328]``                          ``u_quad2/pipe_rx_data[40]``
pipe_out                84.21       ``u_quad3/pipe_tx_data[32]``                   ``pipe_tx_data[448]``
into_rings              no path     no fakeram_256x64
out_of_rings            no path     no fakeram_256x64
into_logs               14.92       ``u_log.u_mem0.bist_wdata_q[38]$_DFF_P_/QN``   ``u_log.u_mem0.u_ram/wd_in[38]``
out_of_logs             161.15      ``u_log.u_mem1.u_ram/rd_out[9]``               ``u_log.u_mem1.rdata[9]$_DFF_P_/D``
ring_in                 8.83        ``ring_in[7]``                                 ``u_ring.byte_in[7]$_DFF_P_/D``
ring_out                57.07       ``u_ring.ring_out[5]$_DFF_P_/QN``              ``ring_out[5]``
resets                  28.41       ``ring_rst_n``                                 ``u_ring.u_ring_reset_sync.stage[1]$_DFF_PN0_/RESETN``
schedule_config         no path     no frame_* or cfg_*
reg_req                 no path     no reg_req_*
reg_rsp                 no path     no reg_rsp_*
records                 no path     no rec_*
mbist_start             21.34       ``mbist_start``                                ``u_mbist.u_start_sync.stage[0]$_DFF_P_/D``
mbist_done              110.37      ``u_mbist.done$_SDFFE_PP0P_/QN``               ``mbist_done``
scan_in                 20.42       ``scan_in[17]``                                ``u_quad2/scan_in[5]``
scan_out                68.15       ``u_regs.rsp_data[19]$_DFF_P_/QN``             ``scan_out[26]``
scan_en                 no path     held at 1 by case analysis
test_mode               no path     held at 1 by case analysis
into_partitions         20.28       ``pipe_rx_data[328]``                          ``u_quad2/pipe_rx_data[40]``
out_of_partitions       40.27       ``u_quad1/reg_rsp_data[25]``                   ``u_regs.rsp_data[57]$_DFF_P_/D``
all_paths               8.83
======================  ==========  =============================================  ======================================================

lpbk_top, capture, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  =============================================  ======================================================
Class                   Slack (ps)  Startpoint                                     Endpoint
======================  ==========  =============================================  ======================================================
core_registers          9.95        ``u_log.u_mem1.bist_wdata_q[152]$_DFF_P_/QN``  ``u_log.u_mem1.bist_wdata_q[146]$_DFF_P_/SI``
ring_registers          no path     no ring_clk
core_to_ring            no path     no ring_clk
ring_to_core            no path     no ring_clk
core_to_ring_registers  no path     no ring_clk
ring_to_core_registers  no path     no ring_clk
pipe_in                 20.28       ``pipe_rx_data[328]``                          ``u_quad2/pipe_rx_data[40]``
pipe_out                84.21       ``u_quad3/pipe_tx_data[32]``                   ``pipe_tx_data[448]``
into_rings              no path     no fakeram_256x64
out_of_rings            no path     no fakeram_256x64
into_logs               14.92       ``u_log.u_mem0.bist_wdata_q[38]$_DFF_P_/QN``   ``u_log.u_mem0.u_ram/wd_in[38]``
out_of_logs             161.15      ``u_log.u_mem1.u_ram/rd_out[9]``               ``u_log.u_mem1.rdata[9]$_DFF_P_/D``
ring_in                 8.83        ``ring_in[7]``                                 ``u_ring.byte_in[7]$_DFF_P_/D``
ring_out                57.07       ``u_ring.ring_out[5]$_DFF_P_/QN``              ``ring_out[5]``
resets                  28.41       ``ring_rst_n``                                 ``u_ring.u_ring_reset_sync.stage[1]$_DFF_PN0_/RESETN``
schedule_config         no path     no frame_* or cfg_*
reg_req                 no path     no reg_req_*
reg_rsp                 no path     no reg_rsp_*
records                 no path     no rec_*
mbist_start             21.34       ``mbist_start``                                ``u_mbist.u_start_sync.stage[0]$_DFF_P_/D``
mbist_done              110.37      ``u_mbist.done$_SDFFE_PP0P_/QN``               ``mbist_done``
scan_in                 19.25       ``scan_in[25]``                                ``u_merge.in_record[168]$_DFF_P_/SI``
scan_out                68.15       ``u_regs.rsp_data[19]$_DFF_P_/QN``             ``scan_out[26]``
scan_en                 no path     held at 0 by case analysis
test_mode               no path     held at 1 by case analysis
into_partitions         20.28       ``pipe_rx_data[328]``                          ``u_quad2/pipe_rx_data[40]``
out_of_partitions       40.27       ``u_quad1/reg_rsp_data[25]``                   ``u_regs.rsp_data[57]$_DFF_P_/D``
all_paths               8.83
======================  ==========  =============================================  ======================================================

On release 1.0 (run 025)
------------------------

The partition's PIPE input budget moved to 460 ps and the top was re-stitched, and no top
chain now ends in the ring domain. In run 025 the top's worst func setup path at SS is a
register-to-register path in the log, 152.16 ps, which equals sign-off's figure. The table is
written by ``make timing-classes`` (``scripts/timing_classes_tables.py``) and copied here; the
other levels, modes and checks are in ``build/checks/timing_classes/levels.rst`` of that run,
and every one of them equalled sign-off's figure within 1 ps.

lpbk_top, func and mbist, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ==========  ==============================================  ===========================================
Class                   Slack (ps)  Startpoint                                      Endpoint
======================  ==========  ==============================================  ===========================================
core_registers          152.16      ``u_log.split_rest[4]$_DFFE_PP_/QN``            ``u_log.read_row[9]$_DFFE_PP_/D``
ring_registers          9083.36     ``u_ring.packet_write$_DFFE_PP_/QN``            ``u_ring.req_addr[11]$_DFFE_PP_/D``
core_to_ring            745.10      ``u_ring.core_response[2]$_DFFE_PP_/QN``        ``u_ring.response[10]$_DFFE_PP_/D``
ring_to_core            758.32      ``u_ring.req_write$_DFFE_PP_/QN``               ``u_ring.bus_write$_DFFE_PP_/D``
core_to_ring_registers  745.10      ``u_ring.core_response[2]$_DFFE_PP_/QN``        ``u_ring.response[10]$_DFFE_PP_/D``
ring_to_core_registers  758.32      ``u_ring.req_write$_DFFE_PP_/QN``               ``u_ring.bus_write$_DFFE_PP_/D``
pipe_in                 281.07      ``pipe_rx_data[11]``                            ``u_quad0/pipe_rx_data[11]``
pipe_out                209.78      ``u_quad1/pipe_tx_data[32]``                    ``pipe_tx_data[160]``
into_rings              no path     no fakeram_256x64
out_of_rings            no path     no fakeram_256x64
into_logs               201.38      ``u_mbist.mbist_run$_SDFFE_PP0P_/QN``           ``u_log.u_mem2.u_ram/wd_in[110]``
out_of_logs             676.33      ``u_log.u_mem0.u_ram/rd_out[200]``              ``u_log.u_mem0.rdata[200]$_DFF_P_/D``
ring_in                 5234.57     ``ring_in[0]``                                  ``u_ring.byte_in[0]$_DFF_P_/D``
ring_out                5299.12     ``u_ring.ring_out[1]$_DFF_P_/QN``               ``ring_out[1]``
resets                  678.65      ``core_rst_n``                                  ``core_rst$_DFF_PP1_/SETN``
schedule_config         no path     no frame_* or cfg_*
reg_req                 no path     no reg_req_*
reg_rsp                 no path     no reg_rsp_*
records                 no path     no rec_*
mbist_start             804.81      ``mbist_start``                                 ``u_mbist.u_start_sync.stage[0]$_DFF_P_/D``
mbist_done              351.18      ``u_mbist.done$_SDFFE_PP0P_/QN``                ``mbist_done``
scan_in                 191.89      ``scan_in[4]``                                  ``u_quad0/scan_in[4]``
scan_out                223.97      ``u_quad3/scan_out[5]``                         ``scan_out[23]``
scan_en                 no path     held at 0 by case analysis
test_mode               no path     held at 0 by case analysis
into_partitions         183.96      ``u_frame.frame_word_index[16]$_SDFF_PP0_/QN``  ``u_quad0/frame_word_index[16]``
out_of_partitions       209.78      ``u_quad1/pipe_tx_data[32]``                    ``pipe_tx_data[160]``
all_paths               152.16
======================  ==========  ==============================================  ===========================================
