Flat timing by class across the partition's edge
================================================

The flat design of run 018 was timed class by class with ``make flat-timing-classes`` on
commit ``aad51ca``: both routed netlists linked at the top, the top's sign-off extraction and
the partition's read once for each copy under its instance path, one mode and corner a
session, setup at SS and hold at FF in all four modes. Each class holds the paths through
one group of the partition's pins, and the tables set its worst flat path beside the same
class timed at the top alone (through the partition's pins, on its Liberty views) and at the
partition alone (from or to its ports, on its budgets), both from run 022. The session ran in
OpenSTA, which keeps the partitions' pins for ``-through`` (Tools, section Project checks and
views). ``make flat-timing-classes`` writes the tables again into
``build/checks/timing_classes/flat.rst``, from the summaries of both targets, and the tables
below are copied from it.

Every class meets timing in every mode. The least flat slack at the partition's edge is
156.81 ps of setup at SS (``schedule_config`` in func and mbist) and 27.29 ps of hold at FF
(``scan_in`` in shift and capture). The flat design's own worst paths, 28.22 ps of setup in
func at SS and 7.31 ps of hold at FF, lie away from the edge.

Results
-------

func and mbist, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =========  ===============  ===================================================  =============================================================
Class            Flat (ps)  Top alone  Partition alone  Flat startpoint                                      Flat endpoint
===============  =========  =========  ===============  ===================================================  =============================================================
pipe_rx          292.19     291.98     356.95           ``pipe_rx_data[3]``                                  ``u_quad0/u_lane0.u_rx.pin_data[3]$_DFF_P_/D``
pipe_tx          284.59     278.08     290.93           ``u_quad1/u_lane2.u_tx.pipe_tx_data[4]$_DFF_P_/QN``  ``pipe_tx_data[196]``
records          248.77     246.50     157.18           ``u_quad0/u_merge.rec_age[1]$_SDFF_PP0_/QN``         ``u_merge.in_young[0]$_SDFF_PP0_/D``
reg_req          222.18     220.63     163.97           ``u_regs.quad_req_addr[3]$_DFFE_PP_/QN``             ``u_quad0/req_addr[3]$_SDFF_PP0_/D``
reg_rsp          380.38     375.06     150.77           ``u_quad0/u_regs.rsp_data[30]$_SDFF_PP0_/QN``        ``u_regs.rsp_data[30]$_DFF_P_/D``
schedule_config  156.81     156.44     50.23            ``u_frame.frame_word_index[21]$_SDFF_PP0_/QN``       ``u_quad0/word_index[21]$_SDFF_PP0_/D``
mbist_run        315.58     311.93     198.34           ``u_mbist.mbist_run$_SDFFE_PP0P_/QN``                ``u_quad0/mbist_active$_SDFF_PP0_/D``
mbist_done       426.28     421.03     154.69           ``u_quad0/mbist_done$_SDFF_PP0_/QN``                 ``u_mbist.quad_done_q[0]$_SDFF_PP0_/D``
scan_in          173.42     172.99     174.11           ``scan_in[2]``                                       ``u_quad0/u_lane3.u_sig.g_entry[5].signature[14]$_DFF_P_/SI``
scan_out         237.73     233.38     162.20           ``u_quad3/u_lane3.u_rx.word[28]$_DFF_P_/QN``         ``scan_out[19]``
===============  =========  =========  ===============  ===================================================  =============================================================

