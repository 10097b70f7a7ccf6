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
# Flop and latch outputs get 20 ps in this copy of the kit's models. With
# none, a flop on a deeper branch of a routed clock tree takes its
# neighbour's new value in the same time step.
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_cells.v"
models=("$root"/rtl/macros/*.v)
kit=("$out/seq_cells.v" "$cells"/asap7sc7p5t_{AO_RVT_TT_201020,OA_RVT_TT_201020,INVBUF_RVT_TT_201020,SIMPLE_RVT_TT_201020}.v)

iverilog -g2012 -o "$out/xcheck.vvp" -s tcc_reset_x_tb "$root/scripts/xcheck/tcc_reset_x_tb.sv" \
  "${design[@]}" "${models[@]}" "${kit[@]}" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "XCHECK FAIL: build"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" +map="$root/tests/cases/map_interleaved.hex" ${XCHECK_PLUSARGS:-} | tee "$out/run.log" | tail -8
grep -q "^XCHECK PASS" "$out/run.log"
