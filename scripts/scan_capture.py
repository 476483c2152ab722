#!/usr/bin/env python3
"""Scan capture of the clock gates' enables: for every gate, whether a stuck-at-0 and a stuck-at-1
on its enable pin change a captured bit, on a gate-level netlist in the test mode."""

import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ReadError, read_liberty, read_netlist  # noqa: E402

FF_ATTRIBUTES = {"clocked_on", "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2"}


class CheckError(Exception):
    pass


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s+|[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'^*&+|()]")


def parse_function(text, where):
    tokens = []
    position = 0
    for match in FUNCTION_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if not match.group().isspace():
            tokens.append(match.group())
    if position != len(text) or not tokens:
        raise CheckError("%s: unreadable function %r" % (where, text))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_factor(token):
        return token is not None and (token in "(!01" or token[0].isalpha() or token[0] == "_")

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    # a space between two factors is an AND in Liberty
    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or starts_factor(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", [node, unary()])
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", [unary()])
        node = primary()
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    def primary():
        token = peek()
        if token == "(":
            take()
            node = disjunction()
            if peek() != ")":
                raise CheckError("%s: unbalanced parenthesis in %r" % (where, text))
            take()
            return node
        if token in ("0", "1"):
            take()
            return ("const", int(token))
        if starts_factor(token):
            return ("var", take())
        raise CheckError("%s: unexpected %r in function %r" % (where, token, text))

    node = disjunction()
    if index != len(tokens):
        raise CheckError("%s: unexpected %r in function %r" % (where, tokens[index], text))
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1]))


# Each value is a pair of masks over the patterns, known one and known zero. A bit in neither is X.
def compile_function(node, names, where):
    lines = []
    counter = [0]
    arguments = {name: "v%d" % index for index, name in enumerate(names)}

    def emit(item):
        kind = item[0]
        if kind == "var":
            if item[1] not in arguments:
                raise CheckError("%s: function reads %s, which is no pin of the cell" % (where, item[1]))
            name = arguments[item[1]]
            return name + "[0]", name + "[1]"
        if kind == "const":
            return ("ALL", "0") if item[1] else ("0", "ALL")
        if kind == "not":
            one, zero = emit(item[1][0])
            return zero, one
        parts = [emit(child) for child in item[1]]
        counter[0] += 1
        one = "o%d" % counter[0]
        zero = "z%d" % counter[0]
        if kind == "and":
            lines.append("    %s = %s" % (one, " & ".join(part[0] for part in parts)))
            lines.append("    %s = %s" % (zero, " | ".join(part[1] for part in parts)))
        elif kind == "or":
            lines.append("    %s = %s" % (one, " | ".join(part[0] for part in parts)))
            lines.append("    %s = %s" % (zero, " & ".join(part[1] for part in parts)))
        else:
            (a1, a0), (b1, b0) = parts
            lines.append("    %s = (%s & %s) | (%s & %s)" % (one, a1, b0, a0, b1))
            lines.append("    %s = (%s & %s) | (%s & %s)" % (zero, a1, b1, a0, b0))
        return one, zero

    one, zero = emit(node)
    source = "def function(%s):\n%s\n    return (%s, %s)\n" % (
        ", ".join(arguments[name] for name in names), "\n".join(lines), one, zero)
    return source


class Library:
    """Compiled two-rail functions of the cells, built once the pattern count is known."""

    def __init__(self, all_ones):
        self.namespace = {"ALL": all_ones}
        self.cache = {}

    def function(self, node, names, where):
        key = (repr(node), tuple(names))
        if key not in self.cache:
            source = compile_function(node, names, where)
            scope = dict(self.namespace)
            exec(source, scope)
            self.cache[key] = scope["function"]
        return self.cache[key]


# cell models

class Model:
    def __init__(self, cell):
        self.cell = cell
        self.kind = None
        self.outputs = {}


