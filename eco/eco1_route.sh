#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco1_route.sh    ECO routing, again after each pin without access
# -----------------------------------------------------------------------------
set -euo pipefail

work=${ECO_DIR:?}
access=$work/reports/eco1_access_pins.txt
mkdir -p "$work/reports"

# Pins that earlier builds found, so that a build stops on new ones only
grep -v '^#' eco/eco1_access_pins.txt > "$access"

for attempt in 1 2 3 4 5 6; do
  log=$work/reports/eco1_route_$attempt.log
  if openroad -exit -no_init eco/eco1_route.tcl > "$log" 2>&1; then
    grep "^ECO1:" "$log" || true
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    tail -30 "$log"
    echo "ECO1: routing failed, see $log"
    exit 1
  fi
  echo "ECO1: attempt $attempt stopped on $pin without an access point"
  echo "$pin" >> "$access"
done
echo "ECO1: routing still stops after $attempt attempts"
exit 1
