#!/usr/bin/env python3
"""Hand-off check: every view of one revision's folder is there, not empty, and names its cell."""

import argparse
import re
import sys
from pathlib import Path

# Nominal supply of the kit's corners, which each Liberty view states
CORNER_VOLTAGE = {"SS": 0.63, "TT": 0.70, "FF": 0.77}

LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)", re.M)
LIBERTY_LIBRARY = re.compile(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
LIBERTY_VOLTAGE = re.compile(r"^\s*nom_voltage\s*:\s*([0-9.]+)", re.M)
VERILOG_MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]", re.M)
VERILOG_INSTANCE = re.compile(r"^\s*(\S+)\s+(u_engine\d+)\s*\(", re.M)
SPEF_DESIGN = re.compile(r"^\*DESIGN\s+\"([^\"]*)\"", re.M)
SDC_DESIGN = re.compile(r"^\s*current_design\s+(\S+)", re.M)


class Wrong(Exception):
    pass


def names(pattern, text):
    return pattern.findall(text)


def check_lef(path, cell):
    macros = names(LEF_MACRO, path.read_text())
    if macros != [cell]:
        raise Wrong(f"MACRO {' '.join(macros) or 'none'}, not {cell} alone")
    return f"MACRO {cell}"


def check_liberty(path, cell, corner):
    text = path.read_text()
    problems = []
    libraries = names(LIBERTY_LIBRARY, text)
    if libraries != [f"{cell}_{corner}"]:
        problems.append(f"library {' '.join(libraries) or 'none'}, not {cell}_{corner}")
    cells = names(LIBERTY_CELL, text)
    if cells != [cell]:
        problems.append(f"cell {' '.join(cells) or 'none'}, not {cell} alone")
    voltages = names(LIBERTY_VOLTAGE, text)
    if len(voltages) != 1 or abs(float(voltages[0]) - CORNER_VOLTAGE[corner]) > 1e-6:
        problems.append(f"nom_voltage {' '.join(voltages) or 'none'}, not {CORNER_VOLTAGE[corner]:.2f} of {corner}")
    if problems:
        raise Wrong("; ".join(problems))
    return f"library {cell}_{corner}, cell {cell}, {CORNER_VOLTAGE[corner]:.2f} V"


def check_netlist(path, cell, engine=None, engines=0):
    text = path.read_text()
    modules = names(VERILOG_MODULE, text)
    if modules != [cell]:
        raise Wrong(f"modules {' '.join(modules) or 'none'}, not {cell} alone")
    if engine is None:
        return f"module {cell}"
    masters = [master for master, _ in names(VERILOG_INSTANCE, text)]
    others = sorted(set(masters) - {engine})
    if others or len(masters) != engines:
        raise Wrong(f"engine instances {len(masters)} ({' '.join(sorted(set(masters))) or 'none'}), not {engines} of {engine}")
    return f"module {cell}, {engines} instances of {engine}"


def head(path, lines=50):
    with path.open(errors="replace") as channel:
        return "".join(line for _, line in zip(range(lines), channel))


def check_spef(path, cell):
    designs = names(SPEF_DESIGN, head(path))
    if designs != [cell]:
        raise Wrong(f"*DESIGN {' '.join(designs) or 'none'}, not {cell}")
    return f"*DESIGN {cell}"


def check_sdc(path, cell):
    designs = names(SDC_DESIGN, head(path))
    if designs != [cell]:
        raise Wrong(f"current_design {' '.join(designs) or 'none'}, not {cell}")
    return f"current_design {cell}"


def read_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    return layout


# Shapes and instances of a cell itself, which the top's merged copy of the
# engine shares with the engine's own GDS
def footprint(layout, cell):
    return cell.child_instances(), sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def check_gds(path, cell, engine=None, engines=0, engine_footprint=None, footprints=None):
    layout = read_gds(path)
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        raise Wrong(f"top cells {' '.join(tops) or 'none'}, not {cell} alone")
    if engine is None:
        footprints[cell] = footprint(layout, layout.cell(cell))
        return f"top cell {cell}, {footprints[cell][0]} instances, {footprints[cell][1]} shapes"
    merged = layout.cell(engine)
    if merged is None or merged.is_empty():
        raise Wrong(f"top cell {cell}, but {engine} is {'missing' if merged is None else 'empty'}")
    placed = sum(1 for instance in layout.top_cells()[0].each_inst() if instance.cell.name == engine)
    if placed != engines:
        raise Wrong(f"top cell {cell} places {placed} of {engine}, not {engines}")
    if engine_footprint is None:
        raise Wrong(f"top cell {cell}, and no engine GDS to compare its {engine} with")
    if footprint(layout, merged) != engine_footprint:
        raise Wrong(f"top cell {cell}, but its {engine} ({footprint(layout, merged)}) is not the engine GDS's ({engine_footprint})")
    return f"top cell {cell}, {engines} of {engine}, the engine GDS's layout"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--engine", required=True, help="engine cell, me_engine or me_engine_64")
    parser.add_argument("--top", required=True, help="top cell, seacliff_me or seacliff_me_64")
    parser.add_argument("--engines", type=int, default=8, help="engine instances in the top")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()
    engine, top = args.engine, args.top

    footprints = {}
    views = [(f"{engine}.gds", lambda path: check_gds(path, engine, footprints=footprints)),
             (f"{top}.gds", lambda path: check_gds(path, top, engine, args.engines, footprints.get(engine))),
             (f"{engine}.lef", lambda path: check_lef(path, engine)),
             (f"{top}.lef", lambda path: check_lef(path, top))]
    for level in (engine, top):
        for corner in args.corners:
            views.append((f"{level}_{corner}.lib", lambda path, level=level, corner=corner: check_liberty(path, level, corner)))
    views.append((f"{engine}.v", lambda path: check_netlist(path, engine)))
    views.append((f"{top}.v", lambda path: check_netlist(path, top, engine, args.engines)))
    for level in (engine, top):
        for corner in args.corners:
            views.append((f"{level}_{corner}.spef", lambda path, level=level: check_spef(path, level)))
        for mode in args.modes:
            views.append((f"{level}_{mode}.sdc", lambda path, level=level: check_sdc(path, level)))

    failed = 0
    for name, check in views:
        path = args.folder / name
        if not path.is_file():
            verdict = "missing"
        elif path.stat().st_size == 0:
            verdict = "empty"
        else:
            try:
                print(f"ok    {name}: {check(path)}")
                continue
            except Wrong as wrong:
                verdict = str(wrong)
            except Exception as error:
                verdict = f"unreadable, {type(error).__name__}: {error}"
        failed += 1
        print(f"FAIL  {name}: {verdict}")

    if failed:
        print(f"handoff FAIL: {args.folder}, {failed} of {len(views)} views wrong")
        return 1
    print(f"handoff PASS: {args.folder}, {len(views)} views of {engine} and {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
