#!/usr/bin/env python3
"""Copies a Liberty file without the timing groups of one pin."""

import re
import sys

source, target, pin = sys.argv[1:4]
header = re.compile(r'\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{')
inside = False
skipping = False
depth = 0
dropped = 0
with open(source) as liberty, open(target, "w") as out:
    for line in liberty:
        if not inside and header.match(line):
            inside = True
            depth = 0
        if inside:
            if not skipping and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                skipping = True
                timing_depth = depth
                dropped += 1
            depth += line.count("{") - line.count("}")
            if skipping:
                if depth == timing_depth:
                    skipping = False
                continue
            if depth == 0:
                inside = False
        out.write(line)
if not dropped:
    sys.exit(f"liberty_without_arcs: no timing group of {pin} in {source}")
print(f"liberty_without_arcs: {dropped} timing groups of {pin} left out")
