#!/bin/bash
# Layout picture of a database, one colour a unit: scripts/layout_picture.sh DB PNG
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
boxes=$(mktemp /tmp/tcc_boxes.XXXXXX)
TCC_DB=$1 TCC_BOXES=$boxes openroad -no_init -exit "$root/scripts/picture/dump_boxes.tcl" > /dev/null
klayout -zz -r "$root/scripts/picture/draw_boxes.py" -rd boxes="$boxes" -rd out="$2" -rd width=900 -rd height=660
rm -f "$boxes"
