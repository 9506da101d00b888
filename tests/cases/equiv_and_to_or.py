#!/usr/bin/env python3
"""Copy of a netlist with its first AND2x2 made an OR2x2 of the same flavor."""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:]
text = Path(source).read_text()

gate = re.search(r'^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+)(\S+)(\s*\()', text, re.M)
if gate is None:
    sys.exit(f"no AND2x2 gate in {source}")
indent, flavor, space, name, opening = gate.groups()
changed = text[:gate.start()] + f"{indent}OR2x2_ASAP7_75t_{flavor}{space}{name}{opening}" + text[gate.end():]

Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(changed)
print(f"{name}: AND2x2_ASAP7_75t_{flavor} made OR2x2_ASAP7_75t_{flavor}")
