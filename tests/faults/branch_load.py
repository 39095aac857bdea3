#!/usr/bin/env python3
"""Hang one more input pin, the scan input of a revision B flop, on the reset branch to the port gates
in revision B's DEF, as an ECO that reused the branch for a new register's reset would."""

import re
import sys
from pathlib import Path

# the build folder, build/1g of the 1 GHz grade unless the first argument names another
root = sys.argv[1] if len(sys.argv) > 1 else "build/1g"
path = Path(root, "revb/eco/doa_revb.def")
text = path.read_text()

net = re.search(r"\n\s*- core_reset_port_branch\b", text)
if not net:
    raise SystemExit(f"no net core_reset_port_branch in {path}")
flop = re.search(r"\n\s*- (u_reg_file\.thresh_q\\?\[2\\?\]\S*) SDFH", text)
if not flop:
    raise SystemExit(f"no revision B flop u_reg_file.thresh_q[2] in {path}")
text = text[:net.end()] + f" ( {flop[1]} SI )" + text[net.end():]
path.write_text(text)
print(f"{flop[1]}/SI hung on core_reset_port_branch in {path}")
