#!/bin/bash
# One session of the clock report, with probe.patch applied, on a database
# of choice, from the repository's root:
#   runs/r30_clock_trials/run_trial.sh DB SPEF OUT [MODE CORNER]
# SPEF "" reads placement estimates; TCC_PROBE_GRT=1 in the environment
# routes the database globally in the session instead (TCC_PROBE_CLOCK_LAYERS
# sets the clock layer range, TCC_PROBE_ROUTE_LAYERS another hook file).
# OUT.log gets the report, the GROUP lines and the latest leaf's clock path;
# OUT.leaves every core_clk leaf with its arrival. TRIAL_CORES threads (1).
set -e
DB=$1; SPEF=$2; OUT=$3; MODE=${4:-func}; CORNER=${5:-slow}
CMD="$(make -n clock-report FLOW_CLOCK_DB="$DB" FLOW_CLOCK_SPEF="$SPEF" 2>/dev/null | tail -2 | tr -d '\\\n')"
[ -n "$CMD" ] || { echo "run_trial: no clock-report command" >&2; exit 2; }
export TCC_REPORT_SESSION="$MODE $CORNER" PROBE_OUT="$OUT.leaves"
eval "$CMD CORNERS=$CORNER NUM_CORES=${TRIAL_CORES:-1}" > "$OUT.log" 2>&1
grep -q "^clock-report $MODE .* done$" "$OUT.log" || { echo "run_trial: session did not end, see $OUT.log" >&2; exit 1; }
