#!/bin/bash
# Rewrites the stamp only when the inputs' content or the tools change, so that make redoes a stage by content. Files
# of the build folder go by their names inside it, so that a build moved to another folder keeps its stamps.
set -euo pipefail
stamp=$1
shift
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp.sh: input $file is missing" >&2; exit 1; }
done
new=$( {
  yosys -V
  openroad -version 2>/dev/null | head -1
  for file in "$@"; do
    name=${file#"${BUILD_DIR:-build/flow}"/}
    echo "$(sha256sum < "$file" | cut -d' ' -f1)  $name"
  done | sort -k2
} | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
