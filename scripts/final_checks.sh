#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# final_checks.sh    the project's own checks of the final block
# -----------------------------------------------------------------------------
# Runs every own check on the final netlist, database, DEF and LEF, and each
# check's failure case on a bad input, without stopping at the first failure.
# A check that cannot run counts as failed. Results go to
# build/final_checks/summary.txt as one line a check, keyed as in
# signoff/pending.
set -uo pipefail
cd "$(dirname "$0")/.."

flow=build/flow
out=build/final_checks
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

# step KEY NAME COMMAND...: the command must pass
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

# must_fail KEY NAME PATTERN COMMAND...: the command must fail and print PATTERN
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

netlist=$flow/6_final.v
lef=$flow/views/konini_bpd.lef

# Scan shift through every chain of the final netlist
step scan_shift scan_shift python3 scripts/scan_shift_sim.py --netlist "$netlist" --work "$out/scan_shift"
must_fail scan_shift scan_shift_bad "SCAN SHIFT FAIL" \
  python3 scripts/scan_shift_sim.py --netlist tests/cases/scan_shift_gated/konini_bpd.v --work "$out/scan_shift_bad"

# Four-state reset check of the outputs on the final netlist
step xcheck_netlist xcheck_netlist scripts/xcheck_netlist.sh "$netlist"
step xcheck_netlist xcheck_netlist_bad scripts/xcheck_netlist.sh "$netlist" --damaged

# Threshold flavours
step vt_mix vt_mix python3 scripts/check_vt_mix.py "$netlist"
must_fail vt_mix vt_mix_bad "VT MIX FAIL" python3 scripts/check_vt_mix.py tests/cases/vt_mix_over/konini_bpd.v

# Floorplan targets, macros, pins, layers, straps and chains on the final database
step floorplan_targets floorplan_final env CHECKED=$flow/6_final.odb openroad -exit -no_init scripts/check_floorplan.tcl
must_fail floorplan_targets floorplan_bad "FAIL" \
  env CHECKED=$flow/bad/damaged.odb openroad -exit -no_init scripts/check_floorplan.tcl

# M7 channels free of wires in the final DEF and of shapes in the LEF
step m7_reservation m7_channels python3 scripts/check_m7_channels.py --def "$flow/6_final.def" --lef "$lef"
step m7_reservation m7_channels_damage python3 scripts/check_m7_channels.py --def "$flow/6_final.def" --lef "$lef" --damage "$out/m7_bad"
must_fail m7_reservation m7_channels_bad "FAIL m7_channel_wires" \
  python3 scripts/check_m7_channels.py --def "$out/m7_bad/6_final.def" --lef "$out/m7_bad/konini_bpd.lef"
grep -q "FAIL lef_channels" "$out/m7_channels_bad.log" \
  || { failed=$((failed + 1)); echo "FAIL  m7_reservation  m7_channels_bad: no lef_channels failure" | tee -a "$summary"; }

# Pins and supply pins of the new LEF equal release 1.2's
step pins_release12 pins_release12 python3 scripts/compare_pins.py "$lef" views_eco1/konini_bpd.lef
step pins_release12 pins_damage python3 scripts/compare_pins.py "$lef" views_eco1/konini_bpd.lef --damage "$out/pins_moved.lef"
must_fail pins_release12 pins_bad "PINS FAIL" python3 scripts/compare_pins.py "$out/pins_moved.lef" views_eco1/konini_bpd.lef

# Proofs for mutant survivors that change no port; each file's failing task
# is expected to fail, which sby counts as passed
step mutant_proofs reset_length sby -f tests/cases/proofs/reset_length.sby --prefix "$out/proofs/reset_length"
step mutant_proofs g1_first_reload sby -f tests/cases/proofs/g1_first_reload.sby --prefix "$out/proofs/g1_first_reload"
step mutant_proofs output_shift sby -f tests/cases/proofs/output_shift.sby --prefix "$out/proofs/output_shift"

# The port gates' copies of the reset synchronizer's last stage equal its
# output from the first edge on; the power-on task must fail
step reset_copies reset_copies sby -f tests/cases/proofs/reset_copies.sby --prefix "$out/proofs/reset_copies"

# Static IR drop maps of sign-off's solve, a report for the run record
step ir_map ir_map python3 scripts/ir_map.py build/signoff/konini_bpd/ir --def "$flow/6_final.def" \
  --lef "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef" --out "$out/ir_map"
step ir_map ir_map_1g1 python3 scripts/ir_map.py build/signoff/konini_bpd_1g1/ir --def "$flow/6_final.def" \
  --lef "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef" --out "$out/ir_map_1g1"
must_fail ir_map ir_map_bad "fields" python3 scripts/ir_map.py tests/cases/ir_map_bad --nets VDD --out "$out/ir_map_bad"

echo "final checks: $(grep -c '^PASS' "$summary") passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
