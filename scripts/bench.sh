#!/bin/bash
# Builds the testbench with Verilator and runs every run of design.json; prints one line a run.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench
threads=${THREADS:-4}
mkdir -p "$out"
cd "$root"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
read_json() { python3 -c 'import json,sys; d=json.load(open("design.json")); print("\n".join(eval(sys.argv[1])))' "$1"; }
mapfile -t rtl < <(read_json 'd["files"]')
mapfile -t bench < <(read_json 'd["bench"]["files"]')
mapfile -t runs < <(read_json 'd["bench"]["plusargs"]')
period=$(read_json '[str(d["clocks"][0]["period_ns"])]')

verilator --binary --timing -j "$threads" --top-module tcc_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -Wno-TIMESCALEMOD --timescale 1ns/1ps -CFLAGS -O0 -Mdir "$out/obj" -o tcc_tb \
  "${bench[@]}" "${rtl[@]}" rtl/macros/*.v \
  "$cells"/asap7sc7p5t_{SEQ_RVT_TT_220101,AO_RVT_TT_201020,INVBUF_RVT_TT_201020}.v > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "bench: build failed"; exit 1; }

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  timeout 120 "$out/obj/tcc_tb" $run +period_ns=$period > "$out/$name.log" 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -n 1)
  echo "$name: $verdict ($(grep -c '^ERROR' "$out/$name.log") errors) $(grep '^FIGURE' "$out/$name.log" | tr '\n' ' ')"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
