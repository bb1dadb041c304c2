#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_nets.py : nets of a routed netlist found by function
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import json
import os
import re
import sys
import time

import numpy as np

ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
AMPLITUDES = 4


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.state = None
        self.power_pins = set()

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')
STATE_GROUPS = ("ff", "latch", "ff_bank", "latch_bank")


class LibertyReader:
    def __init__(self, wanted):
        self.wanted = wanted
        self.cells = {}

    def read(self, path):
        self.stack = []
        self.cell = None
        self.pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as source:
            for line in source:
                if "{" in line or "}" in line or ":" in line:
                    self.line(line)

    def line(self, text):
        while text.strip():
            group = GROUP.match(text)
            if group:
                self.open(*group.groups())
                text = text[group.end():]
                continue
            stripped = text.lstrip()
            if stripped.startswith("}"):
                self.close()
                text = stripped[1:]
                continue
            attribute = ATTRIBUTE.match(text)
            if attribute:
                if self.cell is not None:
                    self.attribute(*attribute.groups())
                text = text[attribute.end():]
                continue
            for character in text:
                if character == "{":
                    self.stack.append("?")
                elif character == "}":
                    self.close()
            return

    def open(self, kind, name):
        self.stack.append(kind)
        depth = len(self.stack)
        if kind == "cell" and depth == 2:
            self.cell = CellModel(name) if name in self.wanted else None
            if self.cell is not None:
                self.cells[name] = self.cell
        elif self.cell is not None and depth == 3:
            if kind in ("pin", "bus"):
                self.pin = (kind, name)
            elif kind == "pg_pin":
                self.cell.power_pins.add(name)
            elif kind in STATE_GROUPS:
                self.cell.kind = "seq"
                self.cell.state = {"variables": [item.strip() for item in name.split(",")]}
            elif kind == "statetable":
                self.cell.kind = "seq"
            elif kind == "memory":
                self.cell.kind = "macro"

    def close(self):
        if not self.stack:
            return
        self.stack.pop()
        if len(self.stack) == 1:
            self.cell = None
        elif len(self.stack) == 2:
            self.pin = None

    def attribute(self, key, value):
        cell = self.cell
        depth = len(self.stack)
        group = self.stack[-1]
        if depth == 2 and key == "is_macro_cell" and value == "true":
            cell.kind = "macro"
        elif depth == 2 and key == "clock_gating_integrated_cell":
            cell.kind = "seq"
        elif depth == 3 and self.pin is not None and group in ("pin", "bus"):
            kind, name = self.pin
            if key == "direction":
                (cell.buses if kind == "bus" else cell.pins)[name] = value
            elif key == "function" and kind == "pin":
                cell.functions[name] = value
        elif depth == 3 and group in STATE_GROUPS and cell.state is not None:
            cell.state[key] = value


def read_liberty(paths, wanted):
    reader = LibertyReader(wanted)
    for path in paths:
        reader.read(path)
    return reader.cells


