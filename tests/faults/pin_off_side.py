#!/usr/bin/env python3
"""Move the snapshot pin snap_data[0] to the east edge of the placed DEF, where the results leave."""

import re
import sys
from pathlib import Path

# the build folder, build/ of the released grade unless the first argument names another
root = sys.argv[1] if len(sys.argv) > 1 else "build"
path = Path(root, "flow/results/asap7/doa/base/3_6_place_repair_timing.def")
text = path.read_text()

# east pins sit at the x of res_data[0]
east = re.search(r"\n\s*- res_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( (\d+) (-?\d+) \) (\w+) ;", text, re.S)
pin = re.search(r"(\n\s*- snap_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( )(\d+) (-?\d+)( \) \w+ ;)", text, re.S)
if not east or not pin:
    raise SystemExit(f"no res_data[0] or snap_data[0] pin in {path}")

text = text[:pin.start()] + f"{pin[1]}{east[1]} {pin[3]}{pin[4]}" + text[pin.end():]
path.write_text(text)
print(f"snap_data[0] moved to x = {east[1]}, y = {pin[3]} in {path}")
