#!/bin/bash
# Builds the testbench with Verilator and runs every run of design.json; prints one line a run.
# NB=5 or NB=6 builds a copy of tcc_top with that builder count and runs the bursty-map runs.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
builders=${NB:-4}
out=${BENCH_OUT:-$root/build/bench}
[ "$builders" = 4 ] || out=$out-nb$builders
threads=${THREADS:-4}
mkdir -p "$out"
cd "$root"
read_json() { python3 -c 'import json,sys; d=json.load(open("design.json")); print("\n".join(eval(sys.argv[1])))' "$1"; }
mapfile -t rtl < <(read_json 'd["files"]')
mapfile -t bench < <(read_json 'd["bench"]["files"]')
mapfile -t runs < <(read_json 'd["bench"]["plusargs"]')
period=$(read_json '[str(d["clocks"][0]["period_ns"])]')

# The sign-off bench may not override a parameter, so NB is changed in a copy of the top.
if [ "$builders" != 4 ]; then
  mkdir -p "$out/rtl"
  sed "s/parameter int NB = 4/parameter int NB = $builders/" rtl/tcc_top.sv > "$out/rtl/tcc_top.sv"
  grep -q "NB = $builders" "$out/rtl/tcc_top.sv" || { echo "bench: NB not found in rtl/tcc_top.sv"; exit 1; }
  rtl=("${rtl[@]/rtl\/tcc_top.sv/$out/rtl/tcc_top.sv}")
  runs=("+test=workload +seed=5 +builders=$builders +map=bursty"
        "+test=settings +builders=$builders +map=bursty"
        "+test=link_errors +builders=$builders +map=bursty")
fi

# Kit cells come from tb/tcc_cells.sv, zero-delay models of their Liberty functions. With the
# kit's Verilog models the bring-up ends seven edges earlier, which moves daq_clk against every reset.
verilator --binary --timing -j "$threads" --top-module tcc_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -Wno-TIMESCALEMOD --timescale 1ns/1ps -CFLAGS -O0 -Mdir "$out/obj" -o tcc_tb \
  "${bench[@]}" "${rtl[@]}" rtl/macros/*.v tb/tcc_cells.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "bench: build failed"; exit 1; }

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  timeout 120 "$out/obj/tcc_tb" $run +period_ns=$period > "$out/$name.log" 2>&1
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -n 1)
  echo "$name: $verdict ($(grep -c '^ERROR' "$out/$name.log") errors) $(grep '^FIGURE' "$out/$name.log" | tr '\n' ' ')"
  [ "$verdict" = "BENCH PASS" ] || { grep -m 1 '^ERROR' "$out/$name.log" | sed 's/^/  first /'; status=1; }
done
exit $status
