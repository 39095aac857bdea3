#!/usr/bin/env python3
"""Cones that a functional ECO copies from the synthesis netlist of changed RTL into a routed netlist."""

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

import gate_netlist

CELL = re.compile(r"^(\w+?)(_ASAP7_75t_(R|L|SL))$")
FAMILY = re.compile(r"^([A-Z][A-Za-z0-9]*?)x\w+$")
REGISTER = re.compile(r"^(DFFHQN|SDFH)x")
CLOCK_GATE = re.compile(r"^ICGx")
# functional mode: the scan enable is low, scan data is not looked at
SCAN_PINS = {"SE", "SI"}
HELD_LOW = {"scan_en"}
# (bits, AND or OR depth): 0 is an even draw, +n a 1 in 2^n chance of a one, -n of a zero
PATTERNS = [(1024, 0), (1024, 4), (1024, -4), (512, 8), (512, -8)]
WIDTH = sum(bits for bits, _ in PATTERNS)
MASK = (1 << WIDTH) - 1
SOLVER = "z3"
PROOF_LIMIT = 4000


def fail(message):
    print(f"eco_cones: FAIL, {message}", file=sys.stderr)
    sys.exit(2)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def base_name(master):
    """Cell name without its threshold-voltage suffix, the key of the Liberty functions."""
    match = CELL.match(master)
    return match[1] if match else master


def family(master):
    match = FAMILY.match(base_name(master))
    return match[1] if match else master


def register_name(instance):
    """The RTL register behind a flop: its instance name without the synthesis suffix."""
    return instance.split("$_")[0]


# Liberty functions

class Expression:
    """A Liberty function: '!' or a trailing quote for NOT, '*', '&' or a space for AND,
    '+' or '|' for OR, '^' for XOR."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")

    def __init__(self, text):
        self.items = []
        for match in self.TOKEN.finditer(text.strip()):
            name, constant, mark = match.groups()
            if name:
                self.items.append(("name", name))
            elif constant:
                self.items.append(("constant", int(constant)))
            elif mark and not mark.isspace():
                self.items.append(("mark", mark))
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.items):
            raise ValueError(f"cannot read function '{text}'")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def either(self):
        terms = [self.product()]
        while self.peek() in (("mark", "+"), ("mark", "|"), ("mark", "^")):
            operator = "xor" if self.peek()[1] == "^" else "or"
            self.position += 1
            terms = [(operator, terms[0] if len(terms) == 1 else ("or", *terms), self.product())]
        return terms[0]

    def product(self):
        factors = [self.factor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("mark", "*"), ("mark", "&")):
                self.position += 1
                factors.append(self.factor())
            elif kind in ("name", "constant") or (kind, value) in (("mark", "!"), ("mark", "(")):
                factors.append(self.factor())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", *factors)

    def factor(self):
        kind, value = self.peek()
        self.position += 1
        if (kind, value) == ("mark", "!"):
            node = ("not", self.factor())
        elif (kind, value) == ("mark", "("):
            node = self.either()
            if self.peek() != ("mark", ")"):
                raise ValueError("unbalanced parentheses")
            self.position += 1
        elif kind == "name":
            node = ("pin", value)
        elif kind == "constant":
            node = ("constant", value)
        else:
            raise ValueError(f"unexpected '{value}'")
        while self.peek() == ("mark", "'"):
            self.position += 1
            node = ("not", node)
        return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "constant":
        return MASK if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values) ^ MASK
    results = [evaluate(child, values) for child in node[1:]]
    value = results[0]
    for result in results[1:]:
        value = value & result if kind == "and" else value | result if kind == "or" else value ^ result
    return value


def smt(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "constant":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt(node[1], names)})"
    return f"({kind} {' '.join(smt(child, names) for child in node[1:])})"


def read_liberty(paths):
    """Output functions of the combinational cells, by cell name without the Vt suffix."""
    functions = {}
    for path in paths:
        cell = pin = None
        with open_text(path) as liberty:
            for line in liberty:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", words)
                if match:
                    cell = base_name(match[1])
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", words)
                if match:
                    pin = match[1]
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", words)
                if match and cell and pin:
                    text = match[1]
                    if re.search(r"\bI?Q|\bIQN", text):
                        continue
                    functions.setdefault(cell, {})[pin] = Expression(text).tree
    return functions


def read_outputs(lef_paths):
    """Output pins of every cell and macro, from the LEF views."""
    outputs = {}
    for path in lef_paths:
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
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def expand(pins):
    """One entry a bit: a bus pin's concatenation runs from its top bit down."""
    bits = {}
    for pin, nets in pins.items():
        if len(nets) == 1:
            bits[pin] = nets
        else:
            for index, net in enumerate(nets):
                bits[f"{pin}[{len(nets) - 1 - index}]"] = [net]
    return bits


