#!/bin/bash
# Proves the rotator and the radius error of the checkout equal to those of a base commit (Yosys equiv_make,
# equiv_simple and equiv_induct on the flattened modules, registers paired by name), for RTL changes that keep every
# register and only restructure the logic between them. Task proof runs the checkout's RTL; task fails runs a copy
# with one wrong term in each module's carry-select saturation, which must leave unproven cells. Prints one result
# line for each module. The clock gate's cell is its function for the proofs (formal/clock_gate_cell.sv).
set -uo pipefail
cd "$(dirname "$0")/.."

task=${1:-proof}
base=${2:-${SATURATION_BASE:-30a62c7}}
out=build/formal/equiv
limit=${PROOF_LIMIT:-900}

[ -f formal/clock_gate_cell.sv ] || { echo "FAIL equiv: formal/clock_gate_cell.sv is missing"; exit 1; }
for tool in git yosys timeout sed; do
  command -v $tool > /dev/null || { echo "FAIL equiv: $tool is missing"; exit 1; }
done
rm -rf $out
mkdir -p $out/gold $out/gate
files="clock_gate.sv prefix_adder.sv ring_table.sv rotator.sv radius_error.sv"
for file in $files; do
  git show "$base:rtl/$file" > $out/gold/$file 2> /dev/null || { echo "FAIL equiv: rtl/$file is not in $base"; exit 1; }
  cp rtl/$file $out/gate/$file || { echo "FAIL equiv: rtl/$file is missing"; exit 1; }
done
case $task in
  proof) ;;
  fails)
    # rotator: the in-range test takes 110 for 111; radius error: the all-ones test ORs the bits below
    sed -i "s/(top\[c\] == 3'b000 || top\[c\] == 3'b111)/(top[c] == 3'b000 || top[c] == 3'b110)/" $out/gate/rotator.sv
    sed -i 's/ones  = &(~half\[11:1\] ~^ (left\[10:0\] & right\[10:0\]));/ones  = \&(~half[11:1] ~^ (left[10:0] | right[10:0]));/' \
      $out/gate/radius_error.sv
    cmp -s rtl/rotator.sv $out/gate/rotator.sv && { echo "FAIL equiv fails: the rotator's bad edit did not apply"; exit 1; }
    cmp -s rtl/radius_error.sv $out/gate/radius_error.sv \
      && { echo "FAIL equiv fails: the radius error's bad edit did not apply"; exit 1; }
    ;;
  *) echo "FAIL equiv: no such task $task"; exit 1 ;;
esac

status=0
for module in rotator radius_error; do
  params=""
  [ $module = rotator ] && params="-G LANES=2"
  for side in gold gate; do
    echo "read_slang -top $module $params formal/clock_gate_cell.sv $(for file in $files; do printf '%s ' $out/$side/$file; done)"
    echo "hierarchy -top $module"
    echo "proc; flatten; memory; opt_clean"
    echo "rename $module $side"
    echo "design -stash $side"
  done > $out/$module.ys
  cat >> $out/$module.ys <<SCRIPT
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
SCRIPT
  timeout $limit yosys -q -l $out/$module.log $out/$module.ys > /dev/null 2>&1
  code=$?
  proven=$(grep -oE 'Of those cells [0-9]+ are proven and [0-9]+ are unproven' $out/$module.log | tail -1)
  if [ $code -ne 0 ] || [ -z "$proven" ]; then
    echo "FAIL equiv $task $module: yosys ended with $code and no count, see $out/$module.log"
    status=1
    continue
  fi
  unproven=$(echo "$proven" | awk '{print $(NF-2)}')
  if [ $task = proof ]; then
    if [ "$unproven" = 0 ]; then echo "PASS equiv $module against $base: $proven"; else echo "FAIL equiv $module against $base: $proven"; status=1; fi
  else
    if [ "$unproven" != 0 ]; then echo "PASS equiv fails $module: the bad copy leaves $unproven unproven"; else echo "FAIL equiv fails $module: the bad copy was proven equal"; status=1; fi
  fi
done
exit $status
