#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# output_arcs.py    clock-to-output arcs of named outputs
# -----------------------------------------------------------------------------
"""Print the clock-to-output rise and fall delays of outputs at one load."""

import argparse
import re
import sys


def arc(text, pin, column):
    match = re.search(r'pin\("%s"\) \{(.*?)\n    \}' % re.escape(pin), text, re.S)
    if not match:
        raise SystemExit(f"ARCS FAIL: no pin {pin}")
    delays = {}
    for kind in ("cell_rise", "cell_fall"):
        table = re.search(kind + r"\(\w+\) \{\s*index_1\(\"([^\"]*)\"\);\s*values\(\"([^\"]*)\"\)", match.group(1))
        if not table:
            raise SystemExit(f"ARCS FAIL: no {kind} table at {pin}")
        loads = [float(value) for value in table.group(1).split(",")]
        values = [float(value) for value in table.group(2).split(",")]
        delays[kind] = (loads[column], values[column])
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--pins", default="syn_ready,wt_valid")
    parser.add_argument("--column", type=int, default=2, help="load index of the table (2 is 5.76 fF)")
    arguments = parser.parse_args()
    print(f"{'view':60s} {'pin':10s} {'load fF':>8s} {'rise ps':>9s} {'fall ps':>9s}")
    for path in arguments.liberty:
        text = open(path).read()
        for pin in arguments.pins.split(","):
            delays = arc(text, pin, arguments.column)
            load = delays["cell_rise"][0]
            print(f"{path:60s} {pin:10s} {load:8.2f} {delays['cell_rise'][1]:9.1f} {delays['cell_fall'][1]:9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
