#!/usr/bin/env python3
"""Isolation check of the top netlist"""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
GATES = {
    "AND2": (re.compile(r"^AND2x\w*_ASAP7_75t_\w+$"), lambda a, b: a & b),
    "OR2": (re.compile(r"^OR2x\w*_ASAP7_75t_\w+$"), lambda a, b: a | b),
    "NAND2": (re.compile(r"^NAND2x\w*_ASAP7_75t_\w+$"), lambda a, b: 1 - (a & b)),
    "NOR2": (re.compile(r"^NOR2x\w*_ASAP7_75t_\w+$"), lambda a, b: 1 - (a | b)),
}
INVERTING_GATES = {"NAND2", "NOR2"}

# The clamp value that each clamp cell gives while its enable is asserted
CLAMP_VALUE = {"AND2": 0, "OR2": 1}

# The sequencer's clamp registers hold 1 while the clamps are asserted
REGISTER_ASSERTED = 1

MAX_DEPTH = 64


def say(message):
    print(f"check_isolation: {message}", flush=True)


class Stop(Exception):
    pass


# UPF reader

UPF_IGNORED = {
    "create_supply_port": "supplies have no net in the logical netlist",
    "create_supply_net": "supplies have no net in the logical netlist",
    "connect_supply_net": "supplies have no net in the logical netlist",
    "create_supply_set": "supplies have no net in the logical netlist",
    "add_port_state": "supply states do not change the clamps' wiring",
    "create_pst": "supply states do not change the clamps' wiring",
    "add_pst_state": "supply states do not change the clamps' wiring",
    "set_level_shifter": "the rails share one voltage and no level shifter cell exists",
}

# Options of the commands that the check reads: True takes a value
UPF_OPTIONS = {
    "upf_version": {},
    "create_power_domain": {"-elements": True, "-include_scope": False, "-supply": True},
    "set_isolation": {"-domain": True, "-elements": True, "-applies_to": True, "-location": True,
                      "-clamp_value": True, "-isolation_signal": True, "-isolation_sense": True,
                      "-isolation_supply": True},
    "use_interface_cell": {"-domain": True, "-strategy": True, "-lib_cells": True},
}


def tcl_commands(text, path):
    """Split Tcl text into commands of words, with the line of each command."""
    commands, words, word, line = [], [], None, 1
    start_line = 1
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text) and text[index + 1] == "\n":
            if word is not None:
                words.append(word)
                word = None
            index += 2
            line += 1
            continue
        if char in "\n;":
            if word is not None:
                words.append(word)
                word = None
            if words:
                commands.append((start_line, words))
                words = []
            if char == "\n":
                line += 1
            index += 1
            continue
        if char in " \t\r":
            if word is not None:
                words.append(word)
                word = None
            index += 1
            continue
        if char == "#" and not words and word is None:
            while index < len(text) and text[index] != "\n":
                index += 1
            continue
        if not words and word is None:
            start_line = line
        if char == "{" and word is None:
            depth, begin = 1, index + 1
            index += 1
            while index < len(text) and depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                elif text[index] == "\n":
                    line += 1
                index += 1
            if depth:
                raise Stop(f"{path}:{start_line}: unbalanced braces")
            words.append(text[begin:index - 1])
            continue
        if char in "$[\"":
            raise Stop(f"{path}:{line}: substitution or quoting ({char}) is not read by this check")
        word = (word or "") + char
        index += 1
    if word is not None:
        words.append(word)
    if words:
        commands.append((start_line, words))
    return commands


