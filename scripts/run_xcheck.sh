#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_xcheck.sh    four-state reset check of the outputs in Icarus
# -----------------------------------------------------------------------------
# Usage: scripts/run_xcheck.sh [--expect-fail] [--swap FOLDER] [FILE ...]
# Without files the RTL of design.json is checked. A netlist is checked by
# giving it and its cell models as files.
set -euo pipefail
cd "$(dirname "$0")/.."

expect_fail=0
swap=""
files=()
while [ $# -gt 0 ]; do
  case "$1" in
    --expect-fail) expect_fail=1; shift ;;
    --swap)        swap="$2"; shift 2 ;;
    *)             files+=("$1"); shift ;;
  esac
done

work=build/xcheck
mkdir -p "$work"

# design files
if [ ${#files[@]} -eq 0 ]; then
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  files+=(tests/models/asap7_cells.v)
fi
if [ -n "$swap" ]; then
  for index in "${!files[@]}"; do
    replacement="$swap/$(basename "${files[$index]}")"
    if [ -f "$replacement" ]; then
      files[$index]="$replacement"
    fi
  done
fi
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL missing $file"
    exit 1
  fi
done

# The kit model ORs each write into the old word, which keeps an unwritten
# word unknown, so the run-time copy writes plainly. Its specify block holds
# only timing placeholders that Icarus does not parse, and is left out.
macro="$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' "$macro" > "$work/fakeram_256x64.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x64.v"; then
  echo "XCHECK FAIL could not correct the write of $macro"
  exit 1
fi

iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb tb/xcheck_tb.v "${files[@]}" "$work/fakeram_256x64.v" \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "XCHECK FAIL compile"; exit 1; }
vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1 || true
grep -E "^XCHECK" "$work/xcheck.log" || true

if grep -q "^XCHECK PASS" "$work/xcheck.log" && ! grep -q "^XCHECK FAIL" "$work/xcheck.log"; then
  result=0
else
  result=1
fi
if [ "$expect_fail" -eq 1 ]; then
  if [ "$result" -eq 1 ]; then
    echo "XCHECK negative case failed as it must"
    exit 0
  fi
  echo "XCHECK negative case passed, so the check is blind"
  exit 1
fi
exit "$result"
