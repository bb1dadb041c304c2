#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rounding_patch.py : spare-cell gate list of rounded levels, proved
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys
import time

import numpy as np

# No bytecode is written, to keep scripts/ free of a cache folder that git
# would list.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_nets as eco  # noqa: E402

# Masters of the spares that each level's patch takes: the hub's field over
# the level table holds stronger cells than the even groups, whose weakest
# sizes were too slow on the table's path in the first trial.
LEVEL_SPARES = {
    "hub": {
        "INV": "INVx3_ASAP7_75t_L",
        "NAND2": "NAND2x1_ASAP7_75t_L",
        "NOR2": "NOR2x1_ASAP7_75t_L",
        "XOR2": "XOR2x2_ASAP7_75t_L",
        "XNOR2": "XNOR2x2_ASAP7_75t_L",
        "AOI22": "AOI22x1_ASAP7_75t_L",
        "OAI22": "OAI22x1_ASAP7_75t_L",
        "BUF": "BUFx4_ASAP7_75t_L",
    },
    "top": {
        "INV": "INVx2_ASAP7_75t_L",
        "NAND2": "NAND2xp5_ASAP7_75t_L",
        "NOR2": "NOR2xp33_ASAP7_75t_L",
        "XOR2": "XOR2xp5_ASAP7_75t_L",
        "XNOR2": "XNOR2xp5_ASAP7_75t_L",
        "AOI22": "AOI22xp5_ASAP7_75t_L",
        "OAI22": "OAI22xp5_ASAP7_75t_L",
        "BUF": "BUFx2_ASAP7_75t_L",
    },
}
SPARES = dict(LEVEL_SPARES["hub"])
SPARE_TYPES = ({master for spares in LEVEL_SPARES.values() for master in spares.values()}
               | {"INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L", "HAxp5_ASAP7_75t_L"})

# A patch net drives at most this many loads. A gate with more is cloned,
# and its loads are shared among the copies.
FANOUT_LIMIT = 4

# Nets of the gain and the load, which arrive long before m. Only these are
# isolated behind inverters when the patch loads them heavily.
EARLY_NETS = set()

# Nets of m, -m and the table's own outputs. Past m, every base load of m
# is logic that the patch replaces, so the patch loads m directly, except
# where an adder's output drives it: those outputs are weak, and the patch
# takes them through a buffer.
TABLE_NETS = set()

# Amplitudes whose magnitude can reach the clamp of 127
CLAMPED = (2, 3)
SYMMETRIC = {"INV", "NAND2", "NOR2", "XOR2", "XNOR2"}

# Cells of each type in one logic group of the spare field over the level
# table. Between forms of equal size the builder takes the type whose share
# of this supply is least used, so that no type runs out long before the
# others.
GROUP_SUPPLY = {"INV": 3, "NAND2": 3, "NOR2": 3, "XOR2": 2, "XNOR2": 2, "AOI22": 1, "OAI22": 1}
AMPLITUDES = eco.AMPLITUDES
IMPOSSIBLE = (1000, 1000)


# ----------------------------------------------------------------------------
# Level rules
# ----------------------------------------------------------------------------

def truncated(amplitude, gain):
    return np.minimum(127, ((2 * amplitude + 1) * gain) >> 3)


def rounded(amplitude, gain):
    return np.minimum(127, ((2 * amplitude + 1) * gain + 4) >> 3)


def live_bits(amplitude, rule):
    values = {int(value) for value in rule(amplitude, np.arange(256))}
    return [bit for bit in range(8) if any((value >> bit) & 1 for value in values)]


# ----------------------------------------------------------------------------
# Gate forms
# ----------------------------------------------------------------------------

# Inputs are (signal, polarity) literals, and sense False asks for the
# complement of the function.
def xor_forms(first, second, sense):
    forms = []
    for first_true in (True, False):
        for second_true in (True, False):
            flipped = first_true != second_true
            cell = "XOR2" if sense != flipped else "XNOR2"
            forms.append((cell, {"A": (first, first_true), "B": (second, second_true)}))
    return forms


def and_forms(first, second, sense):
    if sense:
        return [("NOR2", {"A": (first, False), "B": (second, False)})]
    return [("NAND2", {"A": (first, True), "B": (second, True)})]


def or_forms(first, second, sense):
    if sense:
        return [("NAND2", {"A": (first, False), "B": (second, False)})]
    return [("NOR2", {"A": (first, True), "B": (second, True)})]


def mux_forms(select, one, zero, sense):
    """select ? one : zero, with one and zero given as literals."""
    one_input = (one[0], one[1] != sense)
    zero_input = (zero[0], zero[1] != sense)
    return [
        ("AOI22", {"A1": (select, True), "A2": one_input, "B1": (select, False), "B2": zero_input}),
        ("OAI22", {"A1": (select, True), "A2": zero_input, "B1": (select, False), "B2": one_input}),
    ]


# Prefix ANDs split at a power of two, so that every prefix of seven bits
# is three gates deep and shares its lower half.
def split(low, high):
    power = 1
    while power * 2 < high - low + 1:
        power *= 2
    return low + power - 1


# ----------------------------------------------------------------------------
# Builder
# ----------------------------------------------------------------------------

# Costs are (gates, levels). The patch lands on the table's deepest path, so
# fewer levels count before fewer gates.
def by_depth(cost):
    return (cost[1], cost[0])