def read_upf(path):
    text = Path(path).read_text()
    upf = {"domains": {}, "strategies": {}, "cells": {}, "ignored": Counter(), "version": None}
    for line, words in tcl_commands(text, path):
        command, rest = words[0], words[1:]
        where = f"{path}:{line}"
        if command in UPF_IGNORED:
            upf["ignored"][command] += 1
            continue
        if command not in UPF_OPTIONS:
            raise Stop(f"{where}: unknown UPF command {command}")
        spec = UPF_OPTIONS[command]
        name, options = None, {}
        position = 0
        while position < len(rest):
            word = rest[position]
            if word.startswith("-"):
                if word not in spec:
                    raise Stop(f"{where}: option {word} of {command} is not read by this check")
                if word in options:
                    raise Stop(f"{where}: option {word} of {command} given twice")
                if spec[word]:
                    if position + 1 >= len(rest):
                        raise Stop(f"{where}: option {word} of {command} has no value")
                    options[word] = rest[position + 1]
                    position += 2
                    continue
                options[word] = True
            elif name is None:
                name = word
            else:
                raise Stop(f"{where}: unexpected word {word} in {command}")
            position += 1

        if command == "upf_version":
            if name is None or not re.fullmatch(r"2\.\d", name):
                raise Stop(f"{where}: UPF version {name} is not 2.x")
            upf["version"] = name
        elif command == "create_power_domain":
            if name is None:
                raise Stop(f"{where}: power domain without a name")
            elements = options.get("-elements", "").split()
            upf["domains"][name] = {"elements": elements, "scope": "-include_scope" in options,
                                    "line": line}
        elif command == "set_isolation":
            if name is None:
                raise Stop(f"{where}: isolation strategy without a name")
            for option in ("-domain", "-elements", "-applies_to", "-location", "-clamp_value",
                           "-isolation_signal", "-isolation_sense"):
                if option not in options:
                    raise Stop(f"{where}: {name} has no {option}, which this check needs")
            domain = options["-domain"]
            if domain not in upf["domains"]:
                raise Stop(f"{where}: {name} names the unknown domain {domain}")
            if options["-applies_to"] != "outputs":
                raise Stop(f"{where}: {name} applies to {options['-applies_to']}, only outputs is read")
            if options["-location"] != "parent":
                raise Stop(f"{where}: {name} is placed in {options['-location']}, only parent is read")
            if options["-clamp_value"] not in ("0", "1"):
                raise Stop(f"{where}: {name} clamps to {options['-clamp_value']}, only 0 and 1 are read")
            if options["-isolation_sense"] not in ("high", "low"):
                raise Stop(f"{where}: {name} has the sense {options['-isolation_sense']}")
            elements = []
            for element in options["-elements"].split():
                instance, _, port = element.partition("/")
                if instance not in upf["domains"][domain]["elements"]:
                    raise Stop(f"{where}: {name} names {element}, outside the domain {domain}")
                elements.append((instance, port or None))
            if name in upf["strategies"]:
                raise Stop(f"{where}: isolation strategy {name} given twice")
            upf["strategies"][name] = {
                "domain": domain, "elements": elements, "clamp": int(options["-clamp_value"]),
                "signal": options["-isolation_signal"], "sense": options["-isolation_sense"],
                "line": line}
        elif command == "use_interface_cell":
            for option in ("-strategy", "-lib_cells"):
                if option not in options:
                    raise Stop(f"{where}: {name} has no {option}, which this check needs")
            for strategy in options["-strategy"].split():
                if strategy not in upf["strategies"]:
                    raise Stop(f"{where}: {name} names the unknown strategy {strategy}")
                if strategy in upf["cells"]:
                    raise Stop(f"{where}: strategy {strategy} has a second cell list")
                upf["cells"][strategy] = set(options["-lib_cells"].split())
    if upf["version"] is None:
        raise Stop(f"{path}: no upf_version")
    if not upf["strategies"]:
        raise Stop(f"{path}: no isolation strategy")
    return upf


# LEF reader