def statetable_latch(cell, group, clock, enable, test):
    """The latch of a clock gate as a truth table of (enable, test) while its clock is low."""
    where = "Liberty cell %s" % cell.name
    if len(group.names) != 2:
        raise CheckError("%s: statetable without inputs and internal node" % where)
    inputs = group.names[0].split()
    nodes = group.names[1].split()
    if sorted(inputs) != sorted([clock, enable, test]) or len(nodes) != 1:
        raise CheckError("%s: statetable (%s) is not over the gate's clock, enable and test pins"
                         % (where, ", ".join(group.names)))
    rows = []
    for row in group.attributes.get("table", "").replace("\\\n", " ").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[1]) != 1 or len(fields[2]) != 1:
            raise CheckError("%s: unreadable statetable row %r" % (where, row.strip()))
        rows.append(fields)
    if not rows:
        raise CheckError("%s: empty statetable" % where)

    def next_state(values, state):
        for row_inputs, (current,), (following,) in rows:
            if all(symbol == "-" or symbol == "LH"[values[name]] for symbol, name in zip(row_inputs, inputs)) \
                    and current in ("-", "LH"[state]):
                return {"L": 0, "H": 1, "N": "hold"}.get(following, following)
        return None

    table = {}
    for enable_value in (0, 1):
        for test_value in (0, 1):
            for state in (0, 1):
                low = next_state({clock: 0, enable: enable_value, test: test_value}, state)
                high = next_state({clock: 1, enable: enable_value, test: test_value}, state)
                if low not in (0, 1) or high != "hold":
                    raise CheckError("%s: statetable is no latch that is open while %s is low" % (where, clock))
                if table.setdefault((enable_value, test_value), low) != low:
                    raise CheckError("%s: statetable depends on the state while open" % where)
    return nodes[0], table


