#!/usr/bin/env python3
"""Routing checks of the Vicenza-DOA layout: overflow in the macro channels and the M7 reservation."""

import argparse
import os
import re
import sys


def lef_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def lef_layer_width(lef_paths, layer):
    for path in lef_paths:
        inside = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:2] == ["LAYER", layer]:
                    inside = True
                elif inside and words[:1] == ["WIDTH"]:
                    return float(words[1])
                elif inside and words[:2] == ["END", layer]:
                    inside = False
    raise SystemExit(f"no width for {layer} in the LEF files")


def def_units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def def_macros(text, sizes):
    """Boxes in um of the placed instances whose master is a LEF macro of class BLOCK."""
    units = def_units(text)
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = {}
    pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, section):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        macros[name] = (x0, y0, x0 + width, y0 + height)
    return macros


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 0 and min(a[3], b[3]) - max(a[1], b[1]) > 0


def macro_channels(macros, least_gap=0.5):
    """Gaps between facing macros with no other macro in them, as {name: box}."""
    channels = {}
    names = sorted(macros)
    for first in names:
        a = macros[first]
        for second in names:
            b = macros[second]
            if first == second:
                continue
            box = None
            if b[0] - a[2] > least_gap and min(a[3], b[3]) - max(a[1], b[1]) > least_gap:
                box = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            elif b[1] - a[3] > least_gap and min(a[2], b[2]) - max(a[0], b[0]) > least_gap:
                box = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
            if box is None:
                continue
            if any(overlap(box, macros[other]) for other in names if other not in (first, second)):
                continue
            channels[f"{first} | {second}"] = box
    return channels


def congestion_entries(path):
    """(box, overflow tracks) of each entry of the global router's congestion report."""
    entries = []
    tracks = None
    with open(path) as report:
        for line in report:
            found = re.search(r"congestion:\s*(\d+)", line)
            if found:
                tracks = int(found.group(1))
            found = re.search(r"bbox = \(([-\d.]+),\s*([-\d.]+)\) - \(([-\d.]+),\s*([-\d.]+)\)", line)
            if found:
                box = tuple(float(value) for value in found.groups())
                entries.append((box, 1 if tracks is None else tracks))
                tracks = None
    return entries


def check_channels(args):
    sizes = lef_macro_sizes(args.lef)
    with open(args.def_file) as layout:
        macros = def_macros(layout.read(), sizes)
    channels = macro_channels(macros)

    # The router writes a report only where gcells overflow, once for the full
    # route and again after each incremental one: the newest tells the end state.
    reports = [path for path in args.congestion if os.path.exists(path)]
    if reports:
        newest = max(reports, key=os.path.getmtime)
        entries = congestion_entries(newest)
        print(f"congestion report {newest}")
    else:
        entries = []
        print("no congestion report: no gcell overflowed")

    failed = 0
    print(f"{'channel':52} {'x1':>7} {'y1':>7} {'x2':>7} {'y2':>7} {'gcells':>7} {'overflow':>9}")
    for name, box in sorted(channels.items(), key=lambda item: item[1]):
        hits = [tracks for where, tracks in entries if overlap(where, box)]
        failed += bool(hits)
        print(f"{name:52} {box[0]:7.1f} {box[1]:7.1f} {box[2]:7.1f} {box[3]:7.1f} {len(hits):7d} {sum(hits):9d}")
    print(f"{len(entries)} congested gcells in the report, {failed} of {len(channels)} macro channels overflow")
    return 1 if failed or not channels else 0


def check_m7(args):
    with open(args.def_file) as layout:
        text = layout.read()
    units = def_units(text)
    half = lef_layer_width(args.lef, args.layer) / 2 * units

    blockages = []
    source = text
    if args.blockages:
        with open(args.blockages) as other:
            source = other.read()
    if "\nBLOCKAGES" in source:
        section = source[source.index("\nBLOCKAGES"):source.index("END BLOCKAGES")]
        for body in re.findall(r"-\s+LAYER\s+" + args.layer + r"\b([^;]*);", section):
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                blockages.append(tuple(int(value) for value in rect))
    if not blockages:
        print(f"no {args.layer} routing blockages in {args.blockages or args.def_file}")
        return 1

    # Wires of the layer, from every routing statement of the signal nets.
    section = text[text.index("\nNETS"):text.index("END NETS")]
    wires = 0
    bad = []
    for net, body in re.findall(r"\n\s*-\s+(\S+)(.*?);", section, re.S):
        for statement in re.split(r"\b(?:ROUTED|NEW)\s+", body)[1:]:
            words = statement.split()
            if not words or words[0] != args.layer:
                continue
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    box = (min(x, nx) - half, min(y, ny) - half, max(x, nx) + half, max(y, ny) + half)
                    wires += 1
                    if any(overlap(box, blockage) for blockage in blockages):
                        bad.append(net)
                x, y = nx, ny
    print(f"{len(blockages)} {args.layer} blockages, {wires} {args.layer} wire segments, "
          f"{len(bad)} inside the reservation")
    for net in sorted(set(bad))[:20]:
        print(f"  {net}")
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    channels = commands.add_parser("channels", help="fail on global-route overflow in a channel between macros")
    channels.add_argument("--def", dest="def_file", required=True)
    channels.add_argument("--lef", nargs="+", required=True, help="macro LEF files")
    channels.add_argument("--congestion", nargs="+", required=True, help="global router's congestion reports")
    channels.set_defaults(run=check_channels)

    m7 = commands.add_parser("m7", help="fail on a signal wire in the reserved M7 tracks")
    m7.add_argument("--def", dest="def_file", required=True)
    m7.add_argument("--lef", nargs="+", required=True, help="technology LEF")
    m7.add_argument("--layer", default="M7")
    m7.add_argument("--blockages", help="DEF that holds the reservation, where the checked one has lost it")
    m7.set_defaults(run=check_m7)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
