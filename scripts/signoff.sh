#!/usr/bin/env bash
# make signoff: both levels rebuilt from the committed files, the sign-off command on each, the hand-off
# views, and the project's own checks on the routed levels, then the same for the ECO 1 top on the
# released one. One line a step and a closing count; only a SIGNOFF PASS passes a level's step.
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=signoff-steps
source scripts/steps.sh
CHECKS=build/checks

# the partition first, since the top's sign-off reads the partition's run
step quad-build make quad-gds quad-route quad-views
signoff_step quad-signoff PASS signoff/lpbk_quad.toml -j 8 --record
step top-build make top-gds top-route
signoff_step top-signoff PASS signoff/lpbk_top.toml -j 8 --record
# ECO 1 on the released top, whose layout and extraction the top's hand-off takes
step eco1-build make eco1-src eco1-synth eco1-gds eco1-route
signoff_step eco1-signoff PASS signoff/lpbk_top_eco1.toml -j 8 --record
step base_unchanged make check-base-unchanged check-base-unchanged-bad
step handoff make handoff
step handoff_sdc make check-handoff-sdc

# own checks on the routed levels
routed="SCAN_QUAD_NETLIST=$CHECKS/lpbk_quad_routed.v SCAN_TOP_NETLIST=$CHECKS/lpbk_top_routed.v"
step flat_timing make check-flat-timing
step timing_classes make timing-classes
step flat_timing_classes make flat-timing-classes
step ir_sum make check-ir-sum
step hold_margin make check-hold-margin
step scan_shift_quad make check-scan-shift-quad $routed
step scan_shift_top make check-scan-shift-top $routed
step scan_chains_quad make check-scan-chains-quad SCAN_QUAD_DEF=build/lpbk_quad/final.def
step scan_chains_top make check-scan-chains-top SCAN_TOP_DEF=build/lpbk_top/final.def
step spare_clusters bash -c 'make doc/spare_clusters.rst doc/spare_clusters_eco1.rst &&
  git diff --exit-code -- doc/spare_clusters.rst doc/spare_clusters_eco1.rst'
step reset_x make check-reset-x
step slvt make check-slvt SLVT_QUAD_NETLIST=$CHECKS/lpbk_quad_routed.v SLVT_TOP_NETLIST=$CHECKS/lpbk_top_routed.v
step floorplan make check-floorplan
step memory_paths make check-memory-paths MEMORY_QUAD_DB=build/lpbk_quad/eco.odb \
  MEMORY_QUAD_SPEF=build/lpbk_quad/final.spef MEMORY_TOP_DB=build/lpbk_top/eco.odb MEMORY_TOP_SPEF=build/lpbk_top/final.spef
step record_latency make check-record-latency
step mbist_results make check-mbist MBIST_QUAD_NETLIST=$CHECKS/lpbk_quad_routed.v MBIST_TOP_NETLIST=$CHECKS/lpbk_top_routed.v

# own checks on the ECO 1 top, into build/checks/lpbk_top_eco1
step eco1_scan_shift_top make eco1-check-scan-shift-top
step eco1_scan_chains_top make eco1-check-scan-chains-top
step eco1_reset_x make eco1-check-reset-x eco1-check-reset-x-netlist
step eco1_mbist_results make eco1-check-mbist
step eco1_record_latency make eco1-check-record-latency
step eco1_slvt make eco1-check-slvt
step eco1_equiv make eco1-equiv
step eco1_flat_timing make eco1-check-flat-timing
step eco1_timing_classes make eco1-timing-classes
step eco1_flat_timing_classes make eco1-flat-timing-classes
step eco1_ir_sum make eco1-check-ir-sum
step eco1_hold_margin make eco1-check-hold-margin
step eco1_memory_paths make eco1-check-memory-paths
step eco1_bad_cases make eco1-check-scan-shift-top-bad eco1-check-flat-timing-bad eco1-equiv-bad

steps_summary signoff