def build_model(cell, library):
    group = cell.group
    where = "Liberty cell %s" % cell.name
    model = Model(cell)
    members = group.groups
    for member in members:
        if member.kind in ("pin", "bus", "bundle"):
            for name in member.names:
                if member.attributes.get("three_state"):
                    raise CheckError("%s: three-state pin %s is not modelled" % (where, name))
    pins = [name for name, direction in cell.directions.items() if direction in ("input", "output", "inout")]
    inputs = [name for name in pins if cell.directions[name] == "input"]
    outputs = [name for name in pins if cell.directions[name] != "input"]
    if any(cell.directions[name] == "inout" for name in pins):
        raise CheckError("%s: inout pins are not modelled" % where)

    if cell.macro:
        model.kind = "macro"
        return model

    sequential = [member for member in members if member.kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable")]
    if cell.clock_gate:
        clock = enable = test = None
        state_output = None
        for member in members:
            if member.kind != "pin":
                continue
            name = member.names[0]
            if member.attributes.get("clock_gate_clock_pin") == "true":
                clock = name
            if member.attributes.get("clock_gate_enable_pin") == "true":
                enable = name
            if member.attributes.get("clock_gate_test_pin") == "true":
                test = name
            if member.attributes.get("clock_gate_out_pin") == "true":
                state_output = (name, member.attributes.get("state_function"))
        tables = [member for member in members if member.kind == "statetable"]
        if None in (clock, enable, test, state_output) or state_output[1] is None or len(tables) != 1:
            raise CheckError("%s: clock gate without clock, enable, test and output pins and one statetable" % where)
        node, table = statetable_latch(cell, tables[0], clock, enable, test)
        function = parse_function(state_output[1], "%s pin %s" % (where, state_output[0]))
        names = [clock, node]
        if not variables(function) <= set(names):
            raise CheckError("%s: %s reads more than %s and the latch" % (where, state_output[0], clock))
        model.kind = "gate"
        model.clock, model.enable, model.test = clock, enable, test
        model.table = table
        model.output = state_output[0]
        model.output_function = library.function(function, names, where)
        return model

    if sequential:
        if len(sequential) != 1 or sequential[0].kind != "ff" or len(sequential[0].names) != 2:
            raise CheckError("%s: only one ff group with two state variables is modelled" % where)
        ff = sequential[0]
        unknown = set(ff.attributes) - FF_ATTRIBUTES
        if unknown:
            raise CheckError("%s: ff attributes %s are not modelled" % (where, ", ".join(sorted(unknown))))
        if "clocked_on" not in ff.attributes or "next_state" not in ff.attributes:
            raise CheckError("%s: ff group without clocked_on or next_state" % where)
        model.kind = "flop"
        model.state = ff.names
        model.pin_functions = {}
        for role in ("clocked_on", "next_state", "clear", "preset"):
            if role in ff.attributes:
                node = parse_function(ff.attributes[role], "%s %s" % (where, role))
                names = sorted(variables(node))
                if not set(names) <= set(inputs):
                    raise CheckError("%s: %s reads %s, which are no input pins"
                                     % (where, role, ", ".join(sorted(set(names) - set(inputs)))))
                model.pin_functions[role] = (library.function(node, names, where), names)
        for name in outputs:
            if name not in cell.functions:
                raise CheckError("%s: output %s has no function" % (where, name))
            node = parse_function(cell.functions[name], "%s pin %s" % (where, name))
            if not variables(node) <= set(ff.names):
                raise CheckError("%s: output %s reads more than the state %s" % (where, name, " ".join(ff.names)))
            model.outputs[name] = library.function(node, ff.names, where)
        return model

    model.kind = "logic"
    for name in outputs:
        if name not in cell.functions:
            raise CheckError("%s: output %s has no function" % (where, name))
        node = parse_function(cell.functions[name], "%s pin %s" % (where, name))
        names = sorted(variables(node))
        if not set(names) <= set(inputs):
            raise CheckError("%s: output %s reads %s, which are no input pins"
                             % (where, name, ", ".join(sorted(set(names) - set(inputs)))))
        model.outputs[name] = (library.function(node, names, where), names)
    return model


# chain report

def read_chains(path, expected):
    line_format = re.compile(r"^(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)\s+(\S+)\s*$")
    chains = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError("cannot read the chain report %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = line_format.match(line)
            if match is None:
                raise CheckError("%s:%d is not a chain report line: %s" % (path, number, line.rstrip()))
            chain = int(match.group(1))
            members = chains.setdefault(chain, [])
            if int(match.group(2)) != len(members):
                raise CheckError("%s:%d chain %d position %s follows position %d"
                                 % (path, number, chain, match.group(2), len(members) - 1))
            members.append(match.group(6).replace("\\[", "[").replace("\\]", "]"))
    if sorted(chains) != list(range(expected)):
        raise CheckError("%s holds chains %s, not 0 to %d" % (path, sorted(chains), expected - 1))
    return [chains[chain] for chain in range(expected)]


# Register bits are 1 with probability 2**-weight, each weight over an equal group of patterns.
# The sparse groups reach the idle states behind a wide OR of state terms, which uniform patterns
# almost never give, and the uniform group reaches the address and slot decodes.
WEIGHTS = (1, 2, 3, 4)


def weighted_bits(generator, groups):
    bits = 0
    for start, size, weight in groups:
        if not size:
            continue
        word = generator.getrandbits(size)
        for _ in range(weight - 1):
            word &= generator.getrandbits(size)
        bits |= word << start
    return bits


# two-rail helpers

def constant(value, all_ones):
    return (all_ones, 0) if value else (0, all_ones)


def edge(before, after):
    """A rising edge between the two phases: low before and high after."""
    return (before[1] & after[0], before[0] | after[1])


def differ(first, second):
    return (first[0] & second[1]) | (first[1] & second[0])


def count(mask):
    return bin(mask).count("1")


class Overlay(dict):
    """Values of a faulty machine: its own changes over the good machine's."""

    def __init__(self, base):
        super().__init__()
        self.base = base

    def __missing__(self, key):
        return self.base[key]


# netlist in evaluation order

class Design:
    def __init__(self, netlist, cells, library, all_ones):
        self.netlist = netlist
        self.all_ones = all_ones
        self.index = {}
        self.names = []
        self.nodes = {}
        self.flops = []
        self.gates = []
        self.macros = []
        models = {}
        for instance, (cell_name, pins) in netlist.instances.items():
            if cell_name not in models:
                models[cell_name] = build_model(cells[cell_name], library)
            model = models[cell_name]
            if model.kind == "flop":
                self.flops.append(instance)
            elif model.kind == "gate":
                self.gates.append(instance)
            elif model.kind == "macro":
                self.macros.append(instance)
            self.nodes[instance] = (model, pins)

        for net in ("1'b0", "1'b1", "1'bx", "1'bz"):
            self.number(net)
        for port in netlist.ports:
            for net in netlist.bits(port):
                self.number(net)
        self.driver = {}
        loads = {}
        for instance, (model, pins) in self.nodes.items():
            for pin, nets in pins.items():
                direction = model.cell.directions.get(pin)
                for net in nets:
                    number = self.number(net)
                    if direction == "output":
                        self.driver[number] = instance
                    else:
                        loads.setdefault(number, {}).setdefault(instance, []).append(pin)
        self.loads = {net: list(by_instance.items()) for net, by_instance in loads.items()}
        self.levelize()

    def number(self, net):
        if net not in self.index:
            self.index[net] = len(self.names)
            self.names.append(net)
        return self.index[net]

    def pin_net(self, instance, pin):
        model, pins = self.nodes[instance]
        nets = pins.get(pin)
        if not nets:
            raise CheckError("input %s of %s (%s) is not connected" % (pin, instance, model.cell.name))
        if len(nets) != 1:
            raise CheckError("pin %s of %s is %d bits wide" % (pin, instance, len(nets)))
        return self.index[nets[0]]

    def output_nets(self, instance):
        model, pins = self.nodes[instance]
        return [self.index[net] for pin, nets in pins.items()
                if model.cell.directions.get(pin) == "output" for net in nets]

    def flop_inputs(self, instance, role):
        model = self.nodes[instance][0]
        function, names = model.pin_functions[role]
        return function, [self.pin_net(instance, name) for name in names]

    def levelize(self):
        self.inputs = {}
        for instance, (model, pins) in self.nodes.items():
            if model.kind == "logic":
                used = sorted(set(name for function, names in model.outputs.values() for name in names))
                self.inputs[instance] = {name: self.pin_net(instance, name) for name in used}
            elif model.kind == "gate":
                self.inputs[instance] = {name: self.pin_net(instance, name)
                                         for name in (model.clock, model.enable, model.test)}
        waiting = {}
        fanout = {}
        evaluated = set(self.inputs)
        for instance, inputs in self.inputs.items():
            sources = {self.driver.get(net) for net in inputs.values()} & evaluated
            waiting[instance] = len(sources)
            for source in sources:
                fanout.setdefault(source, []).append(instance)
        ready = sorted(instance for instance in self.inputs if waiting[instance] == 0)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for load in fanout.get(instance, []):
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(order) != len(self.inputs):
            stuck = sorted(instance for instance in self.inputs if waiting[instance] > 0)
            raise CheckError("combinational loop through %d cells, among them %s" % (len(stuck), stuck[0]))
        self.order = order
        self.position = {instance: index for index, instance in enumerate(order)}

    # The latch of a gate is open while its clock is low. Phase 0 has the test clock low before
    # the edge and phase 1 high after it, with every register still at its loaded state.
    def evaluate(self, instance, values, phase, latches, stuck=None):
        model, pins = self.nodes[instance]
        inputs = self.inputs[instance]
        if model.kind == "logic":
            for pin, (function, names) in model.outputs.items():
                nets = pins.get(pin)
                if nets:
                    values[self.index[nets[0]]] = function(*[values[inputs[name]] for name in names])
            return
        clock = values[inputs[model.clock]]
        enable = values[inputs[model.enable]] if stuck is None else constant(stuck, self.all_ones)
        open_one, open_zero = self.latch_table(model, enable, values[inputs[model.test]])
        low = clock[1]
        if phase == 0:
            latch = (low & open_one, low & open_zero, low)
        else:
            before = latches[0][instance]
            held = clock[0] & before[2]
            latch = ((low & open_one) | (held & before[0]), (low & open_zero) | (held & before[1]), low)
        latches[phase][instance] = latch
        nets = pins.get(model.output)
        if nets:
            values[self.index[nets[0]]] = model.output_function(clock, latch[:2])

    def latch_table(self, model, enable, test):
        """The latch's table in three values: known wherever every value that an X could take
        gives the same result."""
        possible = {}
        for pin, (one, zero) in (("enable", enable), ("test", test)):
            possible[(pin, 1)] = self.all_ones & ~zero
            possible[(pin, 0)] = self.all_ones & ~one
        may_one = may_zero = 0
        for (enable_value, test_value), result in model.table.items():
            consistent = possible[("enable", enable_value)] & possible[("test", test_value)]
            if result:
                may_one |= consistent
            else:
                may_zero |= consistent
        return (self.all_ones & ~may_zero, self.all_ones & ~may_one)

    def source(self, net):
        """The input port or cell behind a net, through buffers and inverters."""
        inverted = False
        for _ in range(1000):
            instance = self.driver.get(net)
            prefix = "!" if inverted else ""
            if instance is None:
                return prefix + self.names[net]
            model = self.nodes[instance][0]
            if model.kind != "logic" or len(model.outputs) != 1:
                return prefix + "%s (%s)" % (instance, model.cell.name)
            (function, names), = model.outputs.values()

            # inputs on tie cells hold their constant, so a spare mux or gate can pass one input
            constants = {}
            for name in names:
                tie = self.driver.get(self.inputs[instance][name])
                if tie is not None and self.nodes[tie][0].kind == "logic" and not self.inputs[tie]:
                    (tie_function, _), = self.nodes[tie][0].outputs.values()
                    constants[name] = tuple(rail & 1 for rail in tie_function())
            free = [name for name in names if name not in constants]
            if len(free) != 1:
                return prefix + "%s (%s)" % (instance, model.cell.name)
            probes = []
            for value in ((1, 0), (0, 1)):
                result = function(*[constants.get(name, value) for name in names])
                probes.append(tuple(rail & 1 for rail in result))
            if probes == [(0, 1), (1, 0)]:
                inverted = not inverted
            elif probes != [(1, 0), (0, 1)]:
                return prefix + "%s (%s)" % (instance, model.cell.name)
            net = self.inputs[instance][free[0]]
        raise CheckError("net %s is not traced to a source" % self.names[net])

    def clock_cone(self, gate):
        """The cells that the gate's output reaches in evaluation order, the registers clocked
        through them, the SRAMs among the loads, and any other pin of a register or gate."""
        cells = set()
        behind = []
        macros = set()
        other_pins = []
        reached = set(self.output_nets(gate))
        frontier = list(reached)
        while frontier:
            net = frontier.pop()
            for instance, pins in self.loads.get(net, []):
                model = self.nodes[instance][0]
                if model.kind == "flop":
                    clock_pins = set(model.pin_functions["clocked_on"][1])
                    if set(pins) <= clock_pins:
                        if instance not in behind:
                            behind.append(instance)
                    else:
                        other_pins.append("%s of %s" % ("/".join(sorted(set(pins) - clock_pins)), instance))
                    continue
                if model.kind == "macro":
                    macros.add(instance)
                    continue
                if model.kind == "gate" and set(pins) != {model.clock}:
                    other_pins.append("%s of %s" % ("/".join(sorted(pins)), instance))
                if instance not in cells:
                    cells.add(instance)
                    for output in self.output_nets(instance):
                        if output not in reached:
                            reached.add(output)
                            frontier.append(output)
        return [gate] + sorted(cells, key=self.position.get), behind, macros, other_pins


# capture

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the netlist")
    parser.add_argument("--chain-count", type=int, default=4)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", required=True, help="test clock port, pulsed once")
    parser.add_argument("--pin", action="append", default=[], help="PORT=0 or PORT=1, held for the capture")
    parser.add_argument("--gates", type=int, required=True, help="number of clock gates the netlist must hold")
    parser.add_argument("--patterns", type=int, default=131072)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--redundant", help="list of faults that no capture can observe, with the reason of each")
    parser.add_argument("--test-enable", help="input port that every gate's test pin must come from")
    args = parser.parse_args()
    started = time.time()
    try:
        verdict = capture(args)
    except (ReadError, CheckError, OSError) as error:
        print("error: %s" % error)
        print("SCAN CAPTURE FAIL: the check could not run")
        return 1
    print("time: %.1f s" % (time.time() - started))
    print(verdict)
    return 0 if verdict.startswith("SCAN CAPTURE PASS") else 1


def capture(args):
    patterns = args.patterns
    if patterns < len(WEIGHTS):
        raise CheckError("at least %d patterns are needed" % len(WEIGHTS))
    all_ones = (1 << patterns) - 1
    print("scan capture of %s with the chains of %s" % (args.netlist, args.chains))

    cells = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist, cells)
    design = Design(netlist, cells, Library(all_ones), all_ones)
    chains = read_chains(args.chains, args.chain_count)
    values = [(0, 0)] * len(design.names)
    values[design.index["1'b0"]] = (0, all_ones)
    values[design.index["1'b1"]] = (all_ones, 0)

    # held pins
    held = {}
    for item in args.pin:
        match = re.match(r"^([\w\[\]]+)=([01])$", item)
        if match is None:
            raise CheckError("--pin %s is not PORT=0 or PORT=1" % item)
        held[match.group(1)] = int(match.group(2))
    inputs = [net for port, direction in netlist.ports.items() if direction == "input" for net in netlist.bits(port)]
    for name in list(held) + [args.clock]:
        if name not in inputs:
            raise CheckError("%s is no input port of the netlist" % name)

    # chains loaded in chain order, then the free inputs
    generator = random.Random(args.seed)
    groups = []
    for number, weight in enumerate(WEIGHTS):
        start = patterns * number // len(WEIGHTS)
        groups.append((start, patterns * (number + 1) // len(WEIGHTS) - start, weight))
    state = {}
    for chain, members in enumerate(chains):
        for position, register in enumerate(members):
            node = design.nodes.get(register)
            if node is None or node[0].kind != "flop":
                raise CheckError("chain %d position %d: %s is no register of the netlist"
                                 % (chain, position, register))
            if register in state:
                raise CheckError("chain %d position %d: %s is in the chains twice" % (chain, position, register))
            bits = weighted_bits(generator, groups)
            state[register] = (bits, all_ones & ~bits)
    free = []
    for net in sorted(inputs):
        if net in held:
            values[design.index[net]] = constant(held[net], all_ones)
        elif net != args.clock:
            bits = generator.getrandbits(patterns)
            values[design.index[net]] = (bits, all_ones & ~bits)
            free.append(net)
    unloaded = [register for register in design.flops if register not in state]
    print("registers: %d in %d chains, each loaded by setting its state from the pattern in chain order, "
          "%d outside the chains left unknown" % (len(state), len(chains), len(unloaded)))
    print("patterns: %d, seed %d, register bits 1 with probability %s in groups of %s patterns"
          % (patterns, args.seed, ", ".join("1/%d" % 2 ** weight for start, size, weight in groups),
             ", ".join(str(size) for start, size, weight in groups)))
    print("inputs: %s held, %s pulsed once from 0 to 1, uniform pseudo-random on %s"
          % (" ".join("%s=%d" % item for item in sorted(held.items())), args.clock,
             " ".join(free) if free else "no other input"))

    undriven = sorted({design.names[net] for inputs_of in design.inputs.values() for net in inputs_of.values()
                       if net not in design.driver and design.names[net] not in netlist.drivers
                       and not design.names[net].startswith("1'b")})
    if undriven:
        print("undriven nets read as unknown: %d, the first %s" % (len(undriven), undriven[0]))

    # clock low, with the asynchronous clears and presets applied until the state settles
    effective = {register: state.get(register, (0, 0)) for register in design.flops}
    clock_net = design.index[args.clock]
    values[clock_net] = (0, all_ones)
    latches = [{}, {}]
    for _ in range(10):
        for register in design.flops:
            model, pins = design.nodes[register]
            stored = effective[register]
            for pin, function in model.outputs.items():
                nets = pins.get(pin)
                if nets:
                    values[design.index[nets[0]]] = function(stored, (stored[1], stored[0]))
        for instance in design.order:
            design.evaluate(instance, values, 0, latches)
        inactive = {}
        changed = False
        for register in design.flops:
            model = design.nodes[register][0]
            controls = []
            for role in ("clear", "preset"):
                if role in model.pin_functions:
                    function, nets = design.flop_inputs(register, role)
                    controls.append(function(*[values[net] for net in nets]))
                else:
                    controls.append((0, all_ones))
            (clear, preset) = controls
            inactive[register] = clear[1] & preset[1]
            loaded = state.get(register, (0, 0))
            settled = ((loaded[0] & inactive[register]) | (preset[0] & clear[1]),
                       (loaded[1] & inactive[register]) | (clear[0] & preset[1]))
            if settled != effective[register]:
                effective[register] = settled
                changed = True
        if not changed:
            break
    else:
        raise CheckError("the asynchronous clears and presets do not settle in ten passes")
    print("registers with a clear or preset not known inactive in some pattern: %d"
          % sum(1 for register in design.flops if inactive[register] != all_ones))
    low = values

    # clock high, over what the clock reaches
    reached = {clock_net}
    clock_cells = []
    for instance in design.order:
        if any(net in reached for net in design.inputs[instance].values()):
            clock_cells.append(instance)
            reached.update(design.output_nets(instance))
    high = list(low)
    high[clock_net] = (all_ones, 0)
    for instance in clock_cells:
        design.evaluate(instance, high, 1, latches)

    # capture edge and captured bit of each register
    capture_edge = {}
    changes = {}
    undecided = {}
    tally = {"every": 0, "some": 0, "none": 0, "falling": 0, "unknown": 0}
    for register in design.flops:
        function, nets = design.flop_inputs(register, "clocked_on")
        before = function(*[low[net] for net in nets])
        after = function(*[high[net] for net in nets])
        rising = edge(before, after)
        capture_edge[register] = rising
        if rising[0] == all_ones:
            tally["every"] += 1
        elif rising[1] == all_ones:
            tally["none"] += 1
            if (before[0] & after[1]) == all_ones:
                tally["falling"] += 1
        elif (rising[0] | rising[1]) == all_ones:
            tally["some"] += 1
        else:
            tally["unknown"] += 1
        function, nets = design.flop_inputs(register, "next_state")
        following = function(*[low[net] for net in nets])
        stored = effective[register]
        known = (following[0] | following[1]) & (stored[0] | stored[1]) & inactive[register]
        changes[register] = differ(following, stored) & inactive[register] if register in state else 0
        undecided[register] = all_ones & ~known if register in state else all_ones
    print("capture edge: %d registers take it in every pattern, %d in some, %d in none (%d of them on the "
          "falling edge), %d are unknown in some pattern" % (tally["every"], tally["some"], tally["none"],
                                                             tally["falling"], tally["unknown"]))

    # clock gates
    gates = sorted(design.gates)
    if len(gates) != args.gates:
        raise CheckError("the netlist holds %d clock gates, not %d" % (len(gates), args.gates))
    sources = {gate: design.source(design.pin_net(gate, design.nodes[gate][0].test)) for gate in gates}
    by_source = {}
    for gate in gates:
        by_source[sources[gate]] = by_source.get(sources[gate], 0) + 1
    print("clock gates: %d, test pins on %s" % (len(gates), ", ".join(
        "%s (%d)" % item for item in sorted(by_source.items()))))

    # a test pin from elsewhere shifts or captures wrongly even where this capture observes its gate
    wrong_source = []
    if args.test_enable:
        wrong_source = ["MISS  %s %s from %s, not %s" % (gate, design.nodes[gate][0].test, sources[gate],
                                                         args.test_enable)
                        for gate in gates if sources[gate] != args.test_enable]

    # faults listed as redundant, each with its reason
    redundant = read_redundant(args.redundant, gates) if args.redundant else {}
    listed = []

    # each enable stuck at 0 and at 1
    observed = 0
    fewest = None
    misses = []
    behind_total = set()
    clocked_macros = set()
    for gate in gates:
        model = design.nodes[gate][0]
        cone, behind, macros, other_pins = design.clock_cone(gate)
        behind_total.update(behind)
        clocked_macros.update(macros)
        pins = {name: design.pin_net(gate, name) for name in (model.clock, model.enable, model.test)}
        facts = {
            "enable": low[pins[model.enable]],
            "test": low[pins[model.test]],
            "clock low": low[pins[model.clock]][1],
        }
        for stuck in (0, 1):
            faulty = [Overlay(low), Overlay(high)]
            faulty_latches = [Overlay(latches[0]), Overlay(latches[1])]
            for phase in (0, 1):
                for instance in cone:
                    design.evaluate(instance, faulty[phase], phase, faulty_latches,
                                    stuck if instance == gate else None)
            acts = differ(latches[0][gate], faulty_latches[0][gate])
            flipped = detected = unknown = open_question = 0
            for register in behind:
                function, nets = design.flop_inputs(register, "clocked_on")
                faulty_edge = edge(function(*[faulty[0][net] for net in nets]),
                                   function(*[faulty[1][net] for net in nets]))
                flip = differ(capture_edge[register], faulty_edge)
                flipped |= flip
                detected |= flip & changes[register]
                open_question |= flip & undecided[register]
                unknown |= all_ones & ~(capture_edge[register][0] | capture_edge[register][1]
                                        | faulty_edge[0] | faulty_edge[1])
            if detected and not other_pins:
                if (gate, stuck) in redundant:
                    misses.append("MISS  %s %s stuck-at-%d: observed in %d patterns, but listed as redundant" % (
                        gate, model.enable, stuck, count(detected)))
                observed += 1
                if fewest is None or count(detected) < fewest[0]:
                    fewest = (count(detected), gate, model.enable, stuck)
                continue
            text = cause(stuck, model, facts, acts, behind, flipped, unknown, open_question, other_pins,
                         sources[gate], all_ones)
            key = (gate, stuck)
            if key in redundant and flipped and not open_question and not other_pins:
                listed.append("REDUNDANT  %s %s stuck-at-%d: %s (listed: %s)" % (
                    gate, model.enable, stuck, text, redundant[key]))
                continue
            misses.append("MISS  %s %s stuck-at-%d: %s%s" % (gate, model.enable, stuck, text,
                                                              " (listed as redundant)" if key in redundant else ""))
    print("registers behind the gates: %d; SRAMs clocked behind a gate: %d" % (len(behind_total), len(clocked_macros)))
    if fewest is not None:
        print("fewest patterns observing a fault: %d (%s %s stuck-at-%d)" % fewest)
    misses = wrong_source + misses
    for line in listed + misses:
        print(line)
    total = 2 * len(gates)
    verdict = "PASS" if not misses and observed + len(listed) == total and total else "FAIL"
    return "SCAN CAPTURE %s: %d of %d gate enable faults observed, %d listed as redundant, %d patterns, seed %d" % (
        verdict, observed, total, len(listed), patterns, args.seed)


def read_redundant(path, gates):
    """Lines of GATE stuck-at-N REASON; a listed fault passes only where every flipped edge meets D equal to Q."""
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or fields[1] not in ("stuck-at-0", "stuck-at-1"):
                raise CheckError("%s:%d: expected GATE stuck-at-N REASON, found %r" % (path, number, line))
            if fields[0] not in gates:
                raise CheckError("%s:%d: %s is no clock gate of the netlist" % (path, number, fields[0]))
            listed[(fields[0], int(fields[1][-1]))] = fields[2]
    return listed


def cause(stuck, model, facts, acts, behind, flipped, unknown, open_question, other_pins, source, all_ones):
    wanted = 1 - stuck
    enable, test = facts["enable"], facts["test"]
    if other_pins:
        return "the gate's clock reaches %s, which this method does not decide" % other_pins[0]
    if test[0] == all_ones:
        return "gate always open, %s is 1 in every pattern (%s on %s)" % (model.test, model.test, source)
    if not facts["clock low"]:
        return "the gate's clock %s is not known low before the capture edge in any pattern" % model.clock
    if not acts:
        usable = (enable[0] if wanted else enable[1]) & test[1] & facts["clock low"]
        unknown_enable = count(all_ones & ~(enable[0] | enable[1]))
        if not usable and unknown_enable:
            return "enable never %d with %s at 0, unknown in %d patterns" % (wanted, model.test, unknown_enable)
        if not usable:
            return "enable never %d in the patterns with %s at 0" % (wanted, model.test)
        return "the latch is not known to change in any pattern"
    if not behind:
        return "no register behind the gate"
    if not flipped:
        return "the latch changes in %d patterns, but no register behind the gate gets a known change of its " \
               "capture edge (another gate on its path closed, or its clock unknown, in %d)" % (
                   count(acts), count(unknown & acts))
    if not open_question:
        return "the capture edge changes in %d patterns, and in each of them every register behind the gate " \
               "has D equal to Q" % count(flipped)
    return "the capture edge changes in %d patterns, and in each of them every register behind the gate has " \
           "D equal to Q or D, Q or its reset unknown (unknown in %d)" % (count(flipped), count(open_question))


if __name__ == "__main__":
    sys.exit(main())
