#!/bin/bash
# Own checks of a routed level: scripts/own_checks.sh [FLOW_WORK]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=$(cd "${1:-build/flow}" && pwd)
results=$work/results/asap7/tcc/base
out=$work/own
rm -rf "$out" && mkdir -p "$out"
threads=${THREADS:-8}
summary=()
failed=0

source "$root/scripts/pending.sh"

# FINAL DATABASE
for file in 6_final.odb 6_final.v 6_final.spef 1_synth.odb; do
  [ -f "$results/$file" ] || { echo "own checks: $results/$file is missing"; exit 1; }
done

# ECO ON THE ROUTED DATABASE
# The flow goes on from the router's database when the ECO fails
[ ! -e "$work/eco_failed" ] && grep -q "^ECO: pass 2, after the ECO" "$work/logs/asap7/tcc/base/5_5_eco.log" 2>/dev/null
record eco $?

# PATCH AFTER THE ECO
# Every pass that ran ends with its own line and none failed. A pass with
# edits is routed in sessions of their own (5_6_patch_N_route_S.log): each
# session but the last asks for a new one, and the last ends the pass.
logs=$work/logs/asap7/tcc/base
patch_ok=1
[ ! -e "$work/patch_failed" ] && [ -f "$logs/5_6_patch_1.log" ] || patch_ok=0
last_route=""
for log in "$logs"/5_6_patch_[0-9].log; do
  pass=$(basename "$log" .log)
  pass=${pass#5_6_patch_}
  grep -q "^PATCH: pass $pass, nothing to patch" "$log" 2>/dev/null && continue
  grep -q "^PATCH: pass $pass edited" "$log" 2>/dev/null || patch_ok=0
  session=1
  while [ -f "$logs/5_6_patch_${pass}_route_$((session + 1)).log" ]; do
    grep -q "^PATCH: pass $pass, route again in a new session$" "$logs/5_6_patch_${pass}_route_$session.log" || patch_ok=0
    session=$((session + 1))
  done
  last_route=$logs/5_6_patch_${pass}_route_$session.log
  grep -q "^PATCH: pass $pass done" "$last_route" 2>/dev/null || patch_ok=0
done
# and the last route left no routing violations
[ -n "$last_route" ] && grep -q "^PATCH: pass [0-9]* left [0-9]* routing violations" "$last_route" 2>/dev/null && patch_ok=0
[ "$patch_ok" -eq 1 ]
record patch $?

# FLOORPLAN AND SCAN TARGETS
TCC_CHECK_DB=$results/6_final.odb TCC_CHECK_SYNTH_DB=$results/1_synth.odb \
  openroad -no_init -exit -threads "$threads" scripts/check_floorplan.tcl > "$out/floorplan.log" 2>&1
grep -q "^check_floorplan: all items met" "$out/floorplan.log"
record floorplan $? "$out/floorplan.log"

# CELL MIX
TCC_DB=$results/6_final.odb openroad -no_init -exit scripts/check_cells.tcl > "$out/cells.log" 2>&1
grep -q "^PASS slvt_share" "$out/cells.log"
record slvt_share $?

# CLOCK REPORT
make --no-print-directory clock-report FLOW_WORK="$work" FLOW_CORES="$threads" > "$out/clock_report.log" 2>&1
grep -q "^clock-report: .* all limits met" "$out/clock_report.log"
record clock_report $? "$out/clock_report.log"

# FOUR-STATE RESET, RTL AND ROUTED NETLIST
scripts/check_reset_x.sh > "$out/reset_x_rtl.log" 2>&1
record reset_x_rtl $?
scripts/check_reset_x.sh "$results/6_final.v" > "$out/reset_x_netlist.log" 2>&1
record reset_x_netlist $?

# SCAN SHIFT THROUGH EVERY CHAIN
scripts/check_scan.sh "$results/6_final.odb" > "$out/scan_shift.log" 2>&1
record scan_shift $?

# SUMMARY
printf '%s\n' "${summary[@]}" | tee "$out/summary.txt"
exit $failed
