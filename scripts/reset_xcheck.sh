#!/bin/bash
# Four-state reset simulation in Icarus: passes only on the bench's own PASS line.
# With --bad the resets are never asserted, and the check must fail.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/xcheck
mkdir -p $out
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
plusargs=""
[ "${1:-}" = "--bad" ] && plusargs="+noreset"

iverilog -g2012 -gno-assertions -gno-specify -DFUNCTIONAL -o $out/sim.vvp -s reset_x_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  tests/reset_x_tb.sv > $out/compile.log 2>&1 || { cat $out/compile.log; echo "RESET X FAIL: compile"; exit 1; }

timeout 600 vvp -n $out/sim.vvp $plusargs > $out/run.log 2>&1
status=$?
tail -5 $out/run.log
[ $status -eq 0 ] && grep -q '^RESET X PASS' $out/run.log
