#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# install_deps.sh    packages the checks need beyond the EDA image
# -----------------------------------------------------------------------------
set -euo pipefail

# EDA tools come with the machine image
for tool in yosys openroad verilator iverilog signoff python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool" >&2; exit 1; }
done

# Python test runner and document checker
if ! python3 -c "import pytest, docutils" 2>/dev/null; then
  python3 -m pip install --quiet --no-cache-dir pytest docutils
fi

# Patch tools for the release 1.2 copy (Debian packages)
missing=()
for tool in patch rsync; do
  command -v "$tool" >/dev/null || missing+=("$tool")
done
if [ "${#missing[@]}" -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${missing[@]}"
fi