def read_lefs(paths):
    """Return the signal pins of each macro with their directions, bit by bit."""
    macros = {}
    for path in paths:
        macro = pin = None
        for raw in Path(path).read_text().splitlines():
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {}
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro][pin] = words[1].lower()
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                macros[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def pin_buses(pins):
    """Group bit pins such as data[3] into buses with their width."""
    buses = {}
    for pin, direction in pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            base, bit = match.group(1), int(match.group(2))
            entry = buses.setdefault(base, {"bits": set(), "directions": set()})
            entry["bits"].add(bit)
            entry["directions"].add(direction)
        else:
            buses[pin] = {"bits": None, "directions": {direction}}
    return buses


# Netlist reader

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|([A-Za-z_][A-Za-z0-9_$]*)|([()\[\]{},;:.=#])", re.S)


def tokens(text, path):
    found, index = [], 0
    while index < len(text):
        match = TOKEN.match(text, index)
        if not match:
            raise Stop(f"{path}: cannot read the netlist near {text[index:index + 40]!r}")
        index = match.end()
        if match.group(1) is not None:
            found.append(("name", match.group(1)))
        elif match.group(2) is not None:
            found.append(("number", match.group(2)))
        elif match.group(3) is not None:
            found.append(("name", match.group(3)))
        elif match.group(4) is not None:
            found.append(("punct", match.group(4)))
    return found


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        value = int(text)
        return [("const", str((value >> bit) & 1)) for bit in range(31, -1, -1)]
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return [("const", "x")] * width
    value = int(digits, base)
    return [("const", str((value >> bit) & 1)) for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.buses = {}
        self.parent = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.read(Path(path).read_text())

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first[0] == "const":
            first, second = second, first
        self.parent[first] = second

    def bits(self, words, where):
        """Return the bits of an expression, most significant first."""
        if not words:
            return []
        if words[0] == ("punct", "{"):
            if words[-1] != ("punct", "}"):
                raise Stop(f"{where}: unclosed concatenation")
            parts, depth, current = [], 0, []
            for word in words[1:-1]:
                if word[0] == "punct" and word[1] in "({":
                    depth += 1
                elif word[0] == "punct" and word[1] in ")}":
                    depth -= 1
                if word == ("punct", ",") and depth == 0:
                    parts.append(current)
                    current = []
                else:
                    current.append(word)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part, where)]
        if len(words) == 1 and words[0][0] == "number":
            return constant_bits(words[0][1])
        if words[0][0] != "name":
            raise Stop(f"{where}: cannot read the connection {' '.join(w[1] for w in words)}")
        name = words[0][1]
        rest = [word[1] for word in words[1:]]
        if not rest:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [(name, bit) for bit in range(high, low + step, step)]
            return [(name, None)]
        if len(rest) == 3 and rest[0] == "[" and rest[2] == "]" and rest[1].isdigit():
            return [(name, int(rest[1]))]
        if len(rest) == 5 and rest[0] == "[" and rest[2] == ":" and rest[4] == "]":
            high, low = int(rest[1]), int(rest[3])
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)]
        raise Stop(f"{where}: cannot read the connection {name} {' '.join(rest)}")

    def read(self, text):
        words = tokens(text, self.path)
        statements, current = [], []
        for word in words:
            if word == ("punct", ";"):
                statements.append(current)
                current = []
            elif word == ("name", "endmodule"):
                if current:
                    raise Stop(f"{self.path}: statement without ';' before endmodule")
                statements.append([word])
            else:
                current.append(word)
        if current:
            raise Stop(f"{self.path}: text after the last statement")

        modules = [statement for statement in statements if statement[0] == ("name", "module")]
        if len(modules) != 1:
            raise Stop(f"{self.path}: expected one module (the top, flat), found {len(modules)}")
        self.name = modules[0][1][1]

        # Read the declarations first, since connections need the bus ranges
        body = []
        for statement in statements:
            head = statement[0][1]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                span = None
                if rest and rest[0] == ("punct", "["):
                    if len(rest) < 5 or rest[2] != ("punct", ":") or rest[4] != ("punct", "]"):
                        raise Stop(f"{self.path}: cannot read the declaration of {rest}")
                    span = (int(rest[1][1]), int(rest[3][1]))
                    rest = rest[5:]
                names = [word[1] for word in rest if word[0] == "name"]
                if not names or any(word[0] != "name" and word != ("punct", ",") for word in rest):
                    raise Stop(f"{self.path}: cannot read the declaration {' '.join(w[1] for w in statement)}")
                for name in names:
                    if span:
                        self.ranges[name] = span
                    if head != "wire":
                        self.ports[name] = head
                continue
            body.append(statement)

        for statement in body:
            where = f"{self.path}: {' '.join(word[1] for word in statement[:4])}"
            if statement[0] == ("name", "assign"):
                equal = statement.index(("punct", "="))
                left = self.bits(statement[1:equal], where)
                right = self.bits(statement[equal + 1:], where)
                if len(left) != len(right):
                    raise Stop(f"{where}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.union(target, source)
                continue
            if len(statement) >= 3 and statement[0][0] == "name" and statement[1][0] == "name" \
                    and statement[2] == ("punct", "(") and statement[-1] == ("punct", ")"):
                self.instance(statement[0][1], statement[1][1], statement[3:-1], where)
                continue
            raise Stop(f"{where}: statement not understood")

        # Index drivers and loads on the merged nets
        for name, direction in self.ports.items():
            for bit in self.bits([("name", name)], name):
                if direction == "input":
                    self.drivers[self.find(bit)].append(("port", name if bit[1] is None else f"{name}[{bit[1]}]"))
                elif direction == "output":
                    self.loads[self.find(bit)].append(("port", name if bit[1] is None else f"{name}[{bit[1]}]"))
        for name, (master, connections) in self.instances.items():
            pins = self.macros[master]
            for pin, net in connections.items():
                net = self.find(net)
                if net[0] == "const":
                    continue
                if pins[pin] == "output":
                    self.drivers[net].append((name, pin))
                elif pins[pin] == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise Stop(f"{self.path}: pin {pin} of {name} ({master}) is {pins[pin]}")

    def instance(self, master, name, words, where):
        if master not in self.macros:
            raise Stop(f"{where}: cell {master} is in none of the LEF files")
        if master not in self.buses:
            self.buses[master] = pin_buses(self.macros[master])
        buses = self.buses[master]
        connections = {}
        index = 0
        while index < len(words):
            if words[index] == ("punct", ","):
                index += 1
                continue
            if words[index] != ("punct", ".") or words[index + 1][0] != "name" \
                    or words[index + 2] != ("punct", "("):
                raise Stop(f"{where}: only named pin connections are read")
            pin = words[index + 1][1]
            depth, end = 1, index + 3
            while depth:
                if end >= len(words):
                    raise Stop(f"{where}: unclosed pin {pin}")
                if words[end] == ("punct", "("):
                    depth += 1
                elif words[end] == ("punct", ")"):
                    depth -= 1
                end += 1
            bits = self.bits(words[index + 3:end - 1], where)
            index = end
            if pin not in buses:
                raise Stop(f"{where}: {master} has no pin {pin}")
            width = 1 if buses[pin]["bits"] is None else len(buses[pin]["bits"])
            if not bits:
                continue
            if len(bits) != width:
                raise Stop(f"{where}: pin {pin} takes {width} bits, connected to {len(bits)}")
            if buses[pin]["bits"] is None:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{width - 1 - offset}]"] = bit
        if name in self.instances:
            raise Stop(f"{where}: instance {name} given twice")
        self.instances[name] = (master, connections)

    def output_net(self, name):
        """Return the single output net of a buffer or inverter."""
        master, connections = self.instances[name]
        outputs = [pin for pin, direction in self.macros[master].items() if direction == "output"]
        if len(outputs) != 1 or outputs[0] not in connections:
            return None
        return self.find(connections[outputs[0]])


