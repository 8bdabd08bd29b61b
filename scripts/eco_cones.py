#!/usr/bin/env python3
"""Register cone comparison of two netlists"""

import argparse
import bisect
import random
import re
import shutil
import subprocess
import sys
import time

LEAF = 0
CONSTANT = 1
GATE = 2

# Random rounds by one-probability: words drawn per bit and how they combine
ROUNDS = [("1/2", 1, "and"), ("1/4", 2, "and"), ("3/4", 2, "or"), ("1/16", 4, "and"), ("15/16", 4, "or")]


class InputError(Exception):
    pass


def progress(message):
    print(f"cones: {message}", file=sys.stderr, flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# Liberty function expressions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise InputError(f"function not understood: {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        token = tokens[index]
        index += 1
        return token

    def starts_operand(token):
        return token is not None and (token in "(!01" or token[0].isalpha() or token[0] == "_")

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_and())
        return left

    def parse_and():
        left = parse_xor()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_xor())
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = ("xor", left, parse_unary())
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        operand = parse_primary()
        while peek() == "'":
            take()
            operand = ("not", operand)
        return operand

    def parse_primary():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise InputError(f"unbalanced function: {text!r}")
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        if token is not None and (token[0].isalpha() or token[0] == "_"):
            return ("var", token)
        raise InputError(f"function not understood: {text!r}")

    tree = parse_or()
    if peek() is not None:
        raise InputError(f"function not understood: {text!r}")
    return tree


def expression_variables(tree, found=None):
    if found is None:
        found = []
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for operand in tree[1:]:
            expression_variables(operand, found)
    return found


def substitute(tree, replacements):
    if tree[0] == "var":
        return replacements.get(tree[1], tree)
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(substitute(operand, replacements) for operand in tree[1:])


def expression_source(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {expression_source(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression_source(tree[1], names)} {operator} {expression_source(tree[2], names)})"


COMPILED = {}
TABLE_WORDS = {}


def table_words(count):
    """Exhaustive patterns of count variables and their mask"""
    if count not in TABLE_WORDS:
        size = 1 << count
        words = []
        for index in range(count):
            block = 1 << index
            word = ((1 << block) - 1) << block
            length = 2 * block
            while length < size:
                word |= word << length
                length *= 2
            words.append(word)
        TABLE_WORDS[count] = (words, (1 << size) - 1)
    return TABLE_WORDS[count]


def canonical_structure(function, structures):
    """Key of a gate by its truth table over inputs sorted by their own keys"""
    order = sorted(range(len(structures)), key=lambda position: structures[position])
    words, mask = table_words(len(structures))
    arguments = [0] * len(structures)
    for rank, position in enumerate(order):
        arguments[position] = words[rank]
    table = function(mask, *arguments)
    return hash((len(structures), table, tuple(structures[position] for position in order)))


def compile_expression(tree):
    """Variables in order and a function of (mask, *values)"""
    variables = expression_variables(tree)
    names = {variable: f"v{index}" for index, variable in enumerate(variables)}
    source = expression_source(tree, names)
    key = (tuple(variables), source)
    if key not in COMPILED:
        arguments = "".join(f", v{index}" for index in range(len(variables)))
        COMPILED[key] = eval(f"lambda M{arguments}: {source}")
    return variables, COMPILED[key], source


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flip_flop = None
        self.latch = False
        self.state_table = False
        self.gating = None
        self.gating_pins = {}

    @property
    def kind(self):
        if self.gating:
            return "clock_gate"
        if self.flip_flop:
            return "register"
        outputs = [pin for pin, direction in self.directions.items() if direction != "input"]
        if self.latch or self.state_table or not outputs or any(pin not in self.functions for pin in outputs):
            return "black_box"
        return "gate"


CELL_HEADER = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)[ \t]*\{', re.M)
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;|(\})', re.S)


def parse_cell(name, text):
    cell = Cell(name)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    stack = [("cell", name)]
    for match in LIBERTY_ITEM.finditer(text):
        group, argument, attribute, value, close = match.groups()
        if close:
            stack.pop()
            if not stack:
                break
            continue
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group in ("pin", "bus") and len(stack) == 2:
                cell.directions.setdefault(stack[-1][1], "input")
            elif group == "ff" and len(stack) == 2:
                states = [part.strip().strip('"') for part in argument.split(",")]
                cell.flip_flop = {"states": states}
            elif group == "latch" and len(stack) == 2:
                cell.latch = True
            elif group == "statetable" and len(stack) == 2:
                cell.state_table = True
            continue
        value = value.strip().strip('"')
        context, context_name = stack[-1]
        if len(stack) == 1 and attribute == "clock_gating_integrated_cell":
            cell.gating = value
        elif context in ("pin", "bus") and len(stack) == 2:
            if attribute == "direction":
                cell.directions[context_name] = value
            elif attribute == "function":
                cell.functions[context_name] = parse_expression(value)
            elif attribute.startswith("clock_gate_") and attribute.endswith("_pin") and value == "true":
                cell.gating_pins[attribute[len("clock_gate_"):-len("_pin")]] = context_name
        elif context == "ff" and len(stack) == 2:
            cell.flip_flop[attribute] = value
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        headers = list(CELL_HEADER.finditer(text))
        if not headers:
            raise InputError(f"{path}: no cell found")
        for index, match in enumerate(headers):
            name = match.group(1)
            if name in cells or name not in wanted:
                continue
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            cells[name] = parse_cell(name, text[match.end():end])
    for cell in cells.values():
        check_cell(cell)
    return cells


