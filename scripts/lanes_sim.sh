#!/bin/bash
# diveq at LANES = 2, 3 and 4 in Verilator with the RTL's assertions on: model cases and memory BIST
# Usage: scripts/lanes_sim.sh [--out DIR] [--rtl DIR] [--lanes "2 3 4"] [--tests "adapt restore bist"]
# --rtl takes the design files from another folder that mirrors rtl/. Passes only when every run prints LANES PASS.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/lanes
rtl=rtl
lanes_list="2 3 4"
tests="adapt restore bist"
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --lanes) lanes_list=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    *) echo "LANES SIM FAIL: unknown option $1"; exit 1 ;;
  esac
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || { echo "LANES SIM FAIL: $tool is missing"; exit 1; }
done
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' \
  $rtl) || { echo "LANES SIM FAIL: design.json unread"; exit 1; }
rm -rf $out
mkdir -p $out
failed=0
runs=0

for lanes in $lanes_list; do
  # stimulus and expected symbols from the model at this LANES
  python3 model/make_lanes_cases.py --lanes $lanes --out $out/cases/$lanes > $out/cases_$lanes.log 2>&1 \
    || { cat $out/cases_$lanes.log; echo "LANES SIM FAIL: cases at LANES $lanes"; exit 1; }

  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL -GLANES=$lanes -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" --Mdir $out/obj_$lanes \
    --top-module lanes_tb -o lanes_tb \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v tb/sram_macro_model.sv \
    $files tests/lanes_tb.sv > $out/build_$lanes.log 2>&1 \
    || { grep -A3 '%Error' $out/build_$lanes.log | head -20; echo "LANES SIM FAIL: build at LANES $lanes"; exit 1; }

  # Random start values of every flop and SRAM word, so that an untested bank keeps words that are neither zero nor
  # the background
  for test in $tests; do
    case $test in
      bist) plusargs="+test=bist" ;;
      *) plusargs="+test=case +case=$out/cases/$lanes/$test" ;;
    esac
    log=$out/lanes${lanes}_$test.log
    start=$(date +%s)
    timeout 600 $out/obj_$lanes/lanes_tb $plusargs +verilator+rand+reset+2 +verilator+seed+$((lanes * 101)) > $log 2>&1
    status=$?
    runs=$((runs + 1))
    if [ $status -eq 0 ] && [ "$(grep -v '^- ' $log | grep -v '^ *$' | tail -1)" = "LANES PASS" ] \
       && ! grep -q -E '%Error|Assertion failed|^ERROR' $log; then
      echo "LANES $lanes $test: pass in $(( $(date +%s) - start )) s, $(grep -o '[0-9]* checks' $log | tail -1)"
    else
      failed=$((failed + 1))
      echo "LANES $lanes $test: FAIL (exit status $status), first lines:"
      grep -E '%Error|Assertion failed|^ERROR' $log | head -4 | sed 's/^/  /'
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "LANES SIM PASS: $runs runs at LANES $lanes_list"
else
  echo "LANES SIM FAIL: $failed of $runs runs"
fi
[ $failed -eq 0 ]
