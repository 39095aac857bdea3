#!/usr/bin/env python3
"""Map of the global router's congested gcells over the macros, one panel a congestion report, as PNG."""

import argparse
import struct
import zlib

from route_checks import congestion_entries, def_macros, lef_macro_sizes, macro_channels

SCALE = 3.0
GAP = 12
WHITE = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (170, 170, 170)
CHANNEL = (0, 0, 220)
# one, two, three or more tracks over capacity
OVERFLOW = [(255, 150, 0), (220, 0, 0), (120, 0, 0)]


def write_png(path, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, for the die and the macros")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEF files")
    parser.add_argument("--image", required=True)
    parser.add_argument("reports", nargs="+", help="congestion reports, one panel each, top to bottom")
    args = parser.parse_args()

    with open(args.def_file) as layout:
        text = layout.read()
    units = int(text.split("UNITS DISTANCE MICRONS", 1)[1].split()[0])
    die = [int(value) / units for value in text.split("DIEAREA", 1)[1].split(";")[0].replace("(", " ").replace(")", " ").split()]
    macros = def_macros(text, lef_macro_sizes(args.lef))
    channels = macro_channels(macros)

    width, height = int(die[2] * SCALE), int(die[3] * SCALE)
    pixels = [[WHITE] * width for _ in range(len(args.reports) * (height + GAP) - GAP)]

    def draw(top, box, color, fill=True):
        x0, y0, x1, y1 = (int(round(value * SCALE)) for value in box)
        x1, y1 = min(x1, width - 1), min(y1, height - 1)
        for y in range(max(0, y0), y1 + 1):
            for x in range(max(0, x0), x1 + 1):
                if fill or y in (y0, y1) or x in (x0, x1):
                    pixels[top + height - 1 - y][x] = color

    for number, report in enumerate(args.reports):
        top = number * (height + GAP)
        draw(top, die, OUTLINE, fill=False)
        for box in macros.values():
            draw(top, box, MACRO)
        for box, tracks in congestion_entries(report):
            draw(top, box, OVERFLOW[min(tracks, 3) - 1])
        for box in channels.values():
            draw(top, box, CHANNEL, fill=False)
    write_png(args.image, pixels)


if __name__ == "__main__":
    main()
