#!/usr/bin/env bash
# Usage: eco_route_fix.sh RESULTS REPORTS LOGS FROZEN_ODB ROUNDS THREADS -- ROUTE_COMMAND...
# Repairs the ECO's route in rounds. Each round checks the last database
# with the router's check, every net plain (flow/eco_drc.tcl), and
# ROUTE_COMMAND (flow/eco_route_fix.tcl in the flow's environment) routes
# again the nets that the markers not found in the frozen database name.
# The frozen database is checked the same way first. Ends with
# RESULTS/5_route.odb, or fails when ROUNDS rounds leave new markers
# (the check after the last round finds them, and its round routes nothing).
set -euo pipefail

results=$1
reports=$2
logs=$3
frozen=$4
rounds=$5
threads=$6
shift 7

flow=$(cd "$(dirname "$0")" && pwd)
route=("$@")
strip=${KFIT_DRC_STRIP:-60}

check() {
  local odb=$1 report=$2 log=$3
  echo "eco-route-fix: check of $(basename "$odb") into $(basename "$report")"
  if ! KFIT_DRC_ODB=$odb KFIT_DRC_REPORT=$report KFIT_DRC_THREADS=$threads KFIT_DRC_STRIP=$strip \
      openroad -exit -no_splash -threads "$threads" "$flow/eco_drc.tcl" > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    echo "eco-route-fix: the check of $odb stopped, see $log" >&2
    return 1
  fi
  grep -q '^KFIT DRC MARKERS [0-9]*$' "$log" || { echo "eco-route-fix: $log has no count" >&2; return 1; }
}

mkdir -p "$reports" "$logs"
check "$frozen" "$reports/5_3_drc_frozen.rpt" "$logs/5_3_drc_frozen.log"

input=5_2_eco_route.odb
for round in $(seq 1 $((rounds + 1))); do
  check "$results/$input" "$reports/5_3_drc_$round.rpt" "$logs/5_3_drc_$round.log"
  rm -f "$results/5_3_fix_$round.odb" "$reports/5_3_fix_${round}_drc_stuck.txt"
  previous=$(for earlier in $(seq 1 $((round - 1))); do echo "$reports/5_3_drc_$earlier.rpt"; done)
  fix() {
    KFIT_FIX_ROUND=$round KFIT_FIX_LAST=$((round > rounds)) KFIT_FIX_IN=$input KFIT_FIX_OUT=5_3_fix_$round.odb \
      KFIT_FIX_PREV="$previous" KFIT_FIX_BLOCK=${KFIT_FIX_BLOCK:-0.01} KFIT_FIX_KEEP="$1" \
      KFIT_FIX_REPORT=$reports/5_3_drc_$round.rpt KFIT_FIX_BASE=$reports/5_3_drc_frozen.rpt \
      "${route[@]}" RUN_SCRIPT="$flow/eco_route_fix.tcl" RUN_LOG_NAME_STEM=5_3_fix_$round$2
  }
  # A round whose route leaves nets on or too near its blockages (listed
  # in the _stuck file) is tried again with those nets held as well, at
  # most three tries.
  held=$reports/5_3_fix_${round}_held.txt
  : > "$held"
  for try in 1 2 3; do
    if fix "$(cat "$held")" "$([ "$try" = 1 ] || echo "_try$try")"; then
      break
    fi
    stuck=$reports/5_3_fix_${round}_drc_stuck.txt
    if [ "$try" = 3 ] || [ ! -s "$stuck" ]; then
      exit 1
    fi
    sort -u "$held" "$stuck" -o "$held"
    rm -f "$stuck"
    echo "eco-route-fix: round $round again with $(wc -l < "$held") nets held that its blockages stopped"
  done
  [ -s "$results/5_3_fix_$round.odb" ] || { echo "eco-route-fix: round $round wrote no database" >&2; exit 1; }
  if grep -q '^KFIT FIX CLEAN$' "$logs/5_3_fix_$round.log"; then
    cp "$results/5_3_fix_$round.odb" "$results/5_route.odb"
    cp "$results/5_0_swap.sdc" "$results/5_route.sdc"
    echo "eco-route-fix: clean after $((round - 1)) repair rounds"
    exit 0
  fi
  input=5_3_fix_$round.odb
done
echo "eco-route-fix: $rounds rounds leave markers that the frozen database does not have" >&2
exit 1
