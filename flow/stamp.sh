#!/bin/bash
# Rewrites the stamp only when the inputs' content or the tools change, so that make redoes a stage by content.
set -euo pipefail
stamp=$1
shift
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp.sh: input $file is missing" >&2; exit 1; }
done
new=$( {
  yosys -V
  openroad -version 2>/dev/null | head -1
  printf "%s\n" "$@" | sort | xargs sha256sum
} | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