def check_cell(cell):
    if cell.gating:
        if not cell.gating.startswith(("latch_posedge", "latch_negedge")):
            raise InputError(f"{cell.name}: clock gate kind {cell.gating} is not handled")
        for role in ("enable", "clock", "out"):
            if role not in cell.gating_pins:
                raise InputError(f"{cell.name}: clock gate without a {role} pin")
    if cell.flip_flop:
        if "next_state" not in cell.flip_flop or "clocked_on" not in cell.flip_flop:
            raise InputError(f"{cell.name}: flip-flop without next_state or clocked_on")

        # Tell a flop that stores the complement of its data, so that every
        # start point and next state is taken in the polarity of the source.
        tree = parse_expression(cell.flip_flop["next_state"])
        variables, function, _ = compile_expression(tree)
        low = function(1, *[0] * len(variables))
        high = function(1, *[1] * len(variables))
        if (low, high) not in ((0, 1), (1, 0)):
            raise InputError(f"{cell.name}: cannot tell the polarity of next_state {cell.flip_flop['next_state']}")
        cell.flip_flop["inverting"] = low == 1
        for pin, direction in cell.directions.items():
            if direction != "input" and pin not in cell.functions:
                raise InputError(f"{cell.name}: output {pin} has no function")


# Netlist reading

NETLIST_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<other>.)
""", re.S | re.X)

CONSTANT_BITS = {"0": "<0>", "1": "<1>"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []


class NetlistParser:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.newlines = [match.start() for match in re.finditer("\n", self.text)]
        self.tokens = []
        for match in NETLIST_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value, match.start()))
        self.tokens.append(("end", "", len(self.text)))
        self.index = 0

    def fail(self, position, message):
        line = bisect.bisect_left(self.newlines, position) + 1
        raise InputError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.fail(token[2], f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            self.fail(token[2], f"expected a name, found {token[1]!r}")
        return token[1]

    def take_integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.fail(token[2], f"expected an integer, found {token[1]!r}")
        return int(token[1])

    def parse(self):
        modules = []
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] != "module":
                self.fail(token[2], f"statement not understood: {token[1]!r}")
            modules.append(self.parse_module())
        if not modules:
            raise InputError(f"{self.path}: no module")
        return modules

    def parse_module(self):
        module = Module(self.take_name())
        if self.peek()[1] == "#":
            self.fail(self.peek()[2], "module parameters are not handled")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take_name()
                if self.peek()[1] != ")":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "wire"):
                self.parse_declaration(module)
            elif word == "assign":
                self.parse_assign(module)
            elif token[0] == "name" and word not in ("module", "reg", "inout", "supply0", "supply1", "tri"):
                self.parse_instance(module)
            else:
                self.fail(token[2], f"statement not understood: {word!r}")

    def parse_declaration(self, module):
        direction = self.take()[1]
        if direction != "wire" and self.peek()[1] == "wire":
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take_integer()
            self.take(":")
            low = self.take_integer()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take_name()
            if bounds:
                module.ranges[name] = bounds
            if direction == "input":
                module.inputs.append(name)
            elif direction == "output":
                module.outputs.append(name)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def parse_assign(self, module):
        position = self.take("assign")[2]
        while True:
            target = self.parse_expression(module)
            self.take("=")
            source = self.parse_expression(module)
            if len(target) != len(source):
                self.fail(position, "assignment widths differ")
            for target_bit, source_bit in zip(target, source):
                module.assigns.append((target_bit, source_bit, position))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def parse_instance(self, module):
        position = self.peek()[2]
        cell_type = self.take_name()
        if self.peek()[1] == "#":
            self.fail(self.peek()[2], "instance parameters are not handled")
        name = self.take_name()
        if self.peek()[1] == "[":
            self.fail(self.peek()[2], "instance arrays are not handled")
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(self.peek()[2], "connection by position is not handled")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.parse_expression(module)
            self.take(")")
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell_type, name, connections, position))

    def parse_expression(self, module):
        """Bits of an expression, most significant first"""
        token = self.take()
        if token[1] == "{":
            bits = []
            while True:
                if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                    self.fail(self.peek()[2], "replication is not handled")
                bits.extend(self.parse_expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if token[0] == "number":
            return self.constant_bits(token)
        if token[0] != "name":
            self.fail(token[2], f"expression not understood: {token[1]!r}")
        name = token[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take_integer()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take_integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def constant_bits(self, token):
        text = token[1].replace("_", "")
        if "'" not in text:
            self.fail(token[2], f"unsized constant {text!r} is not handled")
        width_text, value_text = text.split("'")
        base = value_text.lstrip("sS")[0].lower()
        digits = value_text.lstrip("sS")[1:]
        if re.search(r"[xXzZ?]", digits):
            self.fail(token[2], f"unknown or floating constant {text!r} is not handled")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        width = int(width_text) if width_text else 32
        return [CONSTANT_BITS[str((value >> index) & 1)] for index in range(width - 1, -1, -1)]


# Cone graph of one netlist

def register_name(instance):
    """Instance name without the cell kind that synthesis appends"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def bus_ports(module, names):
    bits = []
    for name in names:
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def pin_bit_names(instance, pin, bits):
    if len(bits) == 1:
        return [f"{instance}/{pin}"]
    return [f"{instance}/{pin}[{len(bits) - 1 - position}]" for position in range(len(bits))]


