#!/bin/bash
# Scan shift simulation of a diveq gate-level netlist through all eight chains
set -uo pipefail
cd "$(dirname "$0")/.."
netlist=build/flow/final.v
chains=build/flow/scan_chains.txt
out=build/scan_shift
limit=600
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--chains FILE] [--out DIR] [--timeout SECONDS]"
       echo "SCAN SHIFT FAIL: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Inputs
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for tool in iverilog vvp awk timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "$netlist" "$chains" $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v tb/sram_macro_model.sv tests/scan_shift_tb.sv; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"

# Chain lengths and clocks
# Every line must read "chain clock edge instance", each chain on its own clock as the plan assigns them, and no
# instance twice.
plusargs=$(awk '
  BEGIN {
    clock_index["clk_dsp"] = 0; clock_index["clk_reg"] = 1; clock_index["tck"] = 2
    for (c = 0; c < 6; c++) required[c] = "clk_dsp"
    required[6] = "clk_reg"; required[7] = "tck"
  }
  NF != 4 || $1 !~ /^[0-7]$/ || !($2 in clock_index) || $3 !~ /^(rise|fall)$/ {
    print "unparsed line " NR ": " $0; bad = 1; next
  }
  $2 != required[$1] {
    print "chain " $1 " on " $2 " at line " NR ", must be on " required[$1]; bad = 1; next
  }
  $4 in seen {
    print "instance " $4 " on lines " seen[$4] " and " NR; bad = 1; next
  }
  { seen[$4] = NR; count[$1]++ }
  END {
    for (c = 0; c < 8; c++) {
      if (!(c in count)) { print "chain " c " has no flops"; bad = 1; continue }
      plusargs = plusargs sprintf("+length%d=%d +clock%d=%d ", c, count[c], c, clock_index[required[c]])
    }
    if (!bad) print plusargs
    exit bad
  }' "$chains") || { echo "$plusargs" | head -20; fail "chain file $chains"; }
listed=$(wc -l < "$chains")

# Every scan flop of the netlist on a chain, apart from the spare flops (the prefix and count of flow/settings.tcl),
# which stay off every chain
prefix=$(awk '$1 == "set" && $2 == "spare_prefix" {print $3}' flow/settings.tcl)
grid=$(awk '$1 == "set" && $2 == "spare_grid" {gsub(/[{}]/, ""); print $3 * $4}' flow/settings.tcl)
[ -n "$prefix" ] && [ -n "$grid" ] || fail "no spare_prefix or spare_grid in flow/settings.tcl"
grep -E '^\s*sg13g2_sdf[a-z]+_[0-9]+\s' "$netlist" > "$out/scan_flops.txt"
spares=$(grep -cE '^\s*\S+\s+\\?'"$prefix" "$out/scan_flops.txt")
flops=$(( $(wc -l < "$out/scan_flops.txt") - spares ))
[ "$spares" -eq "$grid" ] || fail "netlist has $spares spare scan flops, the settings give one for each of $grid clusters"
[ "$flops" -eq "$listed" ] || fail "netlist has $flops scan flops besides the spares, chain file lists $listed"
echo "chain file $chains: $listed flops, netlist $netlist: $flops scan flops and $spares spare flops off the chains"

# Cell models with a flop delay
# Zero-delay flops behind a clock tree lose bits in Icarus: a flop deeper in the tree sees its neighbour's new Q in
# the same time step. We give every flop's Q and Q_N 100 ps in a run-time copy of the kit models.
awk '
  /^module/ { flop = 0 }
  /ihp_dff/ { flop = 1 }
  flop && /^[ \t]*buf[ \t]*\((Q|Q_N),/ { sub(/buf[ \t]*\(/, "buf #0.1 ("); delayed++ }
  { print }
  END { exit delayed == 0 }' $cells/sg13g2_stdcell.v > "$out/cells.v" || fail "no flop output found in the kit models"

# Compile
# The kit models' edge-sensitive ifnone paths give one "sorry" line each, harmless without specify.
start=$(date +%s)
timeout $limit iverilog -g2012 -gno-assertions -gno-specify -o "$out/sim.vvp" -s scan_shift_tb \
  $cells/sg13g2_udp.v "$out/cells.v" tb/sram_macro_model.sv "$netlist" tests/scan_shift_tb.sv \
  > "$out/compile.log" 2>&1
status=$?
compile_time=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | tail -20
  [ $status -eq 124 ] && fail "compile time-out after $limit s"
  fail "compile (status $status, $compile_time s)"
fi

# Shift
start=$(date +%s)
timeout $limit vvp -n "$out/sim.vvp" $plusargs > "$out/run.log" 2>&1
status=$?
run_time=$(( $(date +%s) - start ))
grep -E '^(chain [0-7] |SCAN SHIFT)' "$out/run.log"
echo "compile $compile_time s, shift $run_time s"
[ $status -eq 124 ] && fail "shift time-out after $limit s"
[ $status -eq 0 ] || { tail -20 "$out/run.log"; fail "simulator status $status"; }
grep -q '^SCAN SHIFT' "$out/run.log" || fail "no verdict in $out/run.log"
grep -q '^SCAN SHIFT FAIL' "$out/run.log" && exit 1
passed=$(grep -c -E '^chain [0-7] .* PASS$' "$out/run.log")
[ "$passed" -eq 8 ] || fail "$passed of 8 chains pass"
