#!/usr/bin/env python3
"""Groups the endpoints of scripts/path_report.tcl by unit and register stage.

    paths_by_unit.py REPORT [--worst N]

A unit is the endpoint's instance path without its register (lane numbers
kept); a stage is the register's name without bit indices, so that
u_root_finder.u_iteration.u_reciprocal.remainder[6][14] counts under the unit
u_root_finder.u_iteration.u_reciprocal, stage remainder[6]. Prints, worst
first, each unit's count of endpoints in the report and its worst slack, then
the worst stages with their start points. Fails on a line that it cannot read.
"""

import argparse
import re
import sys
from collections import defaultdict

ENDPOINT = re.compile(r"^endpoint (-?[0-9.]+) (\S+) from (\S+)$")


def split(pin):
    """unit, stage of a register pin such as a.b.reg[3][7]$_DFF_P_/D"""
    inst = pin.rsplit("/", 1)[0]
    inst = re.sub(r"\$_[A-Z0-9_]+_$", "", inst)
    # the register is the last dotted part that is not inside brackets
    parts = re.split(r"\.(?![^\[]*\])", inst)
    unit = ".".join(parts[:-1]) or "(top)"
    register = parts[-1]
    stage = re.sub(r"\[\d+\]$", "", register)
    return unit, stage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--worst", type=int, default=15)
    args = parser.parse_args()
    units = defaultdict(list)
    stages = defaultdict(list)
    header = []
    ports = []
    named = []
    section = None
    for line in open(args.report):
        line = line.rstrip("\n")
        if line.startswith("endpoints within"):
            section = "endpoints"
            header.append(line)
            continue
        if line == "ports":
            section = "ports"
            continue
        if line == "named endpoints":
            section = "named"
            continue
        if not line:
            continue
        if section is None:
            header.append(line)
        elif section == "endpoints":
            match = ENDPOINT.match(line)
            if not match:
                print(f"cannot read: {line}", file=sys.stderr)
                return 1
            slack, end, start = float(match[1]), match[2], match[3]
            if "/" not in end:
                unit, stage = "(ports)", end
            else:
                unit, stage = split(end)
            units[unit].append(slack)
            stages[(unit, stage)].append((slack, start))
        elif section == "named":
            if not line.startswith("named "):
                print(f"cannot read: {line}", file=sys.stderr)
                return 1
            named.append(line)
        else:
            if not line.startswith("port "):
                print(f"cannot read: {line}", file=sys.stderr)
                return 1
            ports.append(line)
    for line in header:
        print(line)
    print()
    print(f"{'unit':60s} {'endpoints':>9s} {'worst_ps':>9s}")
    for unit, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        print(f"{unit:60s} {len(slacks):9d} {min(slacks):9.1f}")
    print()
    print(f"worst {args.worst} stages")
    ranked = sorted(stages.items(), key=lambda item: min(s for s, _ in item[1]))
    for (unit, stage), items in ranked[:args.worst]:
        slack, start = min(items)
        print(f"{min(s for s, _ in items):7.1f}  {len(items):4d}  {unit}.{stage}  from {start}")
    print()
    print("ports, worst first")
    for line in sorted(ports, key=lambda text: float(text.split()[1]))[:12]:
        print(line)
    if named:
        print()
        print("named endpoints")
        for line in named:
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
