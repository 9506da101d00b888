#!/usr/bin/env python3
"""The worst setup paths at SS and hold paths at FF of a sign-off run, with where they lie.

Reads the path reports that a sign-off run leaves under timing/MODE/CORNER,
takes the five worst paths over every path group and mode, and places each
start and end point on the final DEF: at the top by band (north strip, engine
rows, spine thirds, south margin), in the engine by the nearest bank or
buffer. Prints an RST table.
"""

import argparse
import re
import sys
from pathlib import Path


def read_paths(report, mode):
    text = Path(report).read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            sys.exit(f"worst_paths: a path in {report} could not be read")
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
                      "slack_ps": float(slack.group(1)) * 1000, "mode": mode})
    if not paths:
        sys.exit(f"worst_paths: no paths in {report}")
    return paths


def read_def(def_file):
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    places, masters = {}, {}
    components = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.S | re.M).group(0)
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for name, master, x, y in re.findall(pattern, components):
        name = name.replace("\\", "")
        places[name] = (int(x) / units, int(y) / units)
        masters[name] = master
    pins = re.search(r"^PINS .*?^END PINS", text, re.S | re.M)
    for name, x, y in re.findall(r"-\s+(\S+)\s+\+\s+NET.*?PLACED \( (-?\d+) (-?\d+) \)", pins.group(0) if pins else "", re.S):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return die, places, masters


def instance_of(point, places):
    """The instance or port that a report names, without the pin."""
    if point in places:
        return point
    if "/" in point:
        instance = point.rsplit("/", 1)[0]
        if instance in places:
            return instance
    return None


def top_band(x, y, engines, die):
    for name, (left, bottom, right, top) in engines.items():
        if left <= x <= right and bottom <= y <= top:
            return name
    rows = sorted({(bottom, top) for left, bottom, right, top in engines.values()})
    if y < rows[0][0]:
        return "south margin"
    if y > rows[-1][1]:
        return "north strip"
    if rows[0][1] < y < rows[-1][0]:
        third = ("west", "middle", "east")[min(2, int(3 * (x - die[0]) / (die[2] - die[0])))]
        return f"spine, {third}"
    return "channel"


def describe(point, die, places, masters, sizes):
    instance = instance_of(point, places)
    if instance is None:
        return "not in the DEF"
    x, y = places[instance]
    engines = {name: (px, py, px + sizes[0], py + sizes[1]) for name, (px, py) in places.items()
               if masters.get(name) == "me_engine"} if sizes else {}
    if engines:
        return f"{top_band(x, y, engines, die)} ({x:.0f}, {y:.0f})"
    macros = [(name, place) for name, place in places.items() if masters.get(name, "").startswith("fakeram")]
    if not macros:
        return f"({x:.0f}, {y:.0f})"
    nearest = min(macros, key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)[0]
    short = re.sub(r"^u_array_path\.|\.u_sram\.u_macro$|\.u_macro$", "", nearest)
    return f"({x:.0f}, {y:.0f}) by {short}"


def engine_size(lef_files):
    for path in lef_files or []:
        found = re.search(r"^MACRO\s+me_engine\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.S | re.M)
        if found:
            return float(found.group(1)), float(found.group(2))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", help="the engine's abstract, at the top")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    die, places, masters = read_def(args.def_file)
    sizes = engine_size(args.lef)
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        paths = []
        for mode_folder in sorted(Path(args.run, "timing").iterdir()):
            report = mode_folder / corner / f"{check}.rpt"
            if not report.exists():
                sys.exit(f"worst_paths: no {report}")
            paths += read_paths(report, mode_folder.name)
        # A path that both modes report alike is listed once, with both modes
        merged = {}
        for path in paths:
            key = (path["start"], path["end"], path["group"], round(path["slack_ps"], 1))
            if key in merged:
                merged[key]["mode"] += f" and {path['mode']}"
            else:
                merged[key] = dict(path)
        paths = sorted(merged.values(), key=lambda path: path["slack_ps"])
        print(f".. list-table:: Worst {check} paths at {corner}, {Path(args.run).name}")
        print("   :header-rows: 1\n")
        print("   * - Start\n     - End\n     - Mode, group\n     - Slack (ps)\n     - Start place\n     - End place")
        for path in paths[:args.count]:
            print(f"   * - ``{path['start']}``\n     - ``{path['end']}``\n     - {path['mode']}, {path['group']}")
            print(f"     - {path['slack_ps']:+.1f}")
            print(f"     - {describe(path['start'], die, places, masters, sizes)}")
            print(f"     - {describe(path['end'], die, places, masters, sizes)}")
        print()


if __name__ == "__main__":
    main()
