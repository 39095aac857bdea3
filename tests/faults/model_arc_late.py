#!/usr/bin/env python3
"""Deliberate test bug: makes one output of the built functional timing models late.

    model_arc_late.py VIEWS PORT PS

Adds PS picoseconds to every cell_rise and cell_fall value of PORT's arcs in
each VIEWS/doa_func_*.lib, as a characterisation that lost a stage of the
output path would. The model's hold slack at PORT then reads that much better
than the sign-off's, which the port-budget comparison must catch.
"""

import re
import sys
from pathlib import Path

views, port, late = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])
models = sorted(views.glob("doa_func_*.lib"))
if not models:
    sys.exit(f"no functional models in {views}")

number = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
for model in models:
    text = model.read_text()
    start = text.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"{model}: no pin {port}")
    depth, end = 0, None
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = index
                break
    block = text[start:end]
    tables = re.compile(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()(.*?)(\);)", re.S)
    changed = 0

    def shift(match):
        global changed
        changed += 1
        values = number.sub(lambda m: f"{float(m.group()) + late:.2f}", match.group(2))
        return match.group(1) + values + match.group(3)

    block = tables.sub(shift, block)
    if not changed:
        sys.exit(f"{model}: no cell_rise or cell_fall table under pin {port}")
    model.write_text(text[:start] + block + text[end:])
    print(f"{model}: {changed} tables of {port} made {late:g} ps late")
