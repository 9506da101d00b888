#!/usr/bin/env python3
"""Write the engine's budget timing model for the top's layout.

The engine's timing model at SS carries the engine's real inside paths. The
top's layout, timed with it, repairs its own paths only until they fit beside
what the engine actually uses, so the top's outside times drift past the
budgets that the engine was signed off against. This script copies the model
and shifts, for every port in a budget group, the late setup arcs (inputs) and
the late clock-to-output arcs (outputs) so that the top sees each port at its
budget, counted from the engine's mean register clock arrival:

  input:  setup = period - uncertainty - mean - budget - margin
          (the top's required time at the pin becomes mean + budget - margin)
  output: delay = (period - uncertainty + mean - budget + margin) / derate
          (the top's derated arrival at the pin leaves it budget - margin)

Each table is moved by one offset, taken at a reference point (clock slew
30 ps, data slew 20 ps, load 10 fF as in the engine's constraints), so that
its slew and load sensitivities stay the engine's own. Hold arcs, early arcs,
the clock tree paths and every other pin are copied unchanged.

The targets come from the table that flow/me_engine/views.tcl writes in the
engine's SS session. The model is for the layout flow only: sign-off times the
top with the engine's real models.
"""

import argparse
import re
import sys

REFERENCE = {
    "related_pin_transition": 30.0,
    "input_net_transition": 30.0,
    "constrained_pin_transition": 20.0,
    "total_output_net_capacitance": 10.0,
}


def fail(message):
    sys.exit(f"budget_model FAIL: {message}")


def read_targets(path, margin):
    figures = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "port" and len(fields) == 4:
                ports[fields[1]] = (fields[2], float(fields[3]))
            elif len(fields) == 2:
                figures[fields[0]] = float(fields[1])
            else:
                fail(f"unparsed line in {path}: {line}")
    for name in ("period", "uncertainty", "derate", "mean_clock_arrival"):
        if name not in figures:
            fail(f"no {name} in {path}")
    if not ports:
        fail(f"no ports in {path}")
    period = figures["period"]
    uncertainty = figures["uncertainty"]
    derate = figures["derate"]
    mean = figures["mean_clock_arrival"]
    targets = {}
    for port, (direction, budget) in ports.items():
        if direction == "input":
            targets[port] = ("input", period - uncertainty - mean - budget - margin)
        elif direction == "output":
            targets[port] = ("output", (period - uncertainty + mean - budget + margin) / derate)
        else:
            fail(f"port {port} has direction {direction}")
    return targets


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, values, point):
    """Linear interpolation along one axis, extended linearly past its ends."""
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            weight = (point - low) / (high - low)
            return values[index] + weight * (values[index + 1] - values[index])
    raise AssertionError


def table_value(template, rows, name):
    variables, indexes = template
    if len(variables) == 1:
        if len(rows) != 1 or len(rows[0]) != len(indexes[0]):
            fail(f"table of {name} does not fit its template")
        return interpolate(indexes[0], rows[0], REFERENCE[variables[0]])
    if len(rows) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in rows):
        fail(f"table of {name} does not fit its template")
    column = [interpolate(indexes[1], row, REFERENCE[variables[1]]) for row in rows]
    return interpolate(indexes[0], column, REFERENCE[variables[0]])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("liberty", help="the engine's timing model at SS")
    parser.add_argument("targets", help="the budget table of the engine's SS views session")
    parser.add_argument("output", help="the budget model to write")
    parser.add_argument("--margin", type=float, default=10.0, help="ps kept inside each budget")
    args = parser.parse_args()

    targets = read_targets(args.targets, args.margin)
    with open(args.liberty) as handle:
        lines = handle.read().split("\n")

    templates = {}
    out = []
    stack = []  # group headers, innermost last
    timing = {}
    shifted = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        template_match = re.match(r"lu_table_template\((\S+)\)\s*\{", stripped)
        if template_match:
            name = template_match.group(1)
            variables, indexes = [], []
            block = [line]
            while not lines[index].strip() == "}":
                index += 1
                block.append(lines[index])
                inner = lines[index].strip()
                variable = re.match(r"variable_(\d) : (\w+);", inner)
                if variable:
                    variables.append(variable.group(2))
                axis = re.match(r"index_(\d)\(\"([^\"]*)\"\);", inner)
                if axis:
                    indexes.append(numbers(axis.group(2)))
            for variable in variables:
                if variable not in REFERENCE:
                    fail(f"template {name} has the variable {variable}, with no reference point")
            templates[name] = (variables, indexes)
            out.extend(block)
            index += 1
            continue

        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if group:
            stack.append((group.group(1), group.group(2).strip('"')))
            if group.group(1) == "timing":
                timing = {}
        elif stripped == "}":
            if not stack:
                fail(f"unbalanced braces at line {index + 1}")
            stack.pop()
        else:
            attribute = re.match(r"(related_pin|timing_type|sdf_cond)\s*:\s*\"?([^\";]*)\"?;", stripped)
            if attribute and stack and stack[-1][0] == "timing":
                timing[attribute.group(1)] = attribute.group(2)

        if stripped.startswith("values(") and len(stack) >= 3 and stack[-2][0] == "timing" and stack[-3][0] == "pin":
            block = [line]
            while not lines[index].rstrip().endswith(");"):
                index += 1
                block.append(lines[index])
            table, template_name = stack[-1]
            port = stack[-3][1]
            kind = None
            if port in targets and timing.get("related_pin") == "core_clk":
                direction, target = targets[port]
                if direction == "input" and timing.get("timing_type") == "setup_rising" \
                        and table in ("rise_constraint", "fall_constraint"):
                    kind = "setup"
                if direction == "output" and timing.get("timing_type") == "rising_edge" \
                        and "sdf_cond" not in timing and table in ("cell_rise", "cell_fall"):
                    kind = "delay"
            if kind is None:
                out.extend(block)
                index += 1
                continue
            if template_name == "scalar" or template_name not in templates:
                fail(f"{port} {table} has no table template ({template_name})")
            text = "\n".join(block)
            rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", text)]
            offset = target - table_value(templates[template_name], rows, f"{port} {table}")
            indent = line[: len(line) - len(line.lstrip())]
            formatted = [",".join(f"{value + offset:.2f}" for value in row) for row in rows]
            out.append(indent + "values(" + ",\\\n".join(f"\"{row}\"" for row in formatted) + ");")
            shifted.setdefault(port, set()).add(f"{kind} {table}")
            index += 1
            continue
        out.append(line)
        index += 1

    if stack:
        fail("the model ends inside a group")
    missing = sorted(set(targets) - set(shifted))
    # A port that the engine drives from a constant or reads nowhere has no
    # arc to shift; every other port must have both of its tables shifted.
    incomplete = sorted(port for port, tables in shifted.items() if len(tables) != 2)
    if incomplete:
        fail(f"only one table shifted on {', '.join(incomplete[:5])}")
    text = "\n".join(out)
    text = re.sub(r"library \(me_engine_SS\)", "library (me_engine_SS_budget)", text, count=1)
    text = text.replace("/* Early times", "/* Budget model for the layout flow, written by scripts/budget_model.py.\n"
                        "     Late setup and clock-to-output arcs of the budget groups are set at the budgets. */\n  /* Early times", 1)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"budget model: {len(shifted)} ports shifted, {len(missing)} without a late arc "
          f"({', '.join(missing[:6])}{', ...' if len(missing) > 6 else ''}), margin {args.margin:g} ps")


if __name__ == "__main__":
    main()
