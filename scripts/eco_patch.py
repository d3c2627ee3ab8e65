#!/usr/bin/env python3
# Functional patch of a routed netlist onto spare cells

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

from pysat.solvers import Solver

WIDTH = 1024
MASK = (1 << WIDTH) - 1


def progress(text):
    print(f"eco_patch: {text}", flush=True)


def fail(text):
    print(f"eco_patch: FAIL {text}", flush=True)
    sys.exit(1)


# Read cell functions from Liberty: combinational cells, registers, latches
# and boxes (cells with an output of no function, such as a partition)
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            kind = "ff" if re.search(r"\n\s*ff\s*\(", body) else "latch" if re.search(r"\n\s*latch\s*\(", body) else "comb"
            if kind == "comb" and any(d == "output" and not f for d, f in pins.values()):
                kind = "box"
            cells[match.group(1)] = {"pins": pins, "kind": kind}
    return cells


# Parse a Liberty function into a tree: ("var", pin), ("const", 0 or 1),
# ("not", a), or ("and" | "or" | "xor", a, b)
def parse_function(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == "(":
            tree = disjunction()
            take()
            return tree
        if token == "!":
            return ("not", atom())
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    def exclusive():
        tree = atom()
        while peek() == "^":
            take()
            tree = ("xor", tree, atom())
        return tree

    def conjunction():
        tree = exclusive()
        while peek() == "*":
            take()
            tree = ("and", tree, exclusive())
        return tree

    def disjunction():
        tree = conjunction()
        while peek() == "+":
            take()
            tree = ("or", tree, conjunction())
        return tree

    return disjunction()


TREES = {}


def tree_of(function):
    if function not in TREES:
        TREES[function] = parse_function(function)
    return TREES[function]


def simulate(tree, inputs):
    kind = tree[0]
    if kind == "var":
        return inputs[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ simulate(tree[1], inputs)
    a = simulate(tree[1], inputs)
    b = simulate(tree[2], inputs)
    return a & b if kind == "and" else a | b if kind == "or" else a ^ b


def verilog_of(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_of(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(tree[1], names)} {operator} {verilog_of(tree[2], names)})"


# One solver over the sources that both netlists share by name
class Prover:
    def __init__(self):
        self.solver = Solver(name="cadical153")
        self.count = 1
        self.true = self.fresh()
        self.solver.add_clause([self.true])
        self.sources = {}
        self.calls = 0

    def fresh(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.fresh()
        return self.sources[key]

    def gate(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.gate(tree[1], inputs)
        a = self.gate(tree[1], inputs)
        b = self.gate(tree[2], inputs)
        out = self.fresh()
        add = self.solver.add_clause
        if kind == "and":
            add([-out, a]); add([-out, b]); add([out, -a, -b])
        elif kind == "or":
            add([out, -a]); add([out, -b]); add([-out, a, b])
        else:
            add([-out, a, b]); add([-out, -a, -b]); add([out, -a, b]); add([out, a, -b])
        return out

    # Prove two literals equal for every value of the sources
    def equal(self, a, b):
        if a == b:
            return True
        self.calls += 1
        x = self.fresh()
        add = self.solver.add_clause
        add([-x, a, b]); add([-x, -a, -b]); add([x, -a, b]); add([x, a, -b])
        return not self.solver.solve(assumptions=[x])


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# A flat gate netlist, its values over random sources and its literals
class Netlist:
    def __init__(self, path, library, constants, values):
        self.path = path
        self.library = library
        self.constants = constants
        self.values = values
        text = re.sub(r"//.*", "", open(path).read())
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"no module in {path}")
        body = module.group(3)
        self.ports = {}
        for kind, high, low, names in re.findall(r"\b(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body):
            for name in [n.strip() for n in names.split(",") if n.strip()]:
                for bit in (range(int(low), int(high) + 1) if high else [None]):
                    self.ports[name if bit is None else f"{name}[{bit}]"] = kind
        self.aliases = {plain(a): plain(b) for a, b in
                        re.findall(r"\bassign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body)}
        self.insts = {}
        pattern = r"(?:^|;|\n)\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w.$\[\]]*)\s*\((.*?)\)\s*;"
        for cell, name, pins in re.findall(pattern, body, re.S):
            if cell in ("input", "output", "inout", "wire", "assign", "module", "reg"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
                if net:
                    connections[pin] = plain(net)
            self.insts[plain(name)] = (cell, connections)
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = set()
        for name, (cell, pins) in self.insts.items():
            info = library.get(cell)
            if info is None:
                fail(f"{path}: no Liberty for {cell} ({name})")
            for pin, net in pins.items():
                if info["pins"].get(pin, ("input",))[0] == "output":
                    self.driver[self.net(net)] = (name, pin)
                else:
                    self.loads[self.net(net)].append((name, pin))
            if info["kind"] == "ff":
                self.registers.add(name)
        self.order = self.sort()
        self.value = self.evaluate({})
        self.literals = {}
        self.literals_kept = {}

    # Recompute drivers, loads, order, values and literals after an edit
    def rebuild(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.insts.items():
            info = self.library[cell]
            for pin, net in pins.items():
                if info["pins"].get(pin, ("input",))[0] == "output":
                    self.driver[self.net(net)] = (name, pin)
                else:
                    self.loads[self.net(net)].append((name, pin))
        # Stand-in nets of no driver keep their values
        kept = {net: value for net, value in self.value.items() if net.startswith("eco:") and net not in self.driver}
        self.order = self.sort()
        self.value = self.evaluate(kept)
        self.literals = dict(self.literals_kept)

    def net(self, name):
        for _ in range(100):
            if name not in self.aliases:
                break
            name = self.aliases[name]
        return name

    def kind(self, name):
        return self.library[self.insts[name][0]]["kind"]

    # Source key of a net that no combinational cell drives
    def source_key(self, net):
        if net in self.ports and self.ports[net] == "input":
            return f"port:{net}"
        if net not in self.driver:
            return f"float:{net}"
        name, pin = self.driver[net]
        return f"reg:{name}" if self.kind(name) == "ff" else f"out:{name}:{pin}"

    def inputs_of(self, name):
        cell, pins = self.insts[name]
        return [(pin, self.net(pins.get(pin, ""))) for pin, (direction, function) in
                self.library[cell]["pins"].items() if direction == "input"]

    def outputs_of(self, name):
        cell, pins = self.insts[name]
        return [(pin, self.net(pins[pin]), function) for pin, (direction, function) in
                self.library[cell]["pins"].items() if direction == "output" and pin in pins]

    # Combinational cells in an order in which each follows its drivers
    def sort(self):
        comb = [name for name in self.insts if self.kind(name) == "comb"]
        waiting = {}
        users = defaultdict(list)
        for name in comb:
            count = 0
            for pin, net in self.inputs_of(name):
                driver = self.driver.get(net)
                if driver and self.kind(driver[0]) == "comb":
                    count += 1
                    users[driver[0]].append(name)
            waiting[name] = count
        order = [name for name in comb if waiting[name] == 0]
        index = 0
        while index < len(order):
            for user in users[order[index]]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    order.append(user)
            index += 1
        if len(order) != len(comb):
            fail(f"{self.path}: {len(comb) - len(order)} cells in combinational loops")
        return order

    # Values of every net, with some nets overridden
    def evaluate(self, override, cells=None):
        value = dict(override)

        def get(net):
            if net in value:
                return value[net]
            if net in self.constants:
                value[net] = self.constants[net]
                return value[net]
            key = self.source_key(net)
            value[net] = self.values(key)
            return value[net]

        for name in (self.order if cells is None else cells):
            inputs = {pin: get(net) for pin, net in self.inputs_of(name)}
            for pin, net, function in self.outputs_of(name):
                if net not in override:
                    value[net] = simulate(tree_of(function), inputs)
        if cells is None:
            for net in self.driver:
                get(net)
            for port, kind in self.ports.items():
                if kind == "input":
                    get(port)
        return value

    # Literal of a net, with some nets replaced by given literals
    def literal(self, net, prover, override=None, memo=None):
        net = self.net(net)
        override = override or {}
        memo = self.literals if memo is None else memo
        if net in override:
            return override[net]
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo or current in override:
                stack.pop()
                continue
            if current in self.constants:
                memo[current] = prover.true if self.constants[current] else -prover.true
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or self.kind(driver[0]) != "comb":
                memo[current] = prover.source(self.source_key(current))
                stack.pop()
                continue
            name, pin = driver
            inputs = self.inputs_of(name)
            missing = [n for p, n in inputs if n not in memo and n not in override]
            if missing:
                stack.extend(missing)
                continue
            literals = {p: (override[n] if n in override else memo[n]) for p, n in inputs}
            for out_pin, out_net, function in self.outputs_of(name):
                memo[out_net] = prover.gate(tree_of(function), literals)
            stack.pop()
        return memo[net]

    # Comparison points: register data pins, block inputs and output ports
    def points(self):
        found = {}
        for name in self.insts:
            kind = self.kind(name)
            if kind == "ff":
                found[("register", name, "D")] = self.net(self.insts[name][1].get("D", ""))
            elif kind == "box":
                for pin, net in self.inputs_of(name):
                    found[("block input", name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                found[("output", port, "")] = self.net(port)
        return found

    # Nets that a net reaches through combinational cells, and the points
    def fanout(self, net, points_by_net):
        nets = {net}
        stack = [net]
        reached = set()
        while stack:
            current = stack.pop()
            for point in points_by_net.get(current, []):
                reached.add(point)
            for name, pin in self.loads.get(current, []):
                if self.kind(name) != "comb":
                    continue
                for out_pin, out_net, function in self.outputs_of(name):
                    if out_net not in nets:
                        nets.add(out_net)
                        stack.append(out_net)
        return nets, reached

    # Nets of a point's cone within some depth of combinational cells
    def cone(self, net, depth):
        found = [net]
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = self.driver.get(current)
                if driver and self.kind(driver[0]) == "comb":
                    for pin, source in self.inputs_of(driver[0]):
                        if source not in found and source:
                            found.append(source)
                            following.append(source)
            frontier = following
        return found


def tcl_line(command, *words):
    return " ".join([command] + ["{" + word + "}" for word in words])


def read_places(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    places = {}
    for name, x, y in re.findall(r"\n\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1)):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def setup(args):
    library = {}
    for path in args.liberty:
        library.update(read_liberty([path]))
    progress(f"{len(library)} cells read from {len(args.liberty)} Liberty files")
    generator = random.Random(args.seed)
    table = {}

    def values(key):
        if key not in table:
            table[key] = generator.getrandbits(WIDTH)
        return table[key]

    constants = {}
    for item in args.constant:
        port, level = item.split("=")
        constants[port] = MASK if level == "1" else 0
    return library, constants, values


# Rewires given in a file, made in the base before the search. Each line is
#   let NAME = register INSTANCE   the inverted output of a new register
#   let NAME = EXPRESSION          new logic
#   rewire INSTANCE PIN[,PIN] = EXPRESSION
# where an expression is in Liberty's syntax (! * + ^ and parentheses) over
# base nets and names given before. The logic is made as cells of its own in
# the base, so that the search that follows sees it, and the changed points
# are then found again by value and by proof.
def given_rewires(path, base, new, library, prover, values, new_registers, changed, rewired, plan, barred_nets,
                  given_data):
    names = {}
    edited = set()
    count = 0

    def add_logic(name, expression, line_number):
        nonlocal count
        tree = tree_of(expression)
        leaves = {}

        def walk(node):
            if node[0] == "var":
                leaves[node[1]] = names.get(node[1], node[1])
            elif node[0] in ("not", "and", "or", "xor"):
                for child in node[1:]:
                    walk(child)

        walk(tree)
        for leaf, source in leaves.items():
            if leaf not in names and base.net(source) not in base.driver and base.ports.get(base.net(source)) != "input":
                fail(f"{path}:{line_number}: {leaf} is no driven net of the base and no name given before")
        if tree[0] == "var":
            return names.get(tree[1], base.net(tree[1]))
        net = f"eco:{name}"
        cell = f"eco:{name}"
        library[cell] = {"pins": {**{leaf: ("input", None) for leaf in leaves}, "Y": ("output", expression)},
                         "kind": "comb"}
        base.insts[cell] = (cell, {**{leaf: base.net(source) if not source.startswith("eco:") else source
                                      for leaf, source in leaves.items()}, "Y": net})
        plan[net] = ("given", (tree, {leaf: (source if source.startswith("eco:") else base.net(source))
                                      for leaf, source in leaves.items()}))
        count += 1
        return net

    for line_number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"let\s+(\w+)\s*=\s*register\s+(\S+)", line)
        if match:
            name, register = match.groups()
            if register not in new_registers:
                fail(f"{path}:{line_number}: {register} is not a new register")
            # The base takes the new register as a cell of its own, so that
            # its output is the same source as in the new netlist
            cell, pins = new.insts[register]
            base.insts[register] = (cell, {"CLK": "eco:clock", "D": f"eco:{name}:D", "QN": f"eco:{name}"})
            plan[f"eco:{name}"] = ("given input", new.net(pins["QN"]))
            names[name] = f"eco:{name}"
            continue
        match = re.fullmatch(r"let\s+(\w+)\s*=\s*(.+)", line)
        if match:
            name, expression = match.groups()
            if name in names:
                fail(f"{path}:{line_number}: {name} is given twice")
            names[name] = add_logic(name, expression, line_number)
            continue
        match = re.fullmatch(r"rewire\s+(\S+)\s+([\w,]+)\s*=\s*(.+)", line)
        if not match:
            fail(f"{path}:{line_number}: cannot read '{line}'")
        instance, pins, expression = match.groups()
        if instance not in base.insts:
            fail(f"{path}:{line_number}: no cell {instance} in the base")
        cell, connections = base.insts[instance]
        connections = dict(connections)
        source = add_logic(f"r{line_number}", expression, line_number)
        for pin in pins.split(","):
            if library[cell]["pins"].get(pin, ("",))[0] != "input":
                fail(f"{path}:{line_number}: {cell} has no input {pin}")
            connections[pin] = source
        base.insts[instance] = (cell, connections)
        if instance in new_registers:
            # The data input of a new register, given instead of the new
            # netlist's own logic, and proved equal to it below
            if pins != "D":
                fail(f"{path}:{line_number}: only the data input of a new register can be given")
            given_data[instance] = source
        else:
            edited.add(instance)
            rewired.append((("pin", instance, tuple(pins.split(","))), source if source.startswith("eco:") else ("base", source)))
        progress(f"given rewire {instance} pins {pins} to {expression}")
    base.rebuild()

    # Points that the rewires reach, and every changed point, found again
    new_points = new.points()
    base_points = base.points()
    reached = set(changed)
    points_by_net = defaultdict(list)
    for point, net in base_points.items():
        points_by_net[net].append(point)
    for instance in edited:
        for pin, net, function in base.outputs_of(instance):
            reached |= base.fanout(net, points_by_net)[1]
    remaining = []
    for point in sorted(reached, key=lambda p: (p[1] not in new_registers, p)):
        if point[0] == "register" and point[1] in new_registers:
            if point[1] in given_data:
                base_net, new_net = base_points[point], new_points[point]
                if not prover.equal(base.literal(base_net, prover), new.literal(new_net, prover)):
                    fail(f"the given data input of {point[1]} differs from the new netlist's")
                progress(f"given data input of {point[1]} proved equal to the new netlist's")
            remaining.append(point)
            continue
        if point not in new_points:
            continue
        base_net, new_net = base_points[point], new_points[point]
        if base.value.get(base_net) != new.value.get(new_net, values(new.source_key(new_net))) or \
                not prover.equal(base.literal(base_net, prover), new.literal(new_net, prover)):
            remaining.append(point)
    progress(f"{len(rewired)} given rewires, {count} nets of given logic, {len(remaining)} points still to change")
    # Nets after a given rewire are no source for the search, so that no loop forms
    for instance in edited:
        for pin, net, function in base.outputs_of(instance):
            barred_nets.update(base.fanout(net, {})[0])
    for point in remaining:
        progress(f"  still to change {point[0]} {point[1]} {point[2]}")
    return remaining


# Find the nets to replace, and the logic of the new netlist that replaces them
def find(args):
    library, constants, values = setup(args)
    base = Netlist(args.base, library, constants, values)
    progress(f"base: {len(base.insts)} cells, {len(base.registers)} registers")
    new = Netlist(args.new, library, constants, values)
    progress(f"new: {len(new.insts)} cells, {len(new.registers)} registers")
    prover = Prover()

    def base_lit(net, override=None, memo=None):
        return base.literal(net, prover, override, memo)

    def new_lit(net):
        return new.literal(net, prover)

    for name, (cell, pins) in base.insts.items():
        if name in new.insts and cell.startswith("tce_part") != new.insts[name][0].startswith("tce_part"):
            fail(f"{name} is a block in one netlist only")
    missing = sorted(n for n in base.registers - new.registers if not n.startswith(args.spare_prefix))
    if missing:
        fail(f"{len(missing)} registers of the base are missing in the new netlist, such as {missing[:3]}")

    # Changed points: by value first, then by proof
    base_points = base.points()
    new_points = new.points()
    changed = []
    new_registers = []
    for point, new_net in sorted(new_points.items()):
        if point not in base_points:
            if point[0] == "register":
                new_registers.append(point[1])
                changed.append(point)
                continue
            fail(f"point {point} of the new netlist is not in the base")
        base_net = base_points[point]
        if base.value.get(base_net, values(base.source_key(base_net))) != new.value.get(new_net, values(new.source_key(new_net))) \
                or not prover.equal(base_lit(base_net), new_lit(new_net)):
            changed.append(point)
    progress(f"{len(changed)} changed points of {len(new_points)}, {prover.calls} proofs")
    for point in changed:
        progress(f"  changed {point[0]} {point[1]} {point[2]}")

    points_by_net = defaultdict(list)
    for point, net in base_points.items():
        points_by_net[net].append(point)

    # Base nets by value, as places to take a signal from
    def nets_by_value():
        found = defaultdict(list)
        for net, value in base.value.items():
            if net.startswith("eco:"):
                continue
            driver = base.driver.get(net)
            if driver:
                name = driver[0]
                if name.startswith(args.spare_prefix) or base.insts[name][0].startswith(("TIE", "ICG", "eco:")):
                    continue
                if base.kind(name) == "latch":
                    continue
            elif not (base.ports.get(net) == "input" and net not in constants):
                continue
            found[value].append(net)
        for key in found:
            found[key].sort()
        return found

    # The logic of a new net: a base net that equals it, a constant, or the
    # cell of the new netlist that drives it, built in turn. Nets in the
    # fanout of a replaced net are barred, so that no loop forms.
    def build(net, barred, plan):
        net = new.net(net)
        if net in plan:
            return plan[net][0] != "bad"
        value = new.value.get(net, values(new.source_key(net)))
        lit = new_lit(net)
        if value in (0, MASK) and prover.equal(lit, prover.true if value else -prover.true):
            plan[net] = ("const", 1 if value else 0)
            return True
        driver = new.driver.get(net)
        is_new_register = driver is not None and driver[0] in new_registers
        if not is_new_register:
            for candidate in by_value.get(value, [])[:24]:
                if candidate in barred:
                    continue
                if prover.equal(base_lit(candidate), lit):
                    plan[net] = ("base", candidate)
                    return True
        if driver is None:
            plan[net] = ("bad", None)
            return False
        name, pin = driver
        kind = new.kind(name)
        if kind not in ("comb", "ff") or (kind == "ff" and not is_new_register):
            plan[net] = ("bad", None)
            return False
        plan[net] = ("cell", name)
        for input_pin, source in new.inputs_of(name):
            if kind == "ff" and input_pin == "CLK":
                continue
            if not build(source, barred, plan):
                plan[net] = ("bad", None)
                return False
        return True

    def cost(plan):
        return sum(1 for kind, name in plan.values() if kind == "cell")

    # Rewire, for each changed point, one input pin of a base cell near it
    # (or the point's own pin) to a net of the new netlist. The choice needs
    # the fewest new cells, and every point that the pin reaches must then
    # equal the new netlist, first by value and then by proof.
    downstream_cache = {}

    def downstream(name):
        if name not in downstream_cache:
            nets = set()
            cells = {name}
            stack = [name]
            while stack:
                current = stack.pop()
                for pin, net, function in base.outputs_of(current):
                    if net in nets:
                        continue
                    nets.add(net)
                    for load, load_pin in base.loads.get(net, []):
                        if base.kind(load) == "comb" and load not in cells:
                            cells.add(load)
                            stack.append(load)
            order = [c for c in base.order if c in cells]
            reached = set()
            for net in nets:
                reached.update(points_by_net.get(net, []))
            downstream_cache[name] = (nets, order, reached)
        return downstream_cache[name]

    def trial_values(cell, pins, value, order):
        changed_values = {}

        def get(net):
            return changed_values[net] if net in changed_values else base.value.get(net, values(base.source_key(net)))

        for name in order:
            inputs = {q: (value if name == cell and q in pins else get(net)) for q, net in base.inputs_of(name)}
            for out_pin, out_net, function in base.outputs_of(name):
                changed_values[out_net] = simulate(tree_of(function), inputs)
        return changed_values

    def trial_literal(net, cell, pins, lit, nets, memo):
        if net not in nets:
            return base_lit(net)
        if net in memo:
            return memo[net]
        name, out_pin = base.driver[net]
        inputs = {}
        for q, source in base.inputs_of(name):
            inputs[q] = lit if name == cell and q in pins else trial_literal(source, cell, pins, lit, nets, memo)
        for o, out_net, function in base.outputs_of(name):
            memo[out_net] = prover.gate(tree_of(function), inputs)
        return memo[net]

    def new_value(net):
        return new.value.get(new.net(net), values(new.source_key(new.net(net))))

    rewired = []
    plan = {}
    barred = set()
    remaining = sorted(changed, key=lambda p: (p[1] not in new_registers, p))
    given_data = {}
    if args.rewires:
        remaining = given_rewires(args.rewires, base, new, library, prover, values, new_registers, changed,
                                  rewired, plan, barred, given_data)
        base_points = base.points()
        points_by_net.clear()
        for some_point, net in base_points.items():
            points_by_net[net].append(some_point)
    by_value = nets_by_value()
    while remaining:
        point = remaining[0]
        if point[0] == "register" and point[1] in new_registers:
            if point[1] in given_data:
                plan[new.net(new.insts[point[1]][1]["QN"])] = ("cell", point[1])
                remaining.pop(0)
                continue
            if not build(new.net(new.insts[point[1]][1]["QN"]), barred, plan):
                fail(f"no logic found for the new register {point[1]}")
            remaining.pop(0)
            continue
        point_net = base_points[point]
        targets = [("point", point, point_net)]
        for net in base.cone(point_net, args.depth):
            driver = base.driver.get(net)
            if driver and base.kind(driver[0]) == "comb":
                # Each pin alone, and together the pins of a cell that one net feeds
                by_net = defaultdict(list)
                for pin, source in base.inputs_of(driver[0]):
                    targets.append(("pin", driver[0], (pin,)))
                    by_net[source].append(pin)
                for source, pins in by_net.items():
                    if len(pins) > 1:
                        targets.append(("pin", driver[0], tuple(pins)))
        sources = list(new.cone(new_points[point], args.depth))
        sources += [net for net, (kind, what) in plan.items() if kind == "cell" and net not in sources]
        best = None
        # With --sequential, changed points still to come may stay wrong
        # after this rewire, and are rewired in their turn on the base as
        # rewired so far
        later = set(remaining[1:])
        for target in targets:
            if target[0] == "point":
                nets, order, reached = set(), [], {point}
            else:
                nets, order, reached = downstream(target[1])
                if len(reached) > args.max_points or nets & barred:
                    continue
            for n in sources:
                value = new_value(n)
                if target[0] == "point":
                    if value != new_value(new_points[point]):
                        continue
                else:
                    trial = trial_values(target[1], target[2], value, order)
                    if any(trial.get(base_points[p], base.value.get(base_points[p])) != new_value(new_points[p])
                           for p in reached if p in new_points and not (args.sequential and p in later)):
                        continue
                trial_plan = dict(plan)
                if not build(n, barred | nets, trial_plan):
                    continue
                extra = cost(trial_plan) - cost(plan)
                rank = (extra, -len(reached), -len(order))
                if best is not None and rank >= best[0]:
                    continue
                lit = new_lit(n)
                if target[0] == "point":
                    proven = prover.equal(lit, new_lit(new_points[point]))
                else:
                    memo = {}
                    proven = all(prover.equal(trial_literal(base_points[p], target[1], target[2], lit, nets, memo),
                                              new_lit(new_points[p])) for p in reached
                                 if p in new_points and not (args.sequential and p in later))
                if proven:
                    best = (rank, target, n, trial_plan, nets, reached)
        if best is None:
            fail(f"no pin near {point} can be rewired to give the new logic")
        rank, target, n, trial_plan, nets, reached = best
        plan = trial_plan
        barred |= nets
        rewired.append((target, n))
        where = f"{target[1]} pins {','.join(target[2])}" if target[0] == "pin" else f"{point[1]} pin {point[2]}"
        progress(f"rewire {where} to new net {n}: {rank[0]} new cells, {len(reached)} points")
        if args.sequential:
            # Make the rewire in the base, through a net that stands for n
            stand_in = f"eco:{new.net(n)}"
            base.literals_kept[stand_in] = new_lit(n)
            base.value[stand_in] = new_value(n)
            if target[0] == "pin":
                cell, pins = base.insts[target[1]]
                pins = dict(pins)
                for pin in target[2]:
                    pins[pin] = stand_in
                base.insts[target[1]] = (cell, pins)
            else:
                cell, pins = base.insts[point[1]]
                pins = dict(pins)
                pins[point[2]] = stand_in
                base.insts[point[1]] = (cell, pins)
            base.rebuild()
            downstream_cache.clear()
            base_points = base.points()
            points_by_net.clear()
            for some_point, net in base_points.items():
                points_by_net[net].append(some_point)
            fixed = {p for p in remaining if p == point or (p in new_points and p in base_points and
                     base.value.get(base_points[p]) == new_value(new_points[p]) and
                     prover.equal(base_lit(base_points[p]), new_lit(new_points[p])))}
            remaining = [p for p in remaining if p not in fixed]
        else:
            remaining = [p for p in remaining if p not in reached]

    cells = sorted({name for kind, name in plan.values() if kind == "cell"})
    progress(f"patch: {len(cells)} cells of the new netlist, {len(rewired)} pins rewired")

    # Write the patch as a module: inputs are base nets, outputs the
    # replacement of each replaced net and each new register's output
    inputs = {}
    lines = []
    names = {}

    def wire(net):
        kind, what = plan[new.net(net)]
        if kind == "given":
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]
        if kind == "given input":
            return wire(what)
        if kind == "const":
            return "1'b1" if what else "1'b0"
        if kind == "base":
            if what not in inputs:
                inputs[what] = f"in{len(inputs)}"
            return inputs[what]
        if new.net(net) not in names:
            names[new.net(net)] = f"n{len(names)}"
        return names[new.net(net)]

    clock = None
    states = []
    for name in cells:
        cell, pins = new.insts[name]
        info = library[cell]
        if info["kind"] == "ff":
            clock = new.net(pins["CLK"])
            qn = wire(pins["QN"])
            states.append(f"{qn}_state")
            lines.append(f"  // {name}")
            if name in given_data:
                source = given_data[name]
                if not source.startswith("eco:"):
                    if source not in inputs:
                        inputs[source] = f"in{len(inputs)}"
                    data = inputs[source]
                else:
                    data = wire(source)
            else:
                data = wire(pins["D"])
            lines.append(f"  always_ff @(posedge clk) {qn}_state <= {data};")
            lines.append(f"  assign {qn} = ~{qn}_state;")
            continue
        pin_names = {pin: wire(net) for pin, net in new.inputs_of(name)}
        for pin, net, function in new.outputs_of(name):
            if new.net(net) in plan and plan[new.net(net)][0] == "cell":
                lines.append(f"  assign {wire(net)} = {verilog_of(tree_of(function), pin_names)};")
    # The given rewires' own logic, over base nets, new registers and each other
    for net, (kind, what) in sorted(plan.items()):
        if kind == "given":
            tree, leaves = what
            leaf_names = {}
            for leaf, source in leaves.items():
                if source.startswith("eco:"):
                    leaf_names[leaf] = wire(source)
                else:
                    if source not in inputs:
                        inputs[source] = f"in{len(inputs)}"
                    leaf_names[leaf] = inputs[source]
            lines.append(f"  assign {wire(net)} = {verilog_of(tree, leaf_names)};")
    outputs = {}
    # One output for each new net, with every pin that it drives
    by_source = {}
    for target, n in rewired:
        if target[0] == "pin":
            kind, pins = "pin", [(target[1], pin) for pin in target[2]]
        else:
            kind, pins = target[1][0], [(target[1][1], target[1][2] or target[1][1])]
        if isinstance(n, tuple):
            # A given rewire straight to a base net
            if n[1] not in inputs:
                inputs[n[1]] = f"in{len(inputs)}"
            source = inputs[n[1]]
        else:
            source = wire(n)
        if source not in by_source:
            by_source[source] = f"out{len(by_source)}"
            outputs[by_source[source]] = ([], source)
        for instance, pin in pins:
            outputs[by_source[source]][0].append({"kind": kind, "instance": instance, "pin": pin})
    for name in new_registers:
        source = wire(new.insts[name][1]["QN"])
        if source not in by_source:
            by_source[source] = f"out{len(by_source)}"
            outputs[by_source[source]] = ([], source)
        outputs[by_source[source]][0].append({"kind": "new register", "instance": name, "pin": "QN"})
    header = ["clk"] + list(inputs.values()) + list(outputs)
    text = ["// Functional patch, written by scripts/eco_patch.py", "",
            f"module eco_patch ({', '.join(header)});", "  input clk;"]
    text += [f"  input {port};" for port in inputs.values()]
    text += [f"  output {port};" for port in outputs]
    text += [f"  wire {wire_name};" for wire_name in sorted(names.values())]
    text += [f"  reg {state};" for state in states]
    text += lines
    text += [f"  assign {port} = {source};" for port, (target, source) in outputs.items()]
    text += ["endmodule", ""]
    with open(args.patch_v, "w") as handle:
        handle.write("\n".join(text))
    description = {
        "inputs": {port: net for net, port in inputs.items()},
        "outputs": {port: target for port, (target, source) in outputs.items()},
        "clock": clock,
        "new_registers": new_registers,
        "changed": [list(p) for p in changed],
        "patch_cells": cells,
    }
    with open(args.patch_json, "w") as handle:
        json.dump(description, handle, indent=1)

    # The same ports for the layout session that gives their timing budgets
    with open(args.patch_ports, "w") as handle:
        handle.write("# Ports of the functional patch, written by scripts/eco_patch.py\n")
        handle.write("set patch_inputs {\n")
        for port, net in sorted(description["inputs"].items(), key=lambda item: int(item[0][2:])):
            handle.write(f"  {{{port} {{{net}}}}}\n")
        handle.write("}\nset patch_outputs {\n")
        for port, targets in sorted(description["outputs"].items(), key=lambda item: int(item[0][3:])):
            pins = " ".join(f"{{{{{t['instance']}}} {t['pin']} {{{t['kind']}}}}}" for t in targets)
            handle.write(f"  {{{port} {{{pins}}}}}\n")
        handle.write("}\n")
    progress(f"patch module in {args.patch_v}: {len(inputs)} inputs, {len(outputs)} outputs")


# Place the mapped patch on spare cells, write the layout's edits, and prove
# the patched netlist equal to the new one
def place(args):
    library, constants, values = setup(args)
    description = json.load(open(args.patch_json))
    patch = Netlist(args.mapped, library, {}, values)
    base = Netlist(args.base, library, constants, values)
    places = read_places(args.def_file)
    spare_of = dict(pair.split("=") for pair in args.spare_map)

    # Free spares by kind: every spare cell whose inputs all sit on its tie nets
    free = defaultdict(list)
    for name, (cell, pins) in base.insts.items():
        if not name.startswith(args.spare_prefix) or name not in places:
            continue
        cluster = name.rsplit("_", 1)[0]
        ties = {f"{cluster}_lo", f"{cluster}_hi"}
        if all(net in ties for pin, net in base.inputs_of(name) if pin != "CLK"):
            free[cell].append(name)
    progress("free spares: " + ", ".join(f"{len(v)} {k}" for k, v in sorted(free.items())))

    # Anchors of each patch cell: the base cells that drive its inputs and
    # the base pins that its outputs reach
    inputs = description["inputs"]
    outputs = description["outputs"]
    anchors = defaultdict(list)
    for name, (cell, pins) in patch.insts.items():
        for pin, net in patch.inputs_of(name):
            if net in inputs:
                driver = base.driver.get(base.net(inputs[net]))
                if driver and driver[0] in places:
                    anchors[name].append(places[driver[0]])
        for pin, net, function in patch.outputs_of(name):
            for port, targets in outputs.items():
                if patch.net(port) == net:
                    for target in targets:
                        if target["instance"] in places:
                            anchors[name].append(places[target["instance"]])
    order = sorted(patch.insts, key=lambda n: (-len(anchors[n]), n))
    assigned = {}
    for round_index in range(4):
        for name in order:
            points = list(anchors[name])
            nets = {net for pin, net in patch.inputs_of(name)} | {net for p, net, f in patch.outputs_of(name)}
            for other, spare in assigned.items():
                if other != name:
                    other_nets = {net for pin, net in patch.inputs_of(other)} | {net for p, net, f in patch.outputs_of(other)}
                    if nets & other_nets - {"clk"}:
                        points.append(places[spare])
            if not points:
                fail(f"patch cell {name} has no anchor")
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            cell = patch.insts[name][0]
            if cell not in spare_of:
                fail(f"patch cell {name} is {cell}, which no spare kind takes")
            kind = spare_of[cell]
            if name in assigned:
                free[kind].append(assigned.pop(name))
            if not free[kind]:
                fail(f"no free spare {kind} for patch cell {name}")
            best = min(free[kind], key=lambda s: (abs(places[s][0] - x) + abs(places[s][1] - y), s))
            free[kind].remove(best)
            assigned[name] = best
    for name in order:
        spare = assigned[name]
        points = anchors[name]
        reach = max((abs(places[spare][0] - p[0]) + abs(places[spare][1] - p[1]) for p in points), default=0.0)
        if reach > args.max_reach:
            fail(f"spare {spare} for {name} lies {reach:.1f} um from the logic that it joins, over {args.max_reach}")

    # Nets of the patch in the base
    def base_net(net, spare):
        net = patch.net(net)
        cluster = spare.rsplit("_", 1)[0]
        if net in ("1'b0", "1'b1") or patch.source_key(net).startswith("float:") and net not in inputs:
            if net in inputs:
                return inputs[net]
            fail(f"patch net {net} has no driver")
        if net in inputs:
            return inputs[net]
        driver = patch.driver.get(net)
        if driver is None:
            fail(f"patch net {net} has no driver")
        return f"eco_{assigned[driver[0]]}"

    edits = ["# Functional patch onto spare cells, written by scripts/eco_patch.py", ""]
    report = []
    renamed = {}
    for name in order:
        spare = assigned[name]
        cell, pins = patch.insts[name]
        info = library[cell]
        for pin, net in patch.inputs_of(name):
            if info["kind"] == "ff" and pin == "CLK":
                if patch.net(net) != "clk":
                    fail(f"patch register {name} is not clocked by the patch's clock")
                continue
            edits.append(tcl_line("eco_connect", spare, pin, base_net(net, spare)))
        for pin, net, function in patch.outputs_of(name):
            edits.append(tcl_line("eco_drive", spare, pin, f"eco_{spare}"))
        report.append((spare, base.insts[spare][0], places[spare], name, cell))
    for port, targets in sorted(outputs.items()):
        net = patch.net(port)
        driver = patch.driver.get(net)
        source = inputs[net] if net in inputs else f"eco_{assigned[driver[0]]}" if driver else None
        if source is None:
            fail(f"patch output {port} has no driver")
        for target in targets:
            if target["kind"] == "new register":
                renamed[driver[0] if driver else None] = target["instance"]
                continue
            if target["kind"] == "output":
                edits.append(tcl_line("eco_output", target["instance"], source))
            else:
                edits.append(tcl_line("eco_connect", target["instance"], target["pin"], source))
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(args.report, "w") as handle:
        handle.write("spare\tcell\tx_um\ty_um\tpatch_cell\tpatch_kind\n")
        for spare, cell, (x, y), name, kind in report:
            handle.write(f"{spare}\t{cell}\t{x:.3f}\t{y:.3f}\t{name}\t{kind}\n")
    progress(f"{len(assigned)} spares used, {len(edits) - 2} edits in {args.tcl}")

    # Apply the edits to the base netlist and prove it equal to the new one
    new_names = {assigned[patch_name]: register for patch_name, register in renamed.items() if patch_name}
    text = open(args.base).read()
    patched = {}
    for line in edits[2:]:
        words = [word.strip("{}") for word in line.split()]
        patched.setdefault(words[1], {})[words[2]] = words[3] if words[0] != "eco_output" else None
    base_edit = Netlist.__new__(Netlist)
    base_edit.__dict__.update(base.__dict__)
    base_edit.insts = {}
    for name, (cell, pins) in base.insts.items():
        pins = dict(pins)
        for pin, net in patched.get(name, {}).items():
            pins[pin] = net
        base_edit.insts[new_names.get(name, name)] = (cell, pins)
    base_edit.aliases = dict(base.aliases)
    for line in edits[2:]:
        words = [word.strip("{}") for word in line.split()]
        if words[0] == "eco_output":
            base_edit.aliases[words[1]] = words[2]
    base_edit.driver = {}
    base_edit.loads = defaultdict(list)
    base_edit.registers = set()
    for name, (cell, pins) in base_edit.insts.items():
        info = library[cell]
        for pin, net in pins.items():
            if info["pins"].get(pin, ("input",))[0] == "output":
                base_edit.driver[base_edit.net(net)] = (name, pin)
            else:
                base_edit.loads[base_edit.net(net)].append((name, pin))
        if info["kind"] == "ff":
            base_edit.registers.add(name)
    base_edit.order = base_edit.sort()
    base_edit.value = base_edit.evaluate({})
    base_edit.literals = {}
    new = Netlist(args.new, library, constants, values)
    prover = Prover()
    differing = []
    new_points = new.points()
    base_points = base_edit.points()
    for point, new_net in sorted(new_points.items()):
        if point not in base_points:
            differing.append(point)
            continue
        base_net_name = base_points[point]
        if base_edit.value.get(base_net_name) != new.value.get(new_net) or \
                not prover.equal(base_edit.literal(base_net_name, prover), new.literal(new_net, prover)):
            differing.append(point)
    progress(f"patched netlist against the new one: {len(new_points) - len(differing)} of {len(new_points)} points "
             f"proved equal, {prover.calls} proofs")
    if differing:
        for point in differing[:10]:
            progress(f"  differs: {point}")
        fail(f"{len(differing)} points of the patched netlist differ from the new netlist")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    finder = commands.add_parser("find")
    finder.add_argument("--base", required=True)
    finder.add_argument("--new", required=True)
    finder.add_argument("--liberty", nargs="+", required=True)
    finder.add_argument("--constant", nargs="*", default=[])
    finder.add_argument("--spare-prefix", default="spare_c")
    finder.add_argument("--depth", type=int, default=4)
    finder.add_argument("--max-points", type=int, default=64)
    finder.add_argument("--patch-v", required=True)
    finder.add_argument("--patch-json", required=True)
    finder.add_argument("--patch-ports", required=True)
    finder.add_argument("--seed", type=int, default=1)
    finder.add_argument("--sequential", action="store_true", help="rewire changed points in turn on the rewired base")
    finder.add_argument("--rewires", help="rewires to make in the base before the search")
    placer = commands.add_parser("place")
    placer.add_argument("--base", required=True)
    placer.add_argument("--new", required=True)
    placer.add_argument("--mapped", required=True)
    placer.add_argument("--def", dest="def_file", required=True)
    placer.add_argument("--liberty", nargs="+", required=True)
    placer.add_argument("--constant", nargs="*", default=[])
    placer.add_argument("--spare-prefix", default="spare_c")
    placer.add_argument("--spare-map", nargs="+", required=True)
    placer.add_argument("--max-reach", type=float, default=40.0)
    placer.add_argument("--patch-json", required=True)
    placer.add_argument("--tcl", required=True)
    placer.add_argument("--report", required=True)
    placer.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    if args.command == "find":
        find(args)
    else:
        place(args)


if __name__ == "__main__":
    main()
