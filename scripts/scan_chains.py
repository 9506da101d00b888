#!/usr/bin/env python3
"""Writes the scan shift bench's package of chains, lengths and polarities from the chain records."""

import argparse
import sys
from pathlib import Path

ENGINES = 8
ENGINE_CHAINS = 2
TOP_CHAINS = 19
ENGINE_LEVELS = ("me_engine", "me_engine_64")
TOP_LEVELS = ("seacliff_me", "seacliff_me_64")


def read_record(path):
    """Chain number to (length, inverted). Every scan flop has only QN, so a
    chain returns its input inverted when its length is odd."""
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith(" "):
            if current is None:
                raise ValueError(f"{path}:{number}: flop before any chain")
            chains[current][2] += 1
            continue
        chain, length, inverted = (int(field) for field in line.split())
        if inverted != length % 2:
            raise ValueError(f"{path}:{number}: chain {chain} of {length} flops marked inverted={inverted}")
        chains[chain] = [length, inverted, 0]
        current = chain
    for chain, (length, _, listed) in chains.items():
        if listed != length:
            raise ValueError(f"{path}: chain {chain} lists {listed} flops, not {length}")
        if length == 0:
            raise ValueError(f"{path}: chain {chain} is empty")
    return {chain: (length, inverted) for chain, (length, inverted, _) in chains.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=ENGINE_LEVELS + TOP_LEVELS)
    parser.add_argument("--record", required=True, type=Path, help="the level's chain record")
    parser.add_argument("--engine-record", type=Path, help="the engine's chain record, for the top")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        chains = read_record(args.record)
        top = args.level in TOP_LEVELS
        if top:
            if args.engine_record is None:
                raise ValueError("the top needs the engine's chain record")
            engine = read_record(args.engine_record)
            for index in range(ENGINES):
                for chain, entry in engine.items():
                    chains[ENGINE_CHAINS * index + chain] = entry
            count = TOP_CHAINS
        else:
            count = ENGINE_CHAINS
    except (OSError, ValueError) as error:
        print(f"scan_shift FAIL: {error}")
        return 1

    missing = [str(chain) for chain in range(count) if chain not in chains]
    if missing or len(chains) != count:
        print(f"scan_shift FAIL: {args.level} needs chains 0 to {count - 1}, records give {sorted(chains)}")
        return 1

    lengths = ", ".join(str(chains[chain][0]) for chain in range(count))
    inverted = ", ".join(f"1'b{chains[chain][1]}" for chain in range(count))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(
        f"// Written by scripts/scan_chains.py from {args.record}\n"
        "package scan_chains_pkg;\n"
        f"  localparam string LEVEL = \"{args.level}\";\n"
        f"  localparam bit TOP_LEVEL = {int(top)};\n"
        f"  localparam int CHAINS = {count};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
        "endpackage\n"
    )
    return 0


if __name__ == "__main__":
    sys.exit(main())
