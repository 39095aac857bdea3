#!/usr/bin/env python3
"""Move the matrix bank macro u_mat_bank0 one site east in revision B's DEF."""

import re
import sys
from pathlib import Path

# the build folder, build/ of the released grade unless the first argument names another
root = sys.argv[1] if len(sys.argv) > 1 else "build"
path = Path(root, "revb/eco/doa_revb.def")
text = path.read_text()

site = int(re.search(r"\nROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) ", text)[1])
macro = re.search(r"(\n\s*- u_mat_bank0\.u_macro \S+ \+ FIXED \( )(-?\d+)( -?\d+ \) \w+ ;)", text)
if not macro:
    raise SystemExit(f"no u_mat_bank0.u_macro in {path}")
text = text[:macro.start()] + f"{macro[1]}{int(macro[2]) + site}{macro[3]}" + text[macro.end():]
path.write_text(text)
print(f"u_mat_bank0.u_macro moved from x = {macro[2]} to {int(macro[2]) + site} in {path}")
