#!/bin/bash
# Scan shift check of a placed or routed database: traces the 16 chains and
# shifts a random stream through all of them in a gate-level Icarus run.
# Usage: scripts/check_scan.sh DB
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/scan
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -f "${1:-}" ] || { echo "SCAN FAIL: no database"; exit 1; }

TCC_DB=$1 TCC_CHAINS=$out/chains.txt TCC_NETLIST=$out/netlist_raw.v \
  openroad -no_init -exit "$root/scripts/scan/trace_chains.tcl" > "$out/trace.log" 2>&1 \
  || { grep -E "FAIL|Error" "$out/trace.log"; echo "SCAN FAIL: chain trace"; exit 1; }
grep -E "^chain|^scan flops" "$out/trace.log"

# The kit ships models of the RVT cells only; the other flavours have the same function.
sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$out/netlist_raw.v" > "$out/netlist.v"
# Flop and latch outputs get 20 ps in this copy of the kit's models. With
# none, a flop on a deeper branch of a routed clock tree takes its
# neighbour's new value in the same time step.
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_cells.v"
# Every synchronizer first stage is held unknown for the whole shift, since
# the shift constraints drop their hold checks on the ground that nothing
# they take reaches a chain.
grep -oE '\\[^ ]*/u_stage0 ' "$out/netlist.v" | sort -u \
  | sed -E "s/^(.*)$/  force dut.\1.QN = 1'bx;/" > "$out/sync_force.svh"
stages=$(grep -c force "$out/sync_force.svh" || true)
[ "$stages" -gt 0 ] || { echo "SCAN FAIL: no synchronizer first stage found"; exit 1; }
echo "synchronizer first stages held unknown: $stages"
iverilog -g2012 -I"$out" -o "$out/shift.vvp" -s scan_shift_tb "$root/scripts/scan/scan_shift_tb.sv" "$out/netlist.v" \
  "$root"/rtl/macros/*.v "$out/seq_cells.v" "$cells"/asap7sc7p5t_{AO_RVT_TT_201020,OA_RVT_TT_201020,INVBUF_RVT_TT_201020,SIMPLE_RVT_TT_201020}.v \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN FAIL: build"; exit 1; }
timeout 3600 vvp -n "$out/shift.vvp" +chains="$out/chains.txt" | tee "$out/shift.log" | tail -10
grep -q "^SCAN PASS" "$out/shift.log"