def net_name(net):
    return net[0] if net[1] is None else f"{net[0]}[{net[1]}]"


def gate_kind(master):
    for kind, (pattern, _) in GATES.items():
        if pattern.match(master):
            return kind
    return None


# Checks

class Check:
    def __init__(self, netlist, upf, register_pattern, test_port, allow_buffers):
        self.netlist = netlist
        self.allow_buffers = allow_buffers
        self.upf = upf
        self.registers = re.compile(register_pattern)
        self.test_port = test_port
        self.faults = []
        self.cones = {}

    def fault(self, message):
        self.faults.append(message)
        say(f"FAULT: {message}")

    def forward(self, net, path, depth=0):
        """Return the clamp inputs that a partition output reaches, and the buffers on the way."""
        netlist = self.netlist
        if depth > MAX_DEPTH:
            self.fault(f"{path}: more than {MAX_DEPTH} buffers before a clamp")
            return [], []
        loads = netlist.loads.get(net, [])
        if not loads and depth:
            self.fault(f"{path}: buffer net {net_name(net)} has no load")
        clamps, buffers = [], []
        for name, pin in loads:
            if name == "port":
                self.fault(f"{path}: reaches the top port {pin} without a clamp")
                continue
            master = netlist.instances[name][0]
            if BUFFER.match(master):
                following = netlist.output_net(name)
                if following is None:
                    self.fault(f"{path}: buffer {name} has no output net")
                    continue
                found, more = self.forward(following, path, depth + 1)
                clamps.extend(found)
                buffers.extend([name] + more)
            elif gate_kind(master) in CLAMP_VALUE:
                clamps.append((name, pin))
            else:
                self.fault(f"{path}: reaches {name}/{pin} ({master}), which is no clamp")
        return clamps, buffers

    def cone(self, net, depth=0):
        """Return the enable as a table over (register, test mode), its register and inversions."""
        if net in self.cones:
            return self.cones[net]
        self.cones[net] = (None, f"net {net_name(net)} loops back on itself")
        result = self.evaluate(net, depth)
        self.cones[net] = result
        return result

    def evaluate(self, net, depth):
        netlist = self.netlist
        if depth > MAX_DEPTH:
            return None, f"more than {MAX_DEPTH} stages behind net {net_name(net)}"
        if net[0] == "const":
            return None, f"tied to {net[1]}"
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"net {net_name(net)} has {len(drivers)} drivers"
        name, pin = drivers[0]
        if name == "port":
            if pin == self.test_port:
                return ({(r, s): s for r in (0, 1) for s in (0, 1)}, None, 0), None
            return None, f"reaches the top port {pin}"
        master, connections = netlist.instances[name]
        if self.registers.search(name):
            if pin == "Q":
                return ({(r, s): r for r in (0, 1) for s in (0, 1)}, name, 0), None
            if pin == "QN":
                return ({(r, s): 1 - r for r in (0, 1) for s in (0, 1)}, name, 1), None
            return None, f"reaches {name}/{pin} ({master}), not a register output"
        inputs = [input_pin for input_pin, direction in netlist.macros[master].items()
                  if direction == "input"]
        if BUFFER.match(master) or INVERTER.match(master):
            if len(inputs) != 1 or inputs[0] not in connections:
                return None, f"{name} ({master}) has no input"
            found, problem = self.cone(netlist.find(connections[inputs[0]]), depth + 1)
            if found is None:
                return None, problem
            table, register, inversions = found
            if INVERTER.match(master):
                return ({key: 1 - value for key, value in table.items()}, register, inversions + 1), None
            return found, None
        kind = gate_kind(master)
        if kind is None:
            return None, f"reaches {name} ({master}), neither a buffer, an inverter, " \
                         f"a two-input gate nor a clamp register"
        sides = []
        for input_pin in sorted(inputs):
            if input_pin not in connections:
                return None, f"{name} ({master}) pin {input_pin} is open"
            found, problem = self.cone(netlist.find(connections[input_pin]), depth + 1)
            if found is None:
                return None, problem
            sides.append(found)
        with_register = [side for side in sides if side[1] is not None]
        if len(with_register) != 1:
            return None, f"{name} ({master}) joins {len(with_register)} register paths"
        operation = GATES[kind][1]
        table = {key: operation(sides[0][0][key], sides[1][0][key]) for key in sides[0][0]}
        inversions = with_register[0][2] + (1 if kind in INVERTING_GATES else 0)
        return (table, with_register[0][1], inversions), None

    def run(self):
        netlist, upf = self.netlist, self.upf

        # Find the switched domain and its partitions
        switched = {name: domain for name, domain in upf["domains"].items() if domain["elements"]}
        if len(switched) != 1:
            raise Stop(f"expected one power domain with elements, found {len(switched)}")
        domain_name, domain = next(iter(switched.items()))
        partitions = domain["elements"]
        if not partitions:
            raise Stop(f"domain {domain_name} holds no partition")
        masters = set()
        for partition in partitions:
            if partition not in netlist.instances:
                raise Stop(f"partition {partition} of {domain_name} is not in the netlist")
            masters.add(netlist.instances[partition][0])
        strays = sorted(name for name, (master, _) in netlist.instances.items()
                        if master in masters and name not in partitions)
        for name in strays:
            self.fault(f"{name} is a {netlist.instances[name][0]} outside the domain {domain_name}")
        say(f"domain {domain_name}: {len(partitions)} partitions ({' '.join(partitions)}) "
            f"of {' '.join(sorted(masters))}")

        # Give each partition output its strategy
        outputs = []
        for partition in partitions:
            master, connections = netlist.instances[partition]
            buses = pin_buses(netlist.macros[master])
            count = 0
            for base, bus in sorted(buses.items()):
                if bus["directions"] != {"output"}:
                    if bus["directions"] - {"input"}:
                        self.fault(f"{partition}/{base} is {'/'.join(sorted(bus['directions']))}, "
                                   f"neither input nor output")
                    continue
                covering = [name for name, strategy in upf["strategies"].items()
                            if (partition, base) in strategy["elements"]
                            or (partition, None) in strategy["elements"]]
                if len(covering) != 1:
                    self.fault(f"{partition}/{base} is an output under {len(covering)} isolation "
                               f"strategies ({' '.join(covering) or 'none'})")
                    continue
                bits = [base] if bus["bits"] is None else [f"{base}[{bit}]" for bit in sorted(bus["bits"])]
                for pin in bits:
                    count += 1
                    net = netlist.find(connections[pin]) if pin in connections else None
                    outputs.append((partition, pin, covering[0], net))
            say(f"{partition}: {count} outputs")
        if not outputs:
            raise Stop("no partition output found")

        # Follow each output to its clamp
        # A buffer ahead of a clamp is on VDD with its input floating while VDDX
        # is off, so it counts as a fault unless buffers are allowed.
        clamps = {}
        buffered = []
        unloaded = []
        for partition, pin, strategy, net in outputs:
            path = f"{partition}/{pin}"
            if net is not None and net[0] == "const":
                self.fault(f"{path}: is tied to {net[1]}")
                continue
            if net is None or not self.netlist.loads.get(net):
                unloaded.append(path)
                continue
            found, buffers = self.forward(net, path)
            if buffers:
                buffered.append(path)
                if not self.allow_buffers:
                    self.fault(f"{path}: passes {len(buffers)} buffer{'s' if len(buffers) > 1 else ''} "
                               f"({' '.join(buffers[:3])}"
                               f"{' ...' if len(buffers) > 3 else ''}) before its clamp")
            if len(found) != 1:
                if found:
                    self.fault(f"{path}: reaches {len(found)} clamps "
                               f"({' '.join(name for name, _ in found[:4])})")
                continue
            name, data_pin = found[0]
            if name in clamps:
                self.fault(f"{path}: clamp {name} already clamps {clamps[name][0]}")
                continue
            clamps[name] = (path, strategy, data_pin)

        # Report the outputs that nothing reads
        # The flow removes a clamp whose output has no load, and an output that
        # drives nothing needs no clamp.
        for path in unloaded:
            say(f"note: {path} has no load, so it needs no clamp")
        say(f"followed {len(outputs) - len(unloaded)} outputs to {len(clamps)} clamps, "
            f"{len(buffered)} through buffers, {len(unloaded)} without a load")
        if not clamps:
            raise Stop("no clamp found")

        # Check each clamp's cell and enable
        by_value = Counter()
        inversions = Counter()
        gated = 0
        registers = defaultdict(Counter)
        for name, (path, strategy_name, data_pin) in sorted(clamps.items()):
            strategy = upf["strategies"][strategy_name]
            master, connections = netlist.instances[name]
            kind = gate_kind(master)
            value = CLAMP_VALUE[kind]
            by_value[value] += 1
            if value != strategy["clamp"]:
                self.fault(f"{path}: clamp {name} is {master}, which clamps to {value}, "
                           f"but {strategy_name} clamps to {strategy['clamp']}")
            cells = upf["cells"].get(strategy_name)
            if cells is not None and master not in cells:
                self.fault(f"{path}: clamp {name} is {master}, not a cell that {strategy_name} names")

            # The enable clamps at 1 on an OR and at 0 on an AND
            asserted = 1 if value == 1 else 0
            expected = 1 if strategy["sense"] == "high" else 0
            if asserted != expected:
                self.fault(f"{path}: clamp {name} ({master}) clamps with its enable at {asserted}, "
                           f"but {strategy_name} has the sense {strategy['sense']}")
            enables = [pin for pin, direction in netlist.macros[master].items()
                       if direction == "input" and pin != data_pin]
            if len(enables) != 1 or enables[0] not in connections:
                self.fault(f"{path}: clamp {name} has no enable pin")
                continue
            found, problem = self.cone(netlist.find(connections[enables[0]]))
            if found is None:
                self.fault(f"{path}: enable {name}/{enables[0]} is not from a clamp register: {problem}")
                continue
            table, register, count = found
            registers[strategy_name][register] += 1
            inversions[count] += 1
            if any(table[(r, 0)] != table[(r, 1)] for r in (0, 1)):
                gated += 1

            # Assert with the register in functional mode, open in test mode
            released = 1 - asserted
            if table[(REGISTER_ASSERTED, 0)] != asserted or table[(1 - REGISTER_ASSERTED, 0)] != released:
                self.fault(f"{path}: enable {name}/{enables[0]} from {register} through {count} "
                           f"inversions does not assert the clamp while the register is "
                           f"{REGISTER_ASSERTED}")
            if table[(0, 1)] != released or table[(1, 1)] != released:
                self.fault(f"{path}: enable {name}/{enables[0]} is not held open while "
                           f"{self.test_port} is 1")

        # One register for the clamps of each strategy
        for strategy_name, counts in sorted(registers.items()):
            described = ", ".join(f"{register} {count}" for register, count in sorted(counts.items()))
            say(f"{strategy_name}: enables from {described}")
            if len(counts) != 1:
                self.fault(f"{strategy_name}: clamps follow {len(counts)} registers ({described})")

        traced = sum(inversions.values())
        say(f"summary: {len(partitions)} partitions, {len(outputs)} outputs, "
            f"{len(clamps)} clamps ({by_value[0]} clamp 0, {by_value[1]} clamp 1), "
            f"{len(unloaded)} unloaded, {len(buffered)} buffered before the clamp"
            f"{' (allowed)' if self.allow_buffers else ''}, {traced} enables traced "
            f"({gated} through the {self.test_port} gate), inversions "
            + ", ".join(f"{count}: {number}" for count, number in sorted(inversions.items())))


