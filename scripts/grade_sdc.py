#!/usr/bin/env python3
"""Writes one speed grade's constraints with the core period written in.

    grade_sdc.py SDC PERIOD_PS > OUT

The project's constraints serve both grades: a block between the lines
'# grade begin' and '# grade end' sets core_period from DOA_CORE_PERIOD, and
the rest uses $core_period. The hand-off copy of a grade drops that block and
writes the number in its place, so that the integrator's SDC needs no
environment. Fails if the block is missing, or if no $core_period is left to
replace.
"""

import sys


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    path, period = argv[1], argv[2]
    if not period.isdigit():
        print(f"period {period!r} is not a whole number of ps", file=sys.stderr)
        return 2
    lines = open(path).read().splitlines(keepends=True)
    starts = [i for i, line in enumerate(lines) if line.strip() == "# grade begin"]
    ends = [i for i, line in enumerate(lines) if line.strip() == "# grade end"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        print(f"{path}: no single '# grade begin' ... '# grade end' block", file=sys.stderr)
        return 1
    kept = lines[:starts[0]] + lines[ends[0] + 1:]
    text = "".join(kept)
    uses = text.count("$core_period")
    if uses == 0:
        print(f"{path}: no $core_period outside the grade block", file=sys.stderr)
        return 1
    text = text.replace("$core_period", period)
    if "core_period" in text:
        print(f"{path}: core_period is used in a form that this script does not replace", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
