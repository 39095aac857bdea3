#!/usr/bin/env python3
"""Copy a GDS file with the dates of its library and structures cleared."""

# The flow's GDS merge writes the time of the run into every BGNLIB and BGNSTR
# record, so two builds of the same layout differ in those bytes alone. The
# hand-off copy carries zeros there, so that its checksum follows the layout.

import argparse
import struct
import sys

DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
DATE_BYTES = 24


def clear_dates(data):
    out = bytearray(data)
    position = 0
    cleared = 0
    ended = False
    while position < len(out):
        if position + 4 > len(out):
            raise ValueError(f"record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HH", out, position)
        if length < 4 or position + length > len(out):
            raise ValueError(f"record of {length} bytes at byte {position} does not fit the file")
        if kind in DATED_RECORDS:
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{DATED_RECORDS[kind]} at byte {position} holds {length - 4} bytes, not {DATE_BYTES}")
            out[position + 4:position + length] = bytes(DATE_BYTES)
            cleared += 1
        position += length
        if kind == 0x0400:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if any(out[position:]):
        raise ValueError(f"non-zero bytes after ENDLIB at byte {position}")
    return out, cleared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source, "rb") as handle:
        data = handle.read()
    try:
        out, cleared = clear_dates(data)
    except ValueError as error:
        sys.exit(f"FAIL: {args.source}: {error}")
    if cleared == 0:
        sys.exit(f"FAIL: {args.source}: no BGNLIB or BGNSTR record")
    with open(args.target, "wb") as handle:
        handle.write(out)
    print(f"{args.target}: dates of {cleared} records cleared")


if __name__ == "__main__":
    main()
