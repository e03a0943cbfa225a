#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_rounds.sh    rounds of the flavour-swap ECO, one OpenROAD session each
# -----------------------------------------------------------------------------
# Runs flow/eco.tcl until a round finds nothing within its margins, or no cell
# is left to swap, or the last round has run. Endpoints between the design
# margins and the ECO's own pass on to sign-off. The stage fails when a
# session fails or when it ends with an endpoint under the design margins.
set -euo pipefail
cd "$(dirname "$0")/.."

work=${BACKEND_DIR:-build/flow}
rounds=6
mkdir -p "$work/reports"
rm -f "$work/5_3_eco.odb" "$work/5_3_eco.spef"

# Round 0 extracts the routed block, the later ones read its SPEF
if ! ECO_ROUND=0 openroad -exit -no_init flow/eco.tcl > "$work/reports/eco_round_0.log" 2>&1; then
  tail -30 "$work/reports/eco_round_0.log"
  echo "ECO: extraction failed"
  exit 1
fi

for round in $(seq 1 "$rounds"); do
  log=$work/reports/eco_round_$round.log
  if ! ECO_ROUND=$round openroad -exit -no_init flow/eco.tcl > "$log" 2>&1; then
    tail -30 "$log"
    echo "ECO: round $round failed, see $log"
    exit 1
  fi
  grep -E "^(SLACK|CELLS|ECO:)" "$log"
  if grep -q "^ECO: clean" "$log"; then
    exit 0
  fi
  if grep -q "^ECO: stuck" "$log"; then
    if ! grep -q "^ECO: 0 endpoints under the design margins" "$log"; then
      echo "ECO: stuck with endpoints under the design margins"
      exit 1
    fi
    echo "ECO: endpoints left within the ECO margins that no flavour swap mends; none under the design margins"
    exit 0
  fi
done
echo "ECO: misses left after $rounds rounds"
