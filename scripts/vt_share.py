#!/usr/bin/env python3
"""Count the standard cells of a gate netlist by threshold voltage and hold SLVT to its share."""

import argparse
import collections
import re
import sys

import gate_netlist

# ASAP7 cell names end in the Vt of their library.
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL)$")

# Physical cells hold no logic, so they stay out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(modules, top, macros):
    """Instances under top, expanded through the netlist's own modules."""
    cells = collections.Counter()
    skipped = collections.Counter()
    unknown = set()

    def visit(name, copies, depth):
        if depth > 64:
            raise gate_netlist.NetlistError(f"module {name} instantiates itself")
        for instance in modules[name].instances:
            master = instance.master
            if master in modules:
                visit(master, copies, depth + 1)
                continue
            cell = KIT_CELL.match(master)
            if cell and PHYSICAL.match(cell["base"]):
                skipped[cell["base"]] += copies
            elif cell:
                cells[FLAVOURS[cell["flavour"]]] += copies
            elif any(re.fullmatch(pattern, master) for pattern in macros):
                skipped[master] += copies
            else:
                unknown.add(f"{master} ({instance.name}, line {instance.line})")

    visit(top, 1, 0)
    return cells, skipped, sorted(unknown)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="doa")
    parser.add_argument("--max-slvt", type=float, default=28.0,
                        help="largest SLVT share allowed, in percent of logic cells (default 28)")
    parser.add_argument("--macro", action="append", default=["fakeram\\w*"],
                        help="regular expression for macro names, left out of the count")
    args = parser.parse_args()

    try:
        modules = gate_netlist.read(args.netlist)
    except (OSError, gate_netlist.NetlistError) as error:
        print(f"vt_share: FAIL, {args.netlist}: {error}", file=sys.stderr)
        return 2
    if args.top not in modules:
        print(f"vt_share: FAIL, no module {args.top} in {args.netlist}", file=sys.stderr)
        return 2

    cells, skipped, unknown = count(modules, args.top, args.macro)
    if unknown:
        for master in unknown[:10]:
            print(f"vt_share: unknown cell {master}", file=sys.stderr)
        print(f"vt_share: FAIL, {len(unknown)} instances of cells that are neither kit cells nor macros",
              file=sys.stderr)
        return 2
    total = sum(cells.values())
    if total == 0:
        print(f"vt_share: FAIL, no standard cells in {args.netlist}", file=sys.stderr)
        return 2

    print(f"{args.netlist}")
    print(f"{'Vt':6} {'cells':>7} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:6} {cells[flavour]:7} {100 * cells[flavour] / total:6.1f}%")
    print(f"{'total':6} {total:7}")
    print("not counted: " + ", ".join(f"{name} {number}" for name, number in sorted(skipped.items())))

    slvt = 100 * cells["SLVT"] / total
    if slvt > args.max_slvt:
        print(f"vt_share: FAIL, SLVT is {slvt:.1f}% of cells, over {args.max_slvt:g}%", file=sys.stderr)
        return 1
    print(f"vt_share: pass, SLVT is {slvt:.1f}% of cells, at most {args.max_slvt:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