class Builder:
    """Spare gates for keyed signals, each wanted in either polarity.

    A signal is taken from an existing net where one exists, else built
    from the form that needs the fewest gates, then the fewest levels. An
    inverter is the fallback for a polarity that no form gives.
    """

    def __init__(self, known, base_live):
        self.known = known
        self.base_live = base_live
        self.built = {}
        self.shapes = {}
        self.gates = []

    def alias(self, key):
        kind = key[0]
        if kind == "r" and key[1] == 0:
            return ("g", 2)
        if kind == "held" and key[1] in (0, 1):
            return ("r", key[1])
        if kind == "and" and key[2] == key[3]:
            return ("m", key[1], key[2])
        if kind == "carry" and key[2] == 0:
            return ("held", key[1])
        if kind == "pos" and key[2] not in self.base_live[key[1]]:
            return ("carry", key[1], key[2])
        if kind == "neg" and key[2] == 0:
            return ("pos", key[1], 0)
        if kind == "neg" and key[2] not in self.base_live[key[1]]:
            return ("spread", key[1], key[2])
        if kind == "spread" and key[2] == 0:
            return ("held", key[1])
        if kind == "or" and key[2] == key[3]:
            return ("m", key[1], key[2])
        return key

    def resolve(self, key):
        while self.alias(key) != key:
            key = self.alias(key)
        return key

    def forms(self, key, sense):
        kind = key[0]
        if kind == "r1_term":
            if sense:
                return [("NOR2", {"A": (("g", 1), False), "B": (("g", 0), True)})]
            return [("NAND2", {"A": (("g", 1), True), "B": (("g", 0), False)})]
        if kind == "r3_term":
            return or_forms(("g", 1), ("g", 0), sense)
        if kind == "r":
            partner = {1: ("r1_term",), 2: ("g", 0), 3: ("r3_term",)}[key[1]]
            return xor_forms(("g", 2), partner, sense)
        if kind == "and":
            _, amplitude, low, high = key
            middle = split(low, high)
            return and_forms(("and", amplitude, low, middle), ("and", amplitude, middle + 1, high), sense)
        if kind == "held":
            rounding = ("r", key[1])
            saturated = ("saturates", key[1])
            if sense:
                return [("NOR2", {"A": (rounding, False), "B": (saturated, True)})]
            return [("NAND2", {"A": (rounding, True), "B": (saturated, False)})]
        # r' joins the prefix at its lowest bit, which settles first, so
        # that the high bits of m see the shallowest part of the tree.
        # m of a clamped amplitude (2 and 3) settles with the product's top
        # bit, all bits at once, so its trees are balanced, r' as their last
        # leaf.
        if kind == "carry":
            _, amplitude, bit = key
            if amplitude in CLAMPED:
                return self.forms(("and_leaves", amplitude, bit - 1, 0, bit), sense)
            return self.forms(("and_held", amplitude, bit - 1), sense)
        if kind in ("and_leaves", "or_leaves"):
            _, amplitude, top, low, high = key
            middle = split(low, high)
            combine = and_forms if kind == "and_leaves" else or_forms
            return combine(self.leaf(kind, amplitude, top, low, middle),
                           self.leaf(kind, amplitude, top, middle + 1, high), sense)
        if kind == "and_held":
            _, amplitude, high = key
            if high == 0:
                return and_forms(("held", amplitude), ("m", amplitude, 0), sense)
            middle = split(0, high)
            return and_forms(("and_held", amplitude, middle), ("and", amplitude, middle + 1, high), sense)
        if kind == "or_held":
            _, amplitude, high = key
            if high == 0:
                return or_forms(("held", amplitude), ("m", amplitude, 0), sense)
            middle = split(0, high)
            return or_forms(("or_held", amplitude, middle), ("or", amplitude, middle + 1, high), sense)
        if kind == "pos":
            _, amplitude, bit = key
            return xor_forms(("m", amplitude, bit), ("carry", amplitude, bit), sense)
        # -(m + r') is m XOR (r' | any lower bit of m): the base's own
        # negation with r' folded into its borrow. The borrow is an OR tree
        # formed from m, shallower than the base's ripple.
        if kind == "neg":
            _, amplitude, bit = key
            return xor_forms(("m", amplitude, bit), ("spread", amplitude, bit), sense)
        if kind == "spread":
            _, amplitude, bit = key
            top = min(bit - 1, max(self.base_live[amplitude]))
            if amplitude in CLAMPED:
                return self.forms(("or_leaves", amplitude, top, 0, top + 1), sense)
            return self.forms(("or_held", amplitude, top), sense)
        if kind == "or":
            _, amplitude, low, high = key
            middle = split(low, high)
            return or_forms(("or", amplitude, low, middle), ("or", amplitude, middle + 1, high), sense)
        if kind == "select":
            _, entry, bit = key
            level = ("neg" if entry >= AMPLITUDES else "pos", entry % AMPLITUDES, bit)
            return mux_forms(("load",), (level, True), (("q", entry, bit), True), sense)
        # m reaches 127 exactly when the gain does: g >= 204 at amplitude 2
        # and g >= 146 at amplitude 3. Formed from the gain, the holding of
        # the rounding bit is off the path from m.
        if kind == "saturates":
            if key[1] == 2:
                return and_forms(("g76",), ("g5_to_2",), sense)
            return and_forms(("g", 7), ("g6_to_1",), sense)
        if kind == "g76":
            return and_forms(("g", 7), ("g", 6), sense)
        if kind == "g5_to_2":
            return or_forms(("g54",), ("g32",), sense)
        if kind == "g54":
            return or_forms(("g", 5), ("g", 4), sense)
        if kind == "g32":
            return and_forms(("g", 3), ("g", 2), sense)
        if kind == "g6_to_1":
            return or_forms(("g65",), ("g4_to_1",), sense)
        if kind == "g65":
            return or_forms(("g", 6), ("g", 5), sense)
        if kind == "g4_to_1":
            return and_forms(("g", 4), ("g3_to_1",), sense)
        if kind == "g3_to_1":
            return or_forms(("g", 3), ("g21",), sense)
        if kind == "g21":
            return or_forms(("g", 2), ("g", 1), sense)
        if kind == "read_or_id":
            return or_forms(("read",), ("hit",), sense)
        return []

    # Leaves low to high of a tree over m[0..top] and then r'
    @staticmethod
    def leaf(kind, amplitude, top, low, high):
        if low == high:
            return ("held", amplitude) if low == top + 1 else ("m", amplitude, low)
        return (kind, amplitude, top, low, high)

    def share(self, cell):
        used = sum(1 for gate in self.gates if gate["type"] == SPARES[cell])
        return (used + 1) / GROUP_SUPPLY[cell]

    def available(self, key, sense):
        key = self.resolve(key)
        return self.built.get((key, sense)) or self.known.get(key, {}).get(sense)

    def cost(self, key, sense, inverter=True, depth=0):
        key = self.resolve(key)
        if self.available(key, sense):
            return (0, 0)
        if depth > 40:
            return IMPOSSIBLE
        result = IMPOSSIBLE
        for _, pins in self.forms(key, sense):
            parts = [self.cost(source, want, True, depth + 1) for source, want in pins.values()]
            result = min(result, (1 + sum(part[0] for part in parts), 1 + max(part[1] for part in parts)),
                         key=by_depth)
        if inverter:
            other = self.cost(key, not sense, False, depth + 1)
            result = min(result, (other[0] + 1, other[1] + 1), key=by_depth)
        return result

    def need(self, key, sense):
        key = self.resolve(key)
        net = self.available(key, sense)
        if net:
            return net
        choices = []
        for cell, pins in self.forms(key, sense):
            parts = [self.cost(source, want) for source, want in pins.values()]
            total = (1 + sum(part[0] for part in parts), 1 + max(part[1] for part in parts))
            choices.append((total, self.share(cell), cell, pins))
        other = self.cost(key, not sense, False)
        choices.append(((other[0] + 1, other[1] + 1), self.share("INV"), "INV", {"A": (key, not sense)}))
        total, _, cell, pins = min(choices, key=lambda choice: (by_depth(choice[0]), choice[1]))
        if total >= IMPOSSIBLE:
            raise eco.EcoError(f"no spare-cell form gives {signal_name(key, sense)}")
        inputs = {pin: self.need(source, want) for pin, (source, want) in pins.items()}

        # Signals that differ only by name (bits 7:5 of level 4) share a gate
        values = tuple(sorted(inputs.values())) if cell in SYMMETRIC else tuple(sorted(inputs.items()))
        shape = (cell, values)
        if shape in self.shapes:
            net = self.shapes[shape]
        else:
            net = signal_name(key, sense)
            self.gates.append({"name": f"eco_{net}", "type": SPARES[cell], "inputs": inputs,
                               "output": {"Y": net}, "signal": signal_text(key, sense)})
            self.shapes[shape] = net
        self.built[(key, sense)] = net
        return net


