#!/usr/bin/env python3
"""Copies a SPEF without the net on one pin (INSTANCE:PIN, names unescaped)."""

import re
import sys

source, target, pin = sys.argv[1:4]
instance, port = pin.rsplit(":", 1)
names = {}
dropped = None
block = None
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if block is not None:
            block.append(line)
            if line.startswith("*END"):
                for entry in block:
                    words = entry.split()
                    if words and words[0] == "*I" and ":" in words[1]:
                        owner, name = words[1].split(":", 1)
                        if re.sub(r"\\(.)", r"\1", names.get(owner, owner)) == instance and name == port:
                            dropped = block[0].split()[1]
                if dropped != block[0].split()[1]:
                    out.writelines(block)
                block = None
            continue
        if line.startswith("*D_NET"):
            block = [line]
            continue
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1]
        out.write(line)
if dropped is None:
    sys.exit(f"spef_without_net: no net on {pin} in {source}")
print(f"spef_without_net: {names.get(dropped, dropped)} on {pin} left out")