# Synthesis restructures logic far from an RTL change, so nets are matched by
# function, not by structure: each net gets the bits of a few thousand random
# patterns on the registers, ports and macro outputs, which keep their names.
# Sparse and dense patterns are drawn too, or a wide comparison with zero would
# read as a constant. Equal bits only nominate a reuse; the solver proves it.
def leaf_signature(identity):
    generator = random.Random(repr(identity))
    value = 0
    shift = 0
    for bits, depth in PATTERNS:
        word = generator.getrandbits(bits)
        for _ in range(abs(depth)):
            other = generator.getrandbits(bits)
            word = word & other if depth > 0 else word | other
        value |= word << shift
        shift += bits
    return value


class Netlist:
    """One flat netlist: drivers, loads, signatures and clock keys of its nets."""

    def __init__(self, path, top, outputs, functions, tag):
        try:
            modules = gate_netlist.read(path)
        except (OSError, gate_netlist.NetlistError) as error:
            fail(f"{path}: {error}")
        if top not in modules:
            fail(f"no module {top} in {path}")
        module = modules[top]
        self.path = path
        self.tag = tag
        self.outputs = outputs
        self.functions = functions
        self.instances = {instance.name: instance for instance in module.instances}
        self.ports = {}
        for name, (direction, width) in module.ports.items():
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for instance in module.instances:
            instance.pins = expand(instance.pins)
            if instance.master not in outputs:
                fail(f"{path}: no LEF view of {instance.master}")
            if REGISTER.match(instance.master):
                self.registers[register_name(instance.name)] = instance
            elif not self.is_macro(instance) and outputs[instance.master] \
                    and not CLOCK_GATE.match(instance.master) \
                    and base_name(instance.master) not in functions:
                fail(f"{path}: no Liberty function of {instance.master}")
            for pin, bits in instance.pins.items():
                if len(bits) != 1:
                    continue
                if pin in outputs[instance.master]:
                    self.driver[bits[0]] = (instance, pin)
                else:
                    self.loads[bits[0]].append((instance, pin))
        self.signatures = {}
        self.depth = {}
        self.clock_keys = {}

    def is_macro(self, instance):
        return not CELL.match(instance.master)

    def input_net(self, instance, pin):
        bits = instance.pins.get(pin)
        return bits[0] if bits and len(bits) == 1 else None

    def leaf(self, net):
        """Identity of a net that starts a cone, or None for a gate's output."""
        entry = self.driver.get(net)
        if entry is None:
            if self.ports.get(net) == "input":
                return ("port", net)
            return ("open", self.tag, net)
        instance, pin = entry
        if self.is_macro(instance):
            return ("macro", instance.name, pin)
        if REGISTER.match(instance.master):
            return ("register", register_name(instance.name), pin)
        if CLOCK_GATE.match(instance.master):
            return ("clock gate", self.tag, instance.name)
        return None

    def gate_inputs(self, instance):
        return {pin: bits[0] for pin, bits in instance.pins.items()
                if pin not in self.outputs[instance.master] and pin not in SCAN_PINS and len(bits) == 1}

    def signature(self, net):
        """Bits of the net under the random patterns, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            identity = self.leaf(current)
            if identity is not None:
                stack.pop()
                if identity[0] == "port" and current in HELD_LOW:
                    self.signatures[current] = 0
                else:
                    self.signatures[current] = leaf_signature(identity)
                self.depth[current] = 0
                continue
            instance, pin = self.driver[current]
            inputs = self.gate_inputs(instance)
            pending = [source for source in inputs.values() if source not in self.signatures]
            if pending:
                stack += pending
                if len(stack) > 2_000_000:
                    fail(f"{self.path}: logic loop through {current}")
                continue
            stack.pop()
            function = self.functions[base_name(instance.master)][pin]
            self.signatures[current] = evaluate(function, {name: self.signatures[source]
                                                           for name, source in inputs.items()})
            buffer = function == ("pin", "A") and len(inputs) == 1
            self.depth[current] = self.depth[inputs["A"]] + 1 if buffer else 0
        return self.signatures[net]

    def clock_key(self, net):
        """Where a clock comes from: its port, and the enable of every clock gate on its way."""
        if net in self.clock_keys:
            return self.clock_keys[net]
        entry = self.driver.get(net)
        if entry is None:
            key = ("port", net) if self.ports.get(net) == "input" else ("open", self.tag, net)
        else:
            instance, pin = entry
            kind = family(instance.master)
            if kind in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                key = self.clock_key(self.input_net(instance, "A"))
            elif kind in ("INV", "CKINVDC"):
                key = ("inverted", self.clock_key(self.input_net(instance, "A")))
            elif CLOCK_GATE.match(instance.master):
                key = ("gated", self.clock_key(self.input_net(instance, "CLK")),
                       self.signature(self.input_net(instance, "ENA")))
            else:
                key = ("logic", self.tag, net)
        self.clock_keys[net] = key
        return key

    def clock_enables(self, net):
        """Enable nets of the clock gates between a clock net and its port."""
        enables = []
        for _ in range(64):
            entry = self.driver.get(net)
            if entry is None:
                return enables
            instance, _ = entry
            if CLOCK_GATE.match(instance.master):
                enables.append(self.input_net(instance, "ENA"))
                net = self.input_net(instance, "CLK")
            else:
                net = self.input_net(instance, "A")
        fail(f"{self.path}: the clock net {net} is deeper than 64 cells")

    def endpoints(self):
        """Register data and clock pins, macro inputs and output ports."""
        points = {}
        for name, instance in self.registers.items():
            for pin in ("D", "CLK"):
                if self.input_net(instance, pin) is None:
                    fail(f"{self.path}: register {instance.name} has no {pin} net")
            points[("D", name)] = ("data", self.input_net(instance, "D"))
            points[("CLK", name)] = ("clock", self.input_net(instance, "CLK"))
        for instance in self.instances.values():
            if not self.is_macro(instance):
                continue
            for pin, bits in instance.pins.items():
                if pin not in self.outputs[instance.master] and len(bits) == 1:
                    points[("macro", instance.name, pin)] = ("data", bits[0])
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                points[("port", port)] = ("data", port)
        return points

    def value(self, kind, net):
        return self.clock_key(net) if kind == "clock" else self.signature(net)


def tcl(word):
    return "{" + word + "}" if re.search(r"[\s\[\]$\\;\"{}]", word) or not word else word


class Prover:
    """Equivalence of net pairs of two netlists, cone against cone, by an SMT solver."""

    def __init__(self, new, routed):
        self.netlists = {"b": new, "a": routed}
        self.definitions = {}
        self.order = []
        self.declared = {}

    def symbol(self, side, net):
        netlist = self.netlists[side]
        identity = netlist.leaf(net)
        if identity is not None:
            name = "|leaf " + " ".join(str(part) for part in identity).replace("|", "/") + "|"
            if identity[0] == "port" and net in HELD_LOW:
                return "false"
            self.declared[name] = True
            return name
        return "|" + side + " " + net.replace("|", "/") + "|"

    def define(self, side, net):
        """Defines the cone of a net; the count of new gates, or None past the limit."""
        netlist = self.netlists[side]
        stack = [net]
        added = 0
        while stack:
            current = stack.pop()
            symbol = self.symbol(side, current)
            if symbol in self.definitions or symbol in self.declared or symbol == "false":
                continue
            instance, pin = netlist.driver[current]
            inputs = netlist.gate_inputs(instance)
            names = {name: self.symbol(side, source) for name, source in inputs.items()}
            function = netlist.functions[base_name(instance.master)][pin]
            self.definitions[symbol] = smt(function, names)
            self.order.append((symbol, side, current, inputs))
            added += 1
            if added > PROOF_LIMIT:
                return None
            stack += inputs.values()
        return added

    def prove(self, pairs):
        """Pairs (new net, routed net, inverted); the set of those proved equal."""
        queries = []
        for index, (new_net, routed_net, inverted) in enumerate(pairs):
            if self.define("b", new_net) is None or self.define("a", routed_net) is None:
                continue
            left = self.symbol("b", new_net)
            right = self.symbol("a", routed_net)
            if inverted:
                right = f"(not {right})"
            queries.append((index, left, right))
        if not queries:
            return set()

        # definitions in the order that each symbol is defined before use
        lines = ["(set-logic QF_UF)"]
        lines += [f"(declare-const {name} Bool)" for name in sorted(self.declared)]
        written = set()
        pending = list(self.definitions)
        depends = {}
        for symbol, side, net, inputs in self.order:
            depends[symbol] = [self.symbol(side, source) for source in inputs.values()]
        for symbol in pending:
            stack = [(symbol, False)]
            while stack:
                current, ready = stack.pop()
                if current in written or current not in self.definitions:
                    continue
                if ready:
                    lines.append(f"(define-fun {current} () Bool {self.definitions[current]})")
                    written.add(current)
                    continue
                stack.append((current, True))
                stack += [(child, False) for child in depends[current] if child not in written]
        for index, left, right in queries:
            lines += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
        script = "\n".join(lines) + "\n"
        try:
            result = subprocess.run([SOLVER, "-in", "-T:600"], input=script, capture_output=True, text=True)
        except OSError as error:
            fail(f"cannot run {SOLVER}: {error}")
        answers = result.stdout.split()
        if len(answers) != len(queries) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            fail(f"{SOLVER} gave {len(answers)} answers to {len(queries)} queries: {result.stdout[:200]} {result.stderr[:200]}")
        return {index for (index, _, _), answer in zip(queries, answers) if answer == "unsat"}


class Patch:
    def __init__(self, new, routed, prefix):
        self.new = new
        self.routed = routed
        self.prefix = prefix
        self.found = defaultdict(list)
        self.leaves = defaultdict(list)
        clock_nets = set()
        for instance in routed.registers.values():
            net = routed.input_net(instance, "CLK")
            clock_nets.add(net)
            self.leaves[routed.clock_key(net)].append(net)
        for instance in routed.instances.values():
            if CLOCK_GATE.match(instance.master):
                clock_nets.add(routed.input_net(instance, "CLK"))
        candidates = set(routed.driver) | {port for port, kind in routed.ports.items() if kind == "input"}
        for net in candidates - clock_nets:
            if routed.leaf(net) and routed.leaf(net)[0] == "clock gate":
                continue
            signature = routed.signature(net)
            if signature not in (0, MASK):
                self.found[signature].append(net)
        for nets in self.found.values():
            nets.sort(key=lambda net: (net in routed.ports, routed.depth.get(net, 0), net))
        self.prover = Prover(new, routed)
        self.built = {}
        self.cells = []
        self.registers = []
        self.rewires = []
        self.pending = []
        self.enables = {}
        self.count = 0
        self.reused = 0
        self.refused = 0

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"

    def match(self, net):
        """A routed net with this net's function, or its complement, proved."""
        signature = self.new.signature(net)
        identity = self.new.leaf(net)
        if identity is not None and identity[0] in ("port", "register", "macro"):
            for candidate in self.found.get(signature, []):
                if self.routed.leaf(candidate) == identity or self.routed.depth.get(candidate, 0) > 0:
                    return candidate, False
            return None
        for inverted, key in ((False, signature), (True, signature ^ MASK)):
            candidates = self.found.get(key, [])[:3]
            if not candidates:
                continue
            proved = self.prover.prove([(net, candidate, inverted) for candidate in candidates])
            self.reused += bool(proved)
            self.refused += len(candidates) - len(proved)
            for index in sorted(proved):
                return candidates[index], inverted
        return None

    def build(self, net):
        """Reference to a routed or new net with the function of this net of the new netlist."""
        if net in self.built:
            return self.built[net]
        new = self.new
        entry = new.driver.get(net)
        if entry is None and new.ports.get(net) == "input":
            if net not in self.routed.ports:
                fail(f"input {net} is not a port of {self.routed.path}")
            self.built[net] = ("old", net)
            return self.built[net]
        if entry is None:
            fail(f"net {net} of {new.path} has no driver")
        instance, _ = entry
        constant = new.signature(net) in (0, MASK) and new.leaf(net) is None
        found = None if constant else self.match(net)
        if found:
            candidate, inverted = found
            if not inverted:
                self.built[net] = ("old", candidate)
            else:
                self.built[net] = ("new", self.fresh("net"))
                self.cells.append((self.fresh("cell"), "INVx1_ASAP7_75t_R", {"A": ("old", candidate), "Y": self.built[net]}))
            return self.built[net]
        if REGISTER.match(instance.master):
            name = register_name(instance.name)
            if name in self.routed.registers:
                fail(f"the output of register {name} is in both netlists but does not match")
            self.new_register(instance)
            return self.built[net]
        if new.is_macro(instance):
            fail(f"macro {instance.name} is missing from {self.routed.path}")
        if CLOCK_GATE.match(instance.master):
            fail(f"clock gate {instance.name} would be copied as data")
        pins = {}
        for pin, bits in instance.pins.items():
            if pin in new.outputs[instance.master]:
                self.built[bits[0]] = ("new", self.fresh("net"))
                pins[pin] = self.built[bits[0]]
        for pin, bits in instance.pins.items():
            if pin not in pins and len(bits) == 1:
                pins[pin] = self.build(bits[0])
        self.cells.append((self.fresh("cell"), instance.master, pins))
        return self.built[net]

    def new_register(self, instance):
        for pin, bits in instance.pins.items():
            if pin in self.new.outputs[instance.master] and bits[0] not in self.built:
                self.built[bits[0]] = ("new", self.fresh("net"))
        self.pending.append(instance)

    def finish_registers(self):
        while self.pending:
            instance = self.pending.pop()
            pins = {pin: self.built[bits[0]] for pin, bits in instance.pins.items()
                    if pin in self.new.outputs[instance.master]}
            pins["D"] = self.build(self.new.input_net(instance, "D"))
            clock = self.new.input_net(instance, "CLK")
            key = self.new.clock_key(clock)
            leaves = [leaf for leaf in sorted(set(self.leaves.get(key, []))) if self.same_enables(clock, leaf)]
            if not leaves:
                fail(f"the clock of {instance.name} reaches no leaf net of {self.routed.path}: "
                     "it would need a clock gate or tree of its own")
            self.registers.append((instance.name, instance.master, pins, leaves))

    def same_enables(self, clock, leaf):
        """Whether the clock gates above a leaf net have the enables of the new register's, proved."""
        pairs = list(zip(self.new.clock_enables(clock), self.routed.clock_enables(leaf)))
        unknown = [pair for pair in pairs if pair not in self.enables]
        if unknown:
            proved = self.prover.prove([(new, routed, False) for new, routed in unknown])
            for index, pair in enumerate(unknown):
                self.enables[pair] = index in proved
        return all(self.enables[pair] for pair in pairs)

    def write(self, path, summary):
        def reference(entry):
            return "{" + entry[0] + " " + tcl(entry[1]) + "}"

        with open(path, "w") as file:
            file.write("# generated by scripts/eco_cones.py: cells, registers and pins of a functional ECO\n")
            for line in summary:
                file.write(f"# {line}\n")
            for name, master, pins in self.cells:
                pairs = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
                file.write(f"cell {name} {master} {{{pairs}}}\n")
            for name, master, pins, leaves in self.registers:
                pairs = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
                file.write(f"register {tcl(name)} {master} {{{pairs}}} {{{' '.join(tcl(net) for net in leaves)}}}\n")
            for instance, pin, net in self.rewires:
                file.write(f"rewire {tcl(instance)} {pin} {reference(net)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesis netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF views")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells")
    parser.add_argument("--top", default="doa")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    functions = read_liberty(args.liberty)
    new = Netlist(args.new, args.top, outputs, functions, "new")
    routed = Netlist(args.routed, args.top, outputs, functions, "routed")
    for port in new.ports:
        if port not in routed.ports:
            fail(f"port {port} of {args.new} is not in {args.routed}")

    # endpoints whose function changed
    new_points = new.endpoints()
    routed_points = routed.endpoints()
    changed = []
    for point, (kind, net) in sorted(new_points.items()):
        if point not in routed_points:
            continue
        routed_kind, routed_net = routed_points[point]
        if new.value(kind, net) != routed.value(routed_kind, routed_net):
            changed.append(point)
    added = sorted(name for name in new.registers if name not in routed.registers)
    gone = sorted(name for name in routed.registers if name not in new.registers)

    patch = Patch(new, routed, args.prefix)
    for point in changed:
        kind = point[0]
        if kind == "CLK":
            fail(f"the clock of register {point[1]} changed")
        if kind == "D":
            register = routed.registers[point[1]]
            net = new.input_net(new.registers[point[1]], "D")
            patch.rewires.append((register.name, "D", patch.build(net)))
        elif kind == "macro":
            _, instance, pin = point
            patch.rewires.append((instance, pin, patch.build(new.input_net(new.instances[instance], pin))))
        else:
            port = point[1]
            driver = routed.driver.get(port)
            if driver is None or family(driver[0].master) != "BUF":
                fail(f"output {port} has no port buffer in {args.routed}")
            patch.rewires.append((driver[0].name, "A", patch.build(port)))
    for name in added:
        instance = new.registers[name]
        if instance.pins["QN"][0] not in patch.built:
            patch.new_register(instance)
    patch.finish_registers()

    summary = [
        f"new {args.new}: {len(new.instances)} cells, {len(new.registers)} registers",
        f"routed {args.routed}: {len(routed.instances)} cells, {len(routed.registers)} registers",
        f"{len(changed)} endpoints changed, {len(added)} registers new, {len(gone)} gone",
        f"{len(patch.cells)} cells and {len(patch.registers)} registers to add, {len(patch.rewires)} pins to rewire",
        f"{patch.reused} inner nets reused after a proof, {patch.refused} candidates refused by it",
    ]
    summary += ["changed " + " ".join(point) for point in changed]
    summary += ["new " + name for name in added]
    summary += ["gone " + name for name in gone]
    patch.write(args.out, summary)
    for line in summary:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
