# step helpers of scripts/ci.sh and scripts/signoff.sh, sourced by both
# A step whose name starts a line of signoff/pending counts as a listed miss when it fails.
mkdir -p "build/$STEP_LOGS"
passed=0
failed=0
listed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "build/$STEP_LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  elif grep -qs "^$name " signoff/pending; then
    listed=$((listed + 1))
    echo "MISS  $name ($((SECONDS - started)) s), listed in signoff/pending, last lines of build/$STEP_LOGS/$name.log:"
    tail -n 5 "build/$STEP_LOGS/$name.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of build/$STEP_LOGS/$name.log:"
    tail -n 15 "build/$STEP_LOGS/$name.log" | sed 's/^/      /'
  fi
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
  echo "$1: $listed listed misses"
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
