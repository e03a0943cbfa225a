#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh    continuous integration checks in order
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Each step logs to build/ci/NAME.log, and a failing step does not stop the rest
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($(( $(date +%s) - start )) s)"
    tail -40 "build/ci/$name.log"
  fi
}

# Model and vectors
step model_tests python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# Sign-off on the sources, at 1.0 GHz and for the 1.1 GHz grade
step signoff_function signoff run signoff/konini_bpd.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci
step signoff_function_1g1 signoff run signoff/konini_bpd_1g1.toml --only lock,design,bench -j 8 --out build/signoff-ci-1g1

# The bench at the grade's clock: resets at 100 ns and the workload, and a
# test name that the bench refuses
grade_bench=build/signoff-ci-1g1/bench/obj/bench
step bench_grade_resets scripts/run_bench_grade.sh $grade_bench +test=resets
step bench_grade_workload scripts/run_bench_grade.sh $grade_bench +test=workload
step bench_grade_negative bash -c "! scripts/run_bench_grade.sh $grade_bench +test=no_such_test"

# Own simulations
step xcheck_rtl scripts/run_xcheck.sh
step xcheck_negative scripts/run_xcheck.sh --expect-fail --swap tests/cases/xcheck_bad
step lanes5 scripts/run_lanes5.sh
step lanes5_negative scripts/run_lanes5.sh --expect-fail

# Proof for a mutant survivor of the output stage; its task free_stall is
# expected to fail, which sby counts as passed
step output_shift_proof sby -f tests/cases/proofs/output_shift.sby --prefix build/ci/proofs/output_shift

# Proof that the port gates' reset copies equal the synchronized reset; its
# task power_on is expected to fail
step reset_copies_proof sby -f tests/cases/proofs/reset_copies.sby --prefix build/ci/proofs/reset_copies

# The reset synchronizer's reset_n against release 1.2's unit, and a damaged copy
step equiv_reset_sync scripts/equiv_reset_sync.sh
step equiv_reset_sync_negative bash -c "! scripts/equiv_reset_sync.sh --damaged"

# Flow through placement with its checks
step flow make ci-flow
step signoff_early signoff run signoff/konini_bpd.toml --early build/flow/3_place.odb --out build/signoff-ci-early
step signoff_early_1g1 signoff run signoff/konini_bpd_1g1.toml --early build/flow/3_place.odb --out build/signoff-ci-early-1g1

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
