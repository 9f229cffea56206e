Clean-checkout make signoff and the release bars (release 1.4)
==============================================================

``make signoff`` ran once from a fresh clone of commit ``fd8be00`` with an empty ``build/``, in
111 minutes. It rebuilt the released partition and top, ECO 1 on the top, and the 1.1 GHz
grade's partition and top from synthesis to GDS, ran the sign-off command with ``--record`` on all
five levels, built the hand-off views of both grades, and ran the project's own checks on the
released levels, the ECO top and the grade. Independent steps ran side by side in four phases:
builds (two sequences), the partitions' sign-off, the tops' sign-off beside the checks that read
no sign-off run, and the hand-off views beside the checks that read sign-off runs. The run began
beside the last phase of run 035, and CI (``.ci/run`` on ``748a6c8``, 25 of 25 steps in 17.5
minutes) ran beside its third phase, so its wall time is longer than the run alone would take.
The release bars of both grade levels ran in the same clone with their own output folders, as
soon as the grade's top was signed off::

  SIGNOFF PASS lpbk_quad_g11: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS lpbk_top_g11: 30 passed; not applicable: lock, antenna, rebuilt, faults

Steps
-----

::

  PASS  eco1-src (0 s)
  PASS  g11-quad-build (117 s)
  PASS  quad-build (129 s)
  PASS  top-build (269 s)
  PASS  g11-top-build (300 s)
  PASS  eco1-build (47 s)
  PASS  check_inputs (4 s)
  PASS  base_unchanged (0 s)
  PASS  released_layouts (0 s)
  PASS  g11-quad-signoff (1440 s)
  PASS  quad-signoff (1546 s)
  PASS  scan_shift_quad (5 s)
  PASS  g11_scan_shift (16 s)
  PASS  scan_shift_top (12 s)
  PASS  scan_chains_quad (3 s)
  PASS  g11_scan_chains (7 s)
  PASS  scan_chains_top (4 s)
  PASS  g11_reset_x (5 s)
  PASS  spare_clusters (5 s)
  PASS  reset_x (0 s)
  PASS  slvt (2 s)
  PASS  floorplan (2 s)
  PASS  memory_paths (13 s)
  PASS  record_latency (2 s)
  PASS  g11_mbist_results (53 s)
  PASS  g11_record_latency (3 s)
  PASS  g11_slvt (4 s)
  PASS  g11_floorplan (4 s)
  PASS  mbist_results (51 s)
  PASS  g11_memory_paths (10 s)
  PASS  eco1_scan_shift_top (12 s)
  PASS  eco1_scan_chains_top (5 s)
  PASS  eco1_reset_x (6 s)
  PASS  eco1_mbist_results (49 s)
  PASS  eco1_record_latency (3 s)
  PASS  eco1_slvt (5 s)
  PASS  g11_equiv (116 s)
  PASS  g11_bad_cases (4 s)
  PASS  eco1_equiv (85 s)
  PASS  eco1_memory_paths (6 s)
  PASS  top-signoff (2640 s)
  PASS  eco1-signoff (2690 s)
  PASS  g11-top-signoff (2807 s)
  PASS  flat_timing (221 s)
  PASS  ir_sum (5 s)
  PASS  hold_margin (1 s)
  PASS  g11_flat_timing (233 s)
  PASS  g11_ir_sum (4 s)
  PASS  g11_hold_margin (0 s)
  PASS  eco1_flat_timing (219 s)
  PASS  eco1_ir_sum (5 s)
  PASS  eco1_hold_margin (0 s)
  PASS  timing_classes (462 s)
  PASS  g11_timing_classes (477 s)
  PASS  eco1_bad_cases (55 s)
  PASS  eco1_timing_classes (380 s)
  PASS  flat_timing_classes (791 s)
  PASS  g11_flat_timing_classes (806 s)
  PASS  handoff (1368 s)
  PASS  g11_handoff (1419 s)
  PASS  eco1_flat_timing_classes (677 s)
  PASS  handoff_sdc (456 s)
  PASS  g11_handoff_sdc (465 s)
  make signoff: 111 min
  signoff: 0 listed misses
  signoff: 63 passed, 0 failed

