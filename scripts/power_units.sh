#!/bin/bash
# Power of diveq by unit under the sustained workload and the power virus, typical corner
set -uo pipefail
cd "$(dirname "$0")/.."
database=build/flow/final.odb
netlist=build/flow/final.v
spef=build/flow/eco2.spef
out=build/power_units
source_dir=.
signoff_table=""
workload_window="2176 -1"
virus_window="576 3167"
while [ $# -gt 0 ]; do
  case $1 in
    --db) database=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --source) source_dir=$2; shift 2 ;;
    --signoff) signoff_table=$2; shift 2 ;;
    --workload-window) workload_window=$2; shift 2 ;;
    --virus-window) virus_window=$2; shift 2 ;;
    *) echo "usage: $0 [--db FILE] [--netlist FILE] [--spef FILE] [--out DIR] [--source DIR] [--signoff instances.tsv]"
       echo "         [--workload-window 'FIRST LAST'] [--virus-window 'FIRST LAST'] (symbol indices, LAST -1 for the"
       echo "         case's last; the virus window must be the bench's own)"
       echo "POWER UNITS FAIL: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "POWER UNITS FAIL: $*"
  exit 1
}

elapsed() {
  echo "$1: $(( $(date +%s) - started )) s"
  started=$(date +%s)
}

# Inputs
for tool in verilator make yosys openroad python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
# The RTL, bench and cases come from the checkout of the database's commit (--source), and the scripts from this one
source_dir=$(realpath "$source_dir") || fail "no source $source_dir"
out=$(realpath -m "$out")
read -r -a rtl <<< "$(python3 -c 'import json, sys
print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
  "$source_dir")"
[ ${#rtl[@]} -gt 0 ] || fail "$source_dir/design.json lists no RTL"
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
bench=("$source_dir/tb/sram_macro_model.sv" "$source_dir/tb/diveq_tb.sv")
for file in "$database" "$netlist" "$spef" $cell_lib $sram_lib "${rtl[@]}" "${bench[@]}" scripts/power_window.sv \
  ${signoff_table:+"$signoff_table"}; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.saif "$out"/*.tsv "$out"/*.log "$out"/*.txt "$out"/owners.json
echo 1000 > /proc/self/oom_score_adj
started=$(date +%s)

# Owner of every register
# Before optimization each register cell is named after the instance whose process holds it, while the final
# netlist names a flop after the highest net it drives (coeffs_a for a register of u_taps_a).
timeout 300 yosys -q -p "read_liberty -lib $cell_lib; read_liberty -lib $sram_lib;
  read_slang --top diveq -G LANES=2 --ignore-assertions ${rtl[*]}; hierarchy -check -top diveq; proc; flatten; opt_clean;
  write_json $out/owners.json" > "$out/owners.log" 2>&1 || { tail -5 "$out/owners.log"; fail "elaboration for owners"; }
elapsed owners

# Bench with SAIF output
timeout 600 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --trace-saif --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
  --top-module diveq_tb -o bench --x-initial unique --x-assign unique --output-groups 2 -I"$source_dir/tb" \
  -I"$source_dir/rtl" "${rtl[@]}" "${bench[@]}" scripts/power_window.sv > "$out/compile.log" 2>&1 \
  || { grep -m5 '%Error' "$out/compile.log"; fail "bench does not compile"; }
timeout 900 make -s -C "$out/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/build.log" 2>&1 \
  || { tail -5 "$out/build.log"; fail "bench does not build"; }
elapsed bench

# Each run twice: whole, for the bench's verdict and figures, then to the window's end with the SAIF file
declare -A window start
window[workload]=$workload_window
window[virus]=$virus_window
for run in workload virus; do
  read -r first last <<< "${window[$run]}"
  (cd "$source_dir" && timeout 300 "$out/obj/bench" +verilator+seed+1 +test=$run +period_ns=7.2727 \
    +power_first=$first +power_last=$last) > "$out/$run.log" 2>&1
  grep -q '^BENCH PASS' "$out/$run.log" || { grep -m5 -E 'ERROR|FAIL' "$out/$run.log"; fail "bench run $run"; }
  (cd "$source_dir" && timeout 300 "$out/obj/bench" +verilator+seed+1 +test=$run +period_ns=7.2727 \
    +power_first=$first +power_last=$last +power_saif="$out/$run.saif") > "$out/${run}_saif.log" 2>&1
  whole=$(grep '^POWER WINDOW' "$out/$run.log" | awk '{print $4}' | paste -sd' ')
  saif=$(grep '^POWER WINDOW' "$out/${run}_saif.log" | awk '{print $4}' | paste -sd' ')
  [ -s "$out/$run.saif" ] && [ -n "$saif" ] && [ "$saif" = "$whole" ] \
    || fail "run $run: window '$saif' with the SAIF file, '$whole' without"
  grep -q "^POWER WINDOW end_ns .* errors 0$" "$out/${run}_saif.log" || fail "run $run: errors within the window"
  start[$run]=${saif% *}
  echo "run $run: symbols $first to $last, window $saif ns"
done

# The bench's own virus window and the workload at full rate
bench_window=$(awk '/^FIGURE virus_(start|end)_ns/ {print $3}' "$out/virus.log" | paste -sd' ')
own_window=$(grep '^POWER WINDOW' "$out/virus.log" | awk '{printf "%.1f\n", $4}' | paste -sd' ')
[ -n "$bench_window" ] && [ "$bench_window" = "$own_window" ] \
  || fail "virus window $own_window ns, the bench prints '$bench_window'"
grep -q '^FIGURE cycles_per_symbol 12$' "$out/workload.log" || fail "workload not at 12 cycles per symbol"
elapsed simulation

# Activity on the netlist's pins
python3 scripts/power_units.py annotate --netlist "$netlist" --liberty $cell_lib --liberty $sram_lib --out "$out" \
  --owners "$out/owners.json" \
  --run workload "$out/workload.saif" "${start[workload]}" --run virus "$out/virus.saif" "${start[virus]}" \
  || fail "annotation"
elapsed annotation

# Power of each instance
POWER_DB=$database POWER_SPEF=$spef POWER_OUT=$out POWER_RUNS="workload virus" \
  timeout 3600 openroad -no_init -no_splash -threads 2 -exit scripts/power_units.tcl > "$out/power.log" 2>&1 \
  || { grep -E '^\[ERROR|^Error' "$out/power.log"; tail -3 "$out/power.log"; fail "power"; }
grep -q '^power_units finished' "$out/power.log" || fail "power.log ends early"
grep -E '^(parasitics|flops|annotated)' "$out/power.log"
elapsed power

# Table and verdict
printf 'database %s\nnetlist %s\nparasitics %s\nRTL and bench %s\n' "$database" "$netlist" "$spef" "$source_dir" \
  > "$out/source.txt"
for run in workload virus; do
  echo "window $run: symbols ${window[$run]/ / to }, $(grep '^POWER WINDOW' "$out/${run}_saif.log" | awk '{print $4}' \
    | paste -sd' ') ns" >> "$out/source.txt"
done
python3 scripts/power_units.py table --netlist "$netlist" --liberty $cell_lib --liberty $sram_lib \
  --owners "$out/owners.json" --workload "$out/workload.instances.tsv" --virus "$out/virus.instances.tsv" \
  --toggles "$out/flop_toggles.tsv" \
  ${signoff_table:+--signoff "$signoff_table"} --out "$out/power_units.txt"
status=$?
elapsed table
exit $status
