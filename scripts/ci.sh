#!/bin/bash
# The CI steps in order; each is one test, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# a signoff run passes here when its verdict is PARTIAL (not run checks) and nothing failed
signoff_partial() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

# this step expects the command to fail
fails() {
  ! "$@"
}

mkdir -p build/ci
step "signoff function checks" signoff_partial build/ci/function.log \
  run signoff/diveq.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
step "model self-test" python3 tests/test_model.py
step "four-state reset simulation" scripts/reset_xcheck.sh
step "four-state check fails without reset" fails scripts/reset_xcheck.sh --bad
step "LANES 2, 3 and 4 against the model, with assertions" scripts/lanes_sim.sh
step "flow through global placement" make place
step "signoff early check of the placed database" signoff_partial build/ci/early.log \
  run signoff/diveq.toml --early build/flow/place.odb --out build/signoff/ci_early
step "floorplan and scan targets" make check-floorplan
step "floorplan check fails on a bad input" make check-floorplan-fails

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