def signal_name(key, sense):
    kind = key[0]
    names = {
        "g": lambda: f"g{key[1]}",
        "load": lambda: "load",
        "m": lambda: f"a{key[1]}_base{key[2]}",
        "n": lambda: f"a{key[1]}_minus_base{key[2]}",
        "q": lambda: f"e{key[1]}_q{key[2]}",
        "r1_term": lambda: "r1_term",
        "r3_term": lambda: "r3_term",
        "r": lambda: f"r{key[1]}",
        "held": lambda: f"r{key[1]}_held",
        "and": lambda: f"a{key[1]}_and{key[2]}to{key[3]}",
        "carry": lambda: f"a{key[1]}_carry{key[2]}",
        "pos": lambda: f"a{key[1]}_p{key[2]}",
        "neg": lambda: f"a{key[1]}_m{key[2]}",
        "select": lambda: f"e{key[1]}_d{key[2]}",
        "spread": lambda: f"a{key[1]}_borrow{key[2]}",
        "and_held": lambda: f"a{key[1]}_held_and0to{key[2]}",
        "and_leaves": lambda: f"a{key[1]}_and{key[3]}to{key[4]}of{key[2]}",
        "or_leaves": lambda: f"a{key[1]}_or{key[3]}to{key[4]}of{key[2]}",
        "or_held": lambda: f"a{key[1]}_held_or0to{key[2]}",
        "or": lambda: f"a{key[1]}_or{key[2]}to{key[3]}",
        "read": lambda: "read0",
        "hit": lambda: "hit_id",
        "read_or_id": lambda: "read0_id",
        "saturates": lambda: f"a{key[1]}_saturates",
        "g76": lambda: "g7_and_6",
        "g5_to_2": lambda: "g5_to_2",
        "g54": lambda: "g5_or_4",
        "g32": lambda: "g3_and_2",
        "g6_to_1": lambda: "g6_to_1",
        "g65": lambda: "g6_or_5",
        "g4_to_1": lambda: "g4_to_1",
        "g3_to_1": lambda: "g3_to_1",
        "g21": lambda: "g2_or_1",
    }
    return "round_" + names[kind]() + ("" if sense else "_b")


