#!/usr/bin/env python3
"""Feed the output of the packer's full flop back to its D input in the synthesis netlist.

The flop then ignores the reset and keeps its unknown start value, as a flop without
reset would.
"""

import re
import sys
from pathlib import Path

# the build folder, build/ of the released grade unless the first argument names another
root = sys.argv[1] if len(sys.argv) > 1 else "build"
path = Path(root, "synth/doa_synth.v")
text = path.read_text()

found = [match.start() for match in re.finditer(r"\sDFF\w+\s+\\u_packer\.full(\$\S*)?\s", text)]
if len(found) != 1:
    raise SystemExit(f"{len(found)} flops named u_packer.full in {path}")
start = found[0]
end = text.index(";", start)
output = re.search(r"\.QN\(([^)]+)\)", text[start:end])
cell, count = re.subn(r"\.D\([^)]*\)", f".D({output[1]})", text[start:end])
if count != 1:
    raise SystemExit(f"u_packer.full in {path} has {count} D pins")
path.write_text(text[:start] + cell + text[end:])
print(f"D of u_packer.full tied to its QN net {output[1]} in {path}")
