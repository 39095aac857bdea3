#!/usr/bin/env python3
"""Layout checks of a functional ECO: what must stay as it was, where new flops take their clock, and
that no cell is added to a net that must keep its loads (the 1 GHz grade's reset branch to the port gates)."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")
FILL = re.compile(r"^(FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"eco_layout_checks: FAIL, {message}", file=sys.stderr)
    sys.exit(2)


def read_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


class Def:
    """The parts of a DEF that the checks compare."""

    def __init__(self, path):
        self.path = path
        self.sections = {}
        self.components = {}
        self.nets = {}
        self.die = None
        section = None
        lines = []
        try:
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if not words:
                        continue
                    if section is None:
                        if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                            section = words[0]
                            lines = []
                        elif words[0] == "DIEAREA":
                            self.die = line.strip()
                        continue
                    if words[0] == "END" and len(words) > 1 and words[1] == section:
                        self.sections[section] = lines
                        section = None
                        continue
                    lines.append(line.strip())
        except OSError as error:
            fail(str(error))
        for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if name not in self.sections:
                fail(f"{path} has no {name} section")
        for statement in self.statements("COMPONENTS"):
            words = statement.split()
            match = PLACEMENT.search(statement)
            if len(words) < 3 or not match:
                fail(f"{path}: cannot read component '{statement[:80]}'")
            self.components[words[1]] = (words[2], match[1], int(match[2]), int(match[3]), match[4])
        for statement in self.statements("NETS"):
            name = statement.split()[1]
            head, _, rest = statement.partition(" + ")
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            wiring = statement[statement.find("+ ROUTED"):] if "+ ROUTED" in statement else ""
            self.nets[name] = {"pins": CONNECTION.findall(head), "use": use[1] if use else "SIGNAL",
                               "wiring": wiring}

    def statements(self, section):
        """Statements of a section, each from its '-' to its ';'."""
        text = []
        for line in self.sections[section]:
            if line.startswith("- ") and text:
                yield " ".join(text)
                text = []
            text.append(line)
        if text:
            yield " ".join(text)


def clock_cells(layout, outputs):
    """Cells that drive a clock net, with master and place."""
    cells = {}
    for name, net in layout.nets.items():
        if net["use"] != "CLOCK":
            continue
        for instance, pin in net["pins"]:
            if instance == "PIN" or instance not in layout.components:
                continue
            master = layout.components[instance][0]
            if pin in outputs.get(master, ()):
                cells[instance] = layout.components[instance]
    return cells


def frozen(args):
    outputs = read_outputs(args.lef)
    before = Def(args.before)
    after = Def(args.after)
    faults = []

    if before.die != after.die:
        faults.append(f"die area differs: {before.die} against {after.die}")

    macros = {name: place for name, place in before.components.items() if not place[0].endswith(("_R", "_L", "_SL"))}
    for name, place in sorted(macros.items()):
        if after.components.get(name) != place:
            faults.append(f"macro {name} is {after.components.get(name)}, was {place}")
    print(f"{len(macros)} macros compared")

    for section in ("PINS", "SPECIALNETS"):
        old = list(before.statements(section))
        new = list(after.statements(section))
        differing = sum(1 for left, right in zip(old, new) if left != right) + abs(len(old) - len(new))
        if differing:
            faults.append(f"{differing} of {len(old)} {section} statements differ")
        print(f"{len(old)} {section} statements compared, {differing} differ")

    old_clock = clock_cells(before, outputs)
    new_clock = clock_cells(after, outputs)
    if not old_clock:
        faults.append(f"{args.before} has no clock net with a driving cell")
    for name in sorted(set(old_clock) | set(new_clock)):
        if old_clock.get(name) != new_clock.get(name):
            faults.append(f"clock cell {name} is {new_clock.get(name)}, was {old_clock.get(name)}")
    print(f"{len(old_clock)} clock tree cells compared")

    # disturbance of the standard cells, fill aside
    def cells(layout):
        return {name: place for name, place in layout.components.items()
                if place[0].endswith(("_R", "_L", "_SL")) and not FILL.match(place[0])}
    old_cells = cells(before)
    new_cells = cells(after)
    added = [name for name in new_cells if name not in old_cells]
    removed = [name for name in old_cells if name not in new_cells]
    moved = [name for name in new_cells if name in old_cells and new_cells[name][1:] != old_cells[name][1:]]
    resized = [name for name in new_cells if name in old_cells and new_cells[name][0] != old_cells[name][0]]
    rerouted = [name for name, net in after.nets.items()
                if name not in before.nets or before.nets[name]["wiring"] != net["wiring"]]
    print(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}; "
          f"nets routed again {len(rerouted)}")
    if len(added) > args.max_added:
        faults.append(f"{len(added)} cells added, over the limit of {args.max_added}")
    if len(moved) > args.max_moved:
        faults.append(f"{len(moved)} cells moved, over the limit of {args.max_moved}")

    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"eco_layout_checks: FAIL, {len(faults)} faults in the frozen parts", file=sys.stderr)
        return 1
    print("eco_layout_checks: pass, macros, pins, power grid and clock tree as before, disturbance within limits")
    return 0


def leaves(args):
    outputs = read_outputs(args.lef)
    before = Def(args.before)
    after = Def(args.after)
    old_clock = clock_cells(before, outputs)

    # clock pin of every flop, net by net
    def clock_nets(layout):
        found = {}
        for name, net in layout.nets.items():
            for instance, pin in net["pins"]:
                if pin == "CLK" and instance in layout.components and SCAN_FLOP.match(layout.components[instance][0]):
                    found[instance] = name
        return found

    old_flop_clocks = clock_nets(before)
    new_flop_clocks = clock_nets(after)
    old_leaves = set(old_flop_clocks.values())
    new_flops = sorted(name for name, place in after.components.items()
                       if SCAN_FLOP.match(place[0]) and name not in before.components)
    if args.expect is not None and len(new_flops) != args.expect:
        print(f"  {len(new_flops)} new flops, {args.expect} expected")
        print("eco_layout_checks: FAIL, the count of new flops is not the expected one", file=sys.stderr)
        return 1

    faults = []
    for flop in new_flops:
        net = new_flop_clocks.get(flop)
        if net is None:
            faults.append(f"{flop} has no clock net")
            continue
        drivers = [instance for instance, pin in after.nets[net]["pins"]
                   if instance in after.components and pin in outputs.get(after.components[instance][0], ())]
        if net not in old_leaves:
            faults.append(f"{flop} is on {net}, which clocked no flop before")
        elif len(drivers) != 1 or drivers[0] not in old_clock:
            faults.append(f"{flop} is on {net}, whose driver {drivers} is not a clock cell of the start")
        else:
            print(f"  {flop} on leaf {net} of {drivers[0]}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"eco_layout_checks: FAIL, {len(faults)} of {len(new_flops)} new flops off the existing leaves",
              file=sys.stderr)
        return 1
    print(f"eco_layout_checks: pass, {len(new_flops)} new flops, each on an existing clock leaf net")
    return 0


def branch(args):
    before = Def(args.before)
    after = Def(args.after)
    if args.net not in before.nets:
        print(f"  {args.before} has no net {args.net}")
        print(f"eco_layout_checks: FAIL, no net {args.net} at the start", file=sys.stderr)
        return 1
    if args.net not in after.nets:
        print(f"  {args.after} has no net {args.net}")
        print(f"eco_layout_checks: FAIL, no net {args.net} after the ECO", file=sys.stderr)
        return 1
    old = set(tuple(pin) for pin in before.nets[args.net]["pins"])
    new = set(tuple(pin) for pin in after.nets[args.net]["pins"])
    for instance, pin in sorted(old):
        print(f"  start: {instance}/{pin}")
    faults = [f"{instance}/{pin} added" for instance, pin in sorted(new - old)]
    faults += [f"{instance}/{pin} removed" for instance, pin in sorted(old - new)]
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"eco_layout_checks: FAIL, {len(faults)} pins of {args.net} changed by the ECO", file=sys.stderr)
        return 1
    print(f"eco_layout_checks: pass, {args.net} keeps its {len(old)} pins")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    branch_command = commands.add_parser("branch")
    branch_command.add_argument("--before", required=True, help="DEF of the start")
    branch_command.add_argument("--after", required=True, help="DEF after the ECO")
    branch_command.add_argument("--net", required=True, help="net whose pins must stay as they were")
    for name in ("frozen", "leaves"):
        command = commands.add_parser(name)
        command.add_argument("--before", required=True, help="DEF of the start")
        command.add_argument("--after", required=True, help="DEF after the ECO")
        command.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF views")
        if name == "frozen":
            command.add_argument("--max-added", type=int, required=True)
            command.add_argument("--max-moved", type=int, required=True)
        else:
            command.add_argument("--expect", type=int, help="count of new flops that the patch adds")
    args = parser.parse_args()
    return {"frozen": frozen, "leaves": leaves, "branch": branch}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