def signal_text(key, sense):
    kind = key[0]
    text = {
        "g": lambda: f"g{key[1]}",
        "load": lambda: "load",
        "m": lambda: f"m{key[1]}[{key[2]}]",
        "n": lambda: f"-m{key[1]}[{key[2]}]",
        "q": lambda: f"Q of level_table[{key[1]}][{key[2]}]",
        "r1_term": lambda: "g1 & ~g0",
        "r3_term": lambda: "g1 | g0",
        "r": lambda: f"r{key[1]}",
        "held": lambda: f"r'{key[1]}",
        "and": lambda: f"&m{key[1]}[{key[3]}:{key[2]}]",
        "carry": lambda: f"r'{key[1]} & &m{key[1]}[{key[2] - 1}:0]",
        "pos": lambda: f"level {key[1]} bit {key[2]}",
        "neg": lambda: f"level {key[1] + AMPLITUDES} bit {key[2]}",
        "select": lambda: f"D of level_table[{key[1]}][{key[2]}]",
        "spread": lambda: f"r'{key[1]} | |m{key[1]}[{key[2] - 1}:0]",
        "and_held": lambda: f"r'{key[1]} & &m{key[1]}[{key[2]}:0]",
        "and_leaves": lambda: f"leaves {key[3]} to {key[4]} of &{{m{key[1]}[{key[2]}:0], r'}}",
        "or_leaves": lambda: f"leaves {key[3]} to {key[4]} of |{{m{key[1]}[{key[2]}:0], r'}}",
        "or_held": lambda: f"r'{key[1]} | |m{key[1]}[{key[2]}:0]",
        "or": lambda: f"|m{key[1]}[{key[3]}:{key[2]}]",
        "read": lambda: "read_data[0]",
        "hit": lambda: "hit_id",
        "read_or_id": lambda: "read_data[0] | hit_id",
        "saturates": lambda: "g >= 204" if key[1] == 2 else "g >= 146",
        "g76": lambda: "g7 & g6",
        "g5_to_2": lambda: "g5 | g4 | g3 & g2",
        "g54": lambda: "g5 | g4",
        "g32": lambda: "g3 & g2",
        "g6_to_1": lambda: "g6 | g5 | g4 & (g3 | g2 | g1)",
        "g65": lambda: "g6 | g5",
        "g4_to_1": lambda: "g4 & (g3 | g2 | g1)",
        "g3_to_1": lambda: "g3 | g2 | g1",
        "g21": lambda: "g2 | g1",
    }[kind]()
    return text if sense else f"~({text})"


# ----------------------------------------------------------------------------
# Patch design
# ----------------------------------------------------------------------------

def chosen(entry, sense):
    """The net of a found function, exact if one is, else one under load."""
    if entry is None:
        return None
    for name, holds in ((sense, "always"), (f"{sense}_under_load", "while load is 1")):
        if entry.get(name):
            return entry[name]["net"], holds, entry[name]["driver"]
    return None


def known_nets(functions, names):
    known = {}
    sources = {}
    for key, name in names.items():
        known[key] = {}
        for sense, label in ((True, "true"), (False, "complement")):
            found = chosen(functions.get(name), label)
            known[key][sense] = found[0] if found else None
            if found:
                source = sources.setdefault(found[0], {"functions": {}, "driver": found[2]})
                source["functions"][name if sense else f"~{name}"] = found[1]
    return known, sources


def design_hub(found):
    functions = found["functions"]
    names = {("g", bit): f"g{bit}" for bit in range(8)}
    names[("load",)] = "load"
    for key in functions:
        if key.startswith(("m", "n")):
            amplitude, bit = int(key[1]), int(key[3])
            names[(key[0], amplitude, bit)] = key
    known, sources = known_nets(functions, names)
    EARLY_NETS.update(net for key in known if key[0] in ("g", "load") for net in known[key].values() if net)
    TABLE_NETS.update(net for key in known if key[0] in ("m", "n", "q") for net in known[key].values() if net)
    TABLE_NETS.difference_update(net for net, source in sources.items()
                                 if source["driver"].startswith(("FA", "HA")))
    for place, item in found["table"].items():
        entry, bit = (int(part) for part in place.split(":"))
        known[("q", entry, bit)] = {True: item["q_net"], False: item["qn_net"]}
        sources[item["qn_net"]] = {"functions": {f"QN of level_table[{entry}][{bit}]": "always"},
                                   "driver": f"{item['cell_type']} {item['flop']} pin QN"}

    base_live = {amplitude: live_bits(amplitude, truncated) for amplitude in range(AMPLITUDES)}
    builder = Builder(known, base_live)
    moves = []
    untouched = []
    # High bits first: their trees are the deepest and choose the polarity of
    # each shared node, which the XOR of a lower bit then takes as it is.
    order = sorted(found["table"].items(), key=lambda pair: (-int(pair[0].split(":")[1]), int(pair[0].split(":")[0])))
    for place, item in order:
        entry, bit = (int(part) for part in place.split(":"))
        amplitude = entry % AMPLITUDES
        flop_name = f"level_table[{entry}][{bit}]"
        if entry < AMPLITUDES and bit not in live_bits(amplitude, rounded):
            untouched.append(flop_name)
            continue
        level = ("neg" if entry >= AMPLITUDES else "pos", amplitude, bit)
        if item["next_pins"]:
            net = builder.need(level, item["next_sense"] == "true")
            for pin in item["next_pins"]:
                moves.append({"instance": item["d_cell"], "cell_type": item["d_cell_type"], "pin": pin,
                              "from": item["next_net"], "to": net, "for": flop_name})
        else:
            net = builder.need(("select", entry, bit), True)
            moves.append({"instance": item["flop"], "cell_type": item["cell_type"], "pin": "D",
                          "from": item["d_net"], "to": net, "for": flop_name})
    return builder.gates, moves, untouched, sources


