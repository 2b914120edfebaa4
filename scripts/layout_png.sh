#!/bin/bash
# Layout picture of a database: scripts/layout_png.sh DB PNG [WIDTH]
set -euo pipefail
boxes=$(mktemp /tmp/layout_boxes.XXXXXX)
LAYOUT_DB=$1 LAYOUT_BOXES=$boxes openroad -no_init -exit "$(dirname "$0")/layout_boxes.tcl" > /dev/null
python3 "$(dirname "$0")/layout_png.py" "$boxes" "$2" "${3:-1400}"
rm -f "$boxes"
