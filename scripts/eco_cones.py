#!/usr/bin/env python3
"""Finds what a functional change alters in a layout, against the netlist of the changed RTL, and writes the edit list of the ECO."""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

# Bit-parallel simulation width, and the largest support that is proved by
# enumerating every input value instead of sampling
WIDTH = 4096
EXACT_SUPPORT = 20

# Input ports held at a constant, as scan_en in functional use
HELD = {}

# Pins that scan insertion adds to the layout's flops
SCAN_PINS = ("SI", "SE")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
INSTANCE = re.compile(r"^  (\w+) +(\\\S+|[\w$]+) +\((.*?)\n  \);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
PIN = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)|^\s*direction\s*:\s*(\w+)|^\s*function\s*:\s*\"([^\"]*)\"", re.M)
STATE = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", re.M)


class Cell:
    def __init__(self):
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = Cell()
            cell.sequential = STATE.search(body) is not None
            pin = None
            for match in PIN.finditer(body):
                if match.group(1):
                    pin = match.group(2)
                elif match.group(3) and pin is not None:
                    if match.group(3) == "input":
                        cell.inputs.append(pin)
                    elif match.group(3) == "output":
                        cell.outputs.setdefault(pin, None)
                elif match.group(4) is not None and pin in cell.outputs:
                    cell.outputs[pin] = match.group(4).strip()
            cells.setdefault(name, cell)
    return cells


def plain(token):
    if token.startswith("\\"):
        return token[1:]
    return token


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SUPPLY_PINS = ("VDD", "VSS")
CONNECTION_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}
        if str(path).endswith(".def"):
            self.read_def(path)
        else:
            self.read_verilog(path)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in cell.outputs or base in cell.outputs:
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def add_instance(self, master, name, pins):
        if master not in self.cells:
            if PHYSICAL.match(master):
                return
            raise ValueError(f"{self.path}: no Liberty cell {master} for {name}")
        self.instances[name] = (master, {pin: net for pin, net in pins.items() if pin not in SUPPLY_PINS})

    def read_def(self, path):
        """Cells, nets and ports of a DEF, names without their escapes"""
        masters = {}
        pins = {}
        section = None
        net = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    continue
                if words[0] == "END":
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    name = words[1].replace("\\", "")
                    masters[name] = words[2]
                    pins[name] = {}
                elif section == "PINS" and words[0] == "-" and "DIRECTION" in words:
                    direction = words[words.index("DIRECTION") + 1]
                    name = words[1].replace("\\", "")
                    if direction == "INPUT":
                        self.inputs.append(name)
                    elif direction == "OUTPUT":
                        self.outputs.append(name)
                elif section == "NETS":
                    if words[0] == "-":
                        net = words[1].replace("\\", "")
                        text = line.split(None, 2)[2] if len(words) > 2 else ""
                    elif net is not None and words[0] not in ("+", "NEW"):
                        text = line
                    else:
                        net = None
                        continue
                    head = re.split(r"\s[+;]", " " + text)[0]
                    for inst, pin in CONNECTION_PAIR.findall(head):
                        if inst != "PIN":
                            pins[inst.replace("\\", "")][pin] = net
                    if head != " " + text:
                        net = None
        for name, master in masters.items():
            self.add_instance(master, name, pins[name])

    def read_verilog(self, path):
        text = Path(path).read_text()
        for match in DECLARATION.finditer(text):
            name = plain(match.group(4))
            if match.group(2) is None:
                bits = [name]
            else:
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)

        for match in INSTANCE.finditer(text):
            master, name = match.group(1), plain(match.group(2).strip())
            pins = {}
            for connection in CONNECTION.finditer(match.group(3)):
                pin, expression = connection.group(1), connection.group(2).strip()
                nets = [plain(token) for token in TOKEN.findall(expression)]
                if expression.startswith("{"):
                    width = len(nets)
                    for position, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - position}]"] = net
                elif nets:
                    pins[pin] = nets[0]
            self.add_instance(master, name, pins)

    def is_logic(self, name):
        if name == "port":
            return False
        cell = self.cells[self.instances[name][0]]
        return not cell.sequential and all(function is not None for function in cell.outputs.values())

    def source_key(self, net):
        """The name that a cone boundary keeps in both netlists"""
        if net.startswith(("1'b", "1'h")):
            return f"const:{net[-1]}"
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        inst, pin = driver
        if inst == "port":
            return f"port:{pin}"
        if self.is_logic(inst):
            return None
        return f"pin:{inst}/{pin}"

    def sinks(self):
        """Every point whose driving logic is compared: inputs of registers,
        clock gates and macros, and output ports"""
        found = {}
        for name, (master, pins) in self.instances.items():
            if self.is_logic(name):
                continue
            cell = self.cells[master]
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.inputs or pin in cell.inputs:
                    found[f"pin:{name}/{pin}"] = net
        for port in self.outputs:
            found[f"port:{port}"] = port
        return found

    def fanin(self, net):
        inst, _ = self.driver[net]
        master, pins = self.instances[inst]
        return [(pin, pins.get(pin)) for pin in self.cells[master].inputs]