def main():
    parser = argparse.ArgumentParser(description="Isolation check of the top netlist")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--upf", required=True, help="power intent of the top")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="LEF files of the standard cells and the partition, for pin directions")
    parser.add_argument("--registers", default=r"^u_pwr\.clamp_q\[\d+\]",
                        help="pattern of the sequencer's clamp register instances")
    parser.add_argument("--test-port", default="scan_mode",
                        help="top input that holds the clamps open in test mode")
    parser.add_argument("--allow-buffers", action="store_true",
                        help="accept buffers between a partition output and its clamp")
    args = parser.parse_args()
    started = time.time()

    try:
        for path in [args.netlist, args.upf] + args.lef:
            if not Path(path).is_file():
                raise Stop(f"missing input {path}")
        say(f"reading {args.upf}")
        upf = read_upf(args.upf)
        ignored = ", ".join(f"{command} {count}" for command, count in sorted(upf["ignored"].items()))
        say(f"UPF {upf['version']}: {len(upf['domains'])} domains, "
            f"{len(upf['strategies'])} isolation strategies, {len(upf['cells'])} with cell lists; "
            f"ignored {ignored}")
        say(f"reading {len(args.lef)} LEF files")
        macros = read_lefs(args.lef)
        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist, macros)
        say(f"{netlist.name}: {len(netlist.instances)} instances")
        check = Check(netlist, upf, args.registers, args.test_port, args.allow_buffers)
        check.run()
    except Stop as error:
        say(f"FAIL: {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL: cannot run: {type(error).__name__}: {error}")
        return 1

    elapsed = time.time() - started
    if check.faults:
        say(f"FAIL: {len(check.faults)} faults ({elapsed:.1f} s)")
        return 1
    say(f"PASS ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
