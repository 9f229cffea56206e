#!/usr/bin/env bash
# runs each continuous-integration step, prints one line a step and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=ci
source scripts/steps.sh

# function: design and bench on both levels, coverage and mutants over all modules at the top
signoff_step quad-function "PASS|PARTIAL|OPEN" signoff/lpbk_quad.toml --only lock,design,bench --out build/ci/quad-function
signoff_step top-function "PASS|PARTIAL|OPEN" signoff/lpbk_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top-function

# the ECO 1 top's patched copy of the sources, its function with mutants, and its reset check
step eco1-src make eco1-src
signoff_step eco1-function "PASS|PARTIAL|OPEN" signoff/lpbk_top_eco1.toml --only lock,design,bench,mutants --out build/ci/eco1-function
step eco1-reset-x make eco1-check-reset-x eco1-check-reset-x-bad

# the x8 derivative's patched copy of the sources: the partition's files as released, its function with
# mutants of its top units, and its reset check
step x8-src make x8-src
step x8-partition-sources make x8-check-partition-sources x8-check-partition-sources-bad
signoff_step x8-function "PASS|PARTIAL|OPEN" signoff/lpbk_top_x8.toml --only lock,design,bench,mutants --out build/ci/x8-function
step x8-reset-x make x8-check-reset-x x8-check-reset-x-bad

# the 1.1 GHz grade's bench at its own period, on the patched sources
signoff_step g11-function "PASS|PARTIAL|OPEN" signoff/lpbk_top_g11.toml --only lock,design,bench --out build/ci/g11-function
step g11-constraints make g11-check-constraints g11-check-constraints-bad

# the partition through placement, its equivalence, and the floorplan targets
step quad-place make quad-place
step quad-equiv make equiv-quad EQUIV_NETLIST=build/checks/lpbk_quad_placed.v
step quad-equiv-bad-case make equiv-quad-bad
step quad-floorplan make check-floorplan-quad
step floorplan-bad-case make check-floorplan-bad
step quad-scan-chains make check-scan-chains-quad
step scan-chains-bad-case make check-scan-chains-bad

# constraints and taps before routing
signoff_step quad-early "PASS|PARTIAL|OPEN" signoff/lpbk_quad.toml --early build/lpbk_quad/placed.def --out build/ci/quad-early
step quad-views make quad-views-placed
step top-synth make synth-top
signoff_step top-early "PASS|PARTIAL|OPEN" signoff/lpbk_top.toml --early build/lpbk_top/synth/lpbk_top.v --out build/ci/top-early
step x8-synth make x8-synth
signoff_step x8-early "PASS|PARTIAL|OPEN" signoff/lpbk_top_x8.toml --early build/lpbk_top_x8/synth/lpbk_top_x8.v --out build/ci/x8-early
step slvt-share make check-slvt
step slvt-bad-case make check-slvt-bad
step own-check-bad-cases make check-ir-sum-bad check-hold-margin-bad check-record-latency-bad
step mbist-rtl make check-mbist-rtl check-mbist-bad
step views-driver-bad-case make check-handoff-views-bad
step handoff-sdc-bad-case make check-handoff-sdc-bad
step handoff-manifest-bad-case make check-handoff-manifest-bad
step spare-clusters-bad-case make check-spare-clusters-bad

steps_summary ci
