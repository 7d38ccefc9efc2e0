#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import random
import re
import sys

from bdd import BDD

# LIBERTY


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False
        self.tables = {}

    @property
    def combinational(self):
        return (not self.sequential and not self.clock_gate and len(self.outputs) == 1
                and None not in self.outputs.values())

    @property
    def function(self):
        return next(iter(self.outputs.values()))

    @property
    def constant(self):
        return {"0": 0, "1": 1}.get(self.function) if self.combinational else None

    @property
    def kind(self):
        if self.function == "A" and self.inputs == ["A"]:
            return "repeater"
        if self.function == "!(A)" and self.inputs == ["A"]:
            return "inverter"
        return "gate"

    @property
    def table(self):
        if "table" not in self.tables:
            self.tables["table"] = truth_table(self.function, self.inputs)
        return self.tables["table"]


def read_liberty(path):
    cells = {}
    depth = 0
    cell = pin = None
    pin_depth = 0
    direction = function = None
    with open(path) as handle:
        for line in handle:
            bare = re.sub(r'"[^"]*"', '""', line)
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
            if match and depth == 1:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
            elif cell and depth == 2:
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
                if match:
                    pin = match.group(1)
                    pin_depth = depth + 1
                    direction = function = None
                elif re.match(r"(ff|latch|statetable)\s*\(", text):
                    cell.sequential = True
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
            elif pin and depth == pin_depth:
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match:
                    direction = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match:
                    function = match.group(1)

            depth += bare.count("{") - bare.count("}")
            if pin and depth < pin_depth:
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs[pin] = function
                pin = None
            if depth <= 1:
                cell = None
    return cells


# Pin directions of the macros, whose Liberty is not read here
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return directions


# Truth table of a Liberty function, bit i for input values i
def truth_table(function, pins):
    tokens = re.findall(r"\w+|[!*+^()']", function)

    def evaluate(values):
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else None

        def primary():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == "!":
                result = 1 - primary()
            elif token == "(":
                result = disjunction()
                position += 1
            elif token in ("0", "1"):
                result = int(token)
            else:
                result = values[token]
            while peek() == "'":
                position += 1
                result = 1 - result
            return result

        def conjunction():
            nonlocal position
            result = primary()
            while peek() not in (None, "+", ")"):
                operator = peek()
                if operator in ("*", "^"):
                    position += 1
                other = primary()
                result = result ^ other if operator == "^" else result & other
            return result

        def disjunction():
            nonlocal position
            result = conjunction()
            while peek() == "+":
                position += 1
                result |= conjunction()
            return result

        return disjunction()

    table = 0
    for index in range(1 << len(pins)):
        if evaluate({pin: (index >> bit) & 1 for bit, pin in enumerate(pins)}):
            table |= 1 << index
    return table


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|\S")


def statements(tokens):
    words = []
    for token in tokens:
        if token == ";":
            if words:
                yield words
            words = []
        elif token != "endmodule":
            words.append(token)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
        for words in statements(TOKEN.findall(text)):
            head = words[0]
            if head in ("module", "wire"):
                continue
            if head in ("input", "output"):
                (self.inputs if head == "input" else self.outputs).extend(self.bits(words[1:]))
            elif head == "assign":
                equal = words.index("=")
                self.alias[self.reference(words[1:equal])] = self.reference(words[equal + 1:])
            else:
                self.instances[identifier(words[1])] = [head, self.connections(words[3:-1])]

        for cell, pins in self.instances.values():
            for pin, net in pins.items():
                pins[pin] = self.resolve(net)
        self.port_nets = {port: self.resolve(port) for port in self.inputs + self.outputs}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    @staticmethod
    def bits(words):
        words = [word for word in words if word not in ("wire", "reg", "logic", ",")]
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            return [f"{identifier(name)}[{bit}]" for name in words[5:]
                    for bit in range(min(high, low), max(high, low) + 1)]
        return [identifier(name) for name in words]

    @staticmethod
    def reference(words):
        if len(words) == 1:
            match = re.match(r"\d+'[bB]([01])$", words[0])
            return match.group(1) if match else identifier(words[0])
        if len(words) == 4 and words[1] == "[":
            return f"{identifier(words[0])}[{words[2]}]"
        raise SystemExit(f"cone: unread net reference {' '.join(words)}")

    def connections(self, words):
        pins = {}
        index = 0
        while index < len(words):
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            close = index + 3
            depth = 1
            while depth:
                close += 1
                depth += {"(": 1, ")": -1}.get(words[close], 0)
            inside = words[index + 3:close]

            # A bus pin takes a concatenation, most significant bit first
            if inside and inside[0] == "{":
                parts = [[]]
                for word in inside[1:-1]:
                    if word == ",":
                        parts.append([])
                    else:
                        parts[-1].append(word)
                for bit, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = self.reference(part)
            elif inside:
                pins[pin] = self.reference(inside)
            index = close + 1
        return pins


