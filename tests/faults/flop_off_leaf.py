#!/usr/bin/env python3
"""Hang one new flop of revision B on the net in front of its leaf buffer, a clock net with no flop."""

import re
import sys
from pathlib import Path

# the build folder, build/ of the released grade unless the first argument names another
root = sys.argv[1] if len(sys.argv) > 1 else "build"
path = Path(root, "revb/eco/doa_revb.def")
flop = r"u_reg_file.thresh_q\[2\]$_DFF_P_"
text = path.read_text()
nets = text.index("\nNETS")

pin = f" ( {flop} CLK )"
leaf = text.index(pin, nets)
head = text.rindex("\n    - ", nets, leaf)
driver = re.search(r"\( (\S+) Y \)", text[head:leaf])
if not driver:
    raise SystemExit(f"no buffer drives the clock of {flop} in {path}")
feed = re.search(r"\n    - (\S+) (\( [^\n]*?)?\( " + re.escape(driver[1]) + r" A \)", text[nets:])
if not feed:
    raise SystemExit(f"no net feeds {driver[1]} in {path}")

text = text[:leaf] + text[leaf + len(pin):]
name_end = nets + feed.start() + len(f"\n    - {feed[1]}")
text = text[:name_end] + pin + text[name_end:]
path.write_text(text)
print(f"{flop} moved from the leaf of {driver[1]} to {feed[1]} in {path}")
