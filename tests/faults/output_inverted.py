#!/usr/bin/env python3
"""Turn the output buffer of one port in revision B's routed netlist into an inverter.

Usage: output_inverted.py PORT, such as res_valid
"""

import re
import sys
from pathlib import Path

# the build folder, build/ of the released grade unless the first argument after the port names another
root = sys.argv[2] if len(sys.argv) > 2 else "build"
path = Path(root, "revb/eco/doa_revb.v")
port = sys.argv[1]
text = path.read_text()

cell = re.search(r"\n(\s*)BUF\w*_ASAP7_75t_(R|L|SL)(\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\(" + re.escape(port) + r"\)\);)", text)
if not cell:
    raise SystemExit(f"no buffer drives {port} in {path}")
text = text[:cell.start()] + f"\n{cell[1]}INVx2_ASAP7_75t_{cell[2]}{cell[3]}" + text[cell.end():]
path.write_text(text)
print(f"the buffer of {port} is an inverter in {path}")
