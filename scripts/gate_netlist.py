"""Reader for flat and hierarchical gate-level Verilog netlists."""

import dataclasses
import re

TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<mark>[^\s\w\\])",
    re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


@dataclasses.dataclass
class Instance:
    master: str
    name: str
    pins: dict
    line: int


@dataclasses.dataclass
class Module:
    name: str
    ports: dict = dataclasses.field(default_factory=dict)
    instances: list = dataclasses.field(default_factory=list)
    assigns: list = dataclasses.field(default_factory=list)


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:], line
        elif kind != "space":
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def statements(text):
    """Token lists ended by ';', with 'module' headers and 'endmodule' kept apart."""
    current = []
    for kind, value, line in tokens(text):
        if kind == "name" and value in ("endmodule", "endprimitive"):
            if current:
                raise NetlistError(f"line {current[0][2]}: statement without ';' before {value}")
            yield [(kind, value, line)]
        elif value == ";" and kind == "mark":
            if current:
                yield current
            current = []
        else:
            current.append((kind, value, line))
    if current:
        raise NetlistError(f"line {current[0][2]}: netlist ends inside a statement")


class Cursor:
    def __init__(self, statement):
        self.items = statement
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"line {self.items[-1][2]}: statement ends early")
        kind, value, line = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][2]

    def done(self):
        return self.index >= len(self.items)


def expression(cursor):
    """One connection as a list of bit names: a net, a bit or part of a bus, a constant or a
    concatenation. A whole bus stays one name, which is enough for the checks here."""
    value = cursor.peek()
    if value == "{":
        cursor.take("{")
        bits = []
        while True:
            bits += expression(cursor)
            if cursor.peek() == ",":
                cursor.take(",")
                continue
            cursor.take("}")
            return bits
    if value == ")":
        return []
    name = cursor.take()
    if cursor.peek() == "[":
        cursor.take("[")
        high = cursor.take()
        if cursor.peek() == ":":
            cursor.take(":")
            low = cursor.take()
            cursor.take("]")
            step = -1 if int(high) >= int(low) else 1
            return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
        cursor.take("]")
        return [f"{name}[{high}]"]
    return [name]


def parse(text):
    modules = {}
    module = None
    for statement in statements(text):
        cursor = Cursor(statement)
        word = cursor.take()
        line = statement[0][2]

        if word == "module":
            module = Module(cursor.take())
            modules[module.name] = module
            continue
        if word == "endmodule":
            module = None
            continue
        if module is None:
            raise NetlistError(f"line {line}: '{word}' outside a module")

        if word in DECLARATIONS:
            if word in ("input", "output", "inout"):
                width = None
                while not cursor.done():
                    value = cursor.take()
                    if value == "[":
                        high = int(cursor.take())
                        cursor.take(":")
                        low = int(cursor.take())
                        cursor.take("]")
                        width = (high, low)
                    elif value not in (",", "wire", "reg", "logic"):
                        module.ports[value] = (word, width)
            continue

        if word == "assign":
            left = expression(cursor)
            cursor.take("=")
            right = expression(cursor)
            if not cursor.done() or len(left) != len(right):
                raise NetlistError(f"line {line}: cannot read this assign")
            module.assigns += list(zip(left, right))
            continue

        # instance: MASTER [#(...)] NAME (.PIN(expr), ...)
        master = word
        if cursor.peek() == "#":
            cursor.take("#")
            depth = 0
            while True:
                value = cursor.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth == 0:
                    break
        name = cursor.take()
        cursor.take("(")
        pins = {}
        while cursor.peek() != ")":
            cursor.take(".")
            pin = cursor.take()
            cursor.take("(")
            pins[pin] = expression(cursor)
            cursor.take(")")
            if cursor.peek() == ",":
                cursor.take(",")
        cursor.take(")")
        if not cursor.done():
            raise NetlistError(f"line {cursor.line()}: cannot read instance {name}")
        module.instances.append(Instance(master, name, pins, line))

    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    if not modules:
        raise NetlistError("no module found")
    return modules


def read(path):
    with open(path) as netlist:
        text = netlist.read()
    try:
        return parse(text)
    except ValueError as error:
        raise NetlistError(f"cannot read a bus range: {error}") from error
