#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco1_checks.sh    own checks of the release 1.2 layout
# -----------------------------------------------------------------------------
# Runs in the patched copy on the ECO's final netlist, database, DEF and LEF,
# with the failure cases of scripts/final_checks.sh that take an own input.
# Results go to build/final_checks/summary.txt of the copy.
set -uo pipefail
cd "$(dirname "$0")/.."

eco=build/eco
base_flow=../flow
out=build/final_checks
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

step() {
  local key=$1 name=$2
  shift 2
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $key  $name ($(( $(date +%s) - start )) s)" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL  $key  $name ($(( $(date +%s) - start )) s), see $out/$name.log" | tee -a "$summary"
    tail -15 "$out/$name.log"
  fi
}

must_fail() {
  local key=$1 name=$2 pattern=$3
  shift 3
  if "$@" > "$out/$name.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL  $key  $name: the check passed a bad input" | tee -a "$summary"
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "PASS  $key  $name: fails on its bad input" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL  $key  $name: failed without '$pattern'" | tee -a "$summary"
    tail -15 "$out/$name.log"
  fi
}

netlist=$eco/7_eco.v
lef=$eco/views/konini_bpd.lef

# Scan shift through every chain
step scan_shift scan_shift python3 scripts/scan_shift_sim.py --netlist "$netlist" --work "$out/scan_shift"
must_fail scan_shift scan_shift_bad "SCAN SHIFT FAIL" \
  python3 scripts/scan_shift_sim.py --netlist tests/cases/scan_shift_gated/konini_bpd.v --work "$out/scan_shift_bad"

# Four-state reset check of the outputs
step xcheck_netlist xcheck_netlist scripts/xcheck_netlist.sh "$netlist"
step xcheck_netlist xcheck_netlist_bad scripts/xcheck_netlist.sh "$netlist" --damaged

# Threshold flavours
step vt_mix vt_mix python3 scripts/check_vt_mix.py "$netlist"
must_fail vt_mix vt_mix_bad "VT MIX FAIL" python3 scripts/check_vt_mix.py tests/cases/vt_mix_over/konini_bpd.v

# Floorplan targets against release 1.1's floorplan, and its damaged copy
step floorplan_targets floorplan_final env CHECKED=$eco/7_eco.odb FLOORPLAN=$base_flow/2_1_floorplan.odb \
  openroad -exit -no_init scripts/check_floorplan.tcl
must_fail floorplan_targets floorplan_bad "FAIL" \
  env CHECKED=$base_flow/bad/damaged.odb FLOORPLAN=$base_flow/2_1_floorplan.odb openroad -exit -no_init scripts/check_floorplan.tcl

# M7 channels free of wires in the DEF and of shapes in the LEF
step m7_reservation m7_channels python3 scripts/check_m7_channels.py --def "$eco/7_eco.def" --lef "$lef"
step m7_reservation m7_channels_damage python3 scripts/check_m7_channels.py --def "$eco/7_eco.def" --lef "$lef" --damage "$out/m7_bad"
must_fail m7_reservation m7_channels_bad "FAIL m7_channel_wires" \
  python3 scripts/check_m7_channels.py --def "$out/m7_bad/7_eco.def" --lef "$out/m7_bad/konini_bpd.lef"

# Static IR drop maps of the ECO sign-off's solve
step ir_map ir_map python3 scripts/ir_map.py build/signoff/konini_bpd_eco1/ir --def "$eco/7_eco.def" \
  --lef "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef" --out "$out/ir_map"

echo "final checks: $(grep -c '^PASS' "$summary") passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
