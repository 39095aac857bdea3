#!/usr/bin/env python3
"""Write the M9 bump sites of the floorplan as sign-off power sources.

The outline is cut into the fewest equal cells of at most 50 x 50 um, so that
no sliver is left at the edges, and each cell gets one VDD and one VSS site: on
the first M9 strap of each net that runs through the cell, at the middle of the
cell's height.
"""

import argparse
import re
import sys

CELL = 50.0
LAYER = "M9"


def straps(text, units, net):
    """(x, y_low, y_high) of the net's vertical M9 wires, in um."""
    match = re.search(rf"^\s*-\s+{net}\b(.*?);", text, re.M | re.S)
    if not match:
        return []
    found = []
    for x1, y1, x2, y2 in re.findall(
            rf"\b{LAYER}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
            match.group(1)):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 == x2:
            low, high = sorted((int(y1), int(y2)))
            found.append((int(x1) / units, low / units, high / units))
    return sorted(set(found))


def sites(die, net_straps):
    x_low, y_low, x_high, y_high = die
    columns = int(-(-(x_high - x_low) // CELL))
    rows = int(-(-(y_high - y_low) // CELL))
    width = (x_high - x_low) / columns
    height = (y_high - y_low) / rows
    chosen = {net: [] for net in net_straps}
    missing = []
    for row in range(rows):
        bottom = y_low + row * height
        top = bottom + height
        middle = round((bottom + top) / 2, 3)
        for column in range(columns):
            left = x_low + column * width
            right = left + width
            for net, wires in net_straps.items():
                inside = [x for x, low, high in wires if left <= x < right and low <= middle <= high]
                if inside:
                    chosen[net].append((inside[0], middle))
                else:
                    missing.append(f"{net} in the cell at ({left:.0f}, {bottom:.0f})")
    return chosen, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan DEF with the power grid")
    parser.add_argument("-o", "--output", required=True, help="TOML file to write")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    net_straps = {net: straps(special, units, net) for net in ("VDD", "VSS")}

    chosen, missing = sites(die, net_straps)
    if missing:
        print("no M9 strap for " + "; ".join(missing), file=sys.stderr)
        return 1

    lines = [
        "# M9 bump sites, one VDD and one VSS in every cell of at most 50 x 50 um of the outline.",
        f"# Written by scripts/bump_sites.py for a die of {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um.",
        "",
        "[power]",
    ]
    for net, points in chosen.items():
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(chosen['VDD'])} VDD and {len(chosen['VSS'])} VSS sites")
    return 0


if __name__ == "__main__":
    sys.exit(main())