shift and capture, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =========  ===============  ===================================================  =============================================================
Class            Flat (ps)  Top alone  Partition alone  Flat startpoint                                      Flat endpoint
===============  =========  =========  ===============  ===================================================  =============================================================
pipe_rx          4642.51    4641.33    4546.95          ``pipe_rx_data[3]``                                  ``u_quad0/u_lane0.u_rx.pin_data[3]$_DFF_P_/D``
pipe_tx          4634.27    4628.73    4480.93          ``u_quad1/u_lane2.u_tx.pipe_tx_data[4]$_DFF_P_/QN``  ``pipe_tx_data[196]``
records          9248.77    9246.50    4557.18          ``u_quad0/u_merge.rec_age[1]$_SDFF_PP0_/QN``         ``u_merge.in_young[0]$_SDFF_PP0_/D``
reg_req          9222.18    9220.63    4563.97          ``u_regs.quad_req_addr[3]$_DFFE_PP_/QN``             ``u_quad0/req_addr[3]$_SDFF_PP0_/D``
reg_rsp          9380.38    9375.06    4550.77          ``u_quad0/u_regs.rsp_data[30]$_SDFF_PP0_/QN``        ``u_regs.rsp_data[30]$_DFF_P_/D``
schedule_config  9156.81    9156.44    4450.23          ``u_frame.frame_word_index[21]$_SDFF_PP0_/QN``       ``u_quad0/word_index[21]$_SDFF_PP0_/D``
mbist_run        9315.58    9311.93    4598.34          ``u_mbist.mbist_run$_SDFFE_PP0P_/QN``                ``u_quad0/mbist_active$_SDFF_PP0_/D``
mbist_done       9426.28    9421.03    4554.69          ``u_quad0/mbist_done$_SDFF_PP0_/QN``                 ``u_mbist.quad_done_q[0]$_SDFF_PP0_/D``
scan_in          4523.74    4522.35    4574.11          ``scan_in[2]``                                       ``u_quad0/u_lane3.u_sig.g_entry[5].signature[14]$_DFF_P_/SI``
scan_out         4587.42    4584.03    4562.20          ``u_quad3/u_lane3.u_rx.word[28]$_DFF_P_/QN``         ``scan_out[19]``
===============  =========  =========  ===============  ===================================================  =============================================================

func and mbist, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =========  ===============  ==============================================================  ==============================================
Class            Flat (ps)  Top alone  Partition alone  Flat startpoint                                                 Flat endpoint
===============  =========  =========  ===============  ==============================================================  ==============================================
pipe_rx          28.24      20.45      12.40            ``pipe_rx_data[327]``                                           ``u_quad2/u_lane1.u_rx.pin_data[7]$_DFF_P_/D``
pipe_tx          74.65      84.03      48.63            ``u_quad3/u_lane0.u_tx.pipe_tx_data[29]$_DFF_P_/QN``            ``pipe_tx_data[509]``
records          42.62      42.42      38.66            ``u_quad1/u_merge.rec_payload[60]$_SDFF_PP0_/QN``               ``u_merge.in_record[149]$_DFF_P_/D``
reg_req          77.26      77.97      12.30            ``u_regs.quad_req_valid[2]$_SDFF_PP0_/QN``                      ``u_quad2/req_valid$_SDFF_PP0_/D``
reg_rsp          39.80      40.27      39.16            ``u_quad1/u_regs.rsp_data[25]$_SDFF_PP0_/QN``                   ``u_regs.rsp_data[57]$_DFF_P_/D``
schedule_config  44.20      44.60      13.94            ``u_regs.lane_seed[257]$_SDFFE_PP0P_/QN``                       ``u_quad2/seed[102]$_SDFF_PP0_/D``
mbist_run        126.48     127.74     15.18            ``u_mbist.mbist_run$_SDFFE_PP0P_/QN``                           ``u_quad2/mbist_active$_SDFF_PP0_/D``
mbist_done       81.91      83.63      79.73            ``u_quad2/mbist_done$_SDFF_PP0_/QN``                            ``u_mbist.quad_done_q[2]$_SDFF_PP0_/D``
scan_in          28.11      20.60      12.47            ``scan_in[17]``                                                 ``u_quad2/req_valid$_SDFF_PP0_/SI``
scan_out         92.04      100.46     45.02            ``u_quad1/u_lane3.u_sig.g_entry[23].signature[27]$_DFF_P_/QN``  ``scan_out[9]``
===============  =========  =========  ===============  ==============================================================  ==============================================

