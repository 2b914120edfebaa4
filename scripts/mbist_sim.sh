#!/bin/bash
# Memory BIST of a routed diveq database in Icarus, with the database's SDF at each corner
set -uo pipefail
cd "$(dirname "$0")/.."
db=build/flow/final.odb
out=build/mbist
corners="slow fast"
runs=F
stuck=
limit=10800
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --stuck-cell) stuck=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) echo "usage: $0 [--db ODB] [--out DIR] [--corners 'slow fast'] [--runs HEXMASK] [--stuck-cell NAME:ADDRESS:BIT:VALUE] [--timeout SECONDS]"
       echo "MBIST SIM FAIL: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "MBIST SIM FAIL: $*"
  exit 1
}

# Inputs
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in openroad iverilog vvp python3 timeout awk md5sum; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "$db" scripts/write_sdf.tcl scripts/corner_spef.tcl flow/eco_round.tcl scripts/icarus_sdf.py tests/mbist_gate_tb.sv constraints/mbist.sdc \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -s "$file" ] || fail "missing $file"
done
[[ $runs =~ ^[0-9A-Fa-f]$ ]] && [ "$runs" != 0 ] || fail "--runs $runs is no mask of the four runs"
selected=
for run in 0 1 2 3; do
  (( 0x$runs >> run & 1 )) && selected+=" $run"
done
spare=$(awk '$1 == "set" && $2 == "spare_prefix" {print $3}' flow/settings.tcl)
[ -n "$spare" ] || fail "no spare_prefix in flow/settings.tcl"
mkdir -p "$out" || fail "cannot create $out"
tag=${stuck:+_stuck}