Verdicts
--------

::

  SIGNOFF PASS lpbk_quad: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lpbk_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS lpbk_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS lpbk_quad_g11: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lpbk_top_g11: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

=================  ========  =================================  ==============================
Level              Grade     Sign-off                           Release bars
=================  ========  =================================  ==============================
``lpbk_quad``      1.0 GHz   SIGNOFF PASS, 28 checks            run 031's stand, same layout
``lpbk_top``       1.0 GHz   SIGNOFF PASS, 29 checks            run 031's stand, same layout
``lpbk_top_eco1``  1.0 GHz   SIGNOFF PASS, 29 checks            run 033's stand, same layout
``lpbk_quad_g11``  1.1 GHz   SIGNOFF PASS, 28 checks            SIGNOFF PASS, 29 checks
``lpbk_top_g11``   1.1 GHz   SIGNOFF PASS, 29 checks            SIGNOFF PASS, 30 checks
=================  ========  =================================  ==============================

All 63 steps passed. In the clone the lock check had no lock beside it to compare and was not
applicable, so each level counts one check fewer than on the working build (run 034). Every
figure that ``--record`` wrote equals the committed ``runs/signoff.csv``.

The grade's hand-off views went to ``build/handoff_g11`` with a manifest naming the grade and the
commit (``lpbk_top.gds ... lpbk_top_g11,1.1 GHz,fd8be00``), and their constraints were read back
against the grade's sign-off::

  HANDOFF SDC PASS: 24 constraint files, 24 read-backs within 1.0 ps

The released levels were rebuilt with the same routed DEF and netlist as the checksums in
``tests/cases/released_layouts.sha256``, and every file that their stages read is as in release
1.2 (``check-base-unchanged``, 86 files).

The grade against the 1.0 GHz levels
------------------------------------

Worst slack of each level, func and mbist, from the timing classes (ps)::

                 1.0 GHz                         1.1 GHz
                 setup SS  hold SS  setup TT     setup SS  hold SS  setup TT
  partition      +30.22    +26.13   +174.36      +23.85    +14.71   +98.00
  top            +118.33   +28.84   +317.73      +107.30   +25.09   +250.66
                 setup FF  hold TT  hold FF      setup FF  hold TT  hold FF
  partition      +210.44   +15.64   +8.92        +134.38   +12.47   +8.48
  top            +391.94   +18.32   +6.64         +318.21  +17.42   +11.53

Shift and capture keep over 4 ns of setup slack at both grades; their hold equals func's but at
the grade's top at FF (+11.09 ps). The 1.0 GHz top's rows are ``lpbk_top``'s; ``lpbk_top_eco1``
reads the same to 0.1 ps.

Slack by class, func and mbist, setup at SS (ps)::

  partition class     1.0 GHz   1.1 GHz      top class                  1.0 GHz   1.1 GHz
  core_registers      30.22     33.98        core_registers             118.33    107.30
  pipe_in             270.40    163.13       core_to_ring               736.84    657.58
  pipe_out            189.22    146.31       ring_to_core               770.39    687.26
  into_rings          636.66    549.11       pipe_in                    282.32    185.28
  out_of_rings        678.28    589.58       pipe_out                   197.35    153.32
  resets              93.90     23.85        into_logs                  148.40    128.96
  schedule_config     115.70    59.33        out_of_logs                669.59    571.87
  reg_req             186.79    84.74        resets                     647.18    529.54
  reg_rsp             168.00    123.87       mbist_done                 357.92    282.58
  records             183.39    116.79       scan_in                    183.28    124.31
  mbist_start         175.21    90.31        scan_out                   267.20    208.79
  mbist_done          189.06    125.09       into_partitions            166.70    124.31
  scan_in             158.12    61.54        out_of_partitions          197.35    153.32
  scan_out            181.62    139.12       registers_to_partitions    166.70    143.06
                                             partitions_to_registers    276.88    243.21

