#!/usr/bin/env python3
"""SLVT share of the standard cells of each level, from its netlist or DEF."""

import argparse
import re
import sys
from pathlib import Path

# The specification's limit, per level
LIMIT_PCT = 35.0

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def masters_of_verilog(text):
    for line in text.splitlines():
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1)


def masters_of_def(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    for line in text[start:end].splitlines()[1:]:
        match = DEF_COMPONENT.match(line)
        if match:
            yield match.group(2)


def count(path):
    text = path.read_text()
    masters = masters_of_def(text) if path.suffix == ".def" else masters_of_verilog(text)
    cells = 0
    slvt = 0
    for master in masters:
        flavor = CELL.search(master)
        if not flavor or PHYSICAL.match(master):
            continue
        cells += 1
        if flavor.group(1) == "SL":
            slvt += 1
    if cells == 0:
        raise ValueError("no standard cells")
    return slvt, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE", help="a netlist (.v) or DEF (.def) per level")
    args = parser.parse_args()

    figures = []
    failed = False
    for entry in args.levels:
        level, _, name = entry.partition("=")
        path = Path(name)
        try:
            slvt, cells = count(path)
        except (OSError, ValueError) as error:
            figures.append(f"{level} unreadable ({path}: {getattr(error, 'strerror', None) or error})")
            failed = True
            continue
        share = 100.0 * slvt / cells
        figures.append(f"{level} {share:.1f}% ({slvt} of {cells})")
        failed |= share > LIMIT_PCT

    verdict = "FAIL" if failed else "PASS"
    print(f"slvt {verdict}: {', '.join(figures)}, limit {LIMIT_PCT:.0f}% per level")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
