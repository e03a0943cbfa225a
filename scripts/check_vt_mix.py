#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_vt_mix.py    share of SLVT cells in a gate netlist
# -----------------------------------------------------------------------------
"""Count the kit cells of a netlist by threshold flavour and fail above the SLVT share."""

import argparse
import collections
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit-pct", type=float, default=25.0)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_(?:SRAM|SL|R|L))\s+\S", text, re.M)
    counts = collections.Counter(FLAVOURS[cell.rsplit("_", 1)[1]] for cell in cells)
    total = sum(counts.values())
    if not total:
        print(f"VT MIX FAIL: no kit cells found in {arguments.netlist}")
        sys.exit(1)

    print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<8} {counts[flavour]:>7} {100.0 * counts[flavour] / total:>6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > arguments.limit_pct:
        print(f"VT MIX FAIL: SLVT is {share:.1f}% of {total} cells, over {arguments.limit_pct:g}%")
        sys.exit(1)
    print(f"VT MIX PASS: SLVT is {share:.1f}% of {total} cells")


if __name__ == "__main__":
    main()
