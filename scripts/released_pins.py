#!/usr/bin/env python3
"""Writes the PIN sections of a LEF abstract, the pin places that a layout keeps.

    released_pins.py LEF COMMIT > flow/released_pins.lef
"""

import sys


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    path, commit = argv[1], argv[2]
    lines = open(path).read().splitlines()
    kept = []
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        if pin is not None:
            kept.append(line)
            if words == ["END", pin]:
                pin = None
    if pin is not None or not kept:
        print(f"{path}: no complete PIN section", file=sys.stderr)
        return 1
    print(f"# Pin places of the doa block as released, from its LEF abstract at commit {commit};")
    print("# written by scripts/released_pins.py, read by flow/pins_released.tcl")
    print("\n".join(kept))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
