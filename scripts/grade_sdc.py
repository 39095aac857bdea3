#!/usr/bin/env python3
"""Writes one speed grade's constraints with the core period written in, and,
for the hand-off, the reference register of each clock.

    grade_sdc.py SDC PERIOD_PS [--reference CLOCK=PIN ...] [--title TEXT] > OUT

The project's constraints serve both grades: a block between the lines
'# grade begin' and '# grade end' sets core_period from DOA_CORE_PERIOD, and
the rest uses $core_period. The hand-off copy of a grade drops that block and
writes the number in its place, so that the integrator's SDC needs no
environment. Fails if the block is missing, or if no $core_period is left to
replace.

With --reference CLOCK=PIN for each clock that the constraints hand to the
sign-off's at_mean_arrival, the copy names that register instead, propagates
the clocks in place of sourcing /opt/signoff/sdc.tcl, and keeps the branch of
each 'if {[info exists ::env(NAME)]}' block that the sign-off reads, where no
such variable is set. It fails if anything is still sourced or read from the
environment.
"""

import argparse
import re
import sys

HELPER_SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
AT_MEAN = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
ENV_IF = re.compile(r"^(\s*)if\s+\{(!?)\[info\s+exists\s+::env\((\w+)\)\]\}\s+\{\s*$")
ELSE = re.compile(r"^\s*\}\s+else\s+\{\s*$")
CLOSE = re.compile(r"^\s*\}\s*$")
# what a hand-off copy must not hold
FORBIDDEN = [
    (re.compile(r"^\s*source\b", re.MULTILINE), "sources a file"),
    (re.compile(r"::env\b|\benv\("), "reads the environment"),
    (re.compile(r"clock_tree_built"), "names ::clock_tree_built"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)"), "calls the sign-off's SDC procedures"),
    (re.compile(r"/opt/"), "names an installed file"),
]


class Failure(Exception):
    pass


def depth_change(line):
    """Braces opened minus closed, outside comments; SDC lines keep their braces balanced."""
    if line.lstrip().startswith("#"):
        return 0
    return line.count("{") - line.count("}")


def dedent(lines, indent):
    return [line[len(indent):] if line.startswith(indent) else line for line in lines]


def resolve_env_blocks(lines, path):
    """Keeps the branch of each 'if {[info exists ::env(NAME)]}' block that holds with NAME unset."""
    out = []
    i = 0
    while i < len(lines):
        match = ENV_IF.match(lines[i])
        if not match:
            out.append(lines[i])
            i += 1
            continue
        indent, negated, name = match.groups()
        then_body, else_body, current = [], [], None
        current = then_body
        depth = 1
        j = i + 1
        while j < len(lines):
            line = lines[j]
            if depth == 1 and ELSE.match(line):
                current = else_body
                j += 1
                continue
            if depth == 1 and CLOSE.match(line):
                break
            depth += depth_change(line)
            if depth < 1:
                raise Failure(f"{path}:{j + 1}: unbalanced braces in the block on ::env({name})")
            current.append(line)
            j += 1
        else:
            raise Failure(f"{path}:{i + 1}: the block on ::env({name}) does not end")
        # The sign-off sets none of the flow's variables: 'info exists' is false.
        kept = then_body if negated else else_body
        body_indent = indent + "  "
        out.extend(dedent(resolve_env_blocks(kept, path), body_indent))
        i = j + 1
    return out


def grade(text, path, period, references, title):
    lines = text.splitlines(keepends=True)
    starts = [i for i, line in enumerate(lines) if line.strip() == "# grade begin"]
    ends = [i for i, line in enumerate(lines) if line.strip() == "# grade end"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise Failure(f"{path}: no single '# grade begin' ... '# grade end' block")
    lines = lines[:starts[0]] + lines[ends[0] + 1:]
    text = "".join(lines)
    if text.count("$core_period") == 0:
        raise Failure(f"{path}: no $core_period outside the grade block")
    text = text.replace("$core_period", period)
    if "core_period" in text:
        raise Failure(f"{path}: core_period is used in a form that this script does not replace")
    if references is None:
        return text

    lines = resolve_env_blocks(text.splitlines(keepends=True), path)
    out = []
    asked, sourced = set(), 0
    for line in lines:
        if HELPER_SOURCE.match(line):
            sourced += 1
            out.append("# The clock tree is built. Each budget counts from the clock's arrival at the\n")
            out.append("# register nearest its mean arrival, as the sign-off chose it at this corner.\n")
            out.append("set_propagated_clock [all_clocks]\n")
            continue
        match = AT_MEAN.match(line)
        if match:
            indent, variable, clock = match.groups()
            if clock not in references:
                raise Failure(f"{path}: no --reference for {clock}, which 'set {variable}' asks at_mean_arrival for")
            asked.add(clock)
            out.append(f"{indent}set {variable} [list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]\n")
            continue
        out.append(line)
    if sourced != 1:
        raise Failure(f"{path}: {sourced} lines source the sign-off's SDC procedures, not one")
    unused = set(references) - asked
    if unused:
        raise Failure(f"{path}: --reference for {', '.join(sorted(unused))}, which no at_mean_arrival asks for")
    text = "".join(out)
    if title:
        text = "".join(f"# {line}\n" if line else "#\n" for line in title.split("\n")) + text
    for pattern, what in FORBIDDEN:
        found = pattern.search(text)
        if found:
            number = text.count("\n", 0, found.start()) + 1
            raise Failure(f"{path}: the hand-off copy still {what}, at its line {number}")
    return text


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sdc")
    parser.add_argument("period", help="the core period in whole ps")
    parser.add_argument("--reference", action="append", default=None, metavar="CLOCK=PIN",
                        help="the reference register pin of a clock; makes a stand-alone hand-off copy")
    parser.add_argument("--title", help="comment lines put first (\\n between lines)")
    args = parser.parse_args(argv[1:])
    if not args.period.isdigit():
        print(f"period {args.period!r} is not a whole number of ps", file=sys.stderr)
        return 2
    references = None
    if args.reference is not None:
        references = {}
        for item in args.reference:
            clock, _, pin = item.partition("=")
            if not clock or not pin or clock in references:
                print(f"--reference {item!r}: give CLOCK=PIN once for each clock", file=sys.stderr)
                return 2
            references[clock] = pin
    try:
        text = grade(open(args.sdc).read(), args.sdc, args.period, references,
                     args.title.replace("\\n", "\n") if args.title else None)
    except Failure as error:
        print(error, file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
