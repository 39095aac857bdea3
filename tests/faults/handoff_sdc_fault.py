#!/usr/bin/env python3
"""Deliberate test bug: spoils one built hand-off SDC.

    handoff_sdc_fault.py VIEWS MODE_CORNER reference CLOCK
    handoff_sdc_fault.py VIEWS MODE_CORNER source

'reference' gives CLOCK's budgets in VIEWS/doa_MODE_CORNER.sdc the reference
register of another corner's file (or, where all corners agree, another
register of the netlist), as a single SDC for every corner would. 'source'
puts back the sign-off's SDC procedures in place of the written-in registers,
as the hand-off copies were up to release 1.2. The hand-off SDC check must
catch either.
"""

import re
import sys
from pathlib import Path

views, tag, kind = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
path = views / f"doa_{tag}.sdc"
text = path.read_text()
chosen = re.compile(r"^set (\w+) \[list -clock (\w+) -reference_pin \[get_pins \{([^}]*)\}\]\]$", re.MULTILINE)

if kind == "reference":
    clock = sys.argv[4]
    found = [match for match in chosen.finditer(text) if match[2] == clock]
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} reference pins of {clock}, not one")
    current = found[0][3]
    others = []
    for other in sorted(views.glob(f"doa_{tag.split('_')[0]}_*.sdc")):
        for match in chosen.finditer(other.read_text()):
            if match[2] == clock and match[3] != current:
                others.append(match[3])
    if not others:
        netlist = (views / "doa.v").read_text()
        instances = re.findall(r"^\s*\w+\s+\\(\S*\$_\w*DFF\w*_)\s", netlist, re.MULTILINE)
        others = [f"{name}/CLK" for name in instances if f"{name}/CLK" != current][:1]
    if not others:
        sys.exit(f"no other register for {clock} in {views}")
    start, end = found[0].span(3)
    text = text[:start] + others[0] + text[end:]
    print(f"{path}: {clock} now counts from {others[0]}, not {current}")
elif kind == "source":
    if text.count("set_propagated_clock [all_clocks]\n") != 1 or not chosen.search(text):
        sys.exit(f"{path}: no written-in reference registers")
    text = text.replace("set_propagated_clock [all_clocks]\n", "source /opt/signoff/sdc.tcl\n")
    text = chosen.sub(lambda match: f"set {match[1]} [at_mean_arrival {match[2]}]", text)
    print(f"{path}: the sign-off's SDC procedures sourced again")
else:
    sys.exit(f"unknown fault {kind}")
path.write_text(text)
