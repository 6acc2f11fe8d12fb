# Structural netlist reader
import re


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError("line %d: unexpected character %r" % (line, value))
        if kind != "space":
            if kind == "escaped":
                value = value[1:]
            yield kind, value, line
        line += value.count("\n") if kind == "space" else 0


def split_statements(text):
    statement = []
    for kind, value, line in tokens(text):
        if kind == "punct" and value == ";":
            yield statement
            statement = []
        elif kind == "name" and value == "endmodule" and not statement:
            yield [(kind, value, line)]
        else:
            statement.append((kind, value, line))
    if statement:
        raise NetlistError("line %d: statement without a closing semicolon" % statement[0][2])


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


# Read one connection expression into bit names, most significant first
def read_net(items, position):
    kind, value, line = items[position]
    if kind == "punct" and value == "{":
        bits = []
        position += 1
        while True:
            part, position = read_net(items, position)
            bits.extend(part)
            kind, value, line = items[position]
            if value == ",":
                position += 1
                continue
            if value == "}":
                return bits, position + 1
            raise NetlistError("line %d: unexpected %r in a concatenation" % (line, value))
    if kind == "number":
        width_match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", value)
        if not width_match:
            return ["const:%s" % value], position + 1
        width = int(width_match.group(1) or 32)
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[width_match.group(2).lower()]
        digits = width_match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["const:x"] * width, position + 1
        number = int(digits, base)
        return ["const:%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)], position + 1
    if kind in ("name", "escaped"):
        name = value
        position += 1
        if position < len(items) and items[position][1] == "[":
            msb = int(items[position + 1][1])
            if items[position + 2][1] == ":":
                lsb = int(items[position + 3][1])
                position += 5
                return bit_names(name, msb, lsb), position
            position += 3
            return ["%s[%d]" % (name, msb)], position
        return [name], position
    raise NetlistError("line %d: unexpected %r in a connection" % (line, value))


def parse_statement(module, items):
    kind, word, line = items[0]
    if word in DECLARATIONS and kind == "name":
        position = 1
        msb = lsb = None
        if items[position][1] == "[":
            msb = int(items[position + 1][1])
            lsb = int(items[position + 3][1])
            position += 5
        for kind, value, _ in items[position:]:
            if value == ",":
                continue
            if kind not in ("name", "escaped"):
                raise NetlistError("line %d: unexpected %r in a declaration" % (line, value))
            if word in ("input", "output", "inout"):
                module.directions[value] = word
            if msb is not None:
                module.widths[value] = (msb, lsb)
        return
    if word == "assign" and kind == "name":
        equal = [index for index, item in enumerate(items) if item[1] == "="]
        if len(equal) != 1:
            raise NetlistError("line %d: unreadable assign" % line)
        left, after = read_net(items, 1)
        right, end = read_net(items, equal[0] + 1)
        if after != equal[0] or end != len(items) or len(left) != len(right):
            raise NetlistError("line %d: unreadable assign" % line)
        module.assigns.extend(zip(left, right))
        return
    if kind in ("name", "escaped") and len(items) >= 3 and items[1][0] in ("name", "escaped") and items[2][1] == "(":
        cell, instance = word, items[1][1]
        pins = {}
        position = 3
        while items[position][1] != ")":
            if items[position][1] == ",":
                position += 1
                continue
            if items[position][1] != ".":
                raise NetlistError("line %d: instance %s connects by position" % (line, instance))
            pin = items[position + 1][1]
            if items[position + 2][1] != "(":
                raise NetlistError("line %d: unreadable pin %s of %s" % (line, pin, instance))
            position += 3
            if items[position][1] == ")":
                pins[pin] = []
            else:
                pins[pin], position = read_net(items, position)
            if items[position][1] != ")":
                raise NetlistError("line %d: unreadable pin %s of %s" % (line, pin, instance))
            position += 1
        if position != len(items) - 1:
            raise NetlistError("line %d: text after instance %s" % (line, instance))
        module.instances.append((cell, instance, pins))
        return
    raise NetlistError("line %d: unreadable statement beginning %r" % (line, word))


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for items in split_statements(text):
        kind, word, line = items[0]
        if word == "module" and kind == "name":
            if module is not None:
                raise NetlistError("line %d: module inside module %s" % (line, module.name))
            module = Module(items[1][1])
            module.ports = [value for kind, value, _ in items[2:] if kind in ("name", "escaped")]
            continue
        if word == "endmodule" and kind == "name":
            if module is None:
                raise NetlistError("line %d: endmodule without module" % line)
            modules[module.name] = module
            module = None
            if len(items) > 1:
                items = items[1:]
                kind, word, line = items[0]
                if word == "module":
                    module = Module(items[1][1])
                    module.ports = [value for kind, value, _ in items[2:] if kind in ("name", "escaped")]
                    continue
                raise NetlistError("line %d: unreadable text after endmodule" % line)
            continue
        if module is None:
            raise NetlistError("line %d: text outside a module" % line)
        parse_statement(module, items)
    if module is not None:
        raise NetlistError("module %s has no endmodule" % module.name)
    if not modules:
        raise NetlistError("no module found")
    return modules


def port_bits(module, name):
    if name in module.widths:
        msb, lsb = module.widths[name]
        return bit_names(name, msb, lsb)
    return [name]
