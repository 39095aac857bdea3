#!/usr/bin/env python3
"""Shift one vertical M7 wire of the final DEF onto the middle of the nearest reserved M7 stripe."""

import re
import sys
from pathlib import Path

# the build folder, build/ of the released grade unless the first argument names another
root = sys.argv[1] if len(sys.argv) > 1 else "build"
final = Path(root, "route/results/asap7/doa/base/6_final.def")
detail = Path(root, "route/results/asap7/doa/base/5_2_detail.def")

# the reservation, as the router's blockages
source = detail.read_text()
section = source[source.index("\nBLOCKAGES"):source.index("END BLOCKAGES")]
stripes = sorted((int(x1), int(x2)) for body in re.findall(r"-\s+LAYER\s+M7\b([^;]*);", section)
                 for x1, _, x2, _ in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body))
if not stripes:
    raise SystemExit(f"no M7 blockages in {detail}")

text = final.read_text()
nets = text.index("\nNETS")
segment = re.compile(r"(NEW M7 \( )(\d+)( -?\d+ \) \( \* -?\d+ \))")
found = segment.search(text, nets)
if not found:
    raise SystemExit(f"no vertical M7 segment in {final}")
x = int(found[2])
centre = min(((x1 + x2) // 2 for x1, x2 in stripes), key=lambda middle: abs(middle - x))
text = text[:found.start()] + f"{found[1]}{centre}{found[3]}" + text[found.end():]
final.write_text(text)
print(f"M7 segment at x = {found[2]} moved to x = {centre} in {final}")
