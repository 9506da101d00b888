#!/usr/bin/env python3
"""Worst arc of each port group in a top's SS timing model, against the port budgets, as an RST table."""

import argparse
import fnmatch
import re
import sys

from budget_model import interpolate

CLOCK = "core_clk"
LOAD = 10.0

# Every slew is read at 0 and every output at LOAD. A table is read as the
# timer reads it, linearly between index points and linearly from the two end
# points past an end. The hand-off models' slew indexes begin at 0, so no slew
# is extrapolated.
POINTS = {
    "related_pin_transition": 0.0,
    "constrained_pin_transition": 0.0,
    "input_net_transition": 0.0,
    "total_output_net_capacitance": LOAD,
}

# Arc groups and tables of each direction
ARCS = {
    "input": ("setup_rising", ("rise_constraint", "fall_constraint")),
    "output": ("rising_edge", ("cell_rise", "cell_fall")),
}
KINDS = {"input": "setup", "output": "clock to output"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Refusal(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    try:
        with open(path) as liberty:
            text = liberty.read()
    except OSError as error:
        raise Refusal(f"cannot read {path}: {error.strerror}")

    # Comments and continued lines are blanked with their line breaks kept
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " \n", text)
    tokens = []
    line = 1
    last = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        tokens.append((match.group(), line))

    root = Group("file", [], 1)
    stack = [root]
    index = 0

    def token(at):
        if at >= len(tokens):
            raise Refusal(f"{path}: ends inside {stack[-1].kind} of line {stack[-1].line}")
        return tokens[at]

    while index < len(tokens):
        word, line = tokens[index]
        if word == "}":
            if len(stack) == 1:
                raise Refusal(f"{path} line {line}: unmatched }}")
            stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        follower = token(index + 1)[0]
        if follower == ":":
            value = token(index + 2)[0]
            if token(index + 3)[0] != ";":
                raise Refusal(f"{path} line {line}: no ; after {word}")
            stack[-1].attributes[word] = unquote(value)
            index += 4
        elif follower == "(":
            index += 2
            args = []
            while token(index)[0] != ")":
                if token(index)[0] != ",":
                    args.append(unquote(token(index)[0]))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                group = Group(word, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[word] = args
        else:
            raise Refusal(f"{path} line {line}: cannot read {word} {follower}")
    if len(stack) != 1:
        raise Refusal(f"{path}: {stack[-1].kind} of line {stack[-1].line} is not closed")
    return root


def numbers(text, where):
    try:
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]
    except ValueError:
        raise Refusal(f"{where}: values that are not numbers")


def table_value(table, templates, where):
    template = templates.get(table.name())
    if template is None and table.name() != "scalar":
        raise Refusal(f"{where}: no template {table.name()}")
    variables = []
    for number in ("1", "2", "3"):
        variable = template.attributes.get(f"variable_{number}") if template else None
        if variable is None:
            break
        if variable not in POINTS:
            raise Refusal(f"{where}: {table.kind} varies with {variable}")
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if not index:
            raise Refusal(f"{where}: {table.kind} has no index_{number}")
        points = numbers(index[0], where)
        if any(later <= earlier for earlier, later in zip(points, points[1:])):
            raise Refusal(f"{where}: index_{number} of {table.kind} does not rise")
        variables.append((points, POINTS[variable]))
    rows = table.attributes.get("values")
    if not rows:
        raise Refusal(f"{where}: {table.kind} has no values")
    rows = [numbers(row, where) for row in rows]

    if not variables:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise Refusal(f"{where}: {table.kind} is not a single value")
        return rows[0][0]
    if len(variables) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        if len(values) != len(variables[0][0]):
            raise Refusal(f"{where}: {table.kind} has {len(values)} values for {len(variables[0][0])} index points")
        return interpolate(variables[0][0], values, variables[0][1])
    if len(variables) > 2:
        raise Refusal(f"{where}: {table.kind} has three variables")
    (first, first_point), (second, second_point) = variables
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise Refusal(f"{where}: {table.kind} is not {len(first)} by {len(second)}")
    across = [interpolate(second, row, second_point) for row in rows]
    return interpolate(first, across, first_point)


def model_pins(path):
    """The single cell's pins by name: direction, and worst arc from the clock or None."""
    root = read_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Refusal(f"{path}: {len(libraries)} libraries, not 1")
    library = libraries[0]
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Refusal(f"{path}: {len(cells)} cells, not 1")

    pins = {}
    for member in cells[0].groups:
        if member.kind == "pin":
            owners = [(member, None)]
        elif member.kind == "bus":
            owners = [(pin, member) for pin in member.children("pin")]
        else:
            continue
        for pin, bus in owners:
            direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
            worst = None
            if direction in ARCS:
                timing_type, tables = ARCS[direction]
                for timing in pin.children("timing"):
                    if timing.attributes.get("related_pin") != CLOCK or timing.attributes.get("timing_type") != timing_type:
                        continue
                    values = [table_value(table, templates, f"{path} line {table.line}")
                              for table in timing.groups if table.kind in tables]
                    if not values:
                        raise Refusal(f"{path} line {timing.line}: {timing_type} arc of {pin.name()} without {' or '.join(tables)}")
                    worst = max(values + ([] if worst is None else [worst]))
            pins[pin.name()] = (direction, worst)
    return pins


def read_budgets(path):
    figures = {}
    groups = []
    try:
        with open(path) as budgets:
            for number, line in enumerate(budgets, 1):
                fields = line.rstrip("\n").split("\t")
                if not line.strip() or line.startswith("#"):
                    continue
                if fields[0] == "group" and len(fields) == 5 and fields[1] in ARCS:
                    groups.append((fields[4], fields[1], fields[2].split(), float(fields[3])))
                elif len(fields) == 2:
                    figures[fields[0]] = float(fields[1])
                else:
                    raise Refusal(f"{path} line {number}: cannot read {line.strip()}")
    except OSError as error:
        raise Refusal(f"cannot read {path}: {error.strerror}")
    except ValueError:
        raise Refusal(f"{path} line {number}: a figure that is not a number")
    for figure in ("period", "uncertainty", "derate", "mean_clock_arrival"):
        if figure not in figures:
            raise Refusal(f"{path}: no {figure}")
    if not groups:
        raise Refusal(f"{path}: no port groups")
    return figures, groups


def worst_arcs(liberty, groups):
    """Each group's worst arc and its pin, in the order of the groups."""
    pins = model_pins(liberty)
    found = []
    for label, direction, patterns, budget in groups:
        label = label.replace("``", "")
        worst = None
        for pattern in patterns:
            matched = [name for name in pins if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
            if not matched:
                raise Refusal(f"{liberty}: {pattern} ({label}) matches no pin")
            for name in matched:
                pin_direction, arc = pins[name]
                if pin_direction != direction:
                    raise Refusal(f"{liberty}: {name} ({label}) is an {pin_direction}, not an {direction}")
                if arc is None:
                    raise Refusal(f"{liberty}: {name} ({label}) has no {ARCS[direction][0]} arc from {CLOCK}")
                if worst is None or arc > worst[0]:
                    worst = (arc, name)
        found.append(worst)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", nargs=3, action="append", required=True, metavar=("UNITS", "LIBERTY", "BUDGETS"),
                        help="array units, the top's SS model and the budgets that scripts/view_budgets.tcl wrote for it")
    parser.add_argument("--out", required=True, help="RST table, written only when every width is read")
    options = parser.parse_args()

    rows = None
    columns = []
    for units, liberty, budgets in options.width:
        figures, groups = read_budgets(budgets)
        labels = [(label, direction, budget) for label, direction, patterns, budget in groups]
        if rows is None:
            rows = labels
        elif labels != rows:
            raise Refusal(f"{budgets}: other groups or budgets than {options.width[0][2]}")

        arrival = figures["mean_clock_arrival"]
        print(f"view_arcs: {units} units, {liberty}, L {arrival:.3f} ps")
        column = []
        for (arc, pin), (label, direction, patterns, budget) in zip(worst_arcs(liberty, groups), groups):
            available = figures["period"] - figures["uncertainty"] - budget
            taken = arc + arrival if direction == "input" else figures["derate"] * arc - arrival
            column.append((arc, available - taken))
            print(f"view_arcs: {units} units, {label.replace('``', '')}: {pin} {arc:.2f} ps, {available - taken:.2f} ps left")
        columns.append((units, column))

    lines = [".. list-table:: Worst model arcs at SS against the budgets", "   :header-rows: 1", "",
             "   * - Ports", "     - Budget"]
    for units, column in columns:
        lines += [f"     - Arc, {units} units", f"     - Left, {units} units"]
    for number, (label, direction, budget) in enumerate(rows):
        lines += [f"   * - {label} ({KINDS[direction]})", f"     - {budget:g} ps"]
        for units, column in columns:
            arc, left = column[number]
            lines += [f"     - {arc:.1f} ps", f"     - {left:.1f} ps"]
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except Refusal as refusal:
        print(f"view_arcs FAIL: {refusal}")
        sys.exit(1)
