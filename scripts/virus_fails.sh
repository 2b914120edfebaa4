#!/bin/bash
# Each power-virus check of the bench, seen failing on its own bad input
set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/virus_fails}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
period=7.2727
mkdir -p $out
for tool in verilator python3 timeout realpath; do
  command -v $tool > /dev/null || { echo "VIRUS FAILS FAIL: $tool is missing"; exit 1; }
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL -j 2 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" --Mdir $out/obj --top-module diveq_tb -o bench \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v tb/sram_macro_model.sv \
  $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/diveq_tb.sv \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; echo "VIRUS FAILS FAIL: bench build"; exit 1; }
bench=$(realpath $out/obj/bench)

failures=0

# Each run gets its own copy of the virus case, so that an edit stays in it
prepare() {
  rm -rf $out/$1
  mkdir -p $out/$1/tests/cases
  cp -r tests/cases/virus $out/$1/tests/cases/
}

expect() {
  local name=$1 pattern=$2 only=$3
  shift 3
  (cd $out/$name && timeout 120 $bench +test=virus "$@" +period_ns=$period) > $out/$name.log 2>&1
  if ! grep -q '^BENCH FAIL' $out/$name.log; then
    echo "$name: the bench did not fail"; failures=$((failures + 1)); return
  fi
  if ! grep -q -E "$pattern" $out/$name.log; then
    echo "$name: no line matches '$pattern'"; failures=$((failures + 1)); return
  fi
  if [ -n "$only" ] && grep '^ERROR' $out/$name.log | grep -v -q -E "$only"; then
    echo "$name: other errors than '$only':"; grep '^ERROR' $out/$name.log | grep -v -E "$only" | head -5
    failures=$((failures + 1)); return
  fi
  echo "$name: fails as it must, $(grep -c '^ERROR' $out/$name.log) error lines, first: $(grep -m1 -E "$pattern" $out/$name.log)"
}

# the unedited case passes in this build, with all four check lines
prepare clean
(cd $out/clean && timeout 120 $bench +test=virus +period_ns=$period) > $out/clean.log 2>&1
if grep -q '^BENCH PASS' $out/clean.log && [ "$(grep -c -E '^virus: (samples|step and trackers|snapshots|histograms):' $out/clean.log)" -eq 4 ]; then
  echo "clean: passes"
else
  echo "clean: the unedited case does not pass with four check lines"; failures=$((failures + 1))
fi

# the second pair of symbol 3167, the last of the steady window, repeats the first, so its upper bits do not
# toggle; the symbols, taps and snapshots from there on differ from the case too
prepare samples
python3 - $out/samples/tests/cases/virus/samples.mem <<'SCRIPT'
import sys
path = sys.argv[1]
lines = open(path).read().split("\n")
words = [index for index, line in enumerate(lines) if line and not line.startswith("//")]
lines[words[6335]] = lines[words[6334]]
open(path, "w").write("\n".join(lines))
SCRIPT
expect samples 'virus: sample 6335 part [0-3] toggles [0-9] bits' ''

prepare step
expect step 'LOOP.mu_shift 9 .* do not adapt at the largest step' '' +virus_fault=step

prepare trackers
expect trackers 'CONTROL 1[5d], LOOP.mu_shift 8 and STATUS.released 0 .* both trackers running' '' +virus_fault=trackers

# one skipped snapshot of branch a shifts its slots and nothing else
prepare snapshot
expect snapshot 'virus: tap bank [01] slot' 'virus: tap bank [01] slot' +virus_fault=snapshot

# symbol 3000's branch-b bin moves to the fullest other bin of window 2, which the bench always reads
prepare histogram
python3 - $out/histogram/tests/cases/virus/bins.mem <<'SCRIPT'
import sys
from collections import Counter
path = sys.argv[1]
lines = open(path).read().split("\n")
words = [index for index, line in enumerate(lines) if line and not line.startswith("//")]
word = int(lines[words[3000]], 16)
counts = Counter((int(lines[index], 16) >> 8) & 0xFF for index in words[2112:3136])
target = next(b for b, _ in counts.most_common() if b != (word >> 8) & 0xFF)
lines[words[3000]] = "%06x" % (word & 0xFF00FF | target << 8)
open(path, "w").write("\n".join(lines))
SCRIPT
expect histogram 'virus: histogram 1 bin [0-9]+ of window 2 holds' 'virus: histogram 1 bin'

if [ $failures -eq 0 ]; then
  echo "VIRUS FAILS PASS: every power-virus check fails on its bad input"
else
  echo "VIRUS FAILS FAIL: $failures of 6 runs not as they must be"
fi
[ $failures -eq 0 ]
