#!/usr/bin/env python3
"""Joins the top's and the engine's extracted parasitics at every engine pin.

A net that crosses an engine's edge is extracted in two pieces: the top's
wire up to the engine pin, and the engine's port net from its port inwards.
This script writes one parasitic network for each such net, in the top's
scope, with the engine's nodes and pins renamed under the engine instance
and joined at the engine pin, and the engine's parasitics without its port
nets, to be read at each engine instance. The engine pins and their top nets
come from the linked netlist (the flat timing check's boundary table).
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    """A netlist name as SPEF writes it: specials escaped but a final bus index."""
    match = re.fullmatch(r"(.*?)(\[\d+\])?", name)
    body = re.sub(r"([^A-Za-z0-9_/])", r"\\\1", match.group(1))
    return body + (match.group(2) or "")


class Net:
    def __init__(self, lines):
        head = lines[0].split()
        self.token = head[1]
        self.total = float(head[2])
        self.conn, self.cap, self.res = [], [], []
        section = None
        for line in lines[1:]:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                break
            elif section == "*CONN":
                self.conn.append(words)
            elif section == "*CAP":
                self.cap.append(words[1:])
            elif section == "*RES":
                self.res.append(words[1:])
            else:
                sys.exit(f"stitch_spef: line not understood in net {self.token}: {line.strip()}")


def read_spef(path, keep, other):
    """Reads a SPEF. Nets for which keep(name, lines) holds come back parsed;
    other(line) takes every other line, the header included, as it comes."""
    names, ports, kept, tokens = {}, {}, [], set()
    section = "header"
    block = None
    with open(path) as spef:
        for line in spef:
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    token = block[0].split()[1]
                    tokens.add(token)
                    if keep(unescape(names.get(token, token)), block):
                        kept.append(Net(block))
                    else:
                        for held in block:
                            other(held)
                    block = None
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                block = [line]
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "names" and line.startswith("*"):
                token, name = line.split(None, 1)
                names[token] = name.strip()
            elif section == "ports" and line.strip():
                words = line.split()
                ports[names.get(words[0], words[0])] = words[1]
            other(line)
    if block is not None:
        sys.exit(f"stitch_spef: {path} ends inside net {block[0].split()[1]}")
    if not tokens:
        sys.exit(f"stitch_spef: no nets in {path}")
    return names, ports, kept, tokens


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boundary", required=True, help="table of engine pins: instance, pin, direction, top net, pins on it")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--engine-spef", required=True)
    parser.add_argument("--engine", required=True, help="engine cell name")
    parser.add_argument("--out", required=True, help="top parasitics with the joined nets")
    parser.add_argument("--engine-out", required=True, help="engine parasitics without port nets")
    args = parser.parse_args()

    # Engine pins and their top nets
    pins_of_net = defaultdict(list)
    net_pins = {}
    instances = set()
    failures = []
    for number, line in enumerate(Path(args.boundary).read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 5:
            sys.exit(f"stitch_spef: {args.boundary} line {number} not understood: {line}")
        instance, pin, direction, net, count = words
        instances.add(instance)
        if net == "-":
            failures.append(f"{instance}/{pin} has no top net, so its engine wire would go untimed")
            continue
        pins_of_net[net].append((instance, pin, direction))
        net_pins[net] = int(count)
    if not pins_of_net:
        sys.exit(f"stitch_spef: no engine pins in {args.boundary}")

    # Engine: port nets are held, the rest goes to the engine's own file
    engine_out = open(args.engine_out, "w")
    engine_names, engine_ports, port_nets, _ = read_spef(
        args.engine_spef, lambda name, lines: any(line.startswith("*P ") for line in lines), engine_out.write)
    engine_out.close()
    engine_name = lambda token: engine_names.get(token, token)
    port_net = {}
    for net in port_nets:
        ports = [words[1] for words in net.conn if words[0] == "*P"]
        if len(ports) != 1:
            sys.exit(f"stitch_spef: engine net {engine_name(net.token)} has {len(ports)} ports")
        port_net[engine_name(ports[0])] = net
    port_tokens = {net.token for net in port_nets}
    for port in engine_ports:
        if port not in port_net:
            failures.append(f"engine port {port} has no net in {args.engine_spef}")

    # Top: nets on engine pins are held, the rest is written as it stands.
    # The joined nets follow at the end.
    out = open(args.out, "w")
    boundary = {unescape(name) for name in pins_of_net}
    top_names, _, top_nets, _ = read_spef(args.top_spef, lambda name, lines: name in boundary, out.write)
    top_piece = {unescape(top_names.get(net.token, net.token)): net for net in top_nets}
    instance_token = {unescape(name): token for token, name in top_names.items() if unescape(name) in instances}

    # Names of the engine nodes in the joined nets. A port net's nodes take
    # the top net's name with numbers after the top's own.
    joined = {}
    node_names = {}
    for name in sorted(pins_of_net):
        top = top_piece.get(unescape(name))
        if top is None and net_pins[name] > 1:
            engine_pins = " and ".join(f"{instance}/{pin}" for instance, pin, _ in pins_of_net[name])
            failures.append(f"top net {name} on {engine_pins}, {net_pins[name]} pins in all, "
                            f"has no parasitics in {args.top_spef}")
            continue
        token = top.token if top else escape(name)
        numbers = [int(node.split(":")[1]) for words in (top.cap if top else []) for node in words[:-1]
                   if node.startswith(token + ":") and node.split(":")[1].isdigit()]
        next_number = max(numbers, default=0) + 1
        top_engine_pins = set()
        for words in top.conn if top else []:
            if words[0] == "*I" and words[-1] == args.engine:
                instance, pin = words[1].split(":", 1)
                top_engine_pins.add((unescape(top_names.get(instance, instance)), unescape(pin)))
        for instance, pin, direction in pins_of_net[name]:
            if top and (instance, pin) not in top_engine_pins:
                failures.append(f"top net {name} reaches {instance}/{pin} in the netlist but not in {args.top_spef}")
            top_engine_pins.discard((instance, pin))
            if instance not in instance_token:
                failures.append(f"engine instance {instance} is not named in {args.top_spef}")
                continue
            if pin not in port_net:
                failures.append(f"{instance}/{pin} has no engine port net")
                continue
            piece = port_net[pin]
            renamed = {}
            for words in piece.cap + piece.res:
                for node in words[:-1]:
                    if node.startswith(piece.token + ":") and node not in renamed:
                        renamed[node] = f"{token}:{next_number}"
                        next_number += 1
            node_names[(instance, piece.token)] = renamed
        for instance, pin in sorted(top_engine_pins):
            failures.append(f"top net {name} reaches {instance}/{pin} in {args.top_spef} but not in the netlist")
        joined[name] = (token, top)

    if failures:
        for failure in failures[:20]:
            print(f"stitch_spef: {failure}")
        sys.exit(f"stitch_spef: {len(failures)} faults, no parasitics written")

    def engine_node(instance, node):
        """An engine node's name in the top's scope."""
        if ":" not in node:
            return f"{instance_token[instance]}:{engine_name(node)}"
        owner, suffix = node.split(":", 1)
        if owner in port_tokens:
            return node_names[(instance, owner)][node]
        return f"{instance}/{engine_name(owner)}:{suffix}"

    # Joined nets
    pieces = 0
    for name, (token, top) in sorted(joined.items()):
        total = top.total if top else 0.0
        conn = [" ".join(words) for words in top.conn] if top else []
        ground = {}
        coupling, res = [], []
        for words in top.cap if top else []:
            if len(words) == 2:
                ground[words[0]] = ground.get(words[0], 0.0) + float(words[1])
            else:
                coupling.append(words)
        res.extend(top.res if top else [])
        for instance, pin, direction in pins_of_net[name]:
            piece = port_net[pin]
            pieces += 1
            total += piece.total
            if not top:
                conn.append(f"*I {instance_token[instance]}:{pin} {direction} *D {args.engine}")
            for words in piece.conn:
                if words[0] == "*I":
                    conn.append(" ".join(["*I", engine_node(instance, words[1])] + words[2:]))
                elif words[0] == "*N":
                    conn.append(" ".join(["*N", engine_node(instance, words[1])] + words[2:]))
            for words in piece.cap:
                if len(words) == 2:
                    node = engine_node(instance, words[0])
                    ground[node] = ground.get(node, 0.0) + float(words[1])
                else:
                    coupling.append([engine_node(instance, words[0]), engine_node(instance, words[1]), words[2]])
            for words in piece.res:
                res.append([engine_node(instance, words[0]), engine_node(instance, words[1]), words[2]])
        # Every pin of the joined net must hang on one resistor tree
        parent = {}

        def root(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for words in res:
            parent[root(words[0])] = root(words[1])
        pins = [line.split()[1] for line in conn if line.startswith("*I ")]
        if len({root(pin) for pin in pins}) > 1:
            failures.append(f"joined net {name} falls apart into {len({root(pin) for pin in pins})} parts")
        out.write(f"\n*D_NET {token} {total:.6g}\n*CONN\n")
        out.write("".join(f"{line}\n" for line in conn))
        out.write("*CAP\n")
        entries = [f"{node} {cap:.6g}" for node, cap in ground.items()] + [" ".join(words) for words in coupling]
        out.write("".join(f"{index} {entry}\n" for index, entry in enumerate(entries, 1)))
        out.write("*RES\n")
        out.write("".join(f"{index} {' '.join(words)}\n" for index, words in enumerate(res, 1)))
        out.write("*END\n")
    out.close()
    if failures:
        for failure in failures[:20]:
            print(f"stitch_spef: {failure}")
        Path(args.out).unlink()
        sys.exit(f"stitch_spef: {len(failures)} faults, no parasitics written")

    dangling = sum(1 for token, top in joined.values() if top is None)
    print(f"stitch_spef: {len(joined)} nets joined at {pieces} engine pins of {len(instances)} instances "
          f"({dangling} with no top wire), {len(port_nets)} engine port nets taken out of the engine's parasitics")


if __name__ == "__main__":
    main()