class Graph:
    def __init__(self, label, parser, modules, cells, black_boxes, top, port_modules):
        self.label = label
        self.path = parser.path
        self.kind = []
        self.key = []
        self.tree = []
        self.function = []
        self.inputs = []
        self.instance = []
        self.structure = []
        self.leaves = {}
        self.leaf_kind = {}
        self.constants = {}
        self.net_node = {}
        self.visiting = set()
        self.endpoints = {}
        self.register_net = {}
        self.register_output = {}
        self.cells = cells
        self.read(parser, modules, black_boxes, top, port_modules)

    # Node creation

    def add_node(self, kind, key, function, inputs, instance, structure, tree=None):
        self.kind.append(kind)
        self.key.append(key)
        self.tree.append(tree)
        self.function.append(function)
        self.inputs.append(tuple(inputs))
        self.instance.append(instance)
        self.structure.append(structure)
        return len(self.kind) - 1

    def leaf(self, name, kind):
        if name not in self.leaves:
            self.leaves[name] = self.add_node(LEAF, name, None, (), None, hash(("leaf", name)))
            self.leaf_kind[name] = kind
        return self.leaves[name]

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.add_node(CONSTANT, value, None, (), None, hash(("constant", value)))
        return self.constants[value]

    def gate(self, tree, inputs, instance=None):
        variables, function, source = compile_expression(tree)
        nodes = [inputs[variable] for variable in variables]
        if tree[0] == "var":
            structure = self.structure[nodes[0]]
        else:
            structure = canonical_structure(function, [self.structure[node] for node in nodes])
        return self.add_node(GATE, source, function, nodes, instance, structure, tree)

    # Netlist

    def read(self, parser, modules, black_boxes, top, port_modules):
        bodies = [module for module in modules if module.instances or module.assigns]
        declared = {module.name: module for module in port_modules}
        declared.update({module.name: module for module in modules if module not in bodies})
        if top:
            chosen = [module for module in bodies if module.name == top]
        else:
            used = {instance[0] for module in bodies for instance in module.instances}
            chosen = [module for module in bodies if module.name not in used]
        if len(chosen) != 1:
            raise InputError(f"{self.path}: expected one flat top module, found {len(chosen)}")
        module = chosen[0]
        for instance in module.instances:
            if instance[0] in {other.name for other in bodies}:
                parser.fail(instance[3], f"hierarchical instance {instance[1]} of {instance[0]} in a netlist that must be flat")
        self.module = module
        self.parser = parser
        self.build_drivers(black_boxes, declared)

    def build_drivers(self, black_boxes, declared):
        module = self.module
        self.drivers = {}
        self.instances = []
        self.counts = {"cells": 0, "registers": 0, "clock gates": 0}
        self.black_box_count = {}

        def drive(bit, driver, position):
            if bit in CONSTANT_BITS.values():
                self.parser.fail(position, f"a constant is driven by {driver}")
            if bit in self.drivers:
                self.parser.fail(position, f"net {bit} has a second driver")
            self.drivers[bit] = driver

        self.input_bits = bus_ports(module, module.inputs)
        self.output_bits = bus_ports(module, module.outputs)
        for bit in self.input_bits:
            drive(bit, ("port", bit), 0)
        for target, source, position in module.assigns:
            drive(target, ("assign", source), position)

        pending = []
        for cell_type, name, connections, position in module.instances:
            cell = self.cells.get(cell_type)
            if cell is None and cell_type not in black_boxes:
                self.parser.fail(position, f"cell {cell_type} is in no Liberty file and is not named as a black box")
            if cell is None or cell.kind == "black_box":
                self.black_box_count[cell_type] = self.black_box_count.get(cell_type, 0) + 1
                pending.append((cell_type, name, connections, position))
                self.instances.append((cell_type, name, connections, position, "black_box"))
                continue
            self.counts["cells"] += 1
            if cell.kind == "register":
                self.counts["registers"] += 1
            if cell.kind == "clock_gate":
                self.counts["clock gates"] += 1
            for pin, bits in connections.items():
                if pin not in cell.directions:
                    self.parser.fail(position, f"{cell_type} has no pin {pin}")
                if len(bits) > 1:
                    self.parser.fail(position, f"pin {pin} of {name} takes {len(bits)} bits")
                if bits and cell.directions[pin] != "input":
                    drive(bits[0], ("cell", name, cell_type, pin, connections), position)
            self.instances.append((cell_type, name, connections, position, cell.kind))

        # Black-box pin directions come from a declaration or a Liberty view, else
        # from the netlist: a pin is an output when no bit of it has another driver.
        self.black_box_pins = []
        for cell_type, name, connections, position in pending:
            cell = self.cells.get(cell_type)
            for pin, bits in connections.items():
                if cell is not None:
                    direction = cell.directions.get(pin)
                    if direction is None:
                        self.parser.fail(position, f"{cell_type} has no pin {pin}")
                elif cell_type in declared:
                    direction = "output" if pin in declared[cell_type].outputs else "input"
                else:
                    driven = any(bit in self.drivers or bit in CONSTANT_BITS.values() for bit in bits)
                    direction = "input" if driven or not bits else "output"
                names = pin_bit_names(name, pin, bits)
                if direction == "input":
                    for bit, bit_name in zip(bits, names):
                        self.black_box_pins.append((bit_name, bit))
                else:
                    for bit, bit_name in zip(bits, names):
                        drive(bit, ("black_box", bit_name), position)

    # Net resolution

    def dependencies(self, bit):
        driver = self.drivers.get(bit)
        if driver is None or driver[0] in ("port", "black_box"):
            return []
        if driver[0] == "assign":
            return [driver[1]]
        _, name, cell_type, pin, connections = driver
        cell = self.cells[cell_type]
        if cell.kind != "gate":
            return []
        found = []
        for variable in expression_variables(cell.functions[pin]):
            bits = connections.get(variable, [])
            if bits and bits[0] not in CONSTANT_BITS.values():
                found.append(bits[0])
        return found

    def node_of(self, bit):
        if bit == "<0>":
            return self.constant(0)
        if bit == "<1>":
            return self.constant(1)
        if bit in self.net_node:
            return self.net_node[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.net_node:
                stack.pop()
                continue
            missing = [dependency for dependency in self.dependencies(current) if dependency not in self.net_node]
            if missing:
                if current in self.visiting:
                    raise InputError(f"{self.path}: combinational loop through net {current}")
                self.visiting.add(current)
                for dependency in missing:
                    if dependency in self.visiting:
                        raise InputError(f"{self.path}: combinational loop through net {dependency}")
                stack.extend(missing)
                continue
            self.net_node[current] = self.make_node(current)
            self.visiting.discard(current)
            stack.pop()
        return self.net_node[bit]

    def pin_node(self, connections, pin, instance):
        bits = connections.get(pin, [])
        if not bits:
            return self.leaf(f"{instance}/{pin} (open)", "open")
        return self.node_of(bits[0])

    def make_node(self, bit):
        driver = self.drivers.get(bit)
        if driver is None:
            return self.leaf(f"{bit} (undriven)", "undriven")
        if driver[0] == "port":
            return self.leaf(bit, "port")
        if driver[0] == "black_box":
            return self.leaf(driver[1], "black box")
        if driver[0] == "assign":
            return self.node_of(driver[1])
        _, name, cell_type, pin, connections = driver
        cell = self.cells[cell_type]
        if cell.kind == "gate":
            tree = cell.functions[pin]
            inputs = {variable: self.pin_node(connections, variable, name) for variable in expression_variables(tree)}
            return self.gate(tree, inputs, name)
        if cell.kind == "register":
            state = self.leaf(register_name(name), "register")
            tree = self.state_output(cell, pin)
            node = self.gate(tree, {"state": state})
            inverted = compile_expression(tree)[1](1, 0) == 1
            self.register_net.setdefault(register_name(name), f"{bit} ({pin}{', inverted' if inverted else ''})")
            self.register_output.setdefault(register_name(name), bit)
            return node
        return self.leaf(f"{name}/{pin}", "clock gate output")

    def state_output(self, cell, pin):
        states = cell.flip_flop["states"]
        stored = ("var", "state")
        complement = ("not", ("var", "state"))
        if cell.flip_flop["inverting"]:
            stored, complement = complement, stored
        replacements = {states[0]: stored}
        if len(states) > 1:
            replacements[states[1]] = complement
        tree = substitute(cell.functions[pin], replacements)
        if set(expression_variables(tree)) - {"state"}:
            raise InputError(f"{cell.name}: output {pin} reads more than its state")
        return tree

    # Endpoints

    def build(self):
        for cell_type, name, connections, position, kind in self.instances:
            if kind == "register":
                self.add_register(cell_type, name, connections)
        for bit in self.output_bits:
            self.endpoints[f"output {bit}"] = [("value", self.node_of(bit))]
        for bit_name, bit in self.black_box_pins:
            self.endpoints[f"input {bit_name}"] = [("value", self.node_of(bit))]

    def add_register(self, cell_type, name, connections):
        cell = self.cells[cell_type]
        flip_flop = cell.flip_flop
        register = register_name(name)
        if register in self.endpoints:
            raise InputError(f"{self.path}: two registers are named {register}")
        state = self.leaf(register, "register")
        outputs = []

        # Next state, held by the clock gates on the way to the clock pin
        next_tree = parse_expression(flip_flop["next_state"])
        if flip_flop["inverting"]:
            next_tree = ("not", next_tree)
        inputs = {variable: self.pin_node(connections, variable, name) for variable in expression_variables(next_tree)}
        next_state = self.gate(next_tree, inputs)
        clock_tree = parse_expression(flip_flop["clocked_on"])
        clock_pins = expression_variables(clock_tree)
        enables = []
        inverted = False
        clock_bits = connections.get(clock_pins[0], []) if len(clock_pins) == 1 else []
        net = clock_bits[0] if clock_bits else None
        while net is not None:
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "cell":
                break
            _, gate_name, gate_type, gate_pin, gate_connections = driver
            gate_cell = self.cells[gate_type]
            if gate_cell.kind == "clock_gate" and gate_pin == gate_cell.gating_pins["out"]:
                enable = self.pin_node(gate_connections, gate_cell.gating_pins["enable"], gate_name)
                if "test" in gate_cell.gating_pins:
                    test = self.pin_node(gate_connections, gate_cell.gating_pins["test"], gate_name)
                    enable = self.gate(("or", ("var", "a"), ("var", "b")), {"a": enable, "b": test})
                enables.append(enable)
                bits = gate_connections.get(gate_cell.gating_pins["clock"], [])
                net = bits[0] if bits else None
                continue
            if gate_cell.kind == "gate":
                tree = gate_cell.functions[gate_pin]
                variables = expression_variables(tree)
                if len(variables) == 1:
                    _, function, _ = compile_expression(tree)
                    if (function(1, 0), function(1, 1)) in ((0, 1), (1, 0)):
                        inverted ^= function(1, 0) == 1
                        bits = gate_connections.get(variables[0], [])
                        net = bits[0] if bits else None
                        continue
            break
        for enable in enables:
            hold = ("or", ("and", ("var", "e"), ("var", "d")), ("and", ("not", ("var", "e")), ("var", "q")))
            next_state = self.gate(hold, {"e": enable, "d": next_state, "q": state})
        outputs.append(("next", next_state))

        # Clock root and edge
        if net is not None:
            root = self.node_of(net)
            if inverted:
                root = self.gate(("not", ("var", "a")), {"a": root})
            clock = self.gate(clock_tree, {clock_pins[0]: root})
        else:
            clock = self.gate(clock_tree, {pin: self.pin_node(connections, pin, name) for pin in clock_pins})
        outputs.append(("clock", clock))

        # Asynchronous clear and preset
        for control in ("clear", "preset"):
            if control in flip_flop:
                tree = parse_expression(flip_flop[control])
                inputs = {variable: self.pin_node(connections, variable, name)
                          for variable in expression_variables(tree)}
                outputs.append((control, self.gate(tree, inputs)))
        self.endpoints[register] = outputs

    # Cone queries

    def cone(self, roots):
        """Cell instances and start points behind the given nodes"""
        seen = set()
        stack = list(roots)
        cells = set()
        starts = set()
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if self.kind[node] == LEAF:
                starts.add(self.key[node])
            if self.instance[node]:
                cells.add(self.instance[node])
            stack.extend(self.inputs[node])
        return seen, cells, starts

    def simulate(self, leaf_values, mask, nodes=None):
        values = {} if nodes is not None else [0] * len(self.kind)
        order = sorted(nodes) if nodes is not None else range(len(self.kind))
        kinds = self.kind
        keys = self.key
        functions = self.function
        inputs = self.inputs
        for node in order:
            kind = kinds[node]
            if kind == GATE:
                values[node] = functions[node](mask, *[values[source] for source in inputs[node]])
            elif kind == LEAF:
                values[node] = leaf_values[keys[node]]
            else:
                values[node] = mask if keys[node] else 0
        return values


# Comparison

def random_words(names, width, seed):
    generator = random.Random(seed)
    rounds = []
    for label, count, combine in ROUNDS:
        values = {}
        for name in names:
            word = generator.getrandbits(width)
            for _ in range(count - 1):
                other = generator.getrandbits(width)
                word = word & other if combine == "and" else word | other
            values[name] = word
        rounds.append(values)
    return rounds


def compare_exhaustive(base, patched, pair, starts):
    words, mask = table_words(len(starts))
    values = dict(zip(sorted(starts), words))
    base_values = base.simulate(values, mask, pair.base_nodes)
    patched_values = patched.simulate(values, mask, pair.patched_nodes)
    roots = zip(pair.base_roots, pair.patched_roots)
    return all(base_values[first] == patched_values[second] for first, second in roots)


class Pair:
    def __init__(self, name, base, patched):
        self.name = name
        self.base_roots = [node for _, node in base.endpoints[name]]
        self.patched_roots = [node for _, node in patched.endpoints[name]]
        self.base_nodes, self.base_cells, self.base_starts = base.cone(self.base_roots)
        self.patched_nodes, self.patched_cells, self.patched_starts = patched.cone(self.patched_roots)
        self.starts = self.base_starts | self.patched_starts


def smt_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_expression(tree[1], names)})"
    return f"({kind} {smt_expression(tree[1], names)} {smt_expression(tree[2], names)})"


