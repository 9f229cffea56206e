#!/usr/bin/env bash
# make signoff: every level rebuilt from the committed files, the sign-off command on each, the hand-off
# views, and the project's own checks on the routed levels: the released partition and top, ECO 1 on the
# released top, the 1.1 GHz grade and the x8 derivative. One line a step and a closing count; only a
# SIGNOFF PASS passes a level's step. Independent steps run side by side in phases, each with a pinned
# thread count.
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=signoff-steps
source scripts/steps.sh
CHECKS=build/checks
started=$SECONDS

# builds: the released levels, ECO 1 and the x8 derivative in one sequence, the grade in another
# The patched sources come first, since both sequences read them.
step eco1-src make eco1-src
step x8-src make x8-src
step_side 'step quad-build make quad-gds quad-route quad-views
  step top-build make top-gds top-route
  step eco1-build make eco1-synth eco1-gds eco1-route
  step x8-build make x8-synth x8-top'
step_side 'step g11-quad-build make g11-quad
  step g11-top-build make g11-top'
wait_steps
step check_inputs make check-inputs

# partitions first, since each top's sign-off reads its partition's run
step_side 'signoff_step quad-signoff PASS signoff/lpbk_quad.toml -j 6 --record'
step_side 'signoff_step g11-quad-signoff PASS signoff/lpbk_quad_g11.toml -j 6 --record'
step_side 'step base_unchanged make check-base-unchanged check-base-unchanged-bad
  step released_layouts make check-released-layouts check-released-layouts-bad
  step pin_tables make check-pin-tables check-pin-tables-bad'
wait_steps

# the tops, and the checks that read no sign-off run
step_side 'signoff_step top-signoff PASS signoff/lpbk_top.toml -j 4 --record'
step_side 'signoff_step eco1-signoff PASS signoff/lpbk_top_eco1.toml -j 4 --record'
step_side 'signoff_step g11-top-signoff PASS signoff/lpbk_top_g11.toml -j 4 --record'
step_side 'signoff_step x8-signoff PASS signoff/lpbk_top_x8.toml -j 4 --record'
routed="SCAN_QUAD_NETLIST=$CHECKS/lpbk_quad_routed.v SCAN_TOP_NETLIST=$CHECKS/lpbk_top_routed.v"
step_side "step scan_shift_quad make check-scan-shift-quad $routed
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
  step eco1_scan_shift_top make eco1-check-scan-shift-top
  step eco1_scan_chains_top make eco1-check-scan-chains-top
  step eco1_reset_x make eco1-check-reset-x eco1-check-reset-x-netlist
  step eco1_mbist_results make eco1-check-mbist
  step eco1_record_latency make eco1-check-record-latency
  step eco1_slvt make eco1-check-slvt
  step eco1_equiv make eco1-equiv
  step eco1_memory_paths make eco1-check-memory-paths"
step_side 'step g11_scan_shift make g11-check-scan-shift
  step g11_scan_chains make g11-check-scan-chains
  step g11_reset_x make g11-check-reset-x g11-check-reset-x-netlist
  step g11_mbist_results make g11-check-mbist
  step g11_record_latency make g11-check-record-latency
  step g11_slvt make g11-check-slvt
  step g11_floorplan make g11-check-floorplan
  step g11_memory_paths make g11-check-memory-paths
  step g11_equiv make g11-equiv
  step g11_bad_cases make g11-check-reset-x-netlist-bad g11-check-scan-shift-bad'
step_side 'step x8_partition_sources make x8-check-partition-sources
  step x8_scan_shift make x8-check-scan-shift
  step x8_scan_chains make x8-check-scan-chains
  step x8_reset_x make x8-check-reset-x x8-check-reset-x-netlist
  step x8_mbist_results make x8-check-mbist
  step x8_record_latency make x8-check-record-latency
  step x8_slvt make x8-check-slvt
  step x8_floorplan make x8-check-floorplan
  step x8_memory_paths make x8-check-memory-paths
  step x8_equiv make x8-equiv'
wait_steps

# hand-off views and the checks that read the sign-off runs
step_side 'step handoff make handoff
  step handoff_sdc make check-handoff-sdc'
step_side 'step g11_handoff make g11-handoff
  step g11_handoff_sdc make g11-check-handoff-sdc
  step g11_handoff_names_bad make g11-check-handoff-names-bad'
step_side 'step x8_handoff make x8-handoff
  step x8_handoff_sdc make x8-check-handoff-sdc x8-check-handoff-names-bad'
step_side 'step flat_timing make check-flat-timing
  step ir_sum make check-ir-sum
  step hold_margin make check-hold-margin
  step eco1_flat_timing make eco1-check-flat-timing
  step eco1_ir_sum make eco1-check-ir-sum
  step eco1_hold_margin make eco1-check-hold-margin
  step eco1_bad_cases make eco1-check-scan-shift-top-bad eco1-check-flat-timing-bad eco1-equiv-bad'
# The flat classes and the ECO top's are tabled beside the released levels' own, so they follow them.
step_side 'step timing_classes make timing-classes
  step_side "step flat_timing_classes make flat-timing-classes"
  step_side "step eco1_timing_classes make eco1-timing-classes
    step eco1_flat_timing_classes make eco1-flat-timing-classes"
  step_side "step x8_timing_classes make x8-timing-classes
    step x8_flat_timing_classes make x8-flat-timing-classes"
  wait_steps'
step_side 'step g11_flat_timing make g11-check-flat-timing g11-check-flat-timing-bad
  step g11_ir_sum make g11-check-ir-sum
  step g11_hold_margin make g11-check-hold-margin'
step_side 'step g11_timing_classes make g11-timing-classes
  step g11_flat_timing_classes make g11-flat-timing-classes'
step_side 'step x8_flat_timing make x8-check-flat-timing
  step x8_ir_sum make x8-check-ir-sum
  step x8_hold_margin make x8-check-hold-margin'
wait_steps

# the x8 derivative's bad cases, which read what its checks wrote
step x8_bad_cases make x8-checks-bad

echo "make signoff: $(( (SECONDS - started) / 60 )) min"
steps_summary signoff