# DESIGN GRAPH
class Design:
    def __init__(self, inputs, outputs, port_nets, instances, cells, directions):
        self.input_ports = inputs
        self.output_ports = outputs
        self.port_nets = port_nets
        self.instances = instances
        self.cells = cells
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in inputs:
            self.driver[port_nets[port]] = ("port", port)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in outputs:
            self.loads[port_nets[port]].append(("port", port))

    @classmethod
    def read(cls, path, cells, directions):
        netlist = Netlist(path)
        return cls(netlist.inputs, netlist.outputs, netlist.port_nets, netlist.instances, cells, directions)

    def is_output(self, cell, pin):
        if cell in self.cells:
            return pin in self.cells[cell].outputs
        return self.directions.get(cell, {}).get(pin) == "OUTPUT"

    def cell(self, name):
        return self.cells.get(self.instances[name][0])

    def gate(self, net):
        """The combinational cell that drives net, or None at a register, macro, tie or port."""
        source = self.driver.get(net)
        if source is None or source[0] == "port":
            return None
        cell = self.cell(source[0])
        if cell is None or not cell.combinational or cell.constant is not None:
            return None
        return source[0]

    def output(self, gate):
        return self.instances[gate][1].get(next(iter(self.cell(gate).outputs)))

    def inputs(self, gate):
        pins = self.instances[gate][1]
        return [(pin, pins.get(pin)) for pin in self.cell(gate).inputs]

    # The data pin of a register and the hold chain ahead of it: the first
    # pin of the chain, and the net that feeds it
    def chain_head(self, register):
        load = (register, "D")
        net = self.instances[register][1]["D"]
        while True:
            gate = self.gate(net)
            if gate is None or self.cell(gate).kind != "repeater" or len(self.loads[net]) != 1:
                return load, net
            load = (gate, "A")
            net = self.inputs(gate)[0][1]

    def cone(self, nets):
        gates = set()
        stack = list(nets)
        while stack:
            gate = self.gate(stack.pop())
            if gate is None or gate in gates:
                continue
            gates.add(gate)
            stack.extend(net for _, net in self.inputs(gate))
        return gates


