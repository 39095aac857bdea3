#!/usr/bin/env python3
"""Open the reserved M7 tracks in a LEF abstract whose obstructions cover the whole layer."""

import argparse
import re


def cut(interval, stripes):
    """Parts of [low, high] that lie outside every stripe."""
    parts = [interval]
    for stripe_low, stripe_high in stripes:
        kept = []
        for low, high in parts:
            if stripe_high <= low or stripe_low >= high:
                kept.append((low, high))
                continue
            if stripe_low > low:
                kept.append((low, stripe_low))
            if stripe_high < high:
                kept.append((stripe_high, high))
        parts = kept
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--stripes", required=True, help="x1 y1 x2 y2 in database units, one stripe a line")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--units", type=float, default=1000.0, help="database units per micron")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.stripes) as listing:
        stripes = sorted((float(line.split()[0]) / args.units, float(line.split()[2]) / args.units)
                         for line in listing if line.strip())
    if not stripes:
        raise SystemExit(f"no {args.layer} stripes in {args.stripes}")

    output = []
    inside_obs = False
    layer = None
    opened = 0
    with open(args.lef) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["OBS"]:
                inside_obs = True
            elif inside_obs and words[:1] == ["END"]:
                inside_obs = False
            elif inside_obs and words[:1] == ["LAYER"]:
                layer = words[1]
            rect = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if inside_obs and layer == args.layer and rect:
                indent = rect.group(1)
                x1, y1, x2, y2 = (float(value) for value in rect.groups()[1:])
                for low, high in cut((x1, x2), stripes):
                    output.append(f"{indent}RECT {low:.3f} {y1:.3f} {high:.3f} {y2:.3f} ;\n")
                opened += 1
                continue
            output.append(line)

    if not opened:
        raise SystemExit(f"no {args.layer} obstruction in {args.lef}")
    with open(args.output, "w") as lef:
        lef.writelines(output)
    print(f"{len(stripes)} reserved {args.layer} stripes opened in {opened} obstructions")


if __name__ == "__main__":
    main()
