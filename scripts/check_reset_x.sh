#!/bin/bash
# Four-state reset check of tcc_top in Icarus: RTL by default, or a netlist given as $1.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/xcheck
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
command -v iverilog >/dev/null || { echo "XCHECK FAIL: iverilog not found"; exit 1; }

if [ $# -ge 1 ]; then
  # A netlist mixes threshold flavours, while the kit ships models of RVT cells only:
  # the copies below rename every cell to its RVT twin, whose function is the same.
  sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$1" > "$out/netlist.v"
  design=("$out/netlist.v")
else
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("'"$root"'/design.json"))["files"]))' | sed "s|^|$root/|")
fi
models=("$root"/rtl/macros/*.v)
kit=("$cells"/asap7sc7p5t_{SEQ_RVT_TT_220101,AO_RVT_TT_201020,OA_RVT_TT_201020,INVBUF_RVT_TT_201020,SIMPLE_RVT_TT_201020}.v)

iverilog -g2012 -o "$out/xcheck.vvp" -s tcc_reset_x_tb "$root/scripts/xcheck/tcc_reset_x_tb.sv" \
  "${design[@]}" "${models[@]}" "${kit[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "XCHECK FAIL: build"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" ${XCHECK_PLUSARGS:-} | tee "$out/run.log" | tail -8
grep -q "^XCHECK PASS" "$out/run.log"