# FUNCTIONS
# Both netlists share their registers, ports and macros by name, and these
# are the variables of every function below.
class Functions:
    WIDTH = 2048

    def __init__(self, bdd, order):
        self.bdd = bdd
        self.order = order
        self.values = {}
        self.signatures = {}

    def leaf(self, design, net):
        """(key, inverted) of a net at the edge of the logic, or (constant, None)."""
        if net in ("0", "1"):
            return int(net), None
        source = design.driver.get(net)
        if source is None:
            raise SystemExit(f"cone: net {net} has no driver")
        if source[0] == "port":
            return ("port", source[1]), False
        name, pin = source
        cell = design.cell(name)
        if cell is not None and cell.constant is not None:
            return cell.constant, None
        if cell is not None and cell.sequential and cell.outputs.get(pin) in ("IQ", "IQN"):
            return ("state", name), cell.outputs[pin] == "IQN"
        return ("pin", name, pin), False

    def variable(self, key):
        if key not in self.order:
            self.order[key] = len(self.order)
        return self.order[key]

    def of(self, design, net, replaced=None):
        """Function of a net; replaced maps (gate, pin) to a function that the pin reads instead."""
        values = self.values.setdefault(id(design), {}) if replaced is None else {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            gate = design.gate(current) if current not in ("0", "1") else None
            if gate is None:
                key, inverted = self.leaf(design, current)
                if inverted is None:
                    values[current] = key
                else:
                    value = self.bdd.variable(self.variable(key))
                    values[current] = self.bdd.negate(value) if inverted else value
                stack.pop()
                continue
            if replaced is not None and not replaced.region(gate):
                values[current] = self.of(design, current)
                stack.pop()
                continue
            inputs = design.inputs(gate)
            waiting = [other for pin, other in inputs if other not in values
                       and not (replaced is not None and (gate, pin) in replaced.pins)]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            operands = [replaced.pins[(gate, pin)] if replaced is not None and (gate, pin) in replaced.pins
                        else values[other] for pin, other in inputs]
            values[current] = self.bdd.table(design.cell(gate).table, operands)
        return values[net]

    # Random simulation, which finds nets whose functions differ in few points
    def signature(self, design, net):
        values = self.signatures.setdefault(id(design), {})
        mask = (1 << self.WIDTH) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            gate = design.gate(current) if current not in ("0", "1") else None
            if gate is None:
                key, inverted = self.leaf(design, current)
                if inverted is None:
                    values[current] = mask if key else 0
                else:
                    value = random.Random(repr(key)).getrandbits(self.WIDTH)
                    values[current] = value ^ mask if inverted else value
                stack.pop()
                continue
            inputs = design.inputs(gate)
            waiting = [other for _, other in inputs if other not in values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            operands = [values[other] for _, other in inputs]
            table = design.cell(gate).table
            result = 0
            for row in range(1 << len(operands)):
                if (table >> row) & 1:
                    term = mask
                    for bit, operand in enumerate(operands):
                        term &= operand if (row >> bit) & 1 else operand ^ mask
                    result |= term
            values[current] = result
        return values[net]


class Replaced:
    """Pins of the database that read another function, and the gates downstream of them."""

    def __init__(self, design, pins):
        self.pins = pins
        self.gates = set()
        self.ends = set()
        stack = [gate for gate, _ in pins]
        while stack:
            gate = stack.pop()
            if gate in self.gates:
                continue
            cell = design.cell(gate)
            if cell is None or not cell.combinational:
                continue
            self.gates.add(gate)
            for load in design.loads.get(design.output(gate), []):
                name = load[0]
                other = None if name == "port" else design.cell(name)
                if other is not None and other.combinational and other.constant is None:
                    stack.append(name)
                else:
                    self.ends.add(load)
        for gate, pin in pins:
            cell = design.cell(gate)
            if cell is None or not cell.combinational:
                self.ends.add((gate, pin))

    def region(self, gate):
        return gate in self.gates

    def split(self, design, kept):
        """(gates with a way only to the kept ends, gates with ways to kept and other ends). Those of the second
        kind keep their old logic for the other ends and get a copy for the kept ones; the rest of the region
        stays as it is."""
        ways = {}
        stack = list(self.gates)
        while stack:
            current = stack[-1]
            if current in ways:
                stack.pop()
                continue
            loads = design.loads.get(design.output(current), [])
            inner = [name for name, _ in loads if name in self.gates]
            waiting = [name for name in inner if name not in ways]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            kept_way = any(load in kept for load in loads) or any(ways[name][0] for name in inner)
            other_way = any(load in self.ends and load not in kept for load in loads) or any(ways[name][1] for name in inner)
            ways[current] = (kept_way, other_way)
        own = {gate for gate, (kept_way, other_way) in ways.items() if kept_way and not other_way}
        shared = {gate for gate, (kept_way, other_way) in ways.items() if kept_way and other_way}
        return own, shared


# RECTIFICATION
class Patch:
    def __init__(self, start, new, registers, functions):
        self.start = start
        self.new = new
        self.registers = registers
        self.functions = functions
        self.bdd = functions.bdd
        self.heads = {register: start.chain_head(register) for register in registers}
        self.after = {}
        self.data = {register: new.instances[register][1]["D"] for register in registers}

    def old(self, net, replaced=None):
        return self.functions.of(self.start, net, replaced)

    def goal(self, register):
        return self.functions.of(self.new, self.data[register])

    def changed(self):
        return [register for register in self.registers
                if self.old(self.heads[register][1]) != self.goal(register)]

    # A set of pins that read another function is good when it reaches only
    # the data pins of these registers, and each then takes its new function.
    # A set of pins that read another function fixes the changed registers
    # that it reaches when each of them then takes its new function. Every
    # other end keeps its logic through copies of the gates on its way.
    def fixes(self, pins, changed):
        replaced = Replaced(self.start, pins)
        fixed = set()
        for name, pin in replaced.ends:
            if pin == "D" and name in changed:
                if self.old(self.heads[name][1], replaced) != self.goal(name):
                    return None
                fixed.add(name)
        if not fixed:
            return None
        own, shared = replaced.split(self.start, {(name, "D") for name in fixed})
        depth = max((self.after.get(gate, 0) for gate in own), default=0)
        return fixed, replaced, shared, depth

    def points(self, changed):
        """Candidate points: each function read inside the changed cones, with every pin that reads it or its complement."""
        heads = [self.heads[register][1] for register in changed]
        gates = self.start.cone(heads)
        readers = collections.defaultdict(list)
        for gate in gates:
            for pin, net in self.start.inputs(gate):
                readers[net].append((gate, pin))

        # Gates of the start that a new net still passes through on its way
        # from a gate to the registers, at most
        after = self.after

        def depth(gate):
            stack = [gate]
            while stack:
                current = stack[-1]
                if current in after:
                    stack.pop()
                    continue
                loads = [name for name, _ in self.start.loads.get(self.start.output(current), []) if name in gates]
                waiting = [name for name in loads if name not in after]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                after[current] = 1 + max((after[name] for name in loads), default=0)
            return after[gate]

        # Gates whose every path ends at a changed register. A point may keep
        # to their pins and leave the rest of a shared tree, and the
        # registers behind it, on the old net.
        heads_of = {self.heads[register][0] for register in changed}
        private = set(gates)
        growing = True
        while growing:
            growing = False
            for gate in list(private):
                for load in self.start.loads.get(self.start.output(gate), []):
                    if load not in heads_of and load[0] not in private:
                        private.discard(gate)
                        growing = True
                        break

        classes = collections.defaultdict(dict)
        for net, pins in readers.items():
            if self.start.gate(net) is None:
                continue
            value = self.old(net)
            key = min(value, self.bdd.negate(value))
            for pin in pins:
                classes[key][pin] = value != key
        for gate in gates:
            depth(gate)
        found = []
        for key, pins in classes.items():
            own = {pin: flip for pin, flip in pins.items() if pin[0] in private}
            found.append((key, pins))
            if own and len(own) < len(pins):
                found.append((key, own))
        return found

    def search(self, changed, cost):
        """(price, registers, parts, depth) for each point where a net of the new netlist fixes whole
        registers; each part is (pins, new net, inverted)."""
        by_signature = collections.defaultdict(list)
        for net in self.new_nets(changed):
            by_signature[self.functions.signature(self.new, net)].append(net)
        mask = (1 << Functions.WIDTH) - 1

        # A new net can stand in for a point only where random simulation
        # cannot tell the two apart, since the change is rare.
        points = []
        for key, pins in self.points(changed):
            net = next(self.start.instances[gate][1][pin] for gate, pin in pins)
            signature = self.functions.signature(self.start, net)
            if self.old(net) != key:
                signature ^= mask
            options = []
            for inverted, wanted in ((False, signature), (True, signature ^ mask)):
                for candidate in by_signature.get(wanted, []):
                    value = self.functions.of(self.new, candidate)
                    value = self.bdd.negate(value) if inverted else value
                    if value != key:
                        options.append((candidate, inverted, value))
            if options:
                points.append((pins, options))

        def replace(pins, value):
            return {pin: self.bdd.negate(value) if flip else value for pin, flip in pins.items()}

        changed = set(changed)
        found = []
        for pins, options in points:
            for candidate, inverted, value in options:
                fixed = self.fixes(replace(pins, value), changed)
                if fixed is not None:
                    registers, _, shared, depth = fixed
                    found.append((cost(candidate, inverted) + len(shared), registers, [(pins, candidate, inverted)], depth))

        return found

    def new_nets(self, changed):
        nets = set()
        for gate in self.new.cone([self.data[register] for register in changed]):
            nets.add(self.new.output(gate))
        return nets


# BUILD
class Build:
    """New cells taken from the new netlist, with every net whose function the
    database already has taken from the database."""

    def __init__(self, patch, avoid):
        self.patch = patch
        self.start = patch.start
        self.new = patch.new
        self.functions = patch.functions
        self.bdd = patch.bdd
        self.have = {}
        for gate in sorted(self.start.cone([head for _, head in patch.heads.values()]), key=natural):
            if gate in avoid:
                continue
            net = self.start.output(gate)
            self.have.setdefault(self.functions.of(self.start, net), net)
        for net, (load, head) in patch.heads.items():
            pass
        self.leaves = {}
        self.cells = []
        self.made = {}
        self.inverters = {}

    def source(self, value, new_net):
        """A net of the database, or ("new", index) of a cell to be made, that carries value."""
        if value in self.have:
            return self.have[value]
        if value in (0, 1):
            return self.tie(value)
        if new_net in self.made:
            return self.made[new_net]
        gate = self.new.gate(new_net)
        if gate is None:
            key, inverted = self.functions.leaf(self.new, new_net)
            return self.leaf(key, inverted)
        if self.new.cell(gate).kind == "repeater":
            other = self.new.inputs(gate)[0][1]
            return self.source(self.functions.of(self.new, other), other)
        inputs = [(pin, self.source(self.functions.of(self.new, other), other)) for pin, other in self.new.inputs(gate)]
        made = ("new", len(self.cells))
        self.cells.append((self.new.instances[gate][0], inputs, gate))
        self.made[new_net] = made
        return made

    def leaf(self, key, inverted):
        if key[0] == "port":
            net = self.start.port_nets[key[1]]
        elif key[0] == "state":
            pins = self.start.instances[key[1]][1]
            cell = self.start.cell(key[1])
            wanted = "IQN" if inverted else "IQ"
            pin = next((pin for pin, function in cell.outputs.items() if function == wanted and pin in pins), None)
            if pin is None:
                pin = next(pin for pin, function in cell.outputs.items() if pin in pins)
                return self.invert(pins[pin])
            net = pins[pin]
        else:
            net = self.start.instances[key[1]][1].get(key[2])
        if net is None:
            raise SystemExit(f"cone: {key} is open in the database")
        return net

    def invert(self, source):
        if source not in self.inverters:
            self.inverters[source] = ("new", len(self.cells))
            self.cells.append((self.smallest("inverter"), [("A", source)], None))
        return self.inverters[source]

    def copy(self, cell, inputs):
        made = ("new", len(self.cells))
        self.cells.append((cell, inputs, None))
        return made

    # Each constant pin gets a tie cell of its own, as the flow gives them
    def tie(self, value):
        made = ("new", len(self.cells))
        self.cells.append((self.smallest(value), [], None))
        return made

    def smallest(self, kind):
        cells = self.start.cells.values()
        if kind == "inverter":
            found = [cell for cell in cells if cell.combinational and cell.kind == "inverter"]
        else:
            found = [cell for cell in cells if cell.constant == kind]
        return min(found, key=lambda cell: natural(cell.name)).name

    def cost(self, new_net, inverted):
        saved = (len(self.cells), dict(self.made), dict(self.inverters))
        made = self.source(self.functions.of(self.new, new_net), new_net)
        if inverted:
            self.invert(made)
        count = len(self.cells) - saved[0]
        del self.cells[saved[0]:]
        self.made, self.inverters = saved[1], saved[2]
        return count


# Gates in the order of their logic, each after the gates that drive it
def in_order(design, gates):
    ordered = []
    done = set()
    for gate in sorted(gates, key=natural):
        stack = [gate]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            before = [design.driver[net][0] for _, net in design.inputs(current)
                      if net in design.driver and design.driver[net][0] in gates and design.driver[net][0] not in done]
            if before:
                stack.extend(before)
                continue
            stack.pop()
            done.add(current)
            ordered.append(current)
    return ordered


# SWEEP
# Cells of the database that drive nothing once the pins are rewired
def sweep(start, rewired, read):
    loads = {net: list(found) for net, found in start.loads.items()}
    for name, pin in rewired:
        net = start.instances[name][1][pin]
        loads[net].remove((name, pin))
    for net in read:
        loads.setdefault(net, []).append(("new", "A"))
    dead = set()
    stack = [start.instances[name][1][pin] for name, pin in rewired]
    while stack:
        net = stack.pop()
        if loads.get(net):
            continue
        source = start.driver.get(net)
        if source is None or source[0] == "port":
            continue
        name = source[0]
        cell = start.cell(name)
        if name in dead or cell is None or not cell.combinational:
            continue
        dead.add(name)
        for pin, other in start.instances[name][1].items():
            if other is not None and (name, pin) in loads.get(other, []):
                loads[other].remove((name, pin))
                stack.append(other)
    return dead


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# PROOF
# The patched netlist is rebuilt here and every register, macro pin and
# port that the patch can reach is compared: the changed registers with the
# new netlist, everything else with the database as it was.
def prove(patch, build, rewires, dead, names):
    start = patch.start
    instances = {name: [cell, dict(pins)] for name, (cell, pins) in start.instances.items() if name not in dead}

    def net_of(source):
        if isinstance(source, str):
            return source
        return f"{names[source[1]]}_net"

    for index, (cell, inputs, _) in enumerate(build.cells):
        pins = {pin: net_of(source) for pin, source in inputs}
        output = next(iter(start.cells[cell].outputs))
        pins[output] = net_of(("new", index))
        instances[names[index]] = [cell, pins]
    for (name, pin), source in rewires.items():
        if name in dead:
            raise SystemExit(f"cone: rewired pin {name}/{pin} is on a swept cell")
        instances[name][1][pin] = net_of(source)
    patched = Design(start.input_ports, start.output_ports, start.port_nets, instances, start.cells, start.directions)

    reached = set()
    stack = [name for name, _ in rewires] + list(names.values())
    ends = set()
    while stack:
        name = stack.pop()
        if name in reached:
            continue
        reached.add(name)
        cell = patched.cell(name)
        if cell is None or not cell.combinational:
            continue
        for load in patched.loads.get(patched.output(name), []):
            other = None if load[0] == "port" else patched.cell(load[0])
            if other is not None and other.combinational and other.constant is None:
                stack.append(load[0])
            else:
                ends.add(load)
    for name, pin in rewires:
        cell = patched.cell(name)
        if cell is None or not cell.combinational:
            ends.add((name, pin))

    functions = patch.functions
    faults = []
    for name, pin in sorted(ends, key=lambda end: (natural(end[0]), end[1])):
        net = patched.port_nets[pin] if name == "port" else patched.instances[name][1][pin]
        now = functions.of(patched, net)
        if name in patch.data and pin == "D":
            wanted = patch.goal(name)
        else:
            wanted = functions.of(start, start.port_nets[pin] if name == "port" else start.instances[name][1][pin])
        if now != wanted:
            faults.append(f"{name}/{pin}")
    return len(ends), faults


# TCL
def braced(name):
    return "{" + name + "}"


def write_tcl(path, build, rewires, dead, names):
    def net_of(source):
        if isinstance(source, str):
            return f"[$block findNet {braced(source)}]"
        return f"$net({names[source[1]]})"

    lines = ["# Generated by flow/me_search_eco/cone.py", "", "# NEW CELLS"]
    for index, (cell, inputs, _) in enumerate(build.cells):
        name = names[index]
        lines.append(f"set cell({name}) [new_cell {cell} {name}]")
        lines.append(f"set net({name}) [new_net {name.replace('_cell_', '_net_')}]")
    lines += ["", "# NEW CONNECTIONS"]
    for index, (cell, inputs, _) in enumerate(build.cells):
        name = names[index]
        output = next(iter(build.start.cells[cell].outputs))
        lines.append(f"join_pin $cell({name}) {output} $net({name})")
        for pin, source in inputs:
            lines.append(f"join_pin $cell({name}) {pin} {net_of(source)}")
    lines += ["", "# REWIRED PINS"]
    for (name, pin), source in sorted(rewires.items(), key=lambda item: (natural(item[0][0]), item[0][1])):
        lines.append(f"rewire {braced(name)} {pin} {net_of(source)}")
    lines += ["", "# DEAD CELLS"]
    for name in sorted(dead, key=natural):
        lines.append(f"remove_cell {braced(name)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Take the changed cones of registers from a new netlist into a database's netlist.")
    parser.add_argument("--new", required=True, help="netlist of the changed source")
    parser.add_argument("--start", required=True, help="netlist of the database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[], help="pin directions of the macros")
    parser.add_argument("--registers", action="append", default=[], help="registers whose cones may change")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--nodes", type=int, default=20_000_000, help="decision diagram nodes at most")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    directions = read_lef_directions(args.lef)
    start = Design.read(args.start, cells, directions)
    new = Design.read(args.new, cells, directions)

    # REGISTERS
    registers = sorted((name for name in new.instances if new.cell(name) is not None and new.cell(name).sequential
                        and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers)), key=natural)
    if not registers:
        sys.exit("cone: no register matches " + " ".join(args.registers))
    missing = [name for name in registers if name not in start.instances]
    if missing:
        sys.exit(f"cone: {len(missing)} registers are not in the database, such as {' '.join(missing[:5])}")
    # Spare flops (spare_*) stand in the start's layout and in no synthesized
    # netlist, so they take no part in the match
    old_registers = {name for name in start.instances if start.cell(name) is not None and start.cell(name).sequential
                     and not name.startswith("spare_")}
    new_registers = {name for name in new.instances if new.cell(name) is not None and new.cell(name).sequential}
    if old_registers != new_registers:
        sys.exit(f"cone: the netlists differ in {len(old_registers ^ new_registers)} registers, "
                 f"such as {' '.join(sorted(old_registers ^ new_registers)[:5])}")

    # FUNCTIONS
    # Variables in the order in which the new cones first reach them, which
    # keeps the bits of compared words together.
    bdd = BDD(args.nodes)
    order = {}
    functions = Functions(bdd, order)
    patch = Patch(start, new, registers, functions)
    sys.setrecursionlimit(20000)
    seen = set()
    for register in registers:
        stack = [patch.data[register]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            gate = new.gate(net) if net not in ("0", "1") else None
            if gate is None:
                key, inverted = functions.leaf(new, net)
                if inverted is not None:
                    functions.variable(key)
            else:
                stack.extend(reversed([other for _, other in new.inputs(gate)]))
    try:
        changed = patch.changed()
    except MemoryError as error:
        sys.exit(f"cone: {error}")

    # POINTS
    # Each point swaps the function that some pins read for a net of the new
    # netlist; registers that no point fixes take their new cone whole. The
    # points taken first fix the most registers, then leave the fewest cells
    # of the start on the way, then cost the fewest new cells, then reach
    # the most pins directly.
    build = Build(patch, set())
    try:
        found = patch.search(changed, build.cost) if changed else []
    except MemoryError as error:
        sys.exit(f"cone: {error}")
    chosen = []
    open_registers = set(changed)
    taken_pins = set()
    while open_registers:
        useful = [entry for entry in found if entry[1] & open_registers
                  and not any(set(pins) & taken_pins for pins, _, _ in entry[2])]
        if not useful:
            break
        best = min(useful, key=lambda entry: (-len(entry[1] & open_registers), entry[3], entry[0],
                                              -sum(len(pins) for pins, _, _ in entry[2]),
                                              natural(entry[2][0][1]), entry[2][0][2]))
        chosen.append(best)
        open_registers -= best[1]
        for pins, _, _ in best[2]:
            taken_pins |= set(pins)

    plans = []
    avoid = set()
    for _, fixed, parts, _ in chosen:
        pins = {}
        for part_pins, new_net, inverted in parts:
            for pin, flip in part_pins.items():
                pins[pin] = (new_net, inverted != flip)
        region = Replaced(start, {pin: 0 for pin in pins})
        own, shared = region.split(start, {(name, "D") for name in fixed})
        avoid |= own
        plans.append((pins, own, shared, fixed))

    build = Build(patch, avoid)
    rewires = {}
    for pins, own, shared, fixed in plans:
        sources = {}
        pins = {pin: value for pin, value in pins.items() if pin[0] in own or pin[0] in shared}
        for pin, (new_net, inverted) in pins.items():
            source = build.source(functions.of(new, new_net), new_net)
            sources[pin] = build.invert(source) if inverted else source

        # Gates that also lead to unchanged ends stay as they are, and a copy
        # of each, fed from the new nets, takes over the way to the changed
        # registers.
        copies = {}
        for gate in in_order(start, shared):
            inputs = []
            for pin, net in start.inputs(gate):
                driver = start.driver.get(net, (None,))[0]
                if (gate, pin) in sources:
                    inputs.append((pin, sources[(gate, pin)]))
                elif driver in copies:
                    inputs.append((pin, copies[driver]))
                else:
                    inputs.append((pin, net))
            copies[gate] = build.copy(start.instances[gate][0], inputs)
        for pin, source in sources.items():
            if pin[0] not in shared:
                rewires[pin] = source
        fixed_ends = {(name, "D") for name in fixed}
        for gate in shared:
            for load in start.loads.get(start.output(gate), []):
                if load[0] in shared:
                    continue
                if load[0] in own or load in fixed_ends:
                    rewires[load] = copies[gate]
    for register in sorted(open_registers, key=natural):
        load, _ = patch.heads[register]
        rewires[load] = build.source(patch.goal(register), patch.data[register])

    names = {index: f"{args.prefix}_cell_{index}" for index in range(len(build.cells))}
    read = {source for _, inputs, _ in build.cells for _, source in inputs if isinstance(source, str)}
    read |= {source for source in rewires.values() if isinstance(source, str)}
    dead = sweep(start, list(rewires), read)

    # A repeater whose loads all moved goes, and its own input with it
    rewires = {pin: source for pin, source in rewires.items() if pin[0] not in dead}

    # PROOF
    try:
        ends, faults = prove(patch, build, rewires, dead, names)
    except MemoryError as error:
        sys.exit(f"cone: {error}")

    added = collections.Counter(cell for cell, _, _ in build.cells)
    with open(args.report, "w") as report:
        report.write(f"registers {len(registers)}\n")
        report.write(f"registers_changed {len(changed)}\n")
        report.write(f"points {len(chosen)}\n")
        report.write(f"registers_whole {len(open_registers)}\n")
        report.write(f"pins_rewired {len(rewires)}\n")
        report.write(f"cells_added {len(build.cells)}\n")
        report.write(f"cells_removed {len(dead)}\n")
        report.write(f"proof_ends {ends}\n")
        report.write(f"proof_faults {len(faults)}\n")
        for price, fixed, parts, depth in chosen:
            nets = " ".join(f"{new_net}{' inverted' if inverted else ''}" for _, new_net, inverted in parts)
            report.write(f"point {nets} pins {sum(len(pins) for pins, _, _ in parts)} registers {len(fixed)} "
                         f"cells {price} gates_after {depth}\n")
        for cell, count in sorted(added.items()):
            report.write(f"added {cell} {count}\n")
        for name in sorted(dead, key=natural):
            report.write(f"removed {name} {start.instances[name][0]}\n")
        for fault in faults:
            report.write(f"fault {fault}\n")
    if faults:
        sys.exit(f"cone: the patch differs from the new netlist at {len(faults)} pins, such as {' '.join(faults[:5])}")

    write_tcl(args.tcl, build, rewires, dead, names)
    print(f"CONE registers {len(registers)} changed {len(changed)} points {len(chosen)} whole {len(open_registers)} "
          f"added {len(build.cells)} removed {len(dead)} rewired {len(rewires)} proved {ends} ends")


if __name__ == "__main__":
    main()
