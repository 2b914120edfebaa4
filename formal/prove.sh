#!/bin/bash
# Runs one mutant's proof (task proof) or its failing case (task fails) and prints one result line
set -uo pipefail
cd "$(dirname "$0")/.."

mutant=$1
task=$2
limit=${PROOF_LIMIT:-600}
out=build/formal

case $mutant in
  93) module=phase_tracker ;;
  97) module=acquisition ;;
  *) echo "FAIL mutant $mutant: no such proof"; exit 1 ;;
esac
case $task in
  proof) variant=$mutant ;;
  fails) variant=$mutant-fails ;;
  *) echo "FAIL mutant $mutant: no such task $task"; exit 1 ;;
esac
label="mutant $variant ($module)"

# tools
for tool in python3 sby yosys yosys-smtbmc yices-smt2 timeout; do
  command -v $tool > /dev/null || { echo "FAIL $label: $tool is missing"; exit 1; }
done

mkdir -p $out/mutants
python3 formal/mutate.py $variant --out $out/mutants/$variant.sv > $out/mutants/$variant.log 2>&1 \
  || { echo "FAIL $label: $(tail -1 $out/mutants/$variant.log)"; exit 1; }

# The .sby file names its sources relative to formal/, so sby runs there.
run=$out/mutant${mutant}_$task
start=$(date +%s)
(cd formal && timeout $limit sby -f -d ../$run mutant$mutant.sby $task) > $out/mutant${mutant}_$task.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
log=$run/logfile.txt
done_line=$(grep -o 'DONE (.*' $log 2> /dev/null | tail -1)

if [ $status -eq 124 ]; then
  echo "FAIL $label: $task not decided after $limit s"
  exit 1
fi
if [ -z "$done_line" ]; then
  echo "FAIL $label: sby gave no result, exit status $status (see $out/mutant${mutant}_$task.log)"
  exit 1
fi

if [ $task = proof ]; then
  if [ "$done_line" = "DONE (PASS, rc=0)" ] && grep -q 'successful proof by k-induction' $log; then
    echo "PASS $label: outputs equal in every cycle, k-induction, $seconds s"
    exit 0
  fi
  echo "FAIL $label: $done_line, $seconds s"
  grep -E 'summary: +failed assertion' $log | head -5
  exit 1
fi

# The failing case must fail from reset, in a trace, on an output of the module.
output=$(grep -o 'Assert failed in mutant[0-9]*_miter: equal_[a-z_0-9]*' $log | head -1 | sed 's/.*: //')
step=$(grep -o 'summary: *failed assertion .* step [0-9]*' $log | head -1 | sed 's/.* step //')
trace=$(grep -o 'summary: counterexample trace.*: .*' $log | head -1 | sed 's/.*: //; s#^\.\./##')
if [[ "$done_line" = "DONE (FAIL, rc=2)" && -n "$output" && -n "$step" && -s "$trace" ]]; then
  echo "FAIL $label, as it must: $output fails at cycle $step from reset, trace $trace, $seconds s"
  exit 0
fi
echo "$label: $done_line, $seconds s, but no output failed from reset in a trace, so the proof did not reject it"
exit 1
