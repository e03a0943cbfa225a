#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# update_except.py    removed fillers into the ECO configuration
# -----------------------------------------------------------------------------
"""Write the fillers that the ECO removed into [frozen] except."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", help="reports/eco1_removed_fillers.txt of the ECO stage")
    parser.add_argument("--config", default="signoff/konini_bpd_eco1.toml")
    args = parser.parse_args()

    names = Path(args.removed).read_text().split()
    if not names or any(not re.fullmatch(r"FILLER\w*", name) for name in names):
        sys.exit("UPDATE FAIL: the list is empty or holds a cell that is not a filler")

    config = Path(args.config)
    text = config.read_text()
    block = "except = [\n" + "".join(f'  "{name}",\n' for name in sorted(names)) + "]\n"
    text, count = re.subn(r"except = \[\n(?:  \"[^\"]*\",\n)*\]\n", block, text)
    if count != 1:
        sys.exit("UPDATE FAIL: no single except list in " + args.config)
    config.write_text(text)
    print(f"{len(names)} removed fillers written to {args.config}")


if __name__ == "__main__":
    main()
