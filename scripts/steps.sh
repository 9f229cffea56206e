# step helpers of scripts/ci.sh and scripts/signoff.sh, sourced by both
# A step whose name starts a line of signoff/pending counts as a listed miss when it fails. Each step
# writes its verdict to the results file, so that steps run side by side with step_side count as well.
mkdir -p "build/$STEP_LOGS"
STEP_RESULTS="build/$STEP_LOGS/results"
rm -f "$STEP_RESULTS"
touch "$STEP_RESULTS"

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "build/$STEP_LOGS/$name.log" 2>&1; then
    echo "PASS $name" >> "$STEP_RESULTS"
    echo "PASS  $name ($((SECONDS - started)) s)"
  elif grep -qs "^$name " signoff/pending; then
    echo "MISS $name" >> "$STEP_RESULTS"
    echo "MISS  $name ($((SECONDS - started)) s), listed in signoff/pending, last lines of build/$STEP_LOGS/$name.log:"
    tail -n 5 "build/$STEP_LOGS/$name.log" | sed 's/^/      /'
  else
    echo "FAIL $name" >> "$STEP_RESULTS"
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of build/$STEP_LOGS/$name.log:"
    tail -n 15 "build/$STEP_LOGS/$name.log" | sed 's/^/      /'
  fi
}

# a sequence of steps in the background, beside others; wait_steps waits for all of them
# step_side 'step a make x; step b make y'
step_side() {
  eval "$1" &
}

wait_steps() {
  wait
}

# a step of the sign-off command, passed when its last line gives one of the verdicts named
# signoff_step NAME VERDICTS ARGS...; VERDICTS is an extended regular expression such as 'PASS|PARTIAL'
signoff_step() {
  local name=$1
  local verdicts=$2
  shift 2
  step "$name" bash -c 'verdicts=$1; shift; signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF ($verdicts)"' \
    _ "$verdicts" "$@"
}

steps_summary() {
  local passed failed listed
  passed=$(grep -c '^PASS ' "$STEP_RESULTS")
  failed=$(grep -c '^FAIL ' "$STEP_RESULTS")
  listed=$(grep -c '^MISS ' "$STEP_RESULTS")
  echo "$1: $listed listed misses"
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
}