# Functions do not change with the corner, so one corner is read, and only
# the threshold flavours that the netlist uses.
def kit_liberty(flow_home, corner, suffixes):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = sorted(glob.glob(os.path.join(folder, "*.lib.gz")) + glob.glob(os.path.join(folder, "*.lib")))
    if not files:
        raise EcoError(f"no Liberty files in {folder}")
    flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
    wanted = {flavours[suffix] for suffix in suffixes if suffix in flavours}
    chosen = []
    for path in files:
        match = re.search(r"_(LVT|RVT|SLVT|SRAM)_(TT|SS|FF)_", os.path.basename(path))
        if match is None or (match.group(1) in wanted and match.group(2) == corner):
            chosen.append(path)
    return chosen


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def compile_function(text, inputs):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            if name not in inputs:
                raise EcoError(f"function {text!r} names {name}, which is no input pin")
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        if position >= len(tokens):
            raise EcoError(f"cannot read function {text!r}")
        position += 1
        return tokens[position - 1]

    # Liberty binds ! and ' first, then ^, then * & and juxtaposition, then
    # + and |
    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        factors = [parse_xor()]
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                factors.append(parse_xor())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                factors.append(parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor():
        operands = [parse_unary()]
        while peek() == ("op", "^"):
            take()
            operands.append(parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return "(~" + parse_unary() + ")"
        result = parse_primary()
        while peek() == ("op", "'"):
            take()
            result = "(~" + result + ")"
        return result

    def parse_primary():
        kind, value = take()
        if kind == "name":
            return f"v[{value!r}]"
        if kind == "const":
            return "ones" if value == "1" else "zeros"
        if (kind, value) == ("op", "("):
            inner = parse_or()
            if take() != ("op", ")"):
                raise EcoError(f"unbalanced function {text!r}")
            return inner
        raise EcoError(f"cannot read function {text!r}")

    expression = parse_or()
    if position != len(tokens):
        raise EcoError(f"cannot read function {text!r}")
    return eval("lambda v, ones, zeros: " + expression)


def evaluate_once(function, values):
    ones = np.array([ONES], dtype=np.uint64)
    zeros = np.zeros(1, dtype=np.uint64)
    packed = {pin: (ones if bit else zeros) for pin, bit in values.items()}
    return bool(function(packed, ones, zeros)[0])


# A flop's state is the value its D pin loads with every other input low
# (scan enable off), so that Q is the state and QN its complement. Outputs
# that cannot be tied to a D pin this way are left free.
def state_polarities(cell):
    result = {pin: None for pin in cell.outputs()}
    state = cell.state
    if state is None:
        return result
    loaded = state.get("next_state") or state.get("data_in")
    if not loaded or "D" not in cell.pins:
        return result
    inputs = set(cell.inputs())
    function = compile_function(loaded, inputs)
    quiet = {pin: False for pin in inputs}
    low = evaluate_once(function, {**quiet, "D": False})
    high = evaluate_once(function, {**quiet, "D": True})
    if low == high:
        return result
    variables = state["variables"]
    for pin in cell.outputs():
        text = cell.functions.get(pin, "").strip()
        if text == variables[0]:
            result[pin] = high
        elif len(variables) > 1 and text == variables[1]:
            result[pin] = not high
    return result


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<other>.)
""", re.S | re.X)


class Instance:
    def __init__(self, cell_type, name, line):
        self.cell_type = cell_type
        self.name = name
        self.line = line
        self.connections = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise EcoError(f"{path}:{line}: unparsed text {value!r}")
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


# One flat module of ports, wires, assigns and cell instances
class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise EcoError(f"{self.path}:{line}: unparsed line ({message})")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return (None, None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value):
            self.fail(f"expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        kind, value, _ = self.take()
        if kind not in ("escaped", "name"):
            self.fail(f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, _ = self.take()
        if kind != "number":
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.module = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                break
            if kind is None:
                self.fail("no endmodule")
            if value in ("input", "output", "inout", "wire"):
                self.declaration(netlist, value)
            elif value == "assign":
                self.assignment(netlist)
            elif kind in ("name", "escaped"):
                self.instance(netlist)
            else:
                self.fail(f"unexpected {value!r}")
        if self.peek()[0] is not None:
            self.fail("text after endmodule, where a flat netlist has none")
        return netlist

    def declaration(self, netlist, keyword):
        self.take(keyword)
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.identifier()
            if bits is not None:
                netlist.vectors[name] = bits
            if keyword != "wire":
                netlist.ports[name] = keyword
            if self.peek()[1] != ",":
                self.take(";")
                return
            self.take(",")

    def assignment(self, netlist):
        line = self.take("assign")[2]
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        netlist.assigns.append((target, source, line))

    def instance(self, netlist):
        cell_type = self.identifier()
        name = self.identifier()
        instance = Instance(cell_type, name, self.peek()[2])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            expression = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if pin in instance.connections:
                self.fail(f"pin {pin} of {name} connected twice")
            instance.connections[pin] = expression
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.fail(f"expected ',' or ')' in {name}")
        self.take(")")
        self.take(";")
        netlist.instances.append(instance)

    # A list of bit references, most significant first
    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] != ",":
                    self.take("}")
                    return bits
                self.take(",")
        if kind == "constant":
            self.take()
            return self.constant(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return [("net", name, None)]
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [("net", name, index) for index in range(high, low + step, step)]
        self.take("]")
        return [("net", name, high)]

    def constant(self, text):
        size, _, rest = text.partition("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            self.fail(f"constant {text} holds x or z")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        width = int(size) if size else 32
        return [("const", (value >> index) & 1) for index in range(width - 1, -1, -1)]


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    return Parser(tokenize(text, path), path).parse()


# ----------------------------------------------------------------------------
# Circuit
# ----------------------------------------------------------------------------

def expand(netlist, references):
    bits = []
    for reference in references:
        if reference[0] == "const":
            bits.append(f"1'b{reference[1]}")
            continue
        _, name, index = reference
        if index is None and name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        elif index is None:
            bits.append(name)
        elif name in netlist.vectors:
            bits.append(f"{name}[{index}]")
        else:
            raise EcoError(f"{name}[{index}] is a bit of a net not declared as a vector")
    return bits


# Register name as the RTL spells it, without the escape and the
# synthesis suffix ($_DFFE_PP_ and the like)
def cut_name(instance_name):
    name = instance_name[1:] if instance_name.startswith("\\") else instance_name
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name)


class Gate:
    def __init__(self, name, cell_type, model, inputs, outputs, line=None):
        self.name = name
        self.cell_type = cell_type
        self.model = model
        self.inputs = inputs
        self.outputs = outputs
        self.line = line
        self.open_pins = []


class Circuit:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.gates = {}
        self.cuts = {}
        self.cut_names = {}
        self.driver = {}
        self.loads = {}
        self.inputs = []
        self.outputs = set()
        self.functions = {}
        self.polarities = {}
        self.physical = []

        # Ports
        for name, direction in netlist.ports.items():
            if direction == "inout":
                raise EcoError(f"port {name} is inout, which the simulation cannot cut")
            if direction == "input":
                for bit in expand(netlist, [("net", name, None)]):
                    self.add_driver(bit, ("port", bit))
                    self.inputs.append(bit)
            else:
                self.outputs.update(expand(netlist, [("net", name, None)]))

        # Assigns as buffers
        for target, source, line in netlist.assigns:
            left = expand(netlist, target)
            right = expand(netlist, source)
            if len(left) != len(right):
                raise EcoError(f"assign at line {line} has {len(left)} bits on the left, {len(right)} on the right")
            for index, (net, value) in enumerate(zip(left, right)):
                name = f"assign_{line}_{index}"
                self.gates[name] = Gate(name, "assign", None, {"A": value}, {"Y": net}, line)
                self.add_driver(net, ("gate", name, "Y"))
                self.loads.setdefault(value, []).append((name, "A"))

        # Cells
        for instance in netlist.instances:
            self.add_instance(instance)

    def add_driver(self, net, where):
        if net.startswith("1'b"):
            raise EcoError(f"{where} drives a constant")
        if net in self.driver:
            raise EcoError(f"net {net} has two drivers: {self.driver[net]} and {where}")
        self.driver[net] = where

    def add_instance(self, instance):
        model = self.models.get(instance.cell_type)
        if model is None and not any(instance.connections.values()):
            self.physical.append(instance.name)
            return
        if model is None:
            raise EcoError(f"cell type {instance.cell_type} of {instance.name} (line {instance.line}) "
                           "has no Liberty model")
        if instance.name in self.gates:
            raise EcoError(f"instance {instance.name} is named twice")
        inputs = {}
        outputs = {}
        for pin, references in instance.connections.items():
            if pin in model.power_pins:
                continue
            bits = expand(self.netlist, references)
            if pin in model.pins:
                if len(bits) > 1:
                    raise EcoError(f"pin {pin} of {instance.name} takes {len(bits)} bits")
                pairs = [(pin, bit) for bit in bits]
                direction = model.pins[pin]
            elif pin in model.buses:
                pairs = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                direction = model.buses[pin]
            else:
                raise EcoError(f"{instance.cell_type} has no pin {pin} ({instance.name}, line {instance.line})")
            if direction not in ("input", "output"):
                raise EcoError(f"pin {pin} of {instance.cell_type} is {direction}")
            (outputs if direction == "output" else inputs).update(pairs)

        gate = Gate(instance.name, instance.cell_type, model, inputs, outputs, instance.line)
        self.gates[instance.name] = gate
        if model.kind == "comb":
            for pin in model.outputs():
                if pin not in model.functions:
                    raise EcoError(f"cell type {model.name} has no function on pin {pin}")
            gate.open_pins = [pin for pin in model.inputs() if pin not in inputs]
        else:
            self.cuts[instance.name] = gate
            self.cut_names.setdefault(cut_name(instance.name), []).append(instance.name)
            if model.kind == "seq" and model.name not in self.polarities:
                self.polarities[model.name] = state_polarities(model)
        for pin, net in outputs.items():
            self.add_driver(net, ("gate", instance.name, pin))
        for pin, net in inputs.items():
            self.loads.setdefault(net, []).append((instance.name, pin))

    def function(self, model, pin):
        key = (model.name, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(model.functions[pin], set(model.inputs()))
        return self.functions[key]

    def combinational_source(self, net):
        where = self.driver.get(net)
        if where and where[0] == "gate" and where[1] not in self.cuts:
            return where[1]
        return None

    def order(self):
        pending = {}
        users = {}
        ready = []
        for name, gate in self.gates.items():
            if name in self.cuts or not gate.outputs:
                continue

            # A spare with an open input is left out while nothing loads it
            if gate.open_pins:
                if any(self.loads.get(net) or net in self.outputs for net in gate.outputs.values()):
                    raise EcoError(f"{name} ({gate.cell_type}) leaves input {', '.join(gate.open_pins)} open")
                continue
            sources = {self.combinational_source(net) for net in gate.inputs.values()} - {None}
            pending[name] = len(sources)
            for source in sources:
                users.setdefault(source, []).append(name)
            if not sources:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            looped = sorted(name for name, count in pending.items() if count > 0)[:5]
            raise EcoError(f"combinational loop through {', '.join(looped)}")
        return order

    def levels(self, order):
        level = {}
        for name in order:
            gate = self.gates[name]
            depth = 1 + max([level.get(net, 0) for net in gate.inputs.values()], default=0)
            for net in gate.outputs.values():
                level[net] = depth
        return level

    def cut(self, name):
        found = self.cut_names.get(name, [])
        if len(found) != 1:
            raise EcoError(f"cut point {name}: {len(found)} cells carry this name")
        return found[0]


def fanout_cone(circuit, nets):
    cone = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in cone:
            continue
        cone.add(net)
        for name, _ in circuit.loads.get(net, []):
            if name not in circuit.cuts:
                pending.extend(circuit.gates[name].outputs.values())
    return cone


# Cells whose outputs reach no load, by type, as the spares on offer
def unused_cells(circuit):
    counts = {}
    for name, gate in circuit.gates.items():
        loaded = any(circuit.loads.get(net) or net in circuit.outputs for net in gate.outputs.values())
        if gate.model is None or loaded:
            continue
        counts[gate.cell_type] = counts.get(gate.cell_type, 0) + 1
    return dict(sorted(counts.items()))


def describe(circuit, net):
    where = circuit.driver.get(net)
    if where is None:
        return "undriven"
    if where[0] == "port":
        return "primary input"
    return f"{circuit.gates[where[1]].cell_type} {where[1]} pin {where[2]}"


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def pack(bits):
    bits = np.asarray(bits, dtype=np.uint64).reshape(-1, 64)
    weights = np.uint64(1) << np.arange(64, dtype=np.uint64)
    return (bits * weights).sum(axis=1, dtype=np.uint64)


def unpack(words):
    shifts = np.arange(64, dtype=np.uint64)
    return ((words[:, None] >> shifts) & np.uint64(1)).astype(np.int64).reshape(-1)


class Stimulus:
    def __init__(self, words, seed, bias=(), forced=None):
        self.words = words
        self.vectors = 64 * words
        self.seed = seed
        self.bias = list(bias)
        self.forced = forced or {}
        self.restart()

    def restart(self):
        self.rng = np.random.default_rng(self.seed)

    def random_word(self, name):
        for pattern, probability in self.bias:
            if re.search(pattern, name):
                return pack(self.rng.random(self.vectors) < probability)
        return self.rng.integers(0, np.iinfo(np.uint64).max, size=self.words, dtype=np.uint64, endpoint=True)


class Simulation:
    def __init__(self, circuit, stimulus, order):
        self.circuit = circuit
        self.stimulus = stimulus
        self.values = {}
        self.states = {}
        words = stimulus.words
        ones = np.full(words, ONES, dtype=np.uint64)
        zeros = np.zeros(words, dtype=np.uint64)
        values = self.values
        values["1'b0"] = zeros
        values["1'b1"] = ones

        # Free inputs and states
        for net in circuit.inputs:
            values[net] = stimulus.forced[net] if net in stimulus.forced else stimulus.random_word(net)
        for name in sorted(circuit.cuts):
            gate = circuit.cuts[name]
            plain = cut_name(name)
            state = stimulus.forced[plain] if plain in stimulus.forced else stimulus.random_word(plain)
            self.states[name] = state
            polarity = circuit.polarities.get(gate.cell_type, {})
            for pin, net in sorted(gate.outputs.items()):
                sense = polarity.get(pin)
                if sense is None:
                    values[net] = stimulus.random_word(f"{plain}/{pin}")
                else:
                    values[net] = state if sense else ~state

        # Logic
        for name in order:
            gate = circuit.gates[name]
            pins = {}
            for pin, net in gate.inputs.items():
                if net not in values:
                    raise EcoError(f"{name}: input net {net} has no driver")
                pins[pin] = values[net]
            if gate.model is None:
                values[gate.outputs["Y"]] = pins["A"]
                continue
            for pin, net in gate.outputs.items():
                values[net] = circuit.function(gate.model, pin)(pins, ones, zeros)

    def state(self, name):
        return unpack(self.states[self.circuit.cut(name)])

    def net(self, name):
        return unpack(self.values[name])


class Reader:
    def __init__(self, simulation):
        self.simulation = simulation

    def bit(self, name):
        return self.simulation.state(name)

    def word(self, name, high, low):
        return sum(self.simulation.state(f"{name}[{index}]") << (index - low) for index in range(low, high + 1))


# ----------------------------------------------------------------------------
# Hub and top models
# ----------------------------------------------------------------------------

def hub_model(reader):
    select = reader.word("u_mapper.word", 56, 54)
    gains = np.stack([reader.bit(f"cfg_gain_q[{index}]") for index in range(64)])
    vectors = np.arange(gains.shape[1])
    gain = sum(gains[8 * select + index, vectors] << index for index in range(8))
    model = {"gain": gain,
             "load": reader.bit("u_mapper.word_valid") & reader.bit("u_mapper.word_first")}
    for amplitude in range(AMPLITUDES):
        magnitude = np.minimum(127, ((2 * amplitude + 1) * gain) >> 3)
        model[f"m{amplitude}"] = magnitude
        model[f"n{amplitude}"] = (-magnitude) & 255
    return model


def constant_bits(amplitude):
    top = min(127, ((2 * amplitude + 1) * 255) >> 3)
    return [bit for bit in range(8) if not any((value >> bit) & 1 for value in range(top + 1))]


def hub_wanted(model):
    wanted = {f"g{bit}": (model["gain"] >> bit) & 1 for bit in range(8)}
    wanted["load"] = model["load"]
    for amplitude in range(AMPLITUDES):
        for bit in range(8):
            if bit not in constant_bits(amplitude):
                wanted[f"m{amplitude}[{bit}]"] = (model[f"m{amplitude}"] >> bit) & 1
            negative = (model[f"n{amplitude}"] >> bit) & 1
            if negative.any():
                wanted[f"n{amplitude}[{bit}]"] = negative
    return wanted


def top_model(reader):
    address = reader.word("u_regport.u_core_side.access_addr", 11, 0)
    vectors = np.arange(address.shape[0])
    enable = reader.bit("u_config.enable")
    step = [reader.word("u_config.step", 3 * index + 2, 3 * index) for index in range(8)]
    in_flight = [reader.word("u_config.in_flight", 7 * entry + 6, 7 * entry) for entry in range(64)]
    idle = np.ones_like(address)
    for count in in_flight:
        idle &= (count == 0)
    busy = [((enable & (step[entry // 8] == entry % 8)) | (in_flight[entry] != 0)).astype(np.int64)
            for entry in range(64)]
    step_bits = np.stack([value & 1 for value in step])
    schedule_bits = np.stack([reader.bit(f"u_config.schedule[{3 * index}]") for index in range(16)])
    rate_bits = np.stack([reader.bit(f"u_config.rate_table[{8 * index}]") for index in range(64)])

    # Bit 0 of each decode's read data, in the order the RTL assigns them
    terms = [
        (address == 0x001, enable),
        (address == 0x002, idle.astype(np.int64)),
        (address == 0x003, reader.bit("u_config.schedule_last[0]")),
        (address == 0x004, reader.bit("u_sequencer.frames_issued[0]")),
        (address == 0x005, reader.bit("u_sequencer.frames_out[0]")),
        (address == 0x008, busy[0]),
        (address == 0x009, busy[32]),
        ((address >> 3) == 0x002, step_bits[address & 7, vectors]),
        ((address >> 4) == 0x02, schedule_bits[address & 15, vectors]),
        ((address >> 6) == 0x04, rate_bits[address & 63, vectors]),
    ]
    read_bit = np.zeros_like(address)
    for hit, value in terms:
        read_bit = np.where(hit, value, read_bit)
    return {"hit_id": (address == 0).astype(np.int64), "read_data[0]": read_bit}


# Address bits are mostly 0 and frame counts mostly empty, so that every
# decode and the idle flag are hit often enough to tell nets apart.
TOP_BIAS = [(r"^u_regport\.u_core_side\.access_addr\[", 0.1),
            (r"^u_config\.in_flight\[", 0.002)]
CAPTURE_FLOP = "u_config.read_data_q[0]"


# ----------------------------------------------------------------------------
# Searches
# ----------------------------------------------------------------------------

def rank(circuit, levels, nets):
    def key(net):
        where = circuit.driver.get(net)
        cell = circuit.gates[where[1]].cell_type if where and where[0] == "gate" else ""
        return (levels.get(net, 0), cell.startswith(("BUF", "INV", "HB")), -len(circuit.loads.get(net, [])), net)

    return sorted(nets, key=key)


def best(circuit, levels, nets):
    if not nets:
        return None
    nets = rank(circuit, levels, nets)
    return {"net": nets[0], "driver": describe(circuit, nets[0]), "candidates": len(nets)}


def signature_index(values, mask=None):
    index = {}
    for net, value in values.items():
        if not net.startswith("1'b"):
            key = value if mask is None else value & mask
            index.setdefault(key.tobytes(), []).append(net)
    return index


def search_functions(circuit, levels, runs, wanted, required, loads=None, load_keys=(), excluded=frozenset()):
    """Nets of each wanted function, in both polarities.

    Every candidate of the first run must hold on the second run's vectors
    too. A function named in load_keys also gets the nets that equal it
    wherever load is 1.
    """
    first, second = runs
    index = signature_index(first.values)
    load_index = signature_index(first.values, loads[0]) if loads else None
    result = {}
    for key, bits in wanted[0].items():
        if not bits.any() or bits.all():
            raise EcoError(f"{key} is constant on every vector, so no net can be told by it")
        value = pack(bits)
        check = pack(wanted[1][key])
        entry = {}
        exact = set()
        for sense, target, confirm in (("true", value, check), ("complement", ~value, ~check)):
            nets = [net for net in index.get(target.tobytes(), [])
                    if net not in excluded and np.array_equal(second.values[net], confirm)]
            exact.update(nets)
            entry[sense] = best(circuit, levels, nets)
        if key in load_keys:
            for sense, target, confirm in (("true", value, check), ("complement", ~value, ~check)):
                nets = [net for net in load_index.get((target & loads[0]).tobytes(), [])
                        if net not in excluded and net not in exact
                        and np.array_equal(second.values[net] & loads[1], confirm & loads[1])]
                entry[f"{sense}_under_load"] = best(circuit, levels, nets)
        if key in required and not any(entry.values()):
            raise EcoError(f"no net carries {key} or its complement")
        result[key] = entry
    return result


def hold_analysis(circuit, runs, flop, next_values, loads):
    """The flop's D cell, and the input net that carries its next value.

    An input net qualifies when, replaced by a free variable x on every pin
    it reaches, it leaves the D cell computing load ? x : Q (or load ? ~x :
    Q) on both runs. The net must then carry the next value itself.
    """
    gate = circuit.gates[flop]
    d_net = gate.inputs.get("D")
    if d_net is None:
        raise EcoError(f"{flop} has no D pin connected")
    for run, next_value, load in zip(runs, next_values, loads):
        expected = np.where(unpack(load).astype(bool), next_value, unpack(run.states[flop]))
        if not np.array_equal(run.net(d_net), expected):
            raise EcoError(f"D of {flop} is not load ? next : Q as the RTL gives it")
    polarity = circuit.polarities.get(gate.cell_type, {})
    q_nets = {polarity[pin]: net for pin, net in gate.outputs.items() if polarity.get(pin) is not None}
    entry = {"flop": flop, "cell_type": gate.cell_type, "d_net": d_net, "d_driver": describe(circuit, d_net),
             "q_net": q_nets.get(True), "qn_net": q_nets.get(False), "next_pins": []}
    if q_nets.get(False) is None:
        raise EcoError(f"{flop} has no QN net")

    cell_name = circuit.combinational_source(d_net)
    if cell_name is None:
        return entry
    cell = circuit.gates[cell_name]
    entry["d_cell"] = cell_name
    entry["d_cell_type"] = cell.cell_type
    if cell.model is None:
        return entry
    function = circuit.function(cell.model, circuit.driver[d_net][2])
    pins_of = {}
    for pin, net in sorted(cell.inputs.items()):
        pins_of.setdefault(net, []).append(pin)
    qualified = []
    for net, pins in sorted(pins_of.items()):
        senses = set()
        for run, load in zip(runs, loads):
            words = run.stimulus.words
            free = np.random.default_rng(7).integers(0, np.iinfo(np.uint64).max, size=words,
                                                     dtype=np.uint64, endpoint=True)
            state = run.states[flop]
            values = {pin: run.values[source] for pin, source in cell.inputs.items()}
            values.update({pin: free for pin in pins})
            output = function(values, np.full(words, ONES, dtype=np.uint64), np.zeros(words, dtype=np.uint64))
            if np.array_equal(output, (load & free) | (~load & state)):
                senses.add(True)
            elif np.array_equal(output, (load & ~free) | (~load & state)):
                senses.add(False)
            else:
                senses.add(None)
        if len(senses) == 1 and None not in senses:
            qualified.append((pins, net, senses.pop()))
    if len(qualified) > 1:
        nets = ", ".join(net for _, net, _ in qualified)
        raise EcoError(f"{flop}: nets {nets} of {cell_name} each pass for the next value")
    if qualified:
        pins, net, true = qualified[0]
        for run, next_value in zip(runs, next_values):
            if not np.array_equal(run.net(net), next_value if true else 1 - next_value):
                raise EcoError(f"{flop}: pins {', '.join(pins)} of {cell_name} qualify, "
                               "but their net does not carry the next value")
        entry.update({"next_pins": pins, "next_net": net, "next_sense": "true" if true else "complement"})
    return entry


def hub_search(circuit, levels, runs):
    models = [hub_model(Reader(run)) for run in runs]
    loads = [pack(model["load"]) for model in models]

    # Table flops and their D cells
    table = {}
    for entry in range(2 * AMPLITUDES):
        amplitude = entry % AMPLITUDES
        name = f"n{amplitude}" if entry >= AMPLITUDES else f"m{amplitude}"
        for bit in range(8):
            flop = circuit.cut(f"u_mapper.level_table[{entry}][{bit}]")
            next_values = [(model[name] >> bit) & 1 for model in models]
            item = hold_analysis(circuit, runs, flop, next_values, loads)
            item["constant"] = not next_values[0].any()
            table[f"{entry}:{bit}"] = item

    # A D cell whose next-value pin is moved changes its output, so nothing
    # at or behind that output may feed the patch.
    moved = [item["d_net"] for item in table.values() if item["next_pins"]]
    excluded = fanout_cone(circuit, moved)

    # Each level bit matters only while load is 1, so nets that hold the bit
    # just then (load & m, or the D net of an unmoved D cell) also qualify.
    wanted = [hub_wanted(model) for model in models]
    level_bits = {key for key in wanted[0] if key.startswith(("m", "n"))}
    functions = search_functions(circuit, levels, runs, wanted, {"load", "g0", "g1", "g2"} | level_bits,
                                 loads, level_bits, excluded)
    return {"level": "hub", "functions": functions, "table": table, "excluded": len(excluded)}


def top_search(circuit, levels, runs):
    models = [top_model(Reader(run)) for run in runs]
    flop = circuit.cut(CAPTURE_FLOP)
    gate = circuit.gates[flop]
    d_net = gate.inputs.get("D")
    if d_net is None:
        raise EcoError(f"capture flop {flop} has no D net")
    for run, model in zip(runs, models):
        if not np.array_equal(run.net(d_net), model["read_data[0]"]):
            raise EcoError(f"D of {flop} is not read_data[0] as the RTL gives it")
        identity = model["hit_id"].astype(bool)
        if not identity.any():
            raise EcoError("no vector reads the identity register")
        if run.net(d_net)[identity].any():
            raise EcoError("read_data[0] is already 1 on an identity read")
    wanted = [{"hit_id": model["hit_id"], "read_data[0]": model["read_data[0]"]} for model in models]
    functions = search_functions(circuit, levels, runs, wanted, {"hit_id", "read_data[0]"})
    capture = {"flop": flop, "cell_type": gate.cell_type, "d_net": d_net, "d_driver": describe(circuit, d_net)}
    return {"level": "top", "functions": functions, "capture": capture}


LEVELS = {"hub": (hub_search, ()), "top": (top_search, TOP_BIAS)}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def load_circuit(netlist_path, extra_libs, corner="TT", extra_types=()):
    netlist = read_netlist(netlist_path)
    connected = {instance.cell_type for instance in netlist.instances if any(instance.connections.values())}
    types = {instance.cell_type for instance in netlist.instances} | set(extra_types)
    suffixes = {match.group(1) for name in types for match in [re.search(r"_ASAP7_75t_([A-Z]+)$", name)] if match}
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise EcoError("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    for path in extra_libs:
        if not os.path.exists(path):
            raise EcoError(f"Liberty file {path} does not exist")
    models = read_liberty(kit_liberty(flow_home, corner, suffixes) + list(extra_libs), types)
    missing = sorted((connected | set(extra_types)) - set(models))
    if missing:
        raise EcoError(f"cell types without a Liberty model: {', '.join(missing)}")
    return Circuit(netlist, models)


def report_lines(result):
    lines = [f"{'function':<14} {'sense':<20} {'net':<14} driver"]
    for key, entry in result["functions"].items():
        for sense, found in entry.items():
            if found:
                lines.append(f"{key:<14} {sense:<20} {found['net']:<14} {found['driver']}")
    for place, item in result.get("table", {}).items():
        entry, bit = place.split(":")
        name = f"level_table[{entry}][{bit}]"
        if not lines[-1].startswith("level_table"):
            lines += ["", f"{'table flop':<18} {'D cell':<22} {'pins':<8} next value"]
        if item["next_pins"]:
            sense = "" if item["next_sense"] == "true" else " (complement)"
            pins = ",".join(item["next_pins"])
            lines.append(f"{name:<18} {item['d_cell_type']:<22} {pins:<8} {item['next_net']}{sense}")
        else:
            text = "constant 0" if item["constant"] else "no separate net"
            lines.append(f"{name:<18} {item.get('d_cell_type', '-'):<22} {'-':<8} {text}")
    if "capture" in result:
        capture = result["capture"]
        lines += ["", f"capture flop {capture['flop']}, D {capture['d_net']} ({capture['d_driver']})"]
    return lines


def parse_arguments():
    parser = argparse.ArgumentParser(description="Find the nets of the rounding patch by function.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty file of a macro the kit does not hold, such as a partition's view")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--words", type=int, default=64, help="64-bit words of vectors in a run")
    parser.add_argument("--seed", type=int, default=20240)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    started = time.time()
    try:
        circuit = load_circuit(arguments.netlist, arguments.lib, arguments.corner)
        search, bias = LEVELS[arguments.level]
        order = circuit.order()
        runs = [Simulation(circuit, Stimulus(arguments.words, arguments.seed + offset, bias), order)
                for offset in (0, 1)]
        result = search(circuit, circuit.levels(order), runs)
    except EcoError as error:
        print(f"eco_nets: {error}", file=sys.stderr)
        return 1

    result.update({"netlist": os.path.abspath(arguments.netlist),
                   "libs": [os.path.abspath(path) for path in arguments.lib], "corner": arguments.corner,
                   "cells": len(circuit.gates), "physical_cells": len(circuit.physical),
                   "unused_cells": unused_cells(circuit),
                   "vectors": runs[0].stimulus.vectors, "seeds": [arguments.seed, arguments.seed + 1],
                   "seconds": round(time.time() - started, 1)})
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    for line in report_lines(result):
        print(line)
    print(f"eco_nets: {arguments.level} {arguments.netlist}: {len(circuit.gates)} cells, "
          f"{len(result['functions'])} functions found, {result['seconds']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
