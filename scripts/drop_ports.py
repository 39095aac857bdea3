#!/usr/bin/env python3
"""Turn output ports of a flat gate netlist into plain wires: drop_ports.py NAME.. < in.v > out.v"""

import re
import sys


def main():
    names = sys.argv[1:]
    text = sys.stdin.read()
    for name in names:
        text = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", text, flags=re.M)
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        ports = [port.strip() for port in header.group(1).split(",")]
        kept = ", ".join(port for port in ports if port != name)
        text = text[:header.start(1)] + kept + text[header.end(1):]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
