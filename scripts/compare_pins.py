#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_pins.py    PIN sections of two LEF views
# -----------------------------------------------------------------------------
"""Compare the PIN sections of a built LEF with those of a reference LEF."""

import argparse
import re
import sys


def pin_sections(path):
    text = open(path).read()
    sections = {}
    for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M):
        sections[match.group(1)] = re.sub(r"[ \t]+", " ", match.group(0))
    if not sections:
        raise SystemExit(f"PINS FAIL: no PIN section in {path}")
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("built")
    parser.add_argument("reference")
    parser.add_argument("--damage", help="write a copy of BUILT with one pin moved here and stop")
    arguments = parser.parse_args()

    if arguments.damage:
        text = open(arguments.built).read()
        moved = re.sub(r"(  PIN syn_valid\n(?:.*\n)*?\s+RECT\s+)(\S+) (\S+)",
                       lambda m: f"{m.group(1)}{m.group(2)} {float(m.group(3)) + 0.192:.3f}", text, count=1)
        if moved == text:
            raise SystemExit("PINS FAIL: could not move syn_valid in the damaged copy")
        open(arguments.damage, "w").write(moved)
        print(f"wrote {arguments.damage} with syn_valid moved by 0.192 um")
        return 0

    built = pin_sections(arguments.built)
    reference = pin_sections(arguments.reference)
    missing = sorted(set(reference) - set(built))
    extra = sorted(set(built) - set(reference))
    differing = sorted(name for name in set(built) & set(reference) if built[name] != reference[name])
    for name in missing:
        print(f"  missing  {name}")
    for name in extra:
        print(f"  extra    {name}")
    for name in differing:
        print(f"  differs  {name}")
    equal = len(set(built) & set(reference)) - len(differing)
    if missing or extra or differing:
        print(f"PINS FAIL: {equal} of {len(reference)} PIN sections equal, "
              f"{len(differing)} differ, {len(missing)} missing, {len(extra)} extra")
        return 1
    print(f"PINS PASS: all {equal} PIN sections of {arguments.built} equal those of {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
