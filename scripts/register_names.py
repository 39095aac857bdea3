#!/usr/bin/env python3
"""Give a netlist's registers the instance names of a synthesis netlist: register_names.py SYNTH.v < in.v > out.v"""

import re
import sys

# flop instance line of either netlist writer: master, escaped name, then a space
FLOP = re.compile(r"^(\s*(?:DFFHQN|SDFH)x\w+\s+)\\(\S+)(\s)")


def rtl_name(instance):
    return instance.split("$_")[0]


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    names = {}
    with open(sys.argv[1]) as synth:
        for line in synth:
            match = FLOP.match(line)
            if match:
                names.setdefault(rtl_name(match[2]), set()).add(match[2])
    if not names:
        print(f"register_names: FAIL, no register in {sys.argv[1]}", file=sys.stderr)
        return 2

    # Two synthesis runs can give one RTL register different suffixes (a
    # plain flop in one, a synchronous reset in the other), so the register
    # takes the suffix of the netlist that the equivalence hints describe.
    renamed = 0
    for line in sys.stdin:
        match = FLOP.match(line)
        if match:
            choices = names.get(rtl_name(match[2]), set())
            if len(choices) == 1 and match[2] not in choices:
                line = f"{match[1]}\\{next(iter(choices))}{match[3]}{line[match.end():]}"
                renamed += 1
        sys.stdout.write(line)
    print(f"register_names: {renamed} registers renamed after {sys.argv[1]}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