shift and capture, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =========  ===============  ==============================================================  ==============================================
Class            Flat (ps)  Top alone  Partition alone  Flat startpoint                                                 Flat endpoint
===============  =========  =========  ===============  ==============================================================  ==============================================
pipe_rx          27.41      20.28      12.40            ``pipe_rx_data[327]``                                           ``u_quad2/u_lane1.u_rx.pin_data[7]$_DFF_P_/D``
pipe_tx          75.47      84.21      48.63            ``u_quad3/u_lane0.u_tx.pipe_tx_data[29]$_DFF_P_/QN``            ``pipe_tx_data[509]``
records          42.62      42.42      38.66            ``u_quad1/u_merge.rec_payload[60]$_SDFF_PP0_/QN``               ``u_merge.in_record[149]$_DFF_P_/D``
reg_req          77.26      77.97      12.30            ``u_regs.quad_req_valid[2]$_SDFF_PP0_/QN``                      ``u_quad2/req_valid$_SDFF_PP0_/D``
reg_rsp          39.80      40.27      39.16            ``u_quad1/u_regs.rsp_data[25]$_SDFF_PP0_/QN``                   ``u_regs.rsp_data[57]$_DFF_P_/D``
schedule_config  44.20      44.60      13.94            ``u_regs.lane_seed[257]$_SDFFE_PP0P_/QN``                       ``u_quad2/seed[102]$_SDFF_PP0_/D``
mbist_run        126.48     127.74     15.18            ``u_mbist.mbist_run$_SDFFE_PP0P_/QN``                           ``u_quad2/mbist_active$_SDFF_PP0_/D``
mbist_done       81.91      83.63      79.73            ``u_quad2/mbist_done$_SDFF_PP0_/QN``                            ``u_mbist.quad_done_q[2]$_SDFF_PP0_/D``
scan_in          27.29      20.42      12.47            ``scan_in[17]``                                                 ``u_quad2/req_valid$_SDFF_PP0_/SI``
scan_out         92.86      100.63     45.02            ``u_quad1/u_lane3.u_sig.g_entry[23].signature[27]$_DFF_P_/QN``  ``scan_out[9]``
===============  =========  =========  ===============  ==============================================================  ==============================================

At SS the top alone reads 0.2 to 6.5 ps less setup slack than flat in every class, so the
partition's views are slightly pessimistic there. In func and mbist, between registers of both
levels (``records``, ``reg_req``, ``reg_rsp``, ``schedule_config``, ``mbist_run``,
``mbist_done``) the partition alone reads 58.2 to 271.6 ps less than flat, because its budgets
assume 600 ps outside it, and 75.53 ps less at ``scan_out``. At the PIPE pins and ``scan_in``
it reads more than flat: 64.76 ps at the PIPE inputs, 6.34 ps at the outputs and 0.69 ps at
``scan_in``. Its PIPE input budget of 390 ps allows about 40 ps for the top's port buffer and
the wire across the south strip, and the flat path spends 69.6 ps in ``input7724`` and
``hold18457`` alone. The top alone, which times the real port path, agrees with flat to 0.21
ps there.

In hold at FF the classes between registers of both levels agree with the top alone to 1.72
ps (``mbist_done``), flat being the lower in all but ``records``. At the ports (``pipe_rx``,
``pipe_tx``, ``scan_in``, ``scan_out``) flat differs by 6.9 to 9.4 ps, higher on inputs and
lower on outputs. The constraints count the port budgets from the register nearest the mean
clock arrival of the design being timed. At FF that register is clocked at 232.33 ps flat and
at 224.17 ps at the top alone, so 8.16 ps move from output hold to input hold. The partition
alone, with minimum delays of 0 at its own pins, reads 0.6 to 111.3 ps less than flat in
every class.

Excerpts
--------