class Prover:
    """Miters of two cones, decided by an SMT solver over a pipe"""

    def __init__(self, timeout):
        command = shutil.which("z3")
        if command is None:
            raise InputError("the SMT solver z3 is not on PATH; give --no-proof to accept equality by simulation")
        self.process = subprocess.Popen([command, "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True)
        self.send(f"(set-option :print-success false)\n(set-option :timeout {int(timeout * 1000)})\n")
        self.queries = 0
        self.seconds = 0.0

    def send(self, text):
        try:
            self.process.stdin.write(text)
            self.process.stdin.flush()
        except BrokenPipeError:
            raise InputError("the SMT solver stopped")

    def answer(self):
        text = ""
        depth = 0
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise InputError("the SMT solver stopped")
            text += line
            depth += line.count("(") - line.count(")")
            if depth <= 0 and text.strip():
                return text.strip()

    def close(self):
        self.process.stdin.close()
        self.process.wait()

    def cone_lines(self, graph, prefix, roots, stops, symbols, cut_symbol):
        """Definitions of a cone down to start points and cut points"""
        references = {}
        nodes = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in nodes:
                continue
            nodes.add(node)
            if node in stops and node not in roots:
                continue
            stack.extend(graph.inputs[node])
        lines = []
        for node in sorted(nodes):
            kind = graph.kind[node]
            if node in stops and node not in roots:
                references[node] = cut_symbol(node)
            elif kind == LEAF:
                references[node] = symbols.setdefault(graph.key[node], f"s{len(symbols)}")
            elif kind == CONSTANT:
                references[node] = "true" if graph.key[node] else "false"
            else:
                tree = graph.tree[node]
                names = {variable: references[source]
                         for variable, source in zip(expression_variables(tree), graph.inputs[node])}
                references[node] = f"{prefix}{node}"
                lines.append(f"(define-fun {prefix}{node} () Bool {smt_expression(tree, names)})")
        return lines, references

    def compare(self, base, patched, roots, cuts=None, zero=()):
        """'equal', 'different' with the start points at 1, or 'unknown'

        roots holds (base node, patched node, inverted) triples. A patched node
        that was proved equal to a base node, or to its complement, reads that
        base node's own definition, so both cones share it. A free variable in
        its place would lose what it shares with the rest of the cone.
        """
        started = time.time()
        cuts = cuts or {}
        symbols = {}
        used = set()

        def patched_cut(node):
            target, inverted = cuts[node]
            used.add(target)
            return f"(not c{target})" if inverted else f"c{target}"

        patched_lines, patched_references = self.cone_lines(
            patched, "p", [root[1] for root in roots], cuts, symbols, patched_cut)
        base_roots = [root[0] for root in roots] + sorted(used)
        base_lines, base_references = self.cone_lines(base, "b", base_roots, set(), symbols, None)
        lines = ["(push 1)"]
        lines += [f"(declare-const {symbol} Bool)" for symbol in symbols.values()]
        lines += base_lines
        lines += [f"(define-fun c{target} () Bool {base_references[target]})" for target in sorted(used)]
        lines += patched_lines
        differences = []
        for base_root, patched_root, inverted in roots:
            patched_value = patched_references[patched_root]
            if inverted:
                patched_value = f"(not {patched_value})"
            differences.append(f"(distinct {base_references[base_root]} {patched_value})")
        lines.append(f"(assert (or {' '.join(differences)} false))")
        for name in zero:
            if name in symbols:
                lines.append(f"(assert (not {symbols[name]}))")
        lines.append("(check-sat)")
        self.send("\n".join(lines) + "\n")
        verdict = self.answer()
        ones = None
        if verdict == "sat":
            names = sorted(symbols)
            if names:
                self.send(f"(get-value ({' '.join(symbols[name] for name in names)}))\n")
                model = dict(re.findall(r"\((s\d+)\s+(true|false)\)", self.answer()))
            else:
                model = {}
            ones = [name for name in names if model.get(symbols[name]) == "true"]
        self.send("(pop 1)\n")
        self.queries += 1
        self.seconds += time.time() - started
        if verdict == "unsat":
            return "equal", None
        if verdict == "sat":
            return "different", ones
        return "unknown", None


def compress(names):
    """Bus bits folded into ranges"""
    groups = {}
    plain = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]([^\[]*)$", name)
        if match:
            groups.setdefault((match.group(1), match.group(3)), []).append(int(match.group(2)))
        else:
            plain.append(name)
    folded = list(plain)
    for (prefix, suffix), indices in groups.items():
        indices = sorted(set(indices), reverse=True)
        runs = []
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous - 1:
                previous = index
                continue
            runs.append(f"{start}" if start == previous else f"{start}:{previous}")
            if index is not None:
                start = previous = index
        for run in runs:
            folded.append(f"{prefix}[{run}]{suffix}")
    return sorted(folded)


def wrap(title, names, indent="    "):
    """A labelled list folded to lines of about 110 characters"""
    lines = []
    line = f"{indent}{title}:"
    for name in names:
        if len(line) + len(name) + 1 > 110 and line.strip() != f"{title}:":
            lines.append(line)
            line = indent + "  "
        line += f" {name}"
    lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the fan-in cones of the registers of two flat netlists")
    parser.add_argument("base", help="netlist before the change")
    parser.add_argument("patched", help="netlist after the change")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--black-box", action="append", default=[], help="module kept as a black box")
    parser.add_argument("--top", help="top module, when the file holds several")
    parser.add_argument("--ports", action="append", default=[],
                        help="Verilog file whose modules give the pin directions of black boxes")
    parser.add_argument("--width", type=int, default=2048, help="random patterns per round")
    parser.add_argument("--exhaustive", type=int, default=16, help="largest start point count tried exhaustively")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-proof", action="store_true", help="accept equality by simulation without the solver")
    parser.add_argument("--timeout", type=float, default=60.0, help="solver seconds per cone")
    parser.add_argument("--list", type=int, default=40, help="longest list of equal restructured registers shown")
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    started = time.time()
    lines = []
    out = lines.append
    unresolved = []

    try:
        # Read both netlists and the cell functions
        used = set()
        parsed = []
        for label, path in (("base", arguments.base), ("patched", arguments.patched)):
            progress(f"reading {label} netlist {path}")
            netlist = NetlistParser(path)
            modules = netlist.parse()
            used.update(instance[0] for module in modules for instance in module.instances)
            parsed.append((label, netlist, modules))
        port_modules = []
        for path in arguments.ports:
            progress(f"reading black-box ports from {path}")
            port_modules.extend(NetlistParser(path).parse())
        progress(f"reading cell functions from {len(arguments.lib)} Liberty files")
        cells = read_liberty(arguments.lib, used)
        prover = None if arguments.no_proof else Prover(arguments.timeout)

        # Build the cones of every register, output port and black-box input
        graphs = []
        for label, netlist, modules in parsed:
            progress(f"building the {label} cones")
            graph = Graph(label, netlist, modules, cells, set(arguments.black_box), arguments.top, port_modules)
            graph.build()
            graphs.append(graph)
        base, patched = graphs

        # Simulate both over the union of start points
        names = sorted(set(base.leaves) | set(patched.leaves))
        rounds = random_words(names, arguments.width, arguments.seed)
        mask = (1 << arguments.width) - 1
        patterns = len(ROUNDS) * arguments.width
        progress(f"simulating {patterns} patterns over {len(names)} start points")
        base_values = [base.simulate(values, mask) for values in rounds]
        patched_values = [patched.simulate(values, mask) for values in rounds]

        # Classify every endpoint found in both
        base_registers = {name for name, kind in base.leaf_kind.items() if kind == "register"}
        patched_registers = {name for name, kind in patched.leaf_kind.items() if kind == "register"}
        only_patched = sorted(patched_registers - base_registers)
        only_base = sorted(base_registers - patched_registers)
        common = sorted(set(base.endpoints) & set(patched.endpoints))
        progress(f"comparing {len(common)} endpoints")
        results = {}
        pairs = {}
        to_prove = []
        for name in common:
            if [label for label, _ in base.endpoints[name]] != [label for label, _ in patched.endpoints[name]]:
                results[name] = ("changed", "different register kind")
                continue
            base_roots = [node for _, node in base.endpoints[name]]
            patched_roots = [node for _, node in patched.endpoints[name]]
            if [base.structure[node] for node in base_roots] == [patched.structure[node] for node in patched_roots]:
                results[name] = ("same", "")
                continue
            pair = Pair(name, base, patched)
            pairs[name] = pair
            differing = 0
            for round_index in range(len(ROUNDS)):
                for first, second in zip(pair.base_roots, pair.patched_roots):
                    differing += bin(base_values[round_index][first] ^ patched_values[round_index][second]).count("1")
            if differing:
                results[name] = ("changed", f"differs on {differing} of {patterns} random patterns")
            elif len(pair.starts) <= arguments.exhaustive:
                if compare_exhaustive(base, patched, pair, pair.starts):
                    results[name] = ("equal", f"exhaustive over {len(pair.starts)} start points")
                else:
                    results[name] = ("changed", f"differs in an exhaustive run over {len(pair.starts)} start points")
            elif prover:
                to_prove.append(name)
            else:
                results[name] = ("equal", f"by simulation only over {len(pair.starts)} start points")

        # Match the inner nodes of the cones left to prove with base nodes of the
        # same simulated function, or its complement, and prove them in order
        # from the start points, so that each proof stops at nodes already proved.
        cuts = {}
        mapped = list(patched.structure)
        if to_prove:
            base_by_signature = {}
            for node in range(len(base.kind)):
                base_by_signature.setdefault(tuple(values[node] for values in base_values), node)
            inner = sorted(set().union(*(pairs[name].patched_nodes for name in to_prove)))
            inner = [node for node in inner if patched.kind[node] == GATE]
            progress(f"matching {len(inner)} inner nodes of {len(to_prove)} cones that simulation found equal")
            inverter = compile_expression(("not", ("var", "a")))[1]
            for node in inner:
                if patched.tree[node][0] == "var":
                    mapped[node] = mapped[patched.inputs[node][0]]
                else:
                    mapped[node] = canonical_structure(patched.function[node],
                                                       [mapped[source] for source in patched.inputs[node]])
                signature = tuple(values[node] for values in patched_values)
                target = base_by_signature.get(signature)
                inverted = False
                if target is None:
                    target = base_by_signature.get(tuple(mask ^ value for value in signature))
                    inverted = True
                if target is None:
                    continue
                if inverted:
                    expected = canonical_structure(inverter, [base.structure[target]])
                else:
                    expected = base.structure[target]
                if mapped[node] == expected or \
                        prover.compare(base, patched, [(target, node, inverted)], cuts)[0] == "equal":
                    cuts[node] = (target, inverted)
                    mapped[node] = expected
            progress(f"  {len(cuts)} inner nodes proved, {prover.queries} solver calls")

        # Prove the cones that simulation could not separate
        for count, name in enumerate(to_prove, 1):
            pair = pairs[name]
            roots = [(first, second, False) for first, second in zip(pair.base_roots, pair.patched_roots)]
            if all(cuts.get(second) == (first, False) or mapped[second] == base.structure[first]
                   for first, second, _ in roots):
                verdict = "equal"
            else:
                verdict, _ = prover.compare(base, patched, roots, cuts)
                if verdict != "equal":
                    verdict, _ = prover.compare(base, patched, roots)
            size = len(pair.starts)
            if verdict == "equal":
                results[name] = ("equal", f"proved over {size} start points")
            elif verdict == "different":
                results[name] = ("changed", f"proved different over {size} start points, missed by simulation")
            else:
                results[name] = ("unknown", f"solver gave no answer over {size} start points")
                unresolved.append(name)
            if count % 1000 == 0:
                progress(f"  {count} of {len(to_prove)} cones proved")

        registers = [name for name in common if name in base_registers]
        others = [name for name in common if name not in base_registers]
        changed = [name for name in registers if results[name][0] == "changed"]
        equal = [name for name in registers if results[name][0] == "equal"]
        same = [name for name in registers if results[name][0] == "same"]
        other_changed = [name for name in others if results[name][0] == "changed"]

        # Header and summary
        out("Register fan-in cones")
        out("")
        out(f"base     {arguments.base}")
        out(f"patched  {arguments.patched}")
        out(f"cell functions of {len(cells)} cell types from {len(arguments.lib)} Liberty files")
        for graph in graphs:
            boxes = ", ".join(f"{name} x{count}" for name, count in sorted(graph.black_box_count.items())) or "none"
            out(f"{graph.label:8} {graph.counts['cells']} cells, {graph.counts['registers']} registers, "
                f"{graph.counts['clock gates']} clock gates, black boxes: {boxes}")
        out(f"patterns {patterns} random ({len(ROUNDS)} rounds with one-probabilities "
            f"{', '.join(label for label, _, _ in ROUNDS)}), exhaustive up to {arguments.exhaustive} start points, "
            + ("no proof" if not prover else "the solver on the rest"))
        if not prover:
            out("Without the solver a difference that random patterns seldom reach, such as a full address decode, "
                "can pass as equal.")
        out("")
        methods = {}
        for name in equal:
            method = results[name][1].split(" over ")[0]
            methods[method] = methods.get(method, 0) + 1
        largest = max((len(patched.cone([node for _, node in patched.endpoints[name]])[1]), name)
                      for name in patched_registers)
        out("Summary")
        out(f"  registers in both                  {len(registers)}")
        out(f"  same structure                     {len(same)}")
        out(f"  restructured, equal                {len(equal)}"
            + (f" ({', '.join(f'{count} {method}' for method, count in sorted(methods.items()))})" if methods else ""))
        out(f"  changed                            {len(changed)}")
        out(f"  only in the patched netlist        {len(only_patched)}")
        out(f"  only in the base netlist           {len(only_base)}")
        out(f"  unresolved                         {len(unresolved)}")
        out(f"  ports and black-box inputs changed {len(other_changed)} of {len(others)}")
        out(f"  largest patched register cone      {largest[0]} cells ({largest[1]})")
        out("")

        # Base nets by the function that they carry in simulation
        base_net_of = {}
        for bit, node in sorted(base.net_node.items()):
            base_net_of.setdefault(tuple(values[node] for values in base_values), (bit, node))

        def base_match(node):
            """Base net that carries the function of a patched node, proved when the solver runs"""
            match = base_net_of.get(tuple(values[node] for values in patched_values))
            if match is None or patched.kind[node] == LEAF or prover is None:
                return match
            if prover.compare(base, patched, [(match[1], node, False)], cuts)[0] == "equal":
                return match
            return None

        def patch_cut(roots):
            """Patched cells whose function no base net carries, and the base nets that they read"""
            seen = set()
            stack = list(roots)
            new_cells = set()
            reads = set()
            while stack:
                node = stack.pop()
                if node in seen:
                    continue
                seen.add(node)
                if patched.kind[node] == LEAF:
                    name = patched.key[node]
                    if base.leaf_kind.get(name) == "register" and name in base.register_output:
                        reads.add(base.register_output[name])
                    elif base.leaf_kind.get(name) == "port":
                        reads.add(name)
                    continue
                match = base_match(node)
                if match is not None:
                    reads.add(match[0])
                    continue
                if patched.instance[node]:
                    new_cells.add(patched.instance[node])
                stack.extend(patched.inputs[node])
            return new_cells, reads

        def net_driver(bit):
            driver = base.drivers.get(bit)
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                return "port"
            if driver[0] == "black_box":
                return f"black-box output {driver[1]}"
            if driver[0] == "assign":
                return f"assigned from {driver[1]}"
            if cells[driver[2]].kind == "register":
                return f"register {register_name(driver[1])}"
            return f"{driver[2]} {driver[1]}"

        read_registers = {}
        patch_cells = set()
        patch_reads = set()

        def describe(name, roots, cone_cells, starts):
            groups = {"base registers": [], "new registers": [], "ports": [], "black-box outputs": [], "other": []}
            for start in sorted(starts):
                kind = patched.leaf_kind[start]
                if kind == "register" and start in base_registers:
                    groups["base registers"].append(start)
                    read_registers[start] = base.register_net.get(start, "(output unused in the base)")
                elif kind == "register":
                    groups["new registers"].append(start)
                elif kind == "port":
                    groups["ports"].append(start)
                elif kind == "black box":
                    groups["black-box outputs"].append(start)
                else:
                    groups["other"].append(f"{start} ({kind})")
            for group, members in groups.items():
                if members:
                    out("\n".join(wrap(f"reads {group}", compress(members))))
            new_cells, reads = patch_cut(roots)
            patch_cells.update(new_cells)
            patch_reads.update(reads)
            logic = sorted(f"{bit} ({net_driver(bit)})" for bit in reads
                           if not net_driver(bit).startswith(("register", "port")))
            out(f"    {len(new_cells)} of its {len(cone_cells)} cells carry functions that no base net carries")
            if logic:
                out("\n".join(wrap("base logic nets with functions that it reuses", logic)))

        # New and changed registers
        if only_patched:
            out("Registers only in the patched netlist")
            for name in only_patched:
                roots = [node for _, node in patched.endpoints[name]]
                _, cone_cells, starts = patched.cone(roots)
                out(f"  {name}  cone {len(cone_cells)} cells, {len(starts)} start points")
                describe(name, roots, cone_cells, starts)
            out("")
        if only_base:
            out("Registers only in the base netlist")
            for name in only_base:
                _, cone_cells, starts = base.cone([node for _, node in base.endpoints[name]])
                out(f"  {name}  cone {len(cone_cells)} cells, {len(starts)} start points")
            out("")
        if changed:
            out("Changed registers")
            for name in changed:
                pair = pairs.get(name) or Pair(name, base, patched)
                out(f"  {name}  {results[name][1]}, cone {len(pair.base_cells)} -> {len(pair.patched_cells)} cells, "
                    f"{len(pair.patched_starts)} start points")
                if prover:
                    roots = [(first, second, False) for first, second in zip(pair.base_roots, pair.patched_roots)]
                    _, ones = prover.compare(base, patched, roots)
                    if ones is not None:
                        out("\n".join(wrap("differs with these start points at 1, the rest at 0", compress(ones))))
                    verdict, _ = prover.compare(base, patched, roots, zero=only_patched)
                    held = {"equal": "equals", "different": "differs from", "unknown": "is unresolved against"}[verdict]
                    out(f"    with the new registers at 0 it {held} the base function")
                describe(name, pair.patched_roots, pair.patched_cells, pair.patched_starts)
            out("")
        if other_changed:
            out("Changed ports and black-box inputs")
            for name in other_changed:
                out(f"  {name}  {results[name][1]}")
            out("")

        # Base register outputs and logic that the new cones read
        if read_registers:
            out("Base register outputs read by the new and changed cones")
            width = max(len(name) for name in read_registers)
            for name in sorted(read_registers):
                out(f"  {name:{width}}  {read_registers[name]}")
            out("")
        if only_patched or changed:
            how = "by simulation" if prover is None else "proved"
            out(f"Patch: {len(patch_cells)} cells of the patched netlist carry functions that no base net carries "
                f"({how}), reading {len(patch_reads)} base nets")
            out("")

        if unresolved:
            out("Unresolved registers and endpoints")
            for name in unresolved:
                out(f"  {name}  {results[name][1]}")
            out("")
        if equal:
            out(f"Restructured registers, equal as functions ({len(equal)})")
            for name in equal[:arguments.list]:
                pair = pairs[name]
                out(f"  {name}  cone {len(pair.base_cells)} -> {len(pair.patched_cells)} cells, {results[name][1]}")
            if len(equal) > arguments.list:
                out(f"  and {len(equal) - arguments.list} more")
            out("")

        notes = [name for graph in graphs for name, kind in graph.leaf_kind.items() if kind in ("open", "undriven")]
        if notes:
            out("\n".join(wrap("Open or undriven start points", compress(sorted(set(notes))), indent="")))
            out("")
        solver = f", {prover.queries} solver calls in {prover.seconds:.1f} s" if prover else ""
        out(f"took {time.time() - started:.1f} s{solver}")
        if prover:
            prover.close()
    except InputError as error:
        print(f"cones: FAIL  {error}", file=sys.stderr, flush=True)
        return 1

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(report)
    if unresolved:
        print(f"cones: FAIL  {len(unresolved)} cones unresolved", file=sys.stderr, flush=True)
        return 1
    progress(f"done: {len(changed)} changed, {len(only_patched)} new and {len(only_base)} removed registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
