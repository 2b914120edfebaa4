#!/bin/bash
# The assertions of the LANES simulation, each seen failing on a copy of the RTL with one edit
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/lanes_fails}
rm -rf $out
mkdir -p $out
failures=0

# A copy of rtl/ in which one text, found exactly once, is replaced
mutate() {
  local name=$1 file=$2 old=$3 new=$4
  mkdir -p $out/$name
  cp -r rtl $out/$name/rtl
  python3 - $out/$name/rtl/$file "$old" "$new" <<'SCRIPT'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("%s: the edit's text is found %d times" % (path, text.count(old)))
open(path, "w").write(text.replace(old, new))
SCRIPT
}

# The simulation must fail, and at every LANES on the named assertion
expect() {
  local name=$1 lanes=$2 test=$3 assertion=$4
  scripts/lanes_sim.sh --out $out/$name/sim --rtl $out/$name/rtl --lanes "$lanes" --tests $test > $out/$name.log 2>&1
  if [ $? -eq 0 ]; then
    echo "$name: the simulation passed"; failures=$((failures + 1)); return
  fi
  for l in $lanes; do
    line=$(grep -m1 "Assertion failed in .*\.$assertion" $out/$name/sim/lanes${l}_$test.log 2> /dev/null)
    if [ -z "$line" ]; then
      echo "$name: no failure of $assertion at LANES $l"; tail -3 $out/$name.log; failures=$((failures + 1)); return
    fi
    echo "$name, LANES $l: fails as it must: $line"
  done
}

# Each phase update one symbol later, so that it is first used by the third symbol after its decision
mutate phase_late phase_tracker.sv "localparam int NCO_WAIT = (C - 4 > 5) ? C - 4 : 5;" \
  "localparam int NCO_WAIT = ((C - 4 > 5) ? C - 4 : 5) + C;" || { echo "LANES SIM FAILS FAIL: phase_late"; exit 1; }
expect phase_late "2 3 4" adapt two_symbol_delay

# A_BIST_EN raised one cycle late, in the cycle before the first operation of the march
mutate bist_en_late mbist_ctrl.sv "count == ENTRY_DRAIN - 5'd1 && start_sync" "count == ENTRY_DRAIN && start_sync" \
  || { echo "LANES SIM FAILS FAIL: bist_en_late"; exit 1; }
expect bist_en_late 2 bist bist_en_quiet

if [ $failures -eq 0 ]; then
  echo "LANES SIM FAILS PASS: every assertion fails on its bad copy"
else
  echo "LANES SIM FAILS FAIL: $failures of 2 bad copies not rejected as they must be"
fi
[ $failures -eq 0 ]
