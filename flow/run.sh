#!/bin/bash
# Runs one stage with its log and time; on failure shows the end of the log.
set -uo pipefail
stage=$1
shift
log=$BUILD_DIR/$stage.log
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
echo "$stage $seconds s" | tee -a "$BUILD_DIR/times.txt"
if [ $status -ne 0 ]; then
  grep -E '^\[(ERROR|WARNING STA)|^Error|^ERROR' "$log" | tail -20
  tail -5 "$log"
  echo "$stage failed, see $log" >&2
fi
exit $status
