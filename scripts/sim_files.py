#!/usr/bin/env python3
"""Writes the simulator's file list for the project's own benches, on RTL or on netlists."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
RTL_CELLS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v"]
NETLIST_CELLS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ["R", "L", "SL"]


def design_config(design):
    return json.loads((ROOT / "designs" / f"{design}.json").read_text())


def design_files(design, root):
    return [root / name for name in design_config(design)["files"]]


# The macros reach the RTL and the benches from the simulator's command line,
# and must be exactly those of the level's design file. Without
# SEACLIFF_ME_64, a check of Seacliff-ME 64 would pass on the 32-unit cells.
def defines_differ(design, defines):
    wanted = {f"{name}={value}" for name, value in design_config(design).get("defines", {}).items()}
    given = set(defines)
    if wanted == given:
        return ""
    return f"designs/{design}.json defines {' '.join(sorted(wanted)) or 'nothing'}, the simulation {' '.join(sorted(given)) or 'nothing'}"


def sram_models():
    return sorted((ROOT / "rtl" / "models").glob("*.sv"))


# The kit models only the RVT cells, and each file repeats the same UDPs.
# We write one copy per flavor with the cell names renamed, and keep the UDPs
# in the first copy alone, since a second definition is an error.
def cell_models(names, flavors, work):
    work.mkdir(parents=True, exist_ok=True)
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
    primitives_written = False
    models = []
    for flavor in flavors:
        for name in names:
            text = (CELL_MODELS / name).read_text()
            if flavor != "R":
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
            if primitives_written:
                text = primitive.sub("", text)
            elif primitive.search(text):
                primitives_written = True
            target = work / f"{Path(name).stem}_{flavor}.v"
            target.write_text(text)
            models.append(target)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="file list to write")
    parser.add_argument("--design", default="seacliff_me", help="level whose RTL is listed")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a macro that the simulator sets, once each")
    parser.add_argument("--root", default=ROOT, type=Path, help="where the RTL is read, for a patched copy")
    parser.add_argument("--netlist", nargs="+", type=Path, help="netlists that replace the RTL")
    parser.add_argument("--bench", nargs="+", type=Path, default=[], help="bench files, listed last")
    args = parser.parse_args()

    mismatch = defines_differ(args.design, args.define)
    if mismatch:
        print(f"sim_files: {mismatch}", file=sys.stderr)
        return 1

    work = args.out.parent / "cells"
    if args.netlist:
        missing = [str(path) for path in args.netlist if not path.is_file()]
        if missing:
            print(f"sim_files: missing netlist {' '.join(missing)}", file=sys.stderr)
            return 1
        files = cell_models(NETLIST_CELLS, FLAVORS, work) + sram_models() + list(args.netlist)
    else:
        files = cell_models(RTL_CELLS, ["R"], work) + sram_models() + design_files(args.design, args.root)
    files += args.bench

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
