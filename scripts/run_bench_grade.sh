#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench_grade.sh    bench runs at the grade's clock
# -----------------------------------------------------------------------------
# Runs one test of the testbench that sign-off's bench check built, with clk
# at 0.909 ns. The bench holds each reset for 100 ns of time, so the resets
# test covers the 100 ns minimum at 1.1 GHz (110 cycles). Usage:
# run_bench_grade.sh BENCH [PLUSARGS...], where BENCH is the binary under
# the sign-off output's bench/obj, and the default test is resets.
set -uo pipefail
cd "$(dirname "$0")/.."

bench=${1:?bench binary}
shift
if [ ! -x "$bench" ]; then
  echo "BENCH GRADE FAIL: no bench binary at $bench"
  exit 1
fi
test_args=("$@")
if [ ${#test_args[@]} -eq 0 ]; then
  test_args=(+test=resets)
fi

log=$(mktemp)
prlimit --fsize=50000000 --core=0 --stack=1000000000 \
  "$bench" +verilator+seed+1 "${test_args[@]}" +period_ns=0.909 > "$log" 2>&1
status=$?
grep -E "SIGNOFF clock|BENCH" "$log"

if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$log" || ! grep -q "BENCH PASS" "$log"; then
  echo "BENCH GRADE FAIL: ${test_args[*]} at 0.909 ns (exit $status)"
  tail -20 "$log"
  rm -f "$log"
  exit 1
fi
if ! grep -q "SIGNOFF clock clk 0.91" "$log"; then
  echo "BENCH GRADE FAIL: the clock probe did not report clk at 0.91 ns"
  rm -f "$log"
  exit 1
fi
rm -f "$log"
echo "BENCH GRADE PASS: ${test_args[*]} at 0.909 ns"
