#!/usr/bin/env python3
"""Global-route overflow of one placement at several layer adjustments, for the run records."""

import argparse
import os
import re
import sys

from route_checks import congestion_entries

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def full_route(log_path):
    """Overflow tracks by layer, and in total, from the first congestion table of a router log."""
    with open(log_path) as log:
        lines = log.read().splitlines()
    start = next((number for number, line in enumerate(lines) if "Final congestion report" in line), None)
    if start is None:
        raise SystemExit(f"{log_path}: no congestion table of a full route")

    tracks = {}
    for line in lines[start + 1:]:
        words = line.split()
        if not words or set(line.strip()) == {"-"} or words[0] == "Layer":
            continue
        found = re.fullmatch(r"(\S+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", line.strip())
        if not found:
            raise SystemExit(f"{log_path}: unparsed line in the congestion table: {line.strip()}")
        tracks[found.group(1)] = int(found.group(2))
        if found.group(1) == "Total":
            break
    missing = [name for name in LAYERS + ["Total"] if name not in tracks]
    if missing:
        raise SystemExit(f"{log_path}: congestion table without {', '.join(missing)}")
    return tracks


def channel_check(path):
    """Rows of the channel check's output and the congestion report that it read, if any."""
    with open(path) as text:
        lines = text.read().splitlines()
    report = None
    channels = {}
    summary = None
    for line in lines:
        if line.startswith("congestion report "):
            report = line.split(" ", 2)[2]
        elif line.startswith("no congestion report") or line.startswith("channel "):
            continue
        elif re.fullmatch(r"\d+ congested gcells in the report, \d+ of \d+ macro channels overflow", line):
            summary = line
        else:
            found = re.fullmatch(r"(.+?)\s+(?:-?[\d.]+\s+){4}(\d+)\s+(\d+)", line)
            if not found:
                raise SystemExit(f"{path}: unparsed line: {line}")
            channels[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if summary is None or not channels:
        raise SystemExit(f"{path}: the channel check did not finish")
    return report, channels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setting", nargs=3, action="append", required=True,
                        metavar=("ADJUSTMENT", "LOG", "CHANNELS"),
                        help="layer adjustment, the router's log and the channel check's output")
    parser.add_argument("--database", required=True, help="database that each route started from")
    args = parser.parse_args()

    rows = []
    for adjustment, log_path, channels_path in args.setting:
        tracks = full_route(log_path)
        report, channels = channel_check(channels_path)
        if report is None:
            if tracks["Total"]:
                raise SystemExit(f"{channels_path}: no congestion report read, but the route overflowed")
            entries = []
        elif not os.path.exists(report):
            raise SystemExit(f"{channels_path}: {report} is missing")
        else:
            entries = congestion_entries(report)
            if not entries:
                raise SystemExit(f"{report}: no congested gcell in the report")
        rows.append((adjustment, tracks, entries, channels, report))

    print(f"Global-route overflow of {args.database} at each layer adjustment on M2 to M7")
    print()
    print(f"{'adjustment':>10} {'full route':>10}" + "".join(f" {layer:>5}" for layer in LAYERS)
          + f" {'after repairs':>14} {'gcells':>7} {'channels':>9} {'in channels':>12}")
    for adjustment, tracks, entries, channels, _ in rows:
        overflowing = [tracks_in for _, tracks_in in channels.values() if tracks_in]
        print(f"{adjustment:>10} {tracks['Total']:>10}" + "".join(f" {tracks[layer]:>5}" for layer in LAYERS)
              + f" {sum(tracks_in for _, tracks_in in entries):>14} {len(entries):>7}"
              + f" {len(overflowing):>4} of {len(channels):<2} {sum(overflowing):>12}")
    print()
    print("Tracks over capacity: full route as the router reports it, by layer and in total; after repairs from")
    print("the newest congestion report of the stage, over the die and in the macro channels.")
    for adjustment, _, _, channels, report in rows:
        print()
        print(f"adjustment {adjustment}, channels after repairs ({report or 'no congestion report'})")
        for name, (gcells, tracks_in) in channels.items():
            print(f"  {name:52} {gcells:5d} gcells {tracks_in:5d} tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