# Structural identity: two nets get the same number when their logic is the
# same gate functions on the same boundary, buffers and inverter pairs aside.
class Shapes:
    def __init__(self):
        self.table = {}
        self.inverse = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist, memo, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            key = netlist.source_key(net)
            if key is not None:
                memo[net] = self.number(("source", key))
                stack.pop()
                continue
            inputs = netlist.fanin(net)
            pending = [input_net for _, input_net in inputs if input_net is not None and input_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            inst, pin = netlist.driver[net]
            function = netlist.cells[netlist.instances[inst][0]].outputs[pin]
            values = tuple((name, memo.get(input_net, -1)) for name, input_net in inputs)
            if function == "A" and len(values) == 1:
                memo[net] = values[0][1]
            elif function in ("!A", "(!A)") and len(values) == 1:
                inner = values[0][1]
                memo[net] = self.inverse.get(inner) if inner in self.inverse else self.invert(inner)
            else:
                memo[net] = self.number(("gate", function, values))
        return memo[root]

    def invert(self, inner):
        outer = self.number(("not", inner))
        self.inverse[outer] = inner
        return outer


LIBERTY_TO_PYTHON = str.maketrans({"!": "~", "*": "&", "+": "|"})


class Simulator:
    """Bit-parallel evaluation of a netlist's logic from values at its boundary"""

    def __init__(self, netlist, values, mask):
        self.netlist = netlist
        self.values = values
        self.mask = mask
        self.memo = {}
        self.compiled = {}

    def function(self, text):
        if text not in self.compiled:
            expression = text.translate(LIBERTY_TO_PYTHON)
            self.compiled[text] = compile(f"({expression}) & mask", text, "eval")
        return self.compiled[text]

    def value(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            key = self.netlist.source_key(net)
            if key is not None:
                self.memo[net] = self.values(key)
                stack.pop()
                continue
            inputs = self.netlist.fanin(net)
            pending = [input_net for _, input_net in inputs if input_net is not None and input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            inst, pin = self.netlist.driver[net]
            text = self.netlist.cells[self.netlist.instances[inst][0]].outputs[pin]
            names = {name: self.memo.get(input_net, 0) for name, input_net in inputs}
            names["mask"] = self.mask
            if text in ("0", "1"):
                self.memo[net] = self.mask if text == "1" else 0
            else:
                self.memo[net] = eval(self.function(text), {}, names)
        return self.memo[root]


def support(netlist, root, limit=None):
    """Boundary keys of a net's cone"""
    found = set()
    seen = set()
    stack = [root]
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        key = netlist.source_key(net)
        if key is not None:
            if not key.startswith("const:") and key not in HELD:
                found.add(key)
                if limit is not None and len(found) > limit:
                    return None
            continue
        stack.extend(input_net for _, input_net in netlist.fanin(net))
    return found


def random_values(seed):
    """Random words at a one density of 1/2, 1/8 and 7/8, side by side, so
    that rare conditions are met too"""
    cache = {}
    full = (1 << WIDTH) - 1

    def values(key):
        if key in HELD:
            return (1 << (3 * WIDTH)) - 1 if HELD[key] else 0
        if key not in cache:
            if key.startswith("const:"):
                cache[key] = (1 << (3 * WIDTH)) - 1 if key.endswith("1") else 0
            else:
                source = random.Random(f"{seed}:{key}")
                words = [source.getrandbits(WIDTH) for _ in range(7)]
                sparse = words[1] & words[2] & words[3]
                dense = (words[4] | words[5] | words[6]) & full
                cache[key] = words[0] | (sparse << WIDTH) | (dense << (2 * WIDTH))
        return cache[key]

    return values, (1 << (3 * WIDTH)) - 1


def exhaustive_values(keys):
    """Every assignment of the keys, one bit position each"""
    order = sorted(keys)
    size = 1 << len(order)
    patterns = {}
    for index, key in enumerate(order):
        run = 1 << index
        pattern = ((1 << run) - 1) << run
        length = 2 * run
        while length < size:
            pattern |= pattern << length
            length *= 2
        patterns[key] = pattern

    def values(key):
        if key in HELD:
            return (1 << size) - 1 if HELD[key] else 0
        if key.startswith("const:"):
            return (1 << size) - 1 if key.endswith("1") else 0
        return patterns[key]

    return values, (1 << size) - 1


def same_function(old, old_net, new, new_net):
    """True or False where the joint support is small enough to enumerate,
    None where it is not"""
    keys_old = support(old, old_net, EXACT_SUPPORT)
    keys_new = support(new, new_net, EXACT_SUPPORT)
    if keys_old is None or keys_new is None or len(keys_old | keys_new) > EXACT_SUPPORT:
        return None
    values, mask = exhaustive_values(keys_old | keys_new)
    return Simulator(old, values, mask).value(old_net) == Simulator(new, values, mask).value(new_net)


def tcl_word(text):
    if re.fullmatch(r"[\w.:/$\[\]-]+", text) and "[" not in text:
        return text
    return "{" + text + "}"


def levels_of(netlist):
    """Logic depth of every driven net, for evaluation in order"""
    level = {}
    for root in netlist.driver:
        stack = [root]
        while stack:
            net = stack[-1]
            if net in level:
                stack.pop()
                continue
            if netlist.source_key(net) is not None:
                level[net] = 0
                stack.pop()
                continue
            pending = [input_net for _, input_net in netlist.fanin(net) if input_net not in level]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            level[net] = 1 + max((level[input_net] for _, input_net in netlist.fanin(net)), default=0)
    return level


def fanout_cone(netlist, root, limit):
    """Nets that a net reaches through logic, or None past the limit"""
    found = set()
    stack = [root]
    while stack:
        net = stack.pop()
        for inst, _ in netlist.loads.get(net, []):
            if not netlist.is_logic(inst):
                continue
            master, pins = netlist.instances[inst]
            for pin in netlist.cells[master].outputs:
                output = pins.get(pin)
                if output is not None and output not in found:
                    found.add(output)
                    stack.append(output)
        if len(found) > limit:
            return None
    return found


def fanin_cone(netlist, roots):
    found = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in found or net is None:
            continue
        found.add(net)
        if netlist.source_key(net) is None:
            stack.extend(input_net for _, input_net in netlist.fanin(net))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, type=Path, help="DEF or netlist of the layout to patch")
    parser.add_argument("--new", required=True, type=Path, help="netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE, an input held constant")
    parser.add_argument("--prefix", default="eco_", help="name prefix of added cells and nets")
    parser.add_argument("--out", required=True, type=Path, help="edit list")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    for held in args.hold:
        port, value = held.split("=")
        HELD[f"port:{port}"] = int(value)
    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    lines = []

    def note(text):
        lines.append(text)
        print(text, flush=True)

    # Sinks of both netlists, compared by structure, then by function. A cone
    # of small support is enumerated; a wider one is judged on random values,
    # and the equivalence check of the finished layout proves the result.
    shapes = Shapes()
    old_shape = {}
    new_shape = {}
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    sampled_old = Simulator(old, *random_values(1))
    sampled_new = Simulator(new, *random_values(1))

    changed = []
    restructured = []
    unproved = []
    for key, new_net in sorted(new_sinks.items()):
        old_net = old_sinks.get(key)
        if old_net is None:
            changed.append(key)
            continue
        if shapes.of(old, old_shape, old_net) == shapes.of(new, new_shape, new_net):
            continue
        verdict = same_function(old, old_net, new, new_net)
        if verdict is None:
            verdict = sampled_old.value(old_net) == sampled_new.value(new_net)
            if verdict:
                unproved.append(key)
        if verdict:
            restructured.append(key)
        else:
            changed.append(key)
    removed = sorted(key for key in old_sinks if key not in new_sinks and key.rsplit("/", 1)[-1] not in SCAN_PINS)

    old_registers = {name for name in old.instances if not old.is_logic(name)}
    new_registers = {name for name in new.instances if not new.is_logic(name)}
    added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)

    note(f"sinks: {len(new_sinks)} compared, {len(changed)} changed, {len(restructured)} alike in another structure "
         f"({len(unproved)} of them on random values only)")
    note(f"registers: {len(added_registers)} added, {len(removed_registers)} removed")
    if removed_registers or removed:
        print(f"eco_cones: the old netlist has sinks that the new one lacks: {(removed_registers + removed)[:10]}")
        return 1
    for key in changed:
        if key in old_sinks and key.endswith("/CLK"):
            print(f"eco_cones: the clock of {key} changed, which the layout step does not patch")
            return 1

    # Old functions, by structure and by value
    base = {net: sampled_old.value(net) for net in old.driver}
    old_by_value = {}
    for net, value in base.items():
        if value not in (0, sampled_old.mask):
            old_by_value.setdefault(value, net)
    for net in old.driver:
        shapes.of(old, old_shape, net)

    def equivalent(net, allowed):
        number = shapes.of(new, new_shape, net)
        for match in (old_shape_nets.get(number), old_by_value.get(sampled_new.value(net))):
            if match is not None and allowed(match) and same_function(old, match, new, net) is not False:
                return match
        return None

    old_shape_nets = {}
    for net, number in old_shape.items():
        if net in old.driver:
            old_shape_nets.setdefault(number, net)

    # New nets of the changed cones that the old netlist lacks, weighted by
    # the changed sinks that they reach
    fresh_weight = {}
    for key in changed:
        seen = set()
        stack = [new_sinks[key]]
        while stack:
            net = stack.pop()
            if net in seen or new.source_key(net) is not None:
                continue
            seen.add(net)
            if equivalent(net, lambda match: True) is not None:
                continue
            fresh_weight[net] = fresh_weight.get(net, 0) + 1
            stack.extend(input_net for _, input_net in new.fanin(net))

    # Substitutions: an old net driven instead by a new net, where that
    # mends changed sinks and breaks none. A gated enable or a shared select
    # is mended once so, where each sink would need a gate of its own.
    level = levels_of(old)
    current = dict(base)
    target = {key: sampled_new.value(new_sinks[key]) for key in old_sinks if key in new_sinks}
    sink_at = {}
    for key, net in old_sinks.items():
        if key in target:
            sink_at.setdefault(net, []).append(key)
    mismatched = {key for key in changed if key in old_sinks}
    candidates = sorted(net for net in fanin_cone(old, [old_sinks[key] for key in mismatched])
                        if old.source_key(net) is None)

    def trial(root, value):
        cone = fanout_cone(old, root, 4000)
        if cone is None:
            return None
        values = {root: value}
        for net in sorted(cone, key=level.get):
            inst, pin = old.driver[net]
            text = old.cells[old.instances[inst][0]].outputs[pin]
            if text in ("0", "1"):
                values[net] = current[net]
                continue
            names = {name: values.get(input_net, current.get(input_net, 0)) for name, input_net in old.fanin(net)}
            names["mask"] = sampled_old.mask
            values[net] = eval(sampled_old.function(text), {}, names)
        fixed = set()
        for net, net_value in values.items():
            for key in sink_at.get(net, []):
                if net_value == target[key]:
                    if key in mismatched:
                        fixed.add(key)
                elif key not in mismatched:
                    return None
        return fixed, values

    substitutions = []
    for net in sorted(fresh_weight, key=lambda net: (-fresh_weight[net], net)):
        if not mismatched:
            break
        value = sampled_new.value(net)
        ranked = sorted(candidates, key=lambda candidate: (current[candidate] ^ value).bit_count())[:3]
        for candidate in ranked:
            if candidate in (old_net for old_net, _ in substitutions):
                continue
            result = trial(candidate, value)
            if result is None or not result[0]:
                continue
            fixed, values = result
            current.update(values)
            mismatched -= fixed
            substitutions.append((candidate, net))
            break
    note(f"substitutions: {len(substitutions)}, mending {len(changed) - len(mismatched) - len(added_registers) * 2} "
         f"sinks; {len(mismatched)} sinks reconnected one by one")

    # Old nets that a substitution changes may not be reused, and neither may
    # a substituted net whose old driver lies behind another substitution
    tainted = set()
    for old_net, _ in substitutions:
        tainted |= fanout_cone(old, old_net, 1 << 30)

    def untainted(net):
        return net not in tainted

    # The patch: cones from the new netlist down to nets that the old one has
    signal = {}
    added = []
    references = {}
    new_register_pins = {}

    def old_reference(net):
        references[net] = references.get(net, 0) + 1
        inst, pin = old.driver[net]
        if inst == "port":
            return f"port {pin}"
        return f"pin {tcl_word(inst)} {pin} {tcl_word(net)}"

    def resolve(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in signal:
                stack.pop()
                continue
            key = new.source_key(net)
            if key is not None:
                stack.pop()
                if key.startswith("const:"):
                    raise ValueError(f"constant {key} in a cone: the netlist should drive it from a tie cell")
                kind, name = key.split(":", 1)
                if kind == "port":
                    if name not in old.inputs:
                        raise ValueError(f"input port {name} is new")
                    signal[net] = f"port {name}"
                elif name.rsplit("/", 1)[0] in old.instances:
                    inst, pin = name.rsplit("/", 1)
                    signal[net] = old_reference(old.instances[inst][1][pin])
                else:
                    signal[net] = f"new {args.prefix}net_{len(signal)}"
                    new_register_pins[name] = signal[net]
                continue
            match = equivalent(net, untainted)
            if match is not None:
                signal[net] = old_reference(match)
                stack.pop()
                continue
            inputs = new.fanin(net)
            pending = [input_net for _, input_net in inputs if input_net not in signal]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            inst, _ = new.driver[net]
            master, pins = new.instances[inst]
            name = f"{args.prefix}cell_{len(added)}"
            connections = []
            for pin, pin_net in sorted(pins.items()):
                if pin in new.cells[master].outputs and pin_net not in signal:
                    signal[pin_net] = f"new {args.prefix}net_{len(signal)}"
                connections.append(f"{pin} {{{signal[pin_net]}}}")
            added.append(f"cell {name} {master} {{{' '.join(connections)}}} {tcl_word(inst)}")
        return signal[root]

    drive_edits = []
    for old_net, new_net in substitutions:
        inst, pin = old.driver[old_net]
        target_signal = resolve(new_net)
        if not target_signal.startswith("new "):
            raise ValueError(f"substitution of {old_net} by an old net")
        drive_edits.append(f"drive {{pin {tcl_word(inst)} {pin} {tcl_word(old_net)}}} {{{target_signal}}}")

    sink_edits = []
    for key in sorted(mismatched):
        kind, name = key.split(":", 1)
        target_signal = resolve(new_sinks[key])
        if kind == "port":
            sink_edits.append(f"sink {{port {name}}} {{{target_signal}}}")
        else:
            inst, pin = name.rsplit("/", 1)
            sink_edits.append(f"sink {{pin {tcl_word(inst)} {pin}}} {{{target_signal}}}")

    register_edits = []
    for inst in added_registers:
        master, pins = new.instances[inst]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in new.cells[master].outputs:
                target_signal = new_register_pins.get(f"{inst}/{pin}")
                if target_signal is None:
                    target_signal = f"new {args.prefix}net_{len(signal)}"
                    signal[net] = target_signal
            elif pin == "CLK":
                target_signal = f"clock {new.source_key(net)}"
            else:
                target_signal = resolve(net)
            connections.append(f"{pin} {{{target_signal}}}")
        register_edits.append(f"register {tcl_word(inst)} {master} {{{' '.join(connections)}}}")

    # Old cells left without a load: the reconnected sinks' old cones, and the
    # old drivers of substituted nets unless the patch reads them
    used = {net: len(loads) + (1 if net in old.outputs else 0) for net, loads in old.loads.items()}
    for net, count in references.items():
        used[net] = used.get(net, 0) + count
    stack = []
    for key in sorted(mismatched):
        used[old_sinks[key]] -= 1
        stack.append(old_sinks[key])
    for old_net, _ in substitutions:
        used[old_net] = references.get(old_net, 0)
        stack.append(old_net)
    dead = []
    dead_set = set()
    while stack:
        net = stack.pop()
        if used.get(net, 0) > 0 or old.source_key(net) is not None:
            continue
        inst, _ = old.driver[net]
        if inst in dead_set:
            continue
        master, pins = old.instances[inst]
        if any(used.get(pins[pin], 0) > 0 for pin in old.cells[master].outputs if pin in pins):
            continue
        dead.append(inst)
        dead_set.add(inst)
        for _, input_net in old.fanin(net):
            used[input_net] -= 1
            stack.append(input_net)

    note(f"patch: {len(added)} cells and {len(added_registers)} registers added, {len(drive_edits)} nets driven anew, "
         f"{len(sink_edits)} sinks reconnected, {len(dead)} old cells dead")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as channel:
        channel.write(f"# Written by scripts/eco_cones.py from {args.old} and {args.new}\n")
        for line in lines:
            channel.write(f"# {line}\n")
        for line in register_edits + added + drive_edits + sink_edits:
            channel.write(line + "\n")
        for inst in dead:
            channel.write(f"dead {tcl_word(inst)}\n")
    if args.report:
        with open(args.report, "w") as channel:
            for line in lines:
                channel.write(line + "\n")
            for key in changed:
                channel.write(f"changed {key}\n")
            for key in restructured:
                channel.write(f"restructured {key}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