The worst flat path of each class in func, setup at SS (delay and arrival in ps)::

  pipe_rx:
    Startpoint: pipe_rx_data[3]
    Endpoint: u_quad0/u_lane0.u_rx.pin_data[3]$_DFF_P_
        1.03   432.35   ^ u_quad3/u_lane3.u_cmp.cnt_errored[25]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      350.00   782.35   v input external delay
              1009.12   data arrival time
        1.83  1352.05   ^ u_quad0/u_lane0.u_rx.pin_data[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -20.75  1301.30   library setup time
               292.19   slack (MET)

  pipe_tx:
    Startpoint: u_quad1/u_lane2.u_tx.pipe_tx_data[4]$_DFF_P_
    Endpoint: pipe_tx_data[196]
        1.18   439.38   ^ u_quad1/u_lane2.u_tx.pipe_tx_data[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
               767.76   data arrival time
        1.03  1432.35   ^ u_quad3/u_lane3.u_cmp.cnt_errored[25]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     -350.00  1052.35   output external delay
               284.59   slack (MET)

  records:
    Startpoint: u_quad0/u_merge.rec_age[1]$_SDFF_PP0_
    Endpoint: u_merge.in_young[0]$_SDFF_PP0_
        1.66   410.60   ^ u_quad0/u_merge.rec_age[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
              1059.61   data arrival time
        0.87  1369.28   ^ u_merge.in_young[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      -30.91  1308.38   library setup time
               248.77   slack (MET)

  reg_req:
    Startpoint: u_regs.quad_req_addr[3]$_DFFE_PP_
    Endpoint: u_quad0/req_addr[3]$_SDFF_PP0_
        0.97   434.35   ^ u_regs.quad_req_addr[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
              1077.19   data arrival time
        1.06  1360.29   ^ u_quad0/req_addr[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      -30.92  1299.37   library setup time
               222.18   slack (MET)

  reg_rsp:
    Startpoint: u_quad0/u_regs.rsp_data[30]$_SDFF_PP0_
    Endpoint: u_regs.rsp_data[30]$_DFF_P_
        2.18   419.31   ^ u_quad0/u_regs.rsp_data[30]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
               913.89   data arrival time
        1.03  1369.44   ^ u_regs.rsp_data[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -45.17  1294.27   library setup time
               380.38   slack (MET)

  schedule_config:
    Startpoint: u_frame.frame_word_index[21]$_SDFF_PP0_
    Endpoint: u_quad0/word_index[21]$_SDFF_PP0_
        0.88   431.80   ^ u_frame.frame_word_index[21]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
              1134.84   data arrival time
        0.45  1352.56   ^ u_quad0/word_index[21]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      -30.91  1291.65   library setup time
               156.81   slack (MET)

  mbist_run:
    Startpoint: u_mbist.mbist_run$_SDFFE_PP0P_
    Endpoint: u_quad0/mbist_active$_SDFF_PP0_
        0.68   431.49   ^ u_mbist.mbist_run$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
               984.24   data arrival time
        2.47  1360.07   ^ u_quad0/mbist_active$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
      -30.25  1299.82   library setup time
               315.58   slack (MET)

  mbist_done:
    Startpoint: u_quad0/mbist_done$_SDFF_PP0_
    Endpoint: u_mbist.quad_done_q[0]$_SDFF_PP0_
        2.35   415.99   ^ u_quad0/mbist_done$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
               884.14   data arrival time
        1.24  1371.86   ^ u_mbist.quad_done_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      -31.44  1310.42   library setup time
               426.28   slack (MET)

  scan_in:
    Startpoint: scan_in[2]
    Endpoint: u_quad0/u_lane3.u_sig.g_entry[5].signature[14]$_DFF_P_
        1.03   432.35   ^ u_quad3/u_lane3.u_cmp.cnt_errored[25]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      350.00   782.35   ^ input external delay
              1127.15   data arrival time
        1.60  1355.07   ^ u_quad0/u_lane3.u_sig.g_entry[5].signature[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -24.50  1300.57   library setup time
               173.42   slack (MET)

  scan_out:
    Startpoint: u_quad3/u_lane3.u_rx.word[28]$_DFF_P_
    Endpoint: scan_out[19]
        0.92   428.09   ^ u_quad3/u_lane3.u_rx.word[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
               814.62   data arrival time
        1.03  1432.35   ^ u_quad3/u_lane3.u_cmp.cnt_errored[25]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     -350.00  1052.35   output external delay
               237.74   slack (MET)

The worst flat path of each class in func, hold at FF::

  pipe_rx:
    Startpoint: pipe_rx_data[327]
    Endpoint: u_quad2/u_lane1.u_rx.pin_data[7]$_DFF_P_
        1.40   232.33   ^ u_quad2/u_lane1.u_sig.g_entry[3].signature[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.00   232.33   v input external delay
               310.54   data arrival time
        0.49   273.13   ^ u_quad2/u_lane1.u_rx.pin_data[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        1.17   282.30   library hold time
                28.24   slack (MET)

  pipe_tx:
    Startpoint: u_quad3/u_lane0.u_tx.pipe_tx_data[29]$_DFF_P_
    Endpoint: pipe_tx_data[509]
        1.29   236.33   ^ u_quad3/u_lane0.u_tx.pipe_tx_data[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
               314.98   data arrival time
        1.40   232.33   ^ u_quad2/u_lane1.u_sig.g_entry[3].signature[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.00   240.33   output external delay
                74.65   slack (MET)

  records:
    Startpoint: u_quad1/u_merge.rec_payload[60]$_SDFF_PP0_
    Endpoint: u_merge.in_record[149]$_DFF_P_
        0.53   234.65   ^ u_quad1/u_merge.rec_payload[60]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
               306.57   data arrival time
        0.83   255.97   ^ u_merge.in_record[149]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       -0.02   263.95   library hold time
                42.62   slack (MET)

  reg_req:
    Startpoint: u_regs.quad_req_valid[2]$_SDFF_PP0_
    Endpoint: u_quad2/req_valid$_SDFF_PP0_
        1.09   222.16   ^ u_regs.quad_req_valid[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
               358.74   data arrival time
        1.60   267.84   ^ u_quad2/req_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
        5.64   281.47   library hold time
                77.26   slack (MET)

  reg_rsp:
    Startpoint: u_quad1/u_regs.rsp_data[25]$_SDFF_PP0_
    Endpoint: u_regs.rsp_data[57]$_DFF_P_
        1.19   235.42   ^ u_quad1/u_regs.rsp_data[25]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
               306.23   data arrival time
        2.12   256.31   ^ u_regs.rsp_data[57]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2.12   266.43   library hold time
                39.80   slack (MET)

  schedule_config:
    Startpoint: u_regs.lane_seed[257]$_SDFFE_PP0P_
    Endpoint: u_quad2/seed[102]$_SDFF_PP0_
        0.55   222.78   ^ u_regs.lane_seed[257]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
               331.08   data arrival time
        1.54   271.14   ^ u_quad2/seed[102]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
        7.75   286.89   library hold time
                44.20   slack (MET)

  mbist_run:
    Startpoint: u_mbist.mbist_run$_SDFFE_PP0P_
    Endpoint: u_quad2/mbist_active$_SDFF_PP0_
        0.57   223.15   ^ u_mbist.mbist_run$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
               407.48   data arrival time
        3.52   272.64   ^ u_quad2/mbist_active$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
        0.35   281.00   library hold time
               126.48   slack (MET)

  mbist_done:
    Startpoint: u_quad2/mbist_done$_SDFF_PP0_
    Endpoint: u_mbist.quad_done_q[2]$_SDFF_PP0_
        1.95   237.36   ^ u_quad2/mbist_done$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
               354.51   data arrival time
        1.18   256.94   ^ u_mbist.quad_done_q[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
        7.67   272.60   library hold time
                81.91   slack (MET)

  scan_in:
    Startpoint: scan_in[17]
    Endpoint: u_quad2/req_valid$_SDFF_PP0_
        1.40   232.33   ^ u_quad2/u_lane1.u_sig.g_entry[3].signature[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.00   232.33   v input external delay
               312.36   data arrival time
        1.60   267.84   ^ u_quad2/req_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
        8.42   284.25   library hold time
                28.11   slack (MET)

  scan_out:
    Startpoint: u_quad1/u_lane3.u_sig.g_entry[23].signature[27]$_DFF_P_
    Endpoint: scan_out[9]
        2.85   231.21   ^ u_quad1/u_lane3.u_sig.g_entry[23].signature[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
               332.37   data arrival time
        1.40   232.33   ^ u_quad2/u_lane1.u_sig.g_entry[3].signature[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.00   240.33   output external delay
                92.04   slack (MET)

Not checked
-----------

The typical corner, setup at FF and hold at SS were not tabulated, though the SS runs report
hold too. The flat session reads no layout views, so ``at_mean_arrival`` does not leave
the macros out of the mean clock arrival that the port budgets count from, as it does in
sign-off. The top's constraints cannot name the partition's ring macros, so their
typical-only derate is added by the script, as the flat timing check adds it. The classes
cover the partition's pin groups named in the tables; ``test_mode`` and ``scan_en`` are held
by case analysis in every mode and have no class. The project's flat timing check runs in the
router's timer and differs from this run by up to 12.1 ps (Tools, section Project checks and
views).

On release 1.0 (run 025)
------------------------

With the partition's PIPE input budget at 460 ps, the partition alone now reads its RX paths
20 ps below the flat figure (267.70 against 287.96 ps at SS), where it read 65 ps above it
before. The least flat slack at the partition's edge stays positive in every mode. The tables
are written by ``make flat-timing-classes`` (``scripts/timing_classes_tables.py``) in run 025
and copied here.

func and mbist, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =========  ===============  ===================================================  ===============================================
Class            Flat (ps)  Top alone  Partition alone  Flat startpoint                                      Flat endpoint
===============  =========  =========  ===============  ===================================================  ===============================================
pipe_rx          287.96     281.07     267.70           ``pipe_rx_data[11]``                                 ``u_quad0/u_lane0.u_rx.pin_data[11]$_DFF_P_/D``
pipe_tx          208.22     209.78     210.67           ``u_quad1/u_lane1.u_tx.pipe_tx_data[0]$_DFF_P_/QN``  ``pipe_tx_data[160]``
records          275.38     273.21     182.74           ``u_quad3/u_merge.rec_age[2]$_SDFF_PP0_/QN``         ``u_merge.in_young[3]$_SDFF_PP0_/D``
reg_req          210.18     209.63     187.13           ``u_regs.quad_req_addr[5]$_DFFE_PP_/QN``             ``u_quad0/req_addr[5]$_SDFF_PP0_/D``
reg_rsp          376.94     371.92     162.44           ``u_quad0/u_regs.rsp_data[1]$_SDFF_PP0_/QN``         ``u_regs.rsp_data[1]$_DFF_P_/D``
schedule_config  182.77     183.96     92.93            ``u_frame.frame_word_index[16]$_SDFF_PP0_/QN``       ``u_quad0/word_index[16]$_SDFF_PP0_/D``
mbist_run        250.15     248.50     213.13           ``u_mbist.mbist_run$_SDFFE_PP0P_/QN``                ``u_quad0/mbist_active$_SDFF_PP0_/D``
mbist_done       408.53     403.80     176.66           ``u_quad3/mbist_done$_SDFF_PP0_/QN``                 ``u_mbist.quad_done_q[3]$_SDFF_PP0_/D``
scan_in          198.62     191.89     162.71           ``scan_in[4]``                                       ``u_quad0/burst_threshold[17]$_SDFF_PP0_/SI``
scan_out         219.52     223.97     178.13           ``u_quad3/burst_window[35]$_SDFF_PP0_/QN``           ``scan_out[23]``
===============  =========  =========  ===============  ===================================================  ===============================================

shift and capture, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =========  ===============  ===================================================  ===============================================
Class            Flat (ps)  Top alone  Partition alone  Flat startpoint                                      Flat endpoint
===============  =========  =========  ===============  ===================================================  ===============================================
pipe_rx          4636.85    4630.69    4527.70          ``pipe_rx_data[11]``                                 ``u_quad0/u_lane0.u_rx.pin_data[11]$_DFF_P_/D``
pipe_tx          4559.33    4560.16    4400.67          ``u_quad1/u_lane1.u_tx.pipe_tx_data[0]$_DFF_P_/QN``  ``pipe_tx_data[160]``
records          9275.38    9273.21    4582.74          ``u_quad3/u_merge.rec_age[2]$_SDFF_PP0_/QN``         ``u_merge.in_young[3]$_SDFF_PP0_/D``
reg_req          9210.18    9209.63    4587.12          ``u_regs.quad_req_addr[5]$_DFFE_PP_/QN``             ``u_quad0/req_addr[5]$_SDFF_PP0_/D``
reg_rsp          9376.94    9371.92    4562.44          ``u_quad0/u_regs.rsp_data[1]$_SDFF_PP0_/QN``         ``u_regs.rsp_data[1]$_DFF_P_/D``
schedule_config  9182.77    9183.96    4492.93          ``u_frame.frame_word_index[16]$_SDFF_PP0_/QN``       ``u_quad0/word_index[16]$_SDFF_PP0_/D``
mbist_run        9250.15    9248.50    4613.13          ``u_mbist.mbist_run$_SDFFE_PP0P_/QN``                ``u_quad0/mbist_active$_SDFF_PP0_/D``
mbist_done       9408.53    9403.80    4576.66          ``u_quad3/mbist_done$_SDFF_PP0_/QN``                 ``u_mbist.quad_done_q[3]$_SDFF_PP0_/D``
scan_in          4547.51    4541.50    4562.71          ``scan_in[4]``                                       ``u_quad0/burst_threshold[17]$_SDFF_PP0_/SI``
scan_out         4570.63    4574.36    4578.13          ``u_quad3/burst_window[35]$_SDFF_PP0_/QN``           ``scan_out[23]``
===============  =========  =========  ===============  ===================================================  ===============================================

func and mbist, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =========  ===============  ====================================================  ===============================================
Class            Flat (ps)  Top alone  Partition alone  Flat startpoint                                       Flat endpoint
===============  =========  =========  ===============  ====================================================  ===============================================
pipe_rx          22.88      22.46      11.31            ``pipe_rx_data[345]``                                 ``u_quad2/u_lane1.u_rx.pin_data[25]$_DFF_P_/D``
pipe_tx          81.86      84.38      51.87            ``u_quad0/u_lane0.u_tx.pipe_tx_data[25]$_DFF_P_/QN``  ``pipe_tx_data[25]``
records          44.01      45.22      49.96            ``u_quad1/u_merge.rec_payload[63]$_SDFF_PP0_/QN``     ``u_merge.in_record[152]$_DFF_P_/D``
reg_req          80.85      80.17      14.37            ``u_regs.quad_req_valid[2]$_SDFF_PP0_/QN``            ``u_quad2/req_valid$_SDFF_PP0_/D``
reg_rsp          61.45      63.46      49.94            ``u_quad1/u_regs.rsp_data[13]$_SDFF_PP0_/QN``         ``u_regs.rsp_data[45]$_DFF_P_/D``
schedule_config  42.72      43.06      13.20            ``u_regs.lane_seed[310]$_SDFFE_PP1P_/QN``             ``u_quad2/seed[31]$_SDFF_PP0_/D``
mbist_run        146.47     146.95     15.33            ``u_mbist.mbist_run$_SDFFE_PP0P_/QN``                 ``u_quad2/mbist_active$_SDFF_PP0_/D``
mbist_done       60.64      62.57      71.36            ``u_quad2/mbist_done$_SDFF_PP0_/QN``                  ``u_mbist.quad_done_q[2]$_SDFF_PP0_/D``
scan_in          32.77      32.08      10.32            ``scan_in[11]``                                       ``u_quad1/burst_window[13]$_SDFF_PP0_/SI``
scan_out         84.32      85.44      53.38            ``u_quad2/burst_window[58]$_SDFF_PP0_/QN``            ``scan_out[16]``
===============  =========  =========  ===============  ====================================================  ===============================================

shift and capture, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =========  ===============  ====================================================  ===============================================
Class            Flat (ps)  Top alone  Partition alone  Flat startpoint                                       Flat endpoint
===============  =========  =========  ===============  ====================================================  ===============================================
pipe_rx          22.76      22.44      11.31            ``pipe_rx_data[345]``                                 ``u_quad2/u_lane1.u_rx.pin_data[25]$_DFF_P_/D``
pipe_tx          81.98      84.39      51.87            ``u_quad0/u_lane0.u_tx.pipe_tx_data[25]$_DFF_P_/QN``  ``pipe_tx_data[25]``
records          44.01      45.22      49.96            ``u_quad1/u_merge.rec_payload[63]$_SDFF_PP0_/QN``     ``u_merge.in_record[152]$_DFF_P_/D``
reg_req          80.85      80.17      14.37            ``u_regs.quad_req_valid[2]$_SDFF_PP0_/QN``            ``u_quad2/req_valid$_SDFF_PP0_/D``
reg_rsp          61.45      63.46      49.94            ``u_quad1/u_regs.rsp_data[13]$_SDFF_PP0_/QN``         ``u_regs.rsp_data[45]$_DFF_P_/D``
schedule_config  42.72      43.06      13.20            ``u_regs.lane_seed[310]$_SDFFE_PP1P_/QN``             ``u_quad2/seed[31]$_SDFF_PP0_/D``
mbist_run        146.47     146.95     15.33            ``u_mbist.mbist_run$_SDFFE_PP0P_/QN``                 ``u_quad2/mbist_active$_SDFF_PP0_/D``
mbist_done       60.64      62.57      71.36            ``u_quad2/mbist_done$_SDFF_PP0_/QN``                  ``u_mbist.quad_done_q[2]$_SDFF_PP0_/D``
scan_in          32.65      32.06      10.32            ``scan_in[11]``                                       ``u_quad1/burst_window[13]$_SDFF_PP0_/SI``
scan_out         84.44      85.46      53.38            ``u_quad2/burst_window[58]$_SDFF_PP0_/QN``            ``scan_out[16]``
===============  =========  =========  ===============  ====================================================  ===============================================

