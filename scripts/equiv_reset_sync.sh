#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv_reset_sync.sh    reset synchronizer against release 1.2's
# -----------------------------------------------------------------------------
# Proves reset_n of rtl/bpd_reset_sync.v equivalent to release 1.2's unit,
# with registers matched by name. --damaged inverts the bypass select of the
# new unit first, and the proof must then fail.
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/equiv
mkdir -p "$work"
new=$work/bpd_reset_sync_new.v
sed 's/module bpd_reset_sync/module new_reset_sync/' rtl/bpd_reset_sync.v > "$new"
if [ "${1:-}" = "--damaged" ]; then
  sed -i 's/assign reset_n = test_mode ? reset_in_n : ~in_reset_timed;/assign reset_n = test_mode ? ~in_reset_timed : reset_in_n;/' "$new"
  grep -q "test_mode ? ~in_reset_timed" "$new" || { echo "EQUIV FAIL: could not damage the unit"; exit 1; }
fi

cat > "$work/new_wrap.v" <<'WRAP'
module new_wrap (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_n
);
  new_reset_sync #(.GATES(2)) u_sync (
    .clk          (clk),
    .reset_in_n   (reset_in_n),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .gate_reset_n ()
  );
endmodule
WRAP

yosys -q -l "$work/equiv_reset_sync.log" -p "
  read_verilog tests/models/asap7_cells.v tests/cases/equiv/bpd_reset_sync_release12.v $new $work/new_wrap.v
  hierarchy -check
  proc
  flatten release12_reset_sync
  flatten new_wrap
  opt_clean
  async2sync
  equiv_make release12_reset_sync new_wrap equiv
  hierarchy -top equiv
  equiv_simple -seq 4
  equiv_induct
  equiv_status -assert" > /dev/null 2>&1
status=$?
grep -A3 "Executing EQUIV_STATUS" "$work/equiv_reset_sync.log" | tail -3
if [ $status -ne 0 ]; then
  echo "EQUIV FAIL: reset_n differs from release 1.2's unit"
  exit 1
fi
echo "EQUIV PASS: reset_n equals release 1.2's unit"
