#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_eco_stage.sh    ECO stage's verdict on stand-in sessions
# -----------------------------------------------------------------------------
# Usage: scripts/check_eco_stage.sh [STAGE_SCRIPT]
# Runs the stage (flow/eco_rounds.sh, or the script given) with the stand-in
# openroad of tests/cases/eco_stage, whose sessions print what each case
# needs, and checks the stage's exit status and the endpoint it names.
set -uo pipefail
cd "$(dirname "$0")/.."

stage=${1:-flow/eco_rounds.sh}
work=build/eco_stage_check
rm -rf "$work"
mkdir -p "$work"
failed=0

# case, expected exit status, text the output must hold
run_case() {
  local name=$1 status=$2 expected=$3
  local dir=$work/$name
  mkdir -p "$dir"
  PATH=$PWD/tests/cases/eco_stage:$PATH BACKEND_DIR=$dir ECO_STAGE_CASE=$name \
    bash "$stage" > "$dir/stage.log" 2>&1
  local got=$?
  if [ "$got" -ne "$status" ]; then
    echo "ECO STAGE FAIL $name: exit $got, expected $status"
    tail -5 "$dir/stage.log"
    failed=1
  elif ! grep -qF "$expected" "$dir/stage.log"; then
    echo "ECO STAGE FAIL $name: no line with '$expected'"
    tail -5 "$dir/stage.log"
    failed=1
  else
    echo "ECO STAGE PASS $name: exit $got"
  fi
}

run_case swaps  1 "final_hold 3.0 ps u_intake/pending_q_reg_3_/D"
run_case setup  1 "final_setup 3.0 ps u_intake/pending_q_reg_3_/D"
run_case silent 1 "no endpoint count"
run_case clean  0 "ECO: no endpoint under the design margins"

if [ "$failed" -ne 0 ]; then
  echo "ECO STAGE FAIL"
  exit 1
fi
echo "ECO STAGE PASS"
