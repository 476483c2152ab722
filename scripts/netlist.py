"""Readers of Liberty cell views, of a flat gate-level Verilog netlist and of a per-instance power table."""

import math
import re

SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class ReadError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|(?:[^\s(){};:,"\[\]\\]|\[[^\]]*\])+|\\',
                           re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ReadError("%s:%d: unreadable Liberty text" % (path, line))
    return tokens


def parse_liberty(text, path):
    tokens = liberty_tokens(text, path)
    root = Group("", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise ReadError("%s: unbalanced '}'" % path)
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else None
        if following == ":":
            if index + 2 >= count:
                raise ReadError("%s: attribute %s has no value" % (path, token))
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 3
        elif following == "(":
            close = index + 2
            while close < count and tokens[close] != ")":
                close += 1
            if close >= count:
                raise ReadError("%s: unclosed '(' after %s" % (path, token))
            names = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            index = close + 1
            if index < count and tokens[index] == "{":
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, names)
        else:
            raise ReadError("%s: unexpected Liberty token %r" % (path, token))
    if len(stack) != 1:
        raise ReadError("%s ends inside a group" % path)
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.pad = False
        self.macro = False
        self.flip_flop = False
        self.clock_pins = []
        self.group = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def combinational(self):
        return not (self.sequential or self.clock_gate or self.pad or self.macro)

    def buffer(self):
        inputs = self.inputs()
        outputs = self.outputs()
        return (self.combinational() and len(inputs) == 1 and len(outputs) == 1
                and self.functions.get(outputs[0], "").replace(" ", "") in (inputs[0], "(%s)" % inputs[0]))


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise ReadError("cannot read the Liberty %s: %s" % (path, error.strerror))
        libraries = [group for group in parse_liberty(text, path).groups if group.kind == "library"]
        if not libraries:
            raise ReadError("%s holds no library group" % path)
        for library in libraries:
            for group in library.groups:
                if group.kind != "cell" or not group.names:
                    continue
                cell = Cell(group.names[0])
                cell.group = group
                attributes = group.attributes
                cell.clock_gate = "clock_gating_integrated_cell" in attributes
                cell.pad = attributes.get("pad_cell") == "true"
                cell.macro = attributes.get("is_macro_cell") == "true" or attributes.get("interface_timing") == "true"
                for member in group.groups:
                    if member.kind in SEQUENTIAL_GROUPS:
                        cell.sequential = True
                    if member.kind in ("ff", "ff_bank"):
                        cell.flip_flop = True
                        cell.clock_pins = re.findall(r"[A-Za-z_]\w*", member.attributes.get("clocked_on", ""))
                    elif member.kind == "memory":
                        cell.macro = True
                    elif member.kind in ("pin", "bus", "bundle"):
                        direction = member.attributes.get("direction")
                        for name in member.names:
                            if direction:
                                cell.directions[name] = direction
                            if member.attributes.get("clock_gate_clock_pin") == "true":
                                cell.clock_pins.append(name)
                            if "function" in member.attributes:
                                cell.functions[name] = member.attributes["function"]
                cells[cell.name] = cell
    if not cells:
        raise ReadError("no cell in %s" % " ".join(paths))
    return cells


# verilog

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+"
                           r"|\d+|[()\[\]{},;.:=#]", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def verilog_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
            line += token.count("\n")
            continue
        tokens.append((token[1:] if token[0] == "\\" else token, line))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ReadError("%s:%d: unreadable Verilog text %r" % (path, line, text[position:position + 40]))
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        digits = format(number, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return ["1'b%s" % bit.lower() for bit in digits]


def read_netlist(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError("cannot read the netlist %s: %s" % (path, error.strerror))
    tokens = verilog_tokens(text, path)
    netlist = Netlist()
    declared = set()
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ReadError("%s ends early" % path)
        token, line = tokens[index]
        if expected is not None and token != expected:
            raise ReadError("%s:%d: expected %r, found %r" % (path, line, expected, token))
        index += 1
        return token

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    def where():
        return "%s:%d" % (path, tokens[min(index, len(tokens) - 1)][1])

    def expression():
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token is None or token in "(),;{}[]:.=#":
            raise ReadError("%s: expected a net, found %r" % (where(), token))
        take()
        if "'" in token:
            return constant_bits(token)
        if token not in declared:
            raise ReadError("%s: net %s is not declared" % (where(), token))
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (token, bit) for bit in range(high, low + step, step)]
        return netlist.bits(token)

    take("module")
    take()
    if peek() == "(":
        take("(")
        while peek() != ")":
            take()
        take(")")
    take(";")

    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in DECLARATIONS:
            span = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                name = take()
                declared.add(name)
                if span:
                    netlist.widths[name] = span
                if keyword in ("input", "output", "inout"):
                    netlist.ports[name] = keyword
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if keyword == "assign":
            raise ReadError("%s: assign statements are not read" % where())
        cell_name = keyword
        cell = cells.get(cell_name)
        if cell is None:
            raise ReadError("%s: cell %s has no Liberty view" % (where(), cell_name))
        if peek() == "#":
            raise ReadError("%s: parameters on instance of %s are not read" % (where(), cell_name))
        instance = take()
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = expression() if peek() != ")" else []
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        if instance in netlist.instances:
            raise ReadError("%s: instance %s appears twice" % (where(), instance))
        netlist.instances[instance] = (cell_name, pins)
        for pin, nets in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise ReadError("%s: pin %s of %s has no direction in the Liberty of %s"
                                % (where(), pin, instance, cell_name))
            for net in nets:
                if direction in ("output", "inout"):
                    if net in netlist.drivers and direction == "output":
                        raise ReadError("%s: net %s has two drivers, %s and %s"
                                        % (where(), net, netlist.drivers[net][0], instance))
                    netlist.drivers.setdefault(net, (instance, pin))
                if direction in ("input", "inout"):
                    netlist.loads.setdefault(net, []).append((instance, pin))
    if peek() is not None:
        raise ReadError("%s: text after endmodule (only a flat netlist of one module is read)" % where())
    for port, direction in netlist.ports.items():
        for net in netlist.bits(port):
            if direction == "input":
                netlist.drivers.setdefault(net, (None, port))
    if not netlist.instances:
        raise ReadError("%s holds no instance" % path)
    return netlist


def unit_of(instance):
    """The first two levels of an instance name (u_core.u_canceller), None for a name of fewer levels."""
    parts = re.match(r"((?:[^.\[]|\[[^\]]*\])+)\.((?:[^.\[]|\[[^\]]*\])+)\.", instance)
    return "%s.%s" % parts.groups() if parts else None


# power table

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    """Instance to (cell, internal, switching, leakage, total), in watts."""
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError("cannot read the power table %s: %s" % (path, error.strerror))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise ReadError("%s:1: header is not %s" % (path, " ".join(POWER_COLUMNS)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_COLUMNS) or not line.endswith("\n"):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise ReadError("%s:%d: unreadable line: %s" % (path, number, line.strip()[:100]))
            if fields[0] in power:
                raise ReadError("%s:%d: instance %s appears twice" % (path, number, fields[0]))
            power[fields[0]] = (fields[1], *values)
    if not power:
        raise ReadError("%s holds no instance" % path)
    return power