Slack by class, hold at FF (ps)::

  partition class     1.0 GHz   1.1 GHz      top class                  1.0 GHz   1.1 GHz
  core_registers      8.92      8.48         core_registers             6.64      11.53
  pipe_in             12.61     10.49        ring_registers             16.29     17.44
  into_rings          12.14     11.92        pipe_in                    21.58     20.66
  resets              18.93     26.50        into_logs                  15.37     12.82
  schedule_config     12.39     11.29        scan_in                    11.34     25.58
  reg_req             11.79     9.74         into_partitions            21.58     20.66
  scan_in             11.65     12.93        out_of_partitions          42.88     50.75

The partition's classes on its top-facing pins lose 44 to 102 ps: the period shrinks by 91 ps
and their 600 ps outside budget does not. Its PIPE classes lose 43 to 107 ps for the same reason.
Its registers gain 3.8 ps, since synthesis built the payload generator for the shorter period.
The top's own register paths and its partition crossings lose 11 to 44 ps.

Flat timing across both levels, all modes (ps)::

              1.0 GHz setup / hold      1.1 GHz setup / hold
  SS          +29.8 / +26.2             +33.2 / +25.1
  TT          +289.2 / +15.6            +240.2 / +17.4
  FF          +371.7 / +6.6             +307.7 / +8.0 (shift and capture; func +8.5)

===============================  ==================  ==================
Figure                           1.0 GHz             1.1 GHz
===============================  ==================  ==================
SLVT share: partition / top      5.0% / 2.0%         3.9% / 1.5%
SLVT share, whole                4.5%                3.5%
cells routed: partition / top    34,472 / 26,661     34,199 / 28,311
cells at synthesis               27,379 / 15,763     27,425 / 15,886
cell area: partition / top       6,063.2 / 4,182.4   6,065.5 / 4,331.0 um2
utilization: partition / top     57.1% / 80.7%       57.2% / 80.9%
power (TT, workload), all        183.9 mW            194.6 mW
power, one partition             36.1 mW             38.3 mW
IR drop: partition / top         0.25% / 1.07%       0.27% / 1.14%
IR drop summed                   1.16%               1.27%
memory paths, rings in / out     632.0 / 678.8 ps    544.2 / 591.0 ps
memory paths, logs in / out      135.1 / 673.5 ps    119.9 / 575.6 ps
scan chains: partition           6 x 1,557-1,558     6 x 1,557-1,558
scan chains: top                 4 x 1,302-1,303     4 x 1,302-1,303
MBIST, start to done             10,371 cycles       10,371 cycles
record latency                   10 to 12 cycles     10 to 12 cycles
line rate                        512.0 Gb/s          563.3 Gb/s
===============================  ==================  ==================

The 1.0 GHz top's memory paths into the logs are those of ``lpbk_top_eco1`` (136.9 ps into the
logs before ECO 1); its synthesis count is the released top's (15,725 for the patched RTL). Power, IR drop and macro slack rest on the SRAM macros'
typical-only views and are estimates.

Own checks on the grade
-----------------------

Every ``g11-*`` step passed: flat timing with the capture edge of ``core_clk`` at 909 ps in each
func and mbist report, and its bad case (the released constraints on the grade's netlists,
refused); timing classes at each level within 0.01 ps of sign-off, and flat; hold margin (least
+8.5 ps); IR sum (partition 0.27% + top 1.00% = 1.27%); memory paths; record latency from the
errors test at 0.909 ns; SLVT share; scan shift through the partition's six chains alone and the
top's 28 with the lengths above; chain structure on the final DEFs; four-state reset on the patched RTL
and on the routed netlists with ``STATUS`` read over the ring, and its bad case (the flag's
register without reset, refused); MBIST on the routed netlists with planted faults read back
(10,367 cycles a run); floorplan; equivalence of both routed netlists (partition with the
released RTL, top with the patched RTL). The grade's hand-off views were read back against the
grade's sign-off in every mode and corner.

Not checked
-----------

The released levels' release bars were not run again, since their layouts are unchanged. The
MBIST own check runs the memory test bench at 1.0 ns without cell delays; the at-speed march at
909 ps is judged by sign-off's bench and gate simulation. The partition's equivalence job has no
bad case.
