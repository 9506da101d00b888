#!/usr/bin/env python3
"""Which 10 um windows the sign-off DRC checked, and which macro pin edges they held.

Reads the window layouts that a sign-off run leaves in its drc folder, finds
the die square of each from the middle of its small shapes, and matches the
squares against the pin edge of every bank and current-block buffer in the
final DEF. Run it with the layout tool's Python, which has the klayout module.
"""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
PIN_EDGE_MASTERS = ("fakeram_256x128", "fakeram7_64x256")


def lef_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def pin_edges(def_file, sizes):
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    edges = {}
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orientation in re.findall(pattern, text):
        if master not in PIN_EDGE_MASTERS:
            continue
        width, height = sizes[master]
        left, bottom = int(x) / units, int(y) / units
        # The pins stand on the west edge in N and on the east edge when mirrored
        edge = left + width if orientation in ("FN", "S") else left
        edges[name.replace("\\", "")] = (edge, bottom, bottom + height)
    if not edges:
        sys.exit(f"drc_windows: no bank or buffer in {def_file}")
    return die, edges


def window_square(path, die):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            if box.width() < 1 and box.height() < 1:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        sys.exit(f"drc_windows: {path} holds no small shapes to place it by")
    columns, rows = (math.ceil((high - low) / WINDOW_UM) for low, high in ((die[0], die[2]), (die[1], die[3])))
    step_x, step_y = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    column = int((statistics.median(xs) - die[0]) // step_x)
    row = int((statistics.median(ys) - die[1]) // step_y)
    return column, row, step_x, step_y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off output folders, each with drc/window*.gds")
    args = parser.parse_args()

    die, edges = pin_edges(args.def_file, lef_sizes(args.lef))
    covered = {name: [] for name in edges}
    squares = set()
    for run in args.runs:
        windows = sorted(Path(run, "drc").glob("window*.gds"))
        if not windows:
            sys.exit(f"drc_windows: no window layouts in {run}/drc")
        for path in windows:
            column, row, step_x, step_y = window_square(path, die)
            squares.add((column, row))
            for name, (edge, bottom, top) in edges.items():
                inside_x = die[0] + column * step_x <= edge <= die[0] + (column + 1) * step_x
                inside_y = bottom < die[1] + (row + 1) * step_y and top > die[1] + row * step_y
                if inside_x and inside_y:
                    covered[name].append(f"{Path(run).name}:({column},{row})")

    print(f"{len(squares)} distinct windows checked over {len(args.runs)} draws")
    missing = 0
    for name in sorted(edges):
        print(f"{name:60s} {len(covered[name]):3d}  {' '.join(covered[name])}")
        missing += not covered[name]
    print(f"drc_windows: {len(edges) - missing} of {len(edges)} pin edges inside a checked window")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
