#!/usr/bin/env python3
"""Which 10 um windows the sign-off DRC checked, and which parts of the floorplan they held.

Reads the window layouts that a sign-off run leaves in its drc folder, finds
the die square of each from the middle of its small shapes, and matches the
squares against the places in the final DEF where a rule is most likely to
break: in the engine, the pin edge of every bank and current-block buffer; at
the top, each engine's edge towards the spine, the channels between engines,
the placement regions (the fabric port stage) and the die's pin edges. The
engine block at the top is found by its name (me_engine, or me_engine_64 in
Seacliff-ME 64). Run it with the layout tool's Python, which has the klayout
module.
"""

import argparse
import math
import re
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
EDGE_UM = 1e-6
PIN_EDGE_MASTERS = ("fakeram_256x128", "fakeram7_64x256")
ENGINE_MASTER = re.compile(r"me_engine\w*")


def lef_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def die_area(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return units, die


def macro_pin_edges(text, units, sizes):
    """Pin edge of each bank and buffer, as a box of no width."""
    edges = {}
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orientation in re.findall(pattern, text):
        if master not in PIN_EDGE_MASTERS:
            continue
        width, height = sizes[master]
        left, bottom = int(x) / units, int(y) / units
        # The pins stand on the west edge in N and on the east edge when mirrored
        edge = left + width if orientation in ("FN", "S") else left
        edges[name.replace("\\", "")] = (edge, bottom, edge, bottom + height)
    return edges


def engine_master(text, sizes):
    """The engine block that the top places, if any."""
    pattern = r"-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED)"
    masters = {master for master in re.findall(pattern, text) if ENGINE_MASTER.fullmatch(master)}
    if len(masters) > 1:
        sys.exit(f"drc_windows: several engine masters placed: {', '.join(sorted(masters))}")
    if masters and next(iter(masters)) not in sizes:
        sys.exit(f"drc_windows: no LEF given for {next(iter(masters))}")
    return next(iter(masters), None)


def top_places(text, units, die, sizes, master):
    """Engine edges towards the spine, channels in each engine row, regions and die pin edges."""
    places = {}
    engines = []
    pattern = rf"-\s+(\S+)\s+{master}\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    width, height = sizes[master]
    for name, x, y in re.findall(pattern, text):
        engines.append((name, int(x) / units, int(y) / units, width, height))
    middle = (die[1] + die[3]) / 2
    for name, left, bottom, width, height in engines:
        edge = bottom if bottom > middle else bottom + height
        places[f"{name} spine edge"] = (left, edge, left + width, edge)
    for name, left, bottom, width, height in engines:
        neighbours = [other for other in engines if other[2] == bottom and other[1] > left]
        if neighbours:
            right = min(neighbours, key=lambda other: other[1])
            places[f"channel {name} to {right[0]}"] = (left + width, bottom, right[1], bottom + height)
    regions = re.search(r"^REGIONS .*?^END REGIONS", text, re.S | re.M)
    if regions:
        for name, x0, y0, x1, y1 in re.findall(r"-\s+(\S+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", regions.group(0)):
            places[f"region {name}"] = tuple(int(value) / units for value in (x0, y0, x1, y1))
    pins = re.search(r"^PINS .*?^END PINS", text, re.S | re.M)
    sides = {}
    for x, y in re.findall(r"PLACED \( (-?\d+) (-?\d+) \)", pins.group(0) if pins else ""):
        x, y = int(x) / units, int(y) / units
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        sides.setdefault(side, []).append((x, y))
    for side, points in sides.items():
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        if side in ("west", "east"):
            edge = die[0] if side == "west" else die[2]
            places[f"die {side} pin edge"] = (edge, min(ys), edge, max(ys))
        else:
            edge = die[1] if side == "south" else die[3]
            places[f"die {side} pin edge"] = (min(xs), edge, max(xs), edge)
    return places


def places_to_check(def_file, sizes):
    text = Path(def_file).read_text()
    units, die = die_area(text)
    places = macro_pin_edges(text, units, sizes)
    master = engine_master(text, sizes)
    if master:
        places |= top_places(text, units, die, sizes, master)
    if not places:
        sys.exit(f"drc_windows: nothing to look for in {def_file}")
    return die, places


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
    parser.add_argument("--squares", help="file to list each window layout's square (column and row from the die's lower left)")
    args = parser.parse_args()

    die, places = places_to_check(args.def_file, lef_sizes(args.lef))
    covered = {name: [] for name in places}
    squares = set()
    listing = []
    for run in args.runs:
        windows = sorted(Path(run, "drc").glob("window*.gds"))
        if not windows:
            sys.exit(f"drc_windows: no window layouts in {run}/drc")
        for path in windows:
            column, row, step_x, step_y = window_square(path, die)
            squares.add((column, row))
            listing.append(f"{path} {column} {row}\n")
            left, bottom = die[0] + column * step_x, die[1] + row * step_y
            # A place on the die's east or north edge lies on the last
            # window's far side, which the sum of steps can miss by a rounding
            for name, (x0, y0, x1, y1) in places.items():
                if x0 <= left + step_x + EDGE_UM and x1 >= left - EDGE_UM and y0 <= bottom + step_y + EDGE_UM and y1 >= bottom - EDGE_UM:
                    covered[name].append(f"{Path(run).name}:({column},{row})")

    if args.squares:
        Path(args.squares).write_text("".join(listing))
    print(f"{len(squares)} distinct windows checked over {len(args.runs)} draws")
    missing = 0
    for name in sorted(places):
        shown = covered[name][:6] + (["..."] if len(covered[name]) > 6 else [])
        print(f"{name:60s} {len(covered[name]):3d}  {' '.join(shown)}")
        missing += not covered[name]

    # What each draw adds to those named before it, to choose the draws to run
    if len(args.runs) > 1:
        held = set()
        for run in args.runs:
            mine = {name for name in places if any(entry.startswith(f"{Path(run).name}:") for entry in covered[name])}
            print(f"draw {Path(run).name}: {len(mine)} places, {len(mine - held)} not in an earlier draw")
            held |= mine
    print(f"drc_windows: {len(places) - missing} of {len(places)} places inside a checked window")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
