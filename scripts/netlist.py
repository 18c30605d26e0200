import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=\#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict
    start: int
    end: int


@dataclass
class Netlist:
    module: str
    text: str
    ports: dict = field(default_factory=dict)
    vectors: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, expression):
        # most significant bit first, None for a constant
        bits = []
        position = 0
        while position < len(expression):
            kind, value = expression[position]
            if value in "{},":
                position += 1
            elif kind == "constant":
                bits.append(None)
                position += 1
            elif kind in ("name", "escaped"):
                if position + 3 < len(expression) and expression[position + 1][1] == "[":
                    if expression[position + 3][1] == "]":
                        bits.append(f"{value}[{expression[position + 2][1]}]")
                        position += 4
                        continue
                    if expression[position + 3][1] == ":" and expression[position + 5][1] == "]":
                        high, low = int(expression[position + 2][1]), int(expression[position + 4][1])
                        step = -1 if high >= low else 1
                        bits.extend(f"{value}[{index}]" for index in range(high, low + step, step))
                        position += 6
                        continue
                    raise NetlistError(f"unparsed select of {value}")
                if value in self.vectors:
                    high, low = self.vectors[value]
                    step = -1 if high >= low else 1
                    bits.extend(f"{value}[{index}]" for index in range(high, low + step, step))
                else:
                    bits.append(value)
                position += 1
            else:
                raise NetlistError(f"unparsed connection near '{value}'")
        return bits


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value, match.start(), match.end()
    if position != len(text):
        raise NetlistError(f"unparsed text at offset {position}")


def statements(text):
    statement = []
    for token in tokens(text):
        statement.append(token)
        if token[1] == ";" and token[0] == "punct":
            yield statement
            statement = []
        elif token[1] == "endmodule" and token[0] == "name":
            yield statement
            statement = []
    if statement:
        raise NetlistError("text after the last statement")


def parse_range(statement, position):
    if statement[position][1] != "[":
        return None, position
    high = int(statement[position + 1][1])
    low = int(statement[position + 3][1])
    return (high, low), position + 5


def parse_instance(statement):
    cell, name = statement[0][1], statement[1][1]
    if statement[2][1] != "(" or statement[-1][1] != ";" or statement[-2][1] != ")":
        raise NetlistError(f"unparsed instance {name}")
    pins = {}
    position = 3
    end = len(statement) - 2
    while position < end:
        if statement[position][1] == ",":
            position += 1
            continue
        if statement[position][1] != "." or statement[position + 2][1] != "(":
            raise NetlistError(f"instance {name}: only named connections are read")
        pin = statement[position + 1][1]
        depth = 1
        cursor = position + 3
        while depth:
            value = statement[cursor][1]
            if statement[cursor][0] == "punct":
                depth += value == "("
                depth -= value == ")"
            cursor += 1
        pins[pin] = [(kind, value) for kind, value, _, _ in statement[position + 3:cursor - 1]]
        position = cursor
    return Instance(cell, name, pins, statement[0][2], statement[-1][3])


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    netlist = None
    for statement in statements(text):
        keyword = statement[0][1]
        if keyword == "module":
            if netlist is not None:
                raise NetlistError(f"{path}: more than one module; a flat netlist is expected")
            netlist = Netlist(statement[1][1], text)
        elif netlist is None:
            raise NetlistError(f"{path}: text before the module")
        elif keyword in DIRECTIONS or keyword in ("wire", "tri", "supply0", "supply1"):
            vector, position = parse_range(statement, 1)
            for kind, value, _, _ in statement[position:]:
                if kind in ("name", "escaped"):
                    if vector:
                        netlist.vectors[value] = vector
                    if keyword in DIRECTIONS:
                        netlist.ports[value] = keyword
        elif keyword == "assign":
            equal = next(index for index, token in enumerate(statement) if token[1] == "=")
            left = [(kind, value) for kind, value, _, _ in statement[1:equal]]
            right = [(kind, value) for kind, value, _, _ in statement[equal + 1:-1]]
            netlist.assigns.append((left, right))
        elif keyword == "endmodule":
            break
        elif statement[0][0] in ("name", "escaped") and len(statement) > 3:
            netlist.instances.append(parse_instance(statement))
        else:
            raise NetlistError(f"{path}: unparsed statement at offset {statement[0][2]}")
    if netlist is None:
        raise NetlistError(f"{path}: no module")
    return netlist


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def verilog_expression(expression):
    return " ".join(f"\\{value} " if kind == "escaped" else value for kind, value in expression)


def layout_name(name):
    return name.replace("\\", "")


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        cell = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    outputs.setdefault(cell, set())
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin and words[1] == "OUTPUT":
                    outputs[cell].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs
