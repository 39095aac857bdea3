#!/usr/bin/env python3
"""Compares two synthesis netlists of doa cell by cell, as far as names allow.

    revb_cells.py NETLIST_A NETLIST_B

Registers and clock gates of the RTL keep their names (set_keep_registers), so
they are paired by name, grouped by the unit that holds them. The other cells
are named only by a number, so they are compared as counts for each cell type:
the sum of the increases is the least number of cells that B adds, and the sum
of the decreases the least that it removes. The same counts by function, with
drive strength and threshold voltage left out (AO32x1_ASAP7_75t_L is AO32),
show how much of that is a change of logic rather than of sizing.

A register's name ends in the primitive that synthesis mapped it from
(reg$_DFF_P_, reg$_SDFF_PP0_); registers are paired without it, and those whose
ending differs are counted apart.
"""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\].]+)\s+\(")


def read(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def is_register(kind):
    return kind.startswith(("DFF", "SDF"))


def unit(name):
    """The instance path of a register, without the register itself: u_a.u_b.reg[3] -> u_a.u_b."""
    name = re.sub(r"\$.*$", "", name)
    return name.rsplit(".", 1)[0] if "." in name else "(top)"


def base(name):
    return re.sub(r"\$.*$", "", name)


def function(kind):
    match = re.match(r"^([A-Z]+[0-9]*?)(x[0-9p]+)?_ASAP7_75t_(R|L|SL)$", kind)
    return match.group(1) if match else kind


def histogram(old_types, new_types):
    more = {kind: new_types[kind] - old_types[kind] for kind in new_types if new_types[kind] > old_types[kind]}
    fewer = {kind: old_types[kind] - new_types[kind] for kind in old_types if old_types[kind] > new_types[kind]}
    return more, fewer


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    old, new = read(argv[1]), read(argv[2])

    old_regs = {base(name): name for kind, name in old if is_register(kind)}
    new_regs = {base(name): name for kind, name in new if is_register(kind)}
    added = set(new_regs) - set(old_regs)
    removed = set(old_regs) - set(new_regs)
    remapped = sorted(name for name in set(old_regs) & set(new_regs) if old_regs[name] != new_regs[name])

    old_types = collections.Counter(kind for kind, _ in old)
    new_types = collections.Counter(kind for kind, _ in new)
    more, fewer = histogram(old_types, new_types)
    more_f, fewer_f = histogram(collections.Counter(function(kind) for kind, _ in old),
                                collections.Counter(function(kind) for kind, _ in new))

    print(f"cells: A {len(old)}, B {len(new)}, B - A = {len(new) - len(old):+d}")
    print(f"registers: A {len(old_regs)}, B {len(new_regs)}; {len(added)} added, {len(removed)} removed by name, "
          f"{len(remapped)} mapped from another primitive")
    for title, names in (("added", added), ("removed", removed)):
        groups = collections.defaultdict(list)
        for name in names:
            groups[unit(name)].append(name)
        for group in sorted(groups):
            print(f"  {title} in {group}: {len(groups[group])}: {' '.join(sorted(groups[group]))}")
    for name in remapped:
        print(f"  remapped: {old_regs[name]} -> {new_regs[name]}")
    print(f"cell functions: at least {sum(more_f.values())} cells added and {sum(fewer_f.values())} removed "
          f"(count increases and decreases over {len(set(more_f) | set(fewer_f))} functions that changed)")
    for kind in sorted(set(more_f) | set(fewer_f)):
        print(f"  {kind:28s} {more_f.get(kind, 0) - fewer_f.get(kind, 0):+d}")
    print(f"cell types: at least {sum(more.values())} cells added and {sum(fewer.values())} removed "
          f"(count increases and decreases over {len(set(old_types) | set(new_types))} types)")
    for kind in sorted(set(more) | set(fewer)):
        change = more.get(kind, 0) - fewer.get(kind, 0)
        print(f"  {kind:28s} {old_types[kind]:6d} -> {new_types[kind]:6d} ({change:+d})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
