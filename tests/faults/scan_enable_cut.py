#!/usr/bin/env python3
"""Tie the scan enable of one scan flop to 0, so that it captures its D input while the chain shifts.

Usage: scan_enable_cut.py NETLIST REGISTER, with REGISTER as named by synthesis without its
cell suffix, such as u_packer.res_last
"""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
register = sys.argv[2]
text = path.read_text()

found = [match.start() for match in re.finditer(r"\sSDFH\w+\s+\\" + re.escape(register) + r"(\$\S*)?\s", text)]
if len(found) != 1:
    raise SystemExit(f"{len(found)} scan flops named {register} in {path}")
start = found[0]
end = text.index(";", start)
cell, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
if count != 1:
    raise SystemExit(f"{register} in {path} has {count} SE pins")
path.write_text(text[:start] + cell + text[end:])
print(f"SE of {register} tied to 0 in {path}")
