#!/usr/bin/env python3
"""Writes a speed grade's design file: the released design.json with the grade's
core period and defines.

    grade_design.py DESIGN --period-ns P [--define NAME=VALUE ...] > build/1g/design.json

The sources, bench, model and runs stay those of DESIGN. The clock clk_core
takes the period (and target) P; every define is added to the design's
"defines", so that the sign-off's tools read the RTL as the grade's synthesis
does. The bench overrides no parameter, so the grade's register stages are set
here and nowhere else.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--define", action="append", default=[])
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        print(f"{args.design}: no single clock on port clk_core", file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    defines = dict(design.get("defines") or {})
    for item in args.define:
        name, sep, value = item.partition("=")
        if not sep or not name:
            print(f"define {item!r} is not NAME=VALUE", file=sys.stderr)
            return 2
        defines[name] = value
    if defines:
        design["defines"] = defines

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
