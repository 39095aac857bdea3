#!/usr/bin/env python3
"""Turn every LVT cell, and every RVT buffer and inverter, of the placed netlist into its SLVT twin."""

import re
import sys
from pathlib import Path

# the build folder, build/ of the released grade unless the first argument names another
root = sys.argv[1] if len(sys.argv) > 1 else "build"
path = Path(root, "flow/results/asap7/doa/base/3_6_place_repair_timing.v")
cell = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(L|R)(\s+\S)", re.M)


swapped = 0


def swap(match):
    global swapped
    name, vt = match[2], match[3]
    if vt == "L" or re.match(r"(INV|BUF|HB)", name):
        swapped += 1
        return f"{match[1]}{name}_ASAP7_75t_SL{match[4]}"
    return match[0]


text = cell.sub(swap, path.read_text())
path.write_text(text)
print(f"{swapped} cells of {path} swapped to SLVT")
