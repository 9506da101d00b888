#!/usr/bin/env python3
"""Describe each supply strap of a block's abstract as pieces along its length.

The engine's abstract gives VDD and VSS as its M6 straps, each a single
rectangle across the whole engine. The drop analysis at the top feeds a
hardened block's power into the middle of each of its supply pin shapes, so
with whole straps the engine's 86 mA per net enter on one line down the
engine's middle, while the engine's cells draw it all along every strap
through the M5 straps and rails below. Cut into pieces of at most a given
length, the same metal takes the current at the middle of each piece, spread
along the strap as the cells draw it.

Each rectangle of a POWER or GROUND pin on the given layers is replaced by
abutting rectangles that cover exactly the same metal, cut along its longer
side. Signal pins and obstructions are copied unchanged.
"""

import argparse
import math
import re
import sys


def fail(message):
    sys.exit(f"split_supply_pins FAIL: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef", help="the abstract to read")
    parser.add_argument("output", help="the abstract to write")
    parser.add_argument("--layers", nargs="+", default=["M6"], help="layers whose supply rectangles are cut")
    parser.add_argument("--piece", type=float, default=10.0, help="longest piece, in um")
    args = parser.parse_args()
    if args.piece <= 0:
        fail("the piece length must be positive")

    lines = open(args.lef).read().split("\n")
    out = []
    pin = None
    use = None
    layer = None
    cut = 0
    pieces = 0
    for line in lines:
        stripped = line.strip()
        match = re.match(r"PIN\s+(\S+)", stripped)
        if match:
            pin, use, layer = match.group(1), None, None
        elif pin and re.match(rf"END\s+{re.escape(pin)}\s*$", stripped):
            pin = None
        elif pin:
            match = re.match(r"USE\s+(\w+)", stripped)
            if match:
                use = match.group(1)
            match = re.match(r"LAYER\s+(\S+)", stripped)
            if match:
                layer = match.group(1)
            match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", stripped)
            if match and use in ("POWER", "GROUND") and layer in args.layers:
                try:
                    x1, y1, x2, y2 = (float(value) for value in match.groups())
                except ValueError:
                    fail(f"unparsed rectangle of {pin}: {stripped}")
                indent = line[: len(line) - len(line.lstrip())]
                horizontal = (x2 - x1) >= (y2 - y1)
                start, end = (x1, x2) if horizontal else (y1, y2)
                count = max(1, math.ceil((end - start) / args.piece - 1e-9))
                # Cut points on the database grid of 1 nm, so that the pieces abut exactly
                cuts = [start] + [round(start + (end - start) * index / count, 3) for index in range(1, count)] + [end]
                for low, high in zip(cuts, cuts[1:]):
                    box = (low, y1, high, y2) if horizontal else (x1, low, x2, high)
                    out.append(indent + "RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box) + " ;")
                cut += 1
                pieces += count
                continue
        out.append(line)
    if pin is not None:
        fail(f"the abstract ends inside pin {pin}")
    if cut == 0:
        fail(f"no supply rectangle on {', '.join(args.layers)} in {args.lef}")
    open(args.output, "w").write("\n".join(out))
    print(f"split_supply_pins: {cut} supply rectangles on {', '.join(args.layers)} cut into {pieces} pieces "
          f"of at most {args.piece:g} um")


if __name__ == "__main__":
    main()
