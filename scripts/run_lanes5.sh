#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_lanes5.sh    five-lane build run bit-exact against the model
# -----------------------------------------------------------------------------
# Usage: scripts/run_lanes5.sh [--expect-fail]
# With --expect-fail the run uses a copy of case lanes5 with one bit of one
# expected beat inverted, and passes only if the testbench rejects it.
# Otherwise tests records_reset and itercycles follow case lanes5, and the
# script fails if any run fails. LANES5_WORK moves the work folder from
# build/lanes5_check.
set -euo pipefail
cd "$(dirname "$0")/.."

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
  expect_fail=1
fi

work=${LANES5_WORK:-build/lanes5_check}
mkdir -p "$work"

# The kit model ORs each write into the old word, so the run-time copy
# writes plainly, as the store load and the iterations expect.
macro="${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v"
if [ ! -f "$macro" ]; then
  echo "LANES5 FAIL no SRAM model at $macro"
  exit 1
fi
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$macro" > "$work/fakeram_256x64.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x64.v"; then
  echo "LANES5 FAIL could not correct the write of $macro"
  exit 1
fi

# Build
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-split-cfuncs 1000 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  --Mdir "$work/obj" --top-module konini_bpd_lanes5_tb -GLANES=5 -o bench -Itb \
  tests/models/asap7_cells.v "$work/fakeram_256x64.v" "${files[@]}" tb/konini_bpd_lanes5_tb.sv \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "LANES5 FAIL build"; exit 1; }

# Cases
cases=tests/cases
log="$work/run.log"
if [ "$expect_fail" -eq 1 ]; then
  cases="$work/cases"
  log="$work/run_bad.log"
  rm -rf "$cases"
  mkdir -p "$cases"
  cp -r tests/cases/lanes5 "$cases/lanes5"
  python3 - "$cases/lanes5/beats.hex" <<'EOF'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
beat = 1 + 37
lines[beat] = f"{int(lines[beat], 16) ^ (1 << 12):014x}"
open(path, "w").write("\n".join(lines) + "\n")
EOF
fi

# A run passes when its last BENCH line is BENCH PASS and nothing failed
bench_result() {
  local log=$1
  local pattern
  if [ "$(grep -E '^BENCH' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    return 1
  fi
  for pattern in "%Error" "Assertion failed" "Segmentation"; do
    if grep -q "$pattern" "$log"; then
      return 1
    fi
  done
  return 0
}

# Run
start=$(date +%s)
"$work/obj/bench" +verilator+seed+1 +test=lanes5 +seed=1 +ring_period_ns=5 +cases="$cases" +period_ns=1 \
  > "$log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
grep -E "^(BENCH|note: lanes5 done)" "$log" || true

if bench_result "$log"; then
  result=0
else
  result=1
fi

if [ "$expect_fail" -eq 1 ]; then
  if [ "$result" -eq 1 ] && grep -q "BENCH FAIL weight beat 37 " "$log"; then
    echo "LANES5 negative case failed on the changed beat as it must ($seconds s)"
    exit 0
  fi
  echo "LANES5 FAIL negative case not rejected on the changed beat, so the check is blind"
  exit 1
fi
if [ "$result" -eq 0 ]; then
  echo "LANES5 PASS case lanes5 bit-exact at LANES = 5 ($seconds s)"
else
  echo "LANES5 FAIL see $log"
fi

# RECORDS from reset
records_log="$work/run_records_reset.log"
start=$(date +%s)
"$work/obj/bench" +verilator+seed+1 +test=records_reset +seed=1 +ring_period_ns=5 +period_ns=1 \
  > "$records_log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
grep -E "^(BENCH|note: records_reset done)" "$records_log" || true

if bench_result "$records_log"; then
  echo "LANES5 PASS test records_reset at LANES = 5 ($seconds s)"
else
  echo "LANES5 FAIL see $records_log"
  result=1
fi

# ITERATION_CYCLES after a long wt_ready low
itercycles_log="$work/run_itercycles.log"
start=$(date +%s)
"$work/obj/bench" +verilator+seed+1 +test=itercycles +seed=1 +period_ns=1 \
  > "$itercycles_log" 2>&1 || true
seconds=$(( $(date +%s) - start ))
grep -E "^(BENCH|note: itercycles )" "$itercycles_log" || true

if bench_result "$itercycles_log"; then
  echo "LANES5 PASS test itercycles at LANES = 5 ($seconds s)"
else
  echo "LANES5 FAIL see $itercycles_log"
  result=1
fi
exit "$result"
