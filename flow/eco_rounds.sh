#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_rounds.sh    rounds of the flavour-swap ECO, one OpenROAD session each
# -----------------------------------------------------------------------------
# Runs flow/eco.tcl until a round finds nothing within its margins, or no cell
# is left to swap, or the last round has run. The final database is then
# timed at SS and at FF, each alone, and the stage fails when an endpoint is
# under the design margins (+20 ps setup at SS, +10 ps hold at FF, both
# modes), naming it, or when any session fails.
set -euo pipefail
cd "$(dirname "$0")/.."

work=${BACKEND_DIR:-build/flow}
rounds=6
mkdir -p "$work/reports"
rm -f "$work/5_3_eco.odb" "$work/5_3_eco.spef" "$work"/reports/eco_check_*.txt

session() {
  local log=$1
  shift
  if ! env "$@" openroad -exit -no_init "${script:?}" > "$log" 2>&1; then
    tail -30 "$log"
    echo "ECO: session failed, see $log"
    exit 1
  fi
}

# Count of endpoints that a check found under its margin, or a failure
check_count() {
  local log=$1
  local count
  count=$(sed -n 's/^ECO CHECK: \([0-9][0-9]*\) endpoints under .*/\1/p' "$log")
  if [ -z "$count" ]; then
    echo "ECO: no endpoint count in $log" >&2
    exit 1
  fi
  echo "$count"
}

# Round 0 extracts the routed block, the later ones read its SPEF
script=flow/eco.tcl session "$work/reports/eco_round_0.log" ECO_ROUND=0

for round in $(seq 1 "$rounds"); do
  ends_log=$work/reports/eco_hold_ends_$round.log
  script=flow/eco_check.tcl session "$ends_log" ECO_CHECK=hold_ends
  check_count "$ends_log" > /dev/null
  cp "$work/reports/eco_check_hold_ends.txt" "$work/reports/eco_hold_ends_$round.txt"

  log=$work/reports/eco_round_$round.log
  script=flow/eco.tcl session "$log" ECO_ROUND=$round ECO_HOLD_ENDS="$work/reports/eco_hold_ends_$round.txt"
  grep -E "^(SLACK|CELLS|ECO:)" "$log"
  if grep -qE "^ECO: (clean|stuck)" "$log"; then
    break
  fi
  if [ "$round" -eq "$rounds" ]; then
    echo "ECO: swaps made in each of $rounds rounds"
  fi
done

# Final database, one corner a session
misses=0
for check in final_setup final_hold; do
  log=$work/reports/eco_$check.log
  script=flow/eco_check.tcl session "$log" ECO_CHECK=$check
  count=$(check_count "$log")
  grep "^ECO CHECK: " "$log"
  misses=$((misses + count))
done
if [ "$misses" -ne 0 ]; then
  echo "ECO: FAILED, $misses endpoints under the design margins"
  exit 1
fi
echo "ECO: no endpoint under the design margins"