# Views of each corner
# The SDF and netlist are written again only when the database or the scripts that make them change.
stamp="$(realpath "$db") $(stat -c '%s %Y' "$db") $(cat scripts/write_sdf.tcl scripts/corner_spef.tcl flow/eco_round.tcl scripts/icarus_sdf.py constraints/*.sdc constraints/*.tcl flow/setup.tcl | md5sum)"
for corner in $corners; do
  case $corner in
    slow) pick=max ;;
    fast) pick=min ;;
    *) fail "corner $corner is neither slow nor fast" ;;
  esac
  if [ "$(cat "$out/$corner.stamp" 2> /dev/null)" != "$stamp" ]; then
    rm -f "$out/$corner.stamp" "$out/$corner.sdf" "$out/$corner.v"
    start=$(date +%s)
    FLOW_DIR=flow BUILD_DIR="$out" SDF_THREADS=2 SDF_CORNER=$corner SDF_DB="$db" SDF_OUT="$out/$corner.sdf" \
      SDF_NETLIST="$out/$corner.v" timeout $limit openroad -no_init -exit scripts/write_sdf.tcl > "$out/sdf_$corner.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$out/$corner.sdf" ]; then
      grep -E '^\[(ERROR|WARNING)|^Error' "$out/sdf_$corner.log" | tail -10
      fail "$corner SDF (status $status), see $out/sdf_$corner.log"
    fi
    grep -E '^Found' "$out/sdf_$corner.log"
    echo "$corner SDF written in $(( $(date +%s) - start )) s"
    python3 scripts/icarus_sdf.py --netlist "$out/$corner.v" --sdf "$out/$corner.sdf" --pick $pick \
      --netlist-out "$out/$corner.plain.v" --sdf-out "$out/$corner.plain.sdf" --sram-delay "$out/$corner.sram_delay.txt" \
      > "$out/icarus_sdf_$corner.txt" || { cat "$out/icarus_sdf_$corner.txt"; fail "$corner SDF for Icarus"; }
    echo "$stamp" > "$out/$corner.stamp"
  fi
  sed "s/^icarus_sdf/$corner/" "$out/icarus_sdf_$corner.txt"

  # SRAM model with the SDF's clock to output
  # The kit's model has one path from each clock port. The Liberty times A_DOUT from A_CLK alone and both clock
  # ports share one net, so the A_BIST_CLK path is dropped and the A_CLK path takes the SDF's delay.
  read -r rise fall < "$out/$corner.sram_delay.txt"
  awk -v rise="$rise" -v fall="$fall" '
    /posedge A_BIST_CLK \*> \(A_DOUT/ { dropped++; next }
    /posedge A_CLK \*> \(A_DOUT/ { sub(/= \(1\.0, 1\.0\)/, "= (" rise ", " fall ")"); set += /= \(/ }
    { print }
    END { exit !(dropped == 1 && set == 1) }' $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v > "$out/$corner.sram.v" \
    || fail "the kit's SRAM model has not the two clock paths this script rewrites"
  grep -q "posedge A_CLK \*> (A_DOUT : A_DIN)) = ($rise, $fall)" "$out/$corner.sram.v" || fail "SRAM delay not set"

  # Compile, one corner at a time (about 4.3 GB)
  # The kit's models give one warning for each timing check and a "sorry" for each edge-sensitive ifnone path,
  # which Icarus drops. Anything else fails.
  start=$(date +%s)
  timeout $limit iverilog -g2012 -gspecify -gno-assertions -o "$out/$corner.vvp" -s mbist_gate_tb $cells/sg13g2_udp.v \
    $cells/sg13g2_stdcell.v "$out/$corner.sram.v" $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$out/$corner.plain.v" tests/mbist_gate_tb.sv > "$out/compile_$corner.log" 2>&1
  status=$?
  other=$(grep -v -E 'warning: Timing checks are not supported|sorry: ifnone with an edge-sensitive path|^\s+' \
    "$out/compile_$corner.log")
  [ $status -eq 0 ] || { echo "$other" | tail -10; fail "$corner compile (status $status)"; }
  [ -z "$other" ] || { echo "$other" | head -10; fail "$corner compile: unexpected messages"; }
  echo "$corner compile $(( $(date +%s) - start )) s: $(grep -c 'Timing checks are not supported' "$out/compile_$corner.log") timing checks ignored, $(grep -c 'sorry: ifnone' "$out/compile_$corner.log") ifnone paths dropped"
done

# Simulations, every corner and run side by side (one thread and about 1.8 GB each)
# Each run starts from a power-on reset, so the runs of the mask go to processes of their own: one run of the
# four took 82 minutes at the fast corner on run 39's detailed route. The simulator's own messages go to stderr
# unbuffered and cut into the bench's lines on stdout, so the two streams are kept apart.
start=$(date +%s)
declare -A pids
for corner in $corners; do
  for run in $selected; do
    timeout $limit vvp -n "$out/$corner.vvp" +sdf="$out/$corner.plain.sdf" +runs=$(( 1 << run ))${stuck:+ +stuck_cell=$stuck} \
      > "$out/$corner${tag}_run$run.log" 2> "$out/$corner${tag}_run$run.err" &
    pids[$corner.$run]=$!
  done
done
verdict=0
for corner in $corners; do
  failed=0
  log=$out/$corner$tag.log
  : > "$log"
  for run in $selected; do
    wait ${pids[$corner.$run]}
    status=$?
    run_log=$out/$corner${tag}_run$run.log
    cat "$run_log" "$out/$corner${tag}_run$run.err" >> "$log"
    [ $status -eq 124 ] && { echo "MBIST SIM FAIL: $corner run $run time-out after $limit s"; failed=1; continue; }
    [ $status -eq 0 ] || { tail -5 "$run_log"; echo "MBIST SIM FAIL: $corner run $run simulator status $status"; failed=1; }
  done
  seconds=$(( $(date +%s) - start ))
  echo "== $corner corner, $seconds s"
  [ $failed -eq 0 ] || { verdict=1; continue; }

  # Every line known, every SDF message a failure
  # Icarus says "sorry" at every read of an SRAM, because the kit's path to A_DOUT is a vector path with one delay,
  # which is the delay we want on all 32 bits. It cannot match some arcs of the spare cells, whose inputs are tied
  # (672 a run at either corner on run 40); those lines are counted, and any other SDF error fails.
  unparsed=$(grep -v -E '^(sdf |delay |run |bank [0-9] |stuck cell: |fault: |MBIST GATE (PASS|FAIL)|tests/mbist_gate_tb\.sv:[0-9]+: \$finish called|sorry: multi-bit module path delays are currently not fully supported\.$|     : using the LSB delay for all bits\.$)' "$log" \
    | grep -v -E "^SDF ERROR: [^ ]+\.sdf:[0-9]+: Unable to match ModPath [A-Z0-9_]+ -> [A-Z0-9_]+ in mbist_gate_tb\.dut\.${spare}[A-Za-z0-9_]+\$")
  echo "$corner: $(grep -c "^SDF ERROR: .* in mbist_gate_tb\.dut\.${spare}" "$log") spare-cell arcs that Icarus could not match"
  echo "$corner: $(grep -c '^sorry: multi-bit module path delays' "$log") SRAM reads with one path delay on all bits"
  grep -E '^(delay|run|bank|stuck|fault|MBIST)' "$log"
  if [ -n "$unparsed" ]; then
    echo "$unparsed" | head -10 | sed 's/^/unparsed line: /'
    echo "MBIST SIM FAIL: $corner: $(echo "$unparsed" | wc -l) unparsed lines (SDF messages among them)"
    verdict=1
    continue
  fi
  count=$(( $(grep -c '^run .*: done seen' "$log") * 10 ))
  banks=$(grep -c '^bank [0-9] ' "$log")
  passed=$(grep -c -E '^bank [0-9] .* PASS bank_fail 0' "$log")
  expected=$(( $(echo $selected | wc -w) * 10 ))
  if [ "$(grep -c '^MBIST GATE PASS' "$log")" -ne $(( expected / 10 )) ] || [ "$banks" -ne "$expected" ] || [ "$count" -ne "$expected" ] || [ "$passed" -ne "$expected" ]; then
    echo "MBIST SIM FAIL: $corner: $passed of $expected bank results pass ($banks bank lines)"
    verdict=1
  else
    echo "MBIST SIM PASS: $corner: $passed of $expected bank results pass"
  fi
done
exit $verdict