def design_top(found):
    known, sources = known_nets(found["functions"], {("read",): "read_data[0]", ("hit",): "hit_id"})
    builder = Builder(known, {})
    net = builder.need(("read_or_id",), True)
    capture = found["capture"]
    moves = [{"instance": capture["flop"], "cell_type": capture["cell_type"], "pin": "D",
              "from": capture["d_net"], "to": net, "for": "read_data_q[0]"}]
    return builder.gates, moves, [], sources


# Base cells that the patch leaves with no load, and those behind them, are
# dead. Their inputs on the table's nets load m for nothing, so each moves to
# a spare tie cell (the ECO takes the one nearest the pin).
def tie_dead_loads(circuit, patch):
    patched = apply_patch(circuit, patch)
    ties = sorted(net for net, where in circuit.driver.items()
                  if where[0] == "gate" and circuit.gates[where[1]].cell_type.startswith("TIELO")
                  and net.startswith("spare_"))
    if not ties:
        raise eco.EcoError("no spare tie cell in the netlist")
    dead = set()
    while True:
        found = False
        for name, gate in patched.gates.items():
            if name in dead or name not in circuit.gates or name in circuit.cuts or not gate.outputs:
                continue
            if all(net not in patched.outputs and not [user for user in patched.loads.get(net, []) if user[0] not in dead]
                   for net in gate.outputs.values()):
                dead.add(name)
                found = True
        if not found:
            break
    for net in sorted(TABLE_NETS):
        for name, pin in patched.loads.get(net, []):
            if name in dead:
                patch["moves"].append({"instance": name, "cell_type": circuit.gates[name].cell_type, "pin": pin,
                                       "from": net, "to": ties[0], "for": "dead load", "nearest_tie": True})
    return dead


def used_sources(gates, sources):
    inputs = {net for gate in gates for net in gate["inputs"].values()}
    return {net: sources[net] for net in sorted(inputs) if net in sources}


# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------

def apply_patch(circuit, patch):
    patched = object.__new__(eco.Circuit)
    patched.__dict__.update(circuit.__dict__)
    patched.gates = dict(circuit.gates)
    patched.cuts = dict(circuit.cuts)
    patched.driver = dict(circuit.driver)
    patched.loads = {net: list(users) for net, users in circuit.loads.items()}

    # New gates
    outputs = set()
    for gate in patch["gates"]:
        if gate["type"] not in SPARE_TYPES:
            raise eco.EcoError(f"{gate['name']}: {gate['type']} is no spare type")
        if gate["name"] in patched.gates:
            raise eco.EcoError(f"{gate['name']} is already an instance")
        for net in gate["output"].values():
            if net in patched.driver or net in outputs:
                raise eco.EcoError(f"{gate['name']}: output net {net} already exists")
            outputs.add(net)
    for gate in patch["gates"]:
        model = circuit.models[gate["type"]]
        if set(gate["inputs"]) != set(model.inputs()) or not set(gate["output"]) <= set(model.outputs()):
            raise eco.EcoError(f"{gate['name']}: pins do not match {gate['type']}")
        for net in gate["inputs"].values():
            if net not in patched.driver and net not in outputs:
                raise eco.EcoError(f"{gate['name']}: input net {net} does not exist")
        patched.gates[gate["name"]] = eco.Gate(gate["name"], gate["type"], model, dict(gate["inputs"]),
                                               dict(gate["output"]))
        for pin, net in gate["output"].items():
            patched.driver[net] = ("gate", gate["name"], pin)
        for pin, net in gate["inputs"].items():
            patched.loads.setdefault(net, []).append((gate["name"], pin))

    # Moved pins
    for move in patch["moves"]:
        name = move["instance"]
        if name not in circuit.gates:
            raise eco.EcoError(f"move: no instance {name}")
        original = patched.gates[name]
        if original.inputs.get(move["pin"]) != move["from"]:
            raise eco.EcoError(f"move: pin {move['pin']} of {name} is on {original.inputs.get(move['pin'])}, "
                               f"not {move['from']}")
        if move["to"] not in patched.driver:
            raise eco.EcoError(f"move: net {move['to']} has no driver")
        moved = eco.Gate(original.name, original.cell_type, original.model, dict(original.inputs),
                         original.outputs, original.line)
        moved.open_pins = original.open_pins
        moved.inputs[move["pin"]] = move["to"]
        patched.gates[name] = moved
        if name in patched.cuts:
            patched.cuts[name] = moved
        patched.loads[move["from"]] = [user for user in patched.loads[move["from"]] if user != (name, move["pin"])]
        patched.loads.setdefault(move["to"], []).append((name, move["pin"]))
    return patched


# Cells whose outputs reach nothing once the pins have moved
def unloaded_cells(circuit, patched, patch):
    freed = []
    for move in patch["moves"]:
        source = circuit.combinational_source(move["from"])
        if source is None or source in freed:
            continue
        if all(not patched.loads.get(net) for net in circuit.gates[source].outputs.values()):
            freed.append(source)
    return freed


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

class Proof:
    def __init__(self, circuit, patched, patch):
        self.circuit = circuit
        self.patched = patched
        self.order = circuit.order()
        self.patched_order = patched.order()
        self.vectors = 0
        self.runs = 0
        self.failures = []
        changed = [circuit.gates[move["instance"]] for move in patch["moves"]
                   if move["instance"] not in circuit.cuts]
        self.changed = eco.fanout_cone(circuit, [net for gate in changed for net in gate.outputs.values()])

    def run(self, label, stimulus, check):
        original = eco.Simulation(self.circuit, stimulus, self.order)
        stimulus.restart()
        patched = eco.Simulation(self.patched, stimulus, self.patched_order)
        self.vectors += stimulus.vectors
        self.runs += 1
        for net, value in original.values.items():
            if net not in self.changed and not np.array_equal(value, patched.values[net]):
                self.failures.append(f"{label}: net {net} changed, though no moved pin reaches it")
                break
        self.failures += [f"{label}: {message}" for message in check(patched)]


def hub_check(found):
    def check(simulation):
        model = eco.hub_model(eco.Reader(simulation))
        load = model["load"].astype(bool)
        gain = model["gain"]
        messages = []
        for place, item in found["table"].items():
            entry, bit = (int(part) for part in place.split(":"))
            level = rounded(entry % AMPLITUDES, gain)
            if entry >= AMPLITUDES:
                level = (-level) & 255
            d_value = simulation.net(simulation.circuit.gates[item["flop"]].inputs["D"])
            expected = np.where(load, (level >> bit) & 1, eco.unpack(simulation.states[item["flop"]]))
            wrong = np.flatnonzero(d_value != expected)
            if wrong.size:
                first = wrong[0]
                messages.append(f"D of level_table[{entry}][{bit}] is {d_value[first]}, expected "
                                f"{expected[first]} (gain {gain[first]}, load {int(load[first])}, "
                                f"{wrong.size} vectors)")
        return messages
    return check


def hub_stimuli(seed, rounds):
    rng = np.random.default_rng(seed)
    stimuli = []

    # Random vectors, then random with load 1
    for round_ in range(rounds):
        stimuli.append((f"random {round_}", eco.Stimulus(64, seed + 100 + round_)))
    ones = eco.pack(np.ones(64 * 64, dtype=np.uint8))
    for round_ in range(rounds):
        forced = {"u_mapper.word_valid": ones, "u_mapper.word_first": ones}
        stimuli.append((f"load 1, random {round_}", eco.Stimulus(64, seed + 200 + round_, forced=forced)))

    # Every gain on every subcarrier, the other gains random
    vectors = 8 * 256
    select = np.repeat(np.arange(8), 256)
    gain = np.tile(np.arange(256), 8)
    for load in (1, 0):
        for round_ in range(2):
            gains = rng.integers(0, 2, size=(64, vectors), dtype=np.uint8)
            for bit in range(8):
                gains[8 * select + bit, np.arange(vectors)] = (gain >> bit) & 1
            forced = {f"cfg_gain_q[{index}]": eco.pack(gains[index]) for index in range(64)}
            for offset in range(3):
                forced[f"u_mapper.word[{54 + offset}]"] = eco.pack((select >> offset) & 1)
            if load:
                valid = first = np.ones(vectors, dtype=np.uint8)
            else:
                pair = rng.integers(0, 3, size=vectors)
                valid, first = pair & 1, pair >> 1
            forced["u_mapper.word_valid"] = eco.pack(valid)
            forced["u_mapper.word_first"] = eco.pack(first)
            label = f"every gain and subcarrier, load {load}, round {round_}"
            stimuli.append((label, eco.Stimulus(vectors // 64, seed + 300 + 10 * load + round_, forced=forced)))
    return stimuli


def top_check(found):
    def check(simulation):
        model = eco.top_model(eco.Reader(simulation))
        d_value = simulation.net(simulation.circuit.gates[found["capture"]["flop"]].inputs["D"])
        identity = model["hit_id"].astype(bool)
        messages = []
        wrong = np.flatnonzero(d_value != (model["read_data[0]"] | model["hit_id"]))
        if wrong.size:
            messages.append(f"read_data[0] at the capture flop is wrong on {wrong.size} vectors")
        if not identity.any():
            messages.append("no vector reads the identity register")
        elif not d_value[identity].all():
            messages.append("read_data[0] is not 1 on an identity read")
        return messages
    return check


def top_stimuli(seed, rounds):
    stimuli = [(f"random {round_}", eco.Stimulus(64, seed + 100 + round_, eco.TOP_BIAS))
               for round_ in range(rounds)]
    zero = eco.pack(np.zeros(64 * 64, dtype=np.uint8))
    forced = {f"u_regport.u_core_side.access_addr[{bit}]": zero for bit in range(12)}
    stimuli.append(("address 0", eco.Stimulus(64, seed + 200, eco.TOP_BIAS, forced)))
    return stimuli


# A patch moves only the table flops' D pins and the next-value pins of
# their D cells, or the capture flop's D pin.
def movable_pins(found):
    if found["level"] == "top":
        return {(found["capture"]["flop"], "D")}
    pins = set()
    for item in found["table"].values():
        pins.add((item["flop"], "D"))
        pins.update((item.get("d_cell"), pin) for pin in item["next_pins"])
    return pins


def prove(circuit, found, patch, seed, rounds):
    allowed = movable_pins(found)
    for move in patch["moves"]:
        if move.get("nearest_tie"):
            where = circuit.driver.get(move["to"])
            if not where or where[0] != "gate" or not circuit.gates[where[1]].cell_type.startswith("TIELO"):
                raise eco.EcoError(f"move: {move['to']} of {move['instance']} is no tie net")
            continue
        if (move["instance"], move["pin"]) not in allowed:
            raise eco.EcoError(f"move: pin {move['pin']} of {move['instance']} is no next-value or D pin")
    patched = apply_patch(circuit, patch)
    proof = Proof(circuit, patched, patch)
    if found["level"] == "hub":
        check, stimuli = hub_check(found), hub_stimuli(seed, rounds)
    else:
        check, stimuli = top_check(found), top_stimuli(seed, rounds)
    for label, stimulus in stimuli:
        proof.run(label, stimulus, check)
    return proof, patched


# ----------------------------------------------------------------------------
# Counts and depth
# ----------------------------------------------------------------------------

def type_counts(patch):
    counts = {}
    for gate in patch["gates"]:
        counts[gate["type"]] = counts.get(gate["type"], 0) + 1
    return dict(sorted(counts.items()))


def added_depth(gates, moves, sources):
    """Most patch gates in series from a source net to a moved pin."""
    depth = {net: 0 for net in sources}
    for gate in gates:
        reached = [depth[net] for net in gate["inputs"].values() if net in depth]
        if reached:
            for net in gate["output"].values():
                depth[net] = 1 + max(reached)
    return max((depth[move["to"]] for move in moves if move["to"] in depth), default=0)


def largest_fanout(patch):
    loads = {}
    for gate in patch["gates"]:
        for net in gate["inputs"].values():
            loads[net] = loads.get(net, 0) + 1
    for move in patch["moves"]:
        loads[move["to"]] = loads.get(move["to"], 0) + 1
    built = {net for gate in patch["gates"] for net in gate["output"].values()}
    count, net = max((count, net) for net, count in loads.items() if net in built)
    return {"net": net, "loads": count}


def depth_report(patch):
    gates, sources = patch["gates"], patch.get("sources", {})
    moves = [move for move in patch["moves"] if not move.get("nearest_tie")]

    def nets(prefixes):
        return [net for net, source in sources.items()
                if any(name.lstrip("~").startswith(prefixes) for name in source["functions"])]

    if patch["level"] == "top":
        return {"after read_data[0]": added_depth(gates, moves, nets(("read_data",))),
                "after hit_id": added_depth(gates, moves, nets(("hit_id",)))}

    # Bit 0 of -m is m[0] itself, so a net that also carries a bit of m is
    # no -m source.
    negative_moves = [move for move in moves if int(move["for"].split("[")[1].rstrip("]")) >= AMPLITUDES]
    minus = sorted(set(nets(("n",))) - set(nets(("m",))))
    return {"after -m": added_depth(gates, negative_moves, minus),
            "after m": added_depth(gates, moves, nets(("m",))),
            "after g0 to g2": added_depth(gates, moves, nets(("g",))),
            "after load": added_depth(gates, moves, nets(("load",))),
            "after QN": added_depth(gates, moves, nets(("QN",)))}


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def read_fault(path):
    fault = {}
    with open(path) as source:
        for line in source:
            if line.strip() and not line.startswith("#"):
                key, value = line.split()
                fault[key] = value
    if set(fault) != {"signal", "replace", "with"}:
        raise eco.EcoError(f"{path}: a fault gives signal, replace and with")
    return fault


# The input of the signal's gate that carries one function is moved to the
# net of another, in the same polarity.
def inject_fault(patch, found, fault):
    gates = [gate for gate in patch["gates"] if gate["signal"] in (fault["signal"], f"~({fault['signal']})")]
    if len(gates) != 1:
        raise eco.EcoError(f"fault: {len(gates)} gates give {fault['signal']}")
    gate = gates[0]
    functions = found["functions"]
    for sense in ("true", "complement"):
        old = chosen(functions.get(fault["replace"]), sense)
        new = chosen(functions.get(fault["with"]), sense)
        pins = [pin for pin, net in gate["inputs"].items() if old and net == old[0]]
        if pins and new:
            gate["inputs"][pins[0]] = new[0]
            print(f"rounding_patch: fault in {gate['name']}, pin {pins[0]} moved from "
                  f"{fault['replace']} ({old[0]}) to {fault['with']} ({new[0]})")
            return
    raise eco.EcoError(f"fault: {gate['name']} takes no {fault['replace']} that {fault['with']} can replace")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

# The buffer that takes a late base net drives twice as many loads, since a
# copy of it would load the base net again.
def net_limit(net, limit):
    return 2 * limit if net.startswith("round_buffered") else limit


def limit_fanout(gates, moves, limit):
    """Clone each patch gate whose net has more than limit loads."""
    names = {gate["output"]["Y"] for gate in gates}
    while True:
        producers = {gate["output"]["Y"]: gate for gate in gates}
        loads = {}
        for gate in gates:
            for pin, net in sorted(gate["inputs"].items()):
                if net in producers:
                    loads.setdefault(net, []).append((gate["inputs"], pin))
        for move in moves:
            if move["to"] in producers:
                loads.setdefault(move["to"], []).append((move, "to"))
        # An existing net that the patch would load heavily gets two
        # inverters of its own, so that its own paths keep their delay.
        # A later net of the base (m, -m and the table's own terms), which
        # the patch loads twice or more, is taken through one buffer, so that
        # its driver sees a single new load.
        late = {}
        for gate in gates:
            for pin, net in sorted(gate["inputs"].items()):
                if net in EARLY_NETS:
                    loads.setdefault(net, []).append((gate["inputs"], pin))
                elif net not in producers and not net.startswith("round_") and net not in TABLE_NETS:
                    late.setdefault(net, []).append((gate["inputs"], pin))
        shared = [net for net, users in late.items() if len(users) > 1]
        if shared:
            net = shared[0]
            buffered = f"round_buffered{len([name for name in names if name.startswith('round_buffered')]) + 1}"
            names.add(buffered)
            for holder, key in late[net]:
                holder[key] = buffered
            gates.insert(0, {"name": f"eco_{buffered}", "type": SPARES["BUF"], "inputs": {"A": net},
                             "output": {"Y": buffered}, "signal": f"{net}, buffered"})
            continue
        crowded = [net for net, users in loads.items() if len(users) > net_limit(net, limit)]
        if not crowded:
            return gates
        net = crowded[0]
        if net not in producers:
            index = 1
            while f"round_isolated{index}" in names:
                index += 1
            first, second = f"round_isolated{index}_b", f"round_isolated{index}"
            names.update((first, second))
            for holder, key in loads[net]:
                holder[key] = second
            gates.insert(0, {"name": f"eco_{second}", "type": SPARES["INV"], "inputs": {"A": first},
                             "output": {"Y": second}, "signal": f"{net}, isolated"})
            gates.insert(0, {"name": f"eco_{first}", "type": SPARES["INV"], "inputs": {"A": net},
                             "output": {"Y": first}, "signal": f"~{net}, isolated"})
            continue
        original = producers[net]
        users = loads[net]
        limit_here = net_limit(net, limit)
        copies = (len(users) + limit_here - 1) // limit_here
        position = gates.index(original)
        for copy in range(1, copies):
            clone = json.loads(json.dumps(original))
            index = 1
            while f"{net}_c{index}" in names:
                index += 1
            clone_net = f"{net}_c{index}"
            names.add(clone_net)
            clone["name"] = f"eco_{clone_net}"
            clone["output"] = {"Y": clone_net}
            gates.insert(position + copy, clone)
            for holder, key in users[copy * limit_here:(copy + 1) * limit_here]:
                holder[key] = clone_net


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write and prove the rounding patch of one level.")
    parser.add_argument("--nets", required=True, help="result of eco_nets.py for the level")
    parser.add_argument("--netlist", help="netlist to patch, if not the one the nets were found in")
    parser.add_argument("--out", help="gate list to write")
    parser.add_argument("--prove", help="gate list to prove, instead of writing one")
    parser.add_argument("--fault", help="wrong gate to put into the designed patch before the proof")
    parser.add_argument("--seed", type=int, default=9111)
    parser.add_argument("--rounds", type=int, default=8, help="random runs of 4,096 vectors of each kind")
    arguments = parser.parse_args()
    if sum(bool(choice) for choice in (arguments.out, arguments.prove, arguments.fault)) != 1:
        parser.error("give exactly one of --out, --prove and --fault")
    return arguments


def main():
    arguments = parse_arguments()
    started = time.time()
    with open(arguments.nets) as source:
        found = json.load(source)
    netlist = arguments.netlist or found["netlist"]
    try:
        circuit = eco.load_circuit(netlist, found["libs"], found["corner"], SPARE_TYPES)
        if arguments.prove:
            with open(arguments.prove) as source:
                patch = json.load(source)
        else:
            SPARES.clear()
            SPARES.update(LEVEL_SPARES[found["level"]])
            design = design_hub if found["level"] == "hub" else design_top
            gates, moves, untouched, sources = design(found)
            gates = limit_fanout(gates, moves, FANOUT_LIMIT)
            patch = {"level": found["level"], "netlist": os.path.abspath(netlist),
                     "generator": "scripts/rounding_patch.py from the nets of scripts/eco_nets.py",
                     "gates": gates, "moves": moves, "untouched": untouched,
                     "sources": used_sources(gates, sources)}
            if found["level"] == "hub":
                tie_dead_loads(circuit, patch)
        if arguments.fault:
            inject_fault(patch, found, read_fault(arguments.fault))
        proof, patched = prove(circuit, found, patch, arguments.seed, arguments.rounds)
    except eco.EcoError as error:
        print(f"rounding_patch: {error}", file=sys.stderr)
        return 1

    summary = {"gates": len(patch["gates"]), "by_type": type_counts(patch), "moves": len(patch["moves"]),
               "depth": depth_report(patch), "largest_fanout": largest_fanout(patch),
               "unloaded_cells": unloaded_cells(circuit, patched, patch),
               "runs": proof.runs, "vectors": proof.vectors, "failures": len(proof.failures),
               "seconds": round(time.time() - started, 1)}
    short = {cell: (count, found.get("unused_cells", {}).get(cell, 0))
             for cell, count in summary["by_type"].items()
             if count > found.get("unused_cells", {}).get(cell, 0)}
    summary["short_of_spares"] = {cell: {"needed": needed, "unused": unused}
                                  for cell, (needed, unused) in short.items()}
    print(json.dumps(summary, indent=1))
    if proof.failures:
        for failure in proof.failures[:20]:
            print(f"rounding_patch: {failure}", file=sys.stderr)
        print(f"rounding_patch: the patch fails {len(proof.failures)} checks", file=sys.stderr)
        return 1
    if arguments.out:
        patch["summary"] = summary
        with open(arguments.out, "w") as handle:
            json.dump(patch, handle, indent=1)
            handle.write("\n")
    print(f"rounding_patch: {found['level']} patch proved in {proof.runs} runs, {proof.vectors} vectors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
