#!/usr/bin/env python3
"""Functional ECO patch from two synthesised netlists of the same top, as JSON for the database editor."""

import argparse
import collections
import glob
import gzip
import json
import os
import random
import re
import sys
import time


class EcoError(Exception):
    pass


# Liberty

LIBERTY_FAMILIES = ["SIMPLE", "INVBUF", "AO", "OA", "SEQ"]
THRESHOLDS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}

GROUP_HEADER = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
SIMPLE_ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*"?([^";]*)"?\s*;')
QUOTED = re.compile(r'"[^"]*"')


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.test_pins = set()
        self.evaluators = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def liberty_files(directory, used_masters):
    # Only the threshold flavours that the netlists use are read, since each flavour's files take
    # about two seconds.
    thresholds = set()
    for name in used_masters:
        suffix = "_" + name.rsplit("_", 1)[-1]
        thresholds.add(THRESHOLDS.get(suffix))
    if None in thresholds:
        thresholds = set(THRESHOLDS.values())
    files = []
    for threshold in sorted(thresholds):
        for family in LIBERTY_FAMILIES:
            pattern = f"asap7sc7p5t_{family}_{threshold}_SS_nldm_*.lib*"
            files.extend(path for path in sorted(glob.glob(os.path.join(directory, pattern)))
                         if path.endswith((".lib", ".lib.gz")))
    if not files:
        raise EcoError(f"no Liberty files of the expected names in {directory}")
    return files


def read_liberty(path, masters):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    stack = []
    master = None
    pin = None
    for number, line in enumerate(text.split("\n"), 1):
        if "{" not in line and "}" not in line:
            if master is None or len(stack) < 2:
                continue
            match = SIMPLE_ATTRIBUTE.match(line)
            if not match:
                continue
            name, value = match.group(1), match.group(2).strip()
            group = stack[-1][0]
            if group == "cell" and name == "clock_gating_integrated_cell":
                master.kind = "clock_gate"
            elif group == "pin" and pin is not None and len(stack) == 3:
                if name == "direction":
                    master.directions[pin] = value
                elif name == "function":
                    master.functions[pin] = value
                elif name == "clock_gate_clock_pin" and value == "true":
                    master.clock_pins.add(pin)
                elif name == "clock_gate_test_pin" and value == "true":
                    master.test_pins.add(pin)
            elif group in ("ff", "latch") and name in ("clocked_on", "enable") and len(stack) == 3:
                master.clock_pins.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", value))
            continue

        bare = QUOTED.sub('""', line)
        opens = bare.count("{")
        closes = bare.count("}")
        if opens:
            match = GROUP_HEADER.match(line)
            group, argument = (match.group(1), match.group(2)) if match else ("?", "")
            stack.append((group, argument))
            depth = len(stack)
            if group == "cell" and depth == 2:
                if argument in masters:
                    master = None
                else:
                    master = Master(argument)
                    masters[argument] = master
                pin = None
            elif master is not None and depth == 3:
                if group == "pin":
                    pin = argument
                elif group == "ff":
                    master.kind = "register"
                elif group == "latch" and master.kind != "clock_gate":
                    master.kind = "latch"
                elif group in ("bus", "bundle"):
                    raise EcoError(f"{path}:{number}: {group} pins of {master.name} are not supported")
            closes -= opens - 1
        for _ in range(closes):
            if not stack:
                raise EcoError(f"{path}:{number}: unbalanced braces")
            group, _argument = stack.pop()
            if len(stack) == 2 and group == "pin":
                pin = None
            if len(stack) == 1:
                master = None
    if stack:
        raise EcoError(f"{path}: unbalanced braces at end of file")


# Liberty function expressions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def compile_function(text, inputs, context):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("pin", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", match.group(2)))
        elif match.group(3):
            tokens.append(("operator", match.group(3)))
    tokens.append(("end", ""))
    position = 0

    def peek():
        return tokens[position]

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def fail(message):
        raise EcoError(f"{context}: {message} in function \"{text}\"")

    def primary():
        kind, value = take()
        if kind == "operator" and value == "(":
            inner = or_expression()
            if take() != ("operator", ")"):
                fail("missing )")
            result = f"({inner})"
        elif kind == "operator" and value == "!":
            result = f"(M ^ {primary()})"
        elif kind == "pin":
            if value not in inputs:
                fail(f"unknown pin {value}")
            result = f"v[{inputs.index(value)}]"
        elif kind == "constant":
            result = "M" if value == "1" else "0"
        else:
            fail(f"unexpected '{value}'")
        while peek() == ("operator", "'"):
            take()
            result = f"(M ^ {result})"
        return result

    def xor_expression():
        result = primary()
        while peek() == ("operator", "^"):
            take()
            result = f"({result} ^ {primary()})"
        return result

    def starts_primary(token):
        return token[0] in ("pin", "constant") or token in (("operator", "("), ("operator", "!"))

    def and_expression():
        result = xor_expression()
        while True:
            token = peek()
            if token in (("operator", "*"), ("operator", "&")):
                take()
            elif not starts_primary(token):
                break
            result = f"({result} & {xor_expression()})"
        return result

    def or_expression():
        result = and_expression()
        while peek() in (("operator", "+"), ("operator", "|")):
            take()
            result = f"({result} | {and_expression()})"
        return result

    expression = or_expression()
    if peek()[0] != "end":
        fail(f"unexpected '{peek()[1]}'")
    return eval(f"lambda v, M: {expression}")


def load_library(directory, used_masters, macros):
    masters = {}
    for path in liberty_files(directory, set(used_masters) - set(macros)):
        read_liberty(path, masters)
    library = {}
    for name in sorted(used_masters):
        if name in macros:
            continue
        master = masters.get(name)
        if master is None:
            raise EcoError(f"cell {name} is not in the Liberty files of {directory}, and is not a macro (--macro)")
        if master.kind == "latch":
            raise EcoError(f"cell {name} is a latch, which the comparison does not handle")
        if master.kind == "logic":
            for pin in master.outputs:
                if pin not in master.functions:
                    raise EcoError(f"output {pin} of cell {name} has no Liberty function")
                master.evaluators[pin] = compile_function(master.functions[pin], master.inputs, f"cell {name} pin {pin}")
        if master.kind == "register" and not master.clock_pins:
            raise EcoError(f"register cell {name} has no clock pin in its Liberty ff group")
        if master.kind == "clock_gate" and not master.clock_pins:
            raise EcoError(f"clock gate cell {name} has no clock_gate_clock_pin")
        library[name] = master
    return library


# Netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>[()\[\]{},;.:#=])
""", re.X | re.S)

CONSTANT_NETS = {"0": "<constant 0>", "1": "<constant 1>"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.instance_lines = {}
        self.parse()

    def parse(self):
        with open(self.path) as stream:
            self.text = stream.read()
        self.tokens = []
        position = 0
        length = len(self.text)
        while position < length:
            match = NETLIST_TOKEN.match(self.text, position)
            if not match:
                self.fail(position, "cannot read the text here")
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                value = match.group(kind)
                if kind == "escaped":
                    value = value[1:]
                self.tokens.append((kind, value, position))
            position = match.end()
        self.tokens.append(("end", "", length))
        self.index = 0
        self.parse_module()
        if self.peek()[0] != "end":
            self.fail(self.peek()[2], "a second module or text after endmodule; a flat netlist has one module")

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, position, message):
        line = self.line(position)
        text = self.text.split("\n")[line - 1].strip() if self.text else ""
        raise EcoError(f"{self.path}:{line}: {message}: {text[:160]}")

    def peek(self):
        return self.tokens[self.index]

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value or token[0] not in ("mark", "word"):
            self.fail(token[2], f"expected '{value}'")
        return token

    def name(self):
        token = self.take()
        if token[0] not in ("word", "escaped"):
            self.fail(token[2], "expected a name")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.fail(token[2], "expected an integer")
        return int(token[1])

    def parse_module(self):
        self.expect("module")
        self.module = self.name()
        self.expect("(")
        if self.peek()[1] != ")":
            self.port_order.append(self.name())
            while self.peek()[1] == ",":
                self.take()
                self.port_order.append(self.name())
        self.expect(")")
        self.expect(";")
        while True:
            kind, value, position = self.peek()
            if kind == "word" and value == "endmodule":
                self.take()
                return
            if kind == "word" and value in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif kind in ("word", "escaped") and value not in ("assign", "module", "reg", "parameter", "localparam", "supply0", "supply1"):
                self.parse_instance()
            elif kind == "end":
                self.fail(position, "end of file inside the module")
            else:
                self.fail(position, "statement not handled in a structural netlist")

    def parse_declaration(self):
        _kind, direction, position = self.take()
        if direction == "inout":
            self.fail(position, "inout ports are not handled")
        bits = None
        if self.peek()[1] == "[":
            self.take()
            most = self.integer()
            self.expect(":")
            least = self.integer()
            self.expect("]")
            bits = (most, least)
        while True:
            name = self.name()
            if bits:
                self.vectors[name] = bits
            if direction != "wire":
                for bit in self.expand(name):
                    self.ports[bit] = direction
            if self.peek()[1] == ",":
                self.take()
                continue
            self.expect(";")
            return

    def expand(self, name):
        if name in self.vectors:
            most, least = self.vectors[name]
            step = -1 if most >= least else 1
            return [f"{name}[{bit}]" for bit in range(most, least + step, step)]
        return [name]

    def parse_instance(self):
        master = self.name()
        if self.peek()[1] == "#":
            self.fail(self.peek()[2], "parameters on an instance are not handled")
        position = self.peek()[2]
        instance = self.name()
        if instance in self.instances:
            self.fail(position, f"instance {instance} appears twice")
        self.expect("(")
        connections = {}
        if self.peek()[1] != ")":
            while True:
                token = self.take()
                if token[1] != ".":
                    self.fail(token[2], "positional connections are not handled")
                pin = self.name()
                self.expect("(")
                bits = [] if self.peek()[1] == ")" else self.expression()
                self.expect(")")
                if pin in connections:
                    self.fail(token[2], f"pin {pin} connected twice")
                connections[pin] = bits
                if self.peek()[1] == ",":
                    self.take()
                    continue
                break
        self.expect(")")
        self.expect(";")
        self.instances[instance] = (master, connections)
        self.instance_lines[instance] = position

    def expression(self):
        kind, value, position = self.peek()
        if value == "{" and kind == "mark":
            self.take()
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take()
                bits.extend(self.expression())
            self.expect("}")
            return bits
        if kind == "number":
            self.take()
            return self.constant(value, position)
        name = self.name()
        if self.peek()[1] == "[":
            self.take()
            most = self.integer()
            if self.peek()[1] == ":":
                self.take()
                least = self.integer()
                self.expect("]")
                step = -1 if most >= least else 1
                return [f"{name}[{bit}]" for bit in range(most, least + step, step)]
            self.expect("]")
            return [f"{name}[{most}]"]
        return self.expand(name)

    def constant(self, text, position):
        if "'" not in text:
            self.fail(position, "unsized constant in a connection")
        size, value = text.split("'", 1)
        value = value.lstrip("sS")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        if base != "b" or any(digit not in "01" for digit in digits):
            self.fail(position, "only binary constants of 0 and 1 are handled")
        width = int(size) if size else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return [CONSTANT_NETS[digit] for digit in digits]


# Connectivity

class Design:
    """Drivers, leaves and sinks of one netlist."""

    def __init__(self, netlist, library, macros):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.elements = {}
        self.element_pins = {}
        self.macros = {}
        self.macro_pins = {}
        self.sinks = {}
        self.clock_nets = collections.defaultdict(list)
        self.clock_pin = {}
        self.enable_pin = {}

        for net, value in ((CONSTANT_NETS["0"], 0), (CONSTANT_NETS["1"], 1)):
            self.driver[net] = ("leaf", ("constant", value))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drive(port, ("leaf", ("port", port)), None)

        for instance, (master_name, connections) in netlist.instances.items():
            if master_name in macros:
                self.macros[instance] = master_name
                continue
            master = library[master_name]
            pins = {}
            for pin, bits in connections.items():
                if pin not in master.directions:
                    netlist.fail(netlist.instance_lines[instance], f"cell {master_name} has no pin {pin}")
                if len(bits) > 1:
                    netlist.fail(netlist.instance_lines[instance], f"pin {pin} of {instance} takes {len(bits)} bits")
                pins[pin] = bits[0] if bits else None
            for pin in master.inputs:
                if pins.get(pin) is None:
                    netlist.fail(netlist.instance_lines[instance], f"input {pin} of {instance} is not connected")
            if master.kind in ("register", "clock_gate"):
                self.elements[instance] = "register" if master.kind == "register" else "clock_gate"
                self.element_pins[instance] = (master, pins)
                for pin in master.outputs:
                    if pins.get(pin):
                        self.drive(pins[pin], ("leaf", ("element", instance, pin)), instance)
                clocks = [pin for pin in master.inputs if pin in master.clock_pins]
                if len(clocks) != 1:
                    netlist.fail(netlist.instance_lines[instance], f"cell {master_name} has {len(clocks)} clock pins")
                self.clock_pin[instance] = (clocks[0], pins[clocks[0]])
                self.clock_nets[pins[clocks[0]]].append(instance)
                for pin in master.inputs:
                    if pin in master.test_pins:
                        continue
                    self.sinks[(instance, pin)] = (self.elements[instance], pins[pin])
                    if master.kind == "clock_gate" and pin not in master.clock_pins:
                        if instance in self.enable_pin:
                            netlist.fail(netlist.instance_lines[instance], f"clock gate {master_name} has more than one enable")
                        self.enable_pin[instance] = (pin, pins[pin])
                if master.kind == "clock_gate" and instance not in self.enable_pin:
                    netlist.fail(netlist.instance_lines[instance], f"clock gate {master_name} has no enable pin")
            else:
                for pin in master.outputs:
                    if pins.get(pin):
                        self.drive(pins[pin], ("cell", instance, pin), instance)
                self.element_pins[instance] = (master, pins)

        self.resolve_macros(macros)

        for port, direction in netlist.ports.items():
            if direction == "output":
                self.sinks[(port, port)] = ("port", port)

    def drive(self, net, driver, instance):
        if net in self.driver:
            other = self.driver[net]
            where = self.netlist.instance_lines.get(instance, 0)
            self.netlist.fail(where, f"net {net} has two drivers ({other} and {driver})")
        self.driver[net] = driver

    def resolve_macros(self, macros):
        # Macro pin directions come from the nets. A pin that a cell, a port or a constant drives on
        # any instance is an input, and every other pin is an output. Tiles chain their scan pins
        # from one to the next, so a net can hold macro pins alone.
        bits_of = []
        driven = set()
        for instance, master_name in self.macros.items():
            _master, connections = self.netlist.instances[instance]
            for pin, bits in connections.items():
                for index, net in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    bits_of.append((instance, master_name, pin, name, net))
                    if net in self.driver:
                        driven.add((master_name, pin))
        for instance, master_name, pin, name, net in bits_of:
            direction = "input" if (master_name, pin) in driven else "output"
            self.macro_pins[(instance, name)] = (direction, net)
        for (instance, name), (direction, net) in self.macro_pins.items():
            if direction == "output":
                self.drive(net, ("leaf", ("macro", instance, name)), instance)
        for (instance, name), (direction, net) in self.macro_pins.items():
            if direction == "input":
                if net not in self.driver:
                    raise EcoError(f"{self.netlist.path}: macro input {instance}/{name} is on net {net}, which nothing drives")
                self.sinks[(instance, name)] = ("macro_pin", net)

    def evaluate(self, nets, leaf_value, mask, cache):
        """Values of nets as bit-parallel integers, computed back to the leaves."""
        for root in nets:
            stack = [root]
            expanded = set()
            while stack:
                net = stack[-1]
                if net in cache:
                    stack.pop()
                    continue
                driver = self.driver.get(net)
                if driver is None:
                    raise EcoError(f"{self.netlist.path}: net {net} has no driver")
                if driver[0] == "leaf":
                    cache[net] = leaf_value(driver[1])
                    stack.pop()
                    continue
                instance = driver[1]
                master, pins = self.element_pins[instance]
                missing = [pins[pin] for pin in master.inputs if pins[pin] not in cache]
                if missing:
                    if net in expanded:
                        raise EcoError(f"{self.netlist.path}: combinational loop through {instance}")
                    expanded.add(net)
                    stack.extend(missing)
                    continue
                values = [cache[pins[pin]] for pin in master.inputs]
                for pin in master.outputs:
                    if pins.get(pin):
                        cache[pins[pin]] = master.evaluators[pin](values, mask)
                stack.pop()
        return [cache[net] for net in nets]

    def cone(self, net):
        """Cells and leaves in the fan-in cone of a net."""
        cells = set()
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise EcoError(f"{self.netlist.path}: net {net} has no driver")
            if driver[0] == "leaf":
                leaves.add(driver[1])
                continue
            instance = driver[1]
            cells.add(instance)
            master, pins = self.element_pins[instance]
            stack.extend(pins[pin] for pin in master.inputs)
        return cells, leaves


# Comparison

class LeafValues:
    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}

    def __call__(self, key):
        if key[0] == "constant":
            return self.mask if key[1] else 0
        value = self.values.get(key)
        if value is None:
            value = random.Random(f"{self.seed}:{key!r}").getrandbits(self.width)
            self.values[key] = value
        return value


def exhaustive_values(support):
    width = 1 << len(support)
    mask = (1 << width) - 1
    values = {}
    for index, key in enumerate(sorted(support)):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        period = block * 2
        word = 0
        for start in range(0, width, period):
            word |= pattern << start
        values[key] = word & mask

    def leaf_value(key):
        if key[0] == "constant":
            return mask if key[1] else 0
        return values[key]

    return leaf_value, mask


class Comparison:
    """Sink functions of both netlists on shared leaf values."""

    def __init__(self, start, new, patterns, seed, exhaustive_limit):
        self.start = start
        self.new = new
        self.leaves = LeafValues(seed, patterns)
        self.exhaustive_limit = exhaustive_limit
        self.values = {id(start): {}, id(new): {}}
        self.clocks = {id(start): {}, id(new): {}}
        self.proved = 0
        self.random_only = 0

    def value(self, design, net):
        return design.evaluate([net], self.leaves, self.leaves.mask, self.values[id(design)])[0]

    def clock(self, design, net):
        """The root clock of a net and the product of the gate enables on its way, as (root, enable)."""
        memo = self.clocks[id(design)]
        if net in memo:
            return memo[net]
        driver = design.driver.get(net)
        if driver is None:
            raise EcoError(f"{design.netlist.path}: clock net {net} has no driver")
        if driver[0] != "leaf":
            raise EcoError(f"{design.netlist.path}: clock net {net} is driven by cell {driver[1]}; "
                           "clock paths through logic are not handled")
        key = driver[1]
        if key[0] == "element" and design.elements.get(key[1]) == "clock_gate":
            gate = key[1]
            root, enable = self.clock(design, design.clock_pin[gate][1])
            result = (root, enable & self.value(design, design.enable_pin[gate][1]))
        else:
            result = (key, self.leaves.mask)
        memo[net] = result
        return result

    def data_equal(self, key):
        start_net = self.start.sinks[key][1]
        new_net = self.new.sinks[key][1]
        if self.value(self.start, start_net) != self.value(self.new, new_net):
            return False
        # Random patterns can miss a difference that needs many leaves at once, so a cone on few
        # leaves is also checked on every input pattern.
        _cells, start_leaves = self.start.cone(start_net)
        _cells, new_leaves = self.new.cone(new_net)
        support = {leaf for leaf in start_leaves | new_leaves if leaf[0] != "constant"}
        if len(support) > self.exhaustive_limit:
            self.random_only += 1
            return True
        leaf_value, mask = exhaustive_values(support)
        before, = self.start.evaluate([start_net], leaf_value, mask, {})
        after, = self.new.evaluate([new_net], leaf_value, mask, {})
        self.proved += 1
        return before == after


def compare(start, new, patterns, seed, exhaustive_limit):
    """Changed data pins, clock gates whose enable changes, and registers that move to another gate."""
    comparison = Comparison(start, new, patterns, seed, exhaustive_limit)
    common = sorted(set(start.sinks) & set(new.sinks))
    for key in common:
        if start.sinks[key][0] != new.sinks[key][0]:
            raise EcoError(f"sink {key[0]}/{key[1]} is a {start.sinks[key][0]} in one netlist and a {new.sinks[key][0]} in the other")

    # Data pins
    def clocking(design, key):
        element, pin = key
        return design.clock_pin.get(element, (None,))[0] == pin or design.enable_pin.get(element, (None,))[0] == pin

    data = [key for key in common if not clocking(start, key) and not clocking(new, key)]
    changed = [key for key in data if not comparison.data_equal(key)]

    # Clocks
    # Synthesis numbers the clock gates afresh on every run and can group the registers of one enable
    # differently, so a register's clock is compared as its root clock and gate enable, never by gate name.
    registers = sorted(element for element, kind in start.elements.items()
                       if kind == "register" and new.elements.get(element) == "register")
    final_clock = {}
    moved = set()
    for register in registers:
        before = comparison.clock(start, start.clock_pin[register][1])
        after = comparison.clock(new, new.clock_pin[register][1])
        final_clock[register] = after
        if before != after:
            moved.add(register)

    gated = collections.defaultdict(list)
    for register in registers:
        driver = start.driver[start.clock_pin[register][1]]
        if driver[1][0] == "element" and start.elements.get(driver[1][1]) == "clock_gate":
            gated[driver[1][1]].append(register)
    enable_changes = {}
    for gate, members in sorted(gated.items()):
        if not all(member in moved for member in members):
            continue
        targets = {final_clock[member] for member in members}
        if len(targets) != 1:
            continue
        source = new.driver[new.clock_pin[members[0]][1]][1]
        if source[0] != "element" or new.elements.get(source[1]) != "clock_gate":
            continue
        new_gate = source[1]
        if comparison.clock(start, start.clock_pin[gate][1]) != comparison.clock(new, new.clock_pin[new_gate][1]):
            continue
        enable_changes[gate] = new_gate
        moved.difference_update(members)

    regrouped = sum(1 for register in registers
                    if register not in moved
                    and new.driver[new.clock_pin[register][1]] != start.driver[start.clock_pin[register][1]])
    return {
        "common": common,
        "changed": changed,
        "enable_changes": enable_changes,
        "moved": sorted(moved),
        "final_clock": final_clock,
        "regrouped": regrouped,
        "comparison": comparison,
    }


# Patch

def sanitise(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


class Patch:
    def __init__(self, start, new, prefix):
        self.start = start
        self.new = new
        self.prefix = prefix
        self.cells = {}
        self.order = []
        self.used_names = {}
        self.net_names = {}

    def unique(self, name, original):
        taken = self.used_names.get(name)
        if taken is None or taken == original:
            self.used_names[name] = original
            return name
        count = 1
        while f"{name}_{count}" in self.used_names and self.used_names[f"{name}_{count}"] != original:
            count += 1
        self.used_names[f"{name}_{count}"] = original
        return f"{name}_{count}"

    def net_name(self, net):
        if net not in self.net_names:
            self.net_names[net] = self.unique(self.prefix + sanitise(net), ("net", net))
        return self.net_names[net]

    def leaf_reference(self, key):
        if key[0] == "element":
            return {"element": key[1], "pin": key[2]}
        if key[0] == "port":
            return {"port": key[1]}
        if key[0] == "macro":
            return {"macro": key[1], "pin": key[2]}
        return {"constant": key[1]}

    def reference(self, net):
        driver = self.new.driver[net]
        if driver[0] == "leaf":
            return self.leaf_reference(driver[1])
        self.copy_cone(net)
        return {"net": self.net_name(net)}

    def copy_cone(self, root):
        stack = [root]
        while stack:
            net = stack.pop()
            driver = self.new.driver[net]
            if driver[0] == "leaf" or driver[1] in self.cells:
                continue
            instance = driver[1]
            master, pins = self.new.element_pins[instance]
            connections = {}
            for pin in master.directions:
                if pin in master.outputs and pins.get(pin):
                    connections[pin] = {"net": self.net_name(pins[pin])}
            self.cells[instance] = {
                "name": self.unique(self.prefix + sanitise(instance), ("cell", instance)),
                "master": master.name,
                "connections": connections,
                "register": False,
            }
            self.order.append(instance)
            for pin in master.inputs:
                source = pins[pin]
                source_driver = self.new.driver.get(source)
                if source_driver is None:
                    raise EcoError(f"{self.new.netlist.path}: net {source} has no driver")
                if source_driver[0] == "leaf":
                    connections[pin] = self.leaf_reference(source_driver[1])
                else:
                    connections[pin] = {"net": self.net_name(source)}
                    stack.append(source)

    def clock_like(self, instance, net, target, result):
        """An existing register that ends up on the clock that instance needs, so the editor can take its clock net."""
        keep = set(result["final_clock"]) - set(result["moved"])
        candidates = [other for other in keep if other != instance and result["final_clock"][other] == target]
        if not candidates:
            raise EcoError(f"no existing register has the clock that {instance} needs (net {net} in the new netlist); "
                           "a new clock gate would be needed, which the patch does not add")
        same_net = set(self.new.clock_nets.get(net, []))

        def rank(other):
            length = 0
            for left, right in zip(instance, other):
                if left != right:
                    break
                length += 1
            return (other not in same_net, -length, other)

        return {"clock_like": min(candidates, key=rank)}


def build_patch(start, new, result, prefix):
    patch = Patch(start, new, prefix)
    comparison = result["comparison"]
    notes = []
    entries = collections.OrderedDict()
    rewire = []
    checks = []
    new_registers = []

    # New registers
    for element in sorted(set(new.elements) - set(start.elements)):
        if new.elements[element] != "register":
            continue
        entries[element] = {"element": element, "kind": "register", "pins": [], "new": True}
        master, pins = new.element_pins[element]
        connections = {}
        for pin in master.inputs:
            entries[element]["pins"].append(pin)
            if pin == new.clock_pin[element][0]:
                target = comparison.clock(new, pins[pin])
                connections[pin] = patch.clock_like(element, pins[pin], target, result)
            else:
                connections[pin] = patch.reference(pins[pin])
                checks.append((element, pin, connections[pin], pins[pin]))
        new_registers.append({"name": element, "master": master.name, "connections": connections, "register": True})

    # Data pins
    for element, pin in result["changed"]:
        kind, net = new.sinks[(element, pin)]
        entry = entries.setdefault(element, {"element": element, "kind": kind, "pins": [], "new": False})
        entry["pins"].append(pin)
        reference = patch.reference(net)
        rewire.append({"element": element, "pin": pin, "net": reference})
        checks.append((element, pin, reference, net))

    # Gate enables
    for gate, new_gate in sorted(result["enable_changes"].items()):
        pin = start.enable_pin[gate][0]
        net = new.enable_pin[new_gate][1]
        entry = entries.setdefault(gate, {"element": gate, "kind": "clock_gate", "pins": [], "new": False})
        entry["pins"].append(pin)
        reference = patch.reference(net)
        rewire.append({"element": gate, "pin": pin, "net": reference})
        checks.append((gate, pin, reference, net))
        if new_gate != gate:
            notes.append(f"the enable of {gate} is copied from {new_gate}, which clocks the same registers in the new netlist")

    # Registers that change gate
    for register in result["moved"]:
        pin, net = new.clock_pin[register]
        entry = entries.setdefault(register, {"element": register, "kind": "register", "pins": [], "new": False})
        entry["pins"].append(pin)
        rewire.append({"element": register, "pin": pin,
                       "net": patch.clock_like(register, net, result["final_clock"][register], result)})

    # Ports and macros
    for sink in sorted(set(new.sinks) - set(start.sinks)):
        if sink[0] not in new.elements:
            raise EcoError(f"the new netlist has a sink {sink[0]}/{sink[1]} that the start netlist lacks "
                           "(a port or macro pin), which a functional ECO cannot add")
    for sink in sorted(set(start.sinks) - set(new.sinks)):
        if sink[0] not in start.elements:
            raise EcoError(f"the start netlist has a sink {sink[0]}/{sink[1]} that the new netlist lacks")
    if set(start.macros) != set(new.macros):
        raise EcoError("the two netlists have different macro instances")

    # Removed elements
    # A gate that only the start netlist names stays while it still clocks a register whose clock is
    # unchanged, because the new netlist may have regrouped that register under another gate name.
    survivors = collections.Counter()
    for register in set(result["final_clock"]) - set(result["moved"]):
        driver = start.driver[start.clock_pin[register][1]]
        if driver[1][0] == "element":
            survivors[driver[1][1]] += 1
    removed = []
    for element in sorted(set(start.elements) - set(new.elements)):
        if start.elements[element] == "clock_gate" and survivors[element]:
            notes.append(f"clock gate {element} is not in the new netlist but is kept, since it clocks "
                         f"{survivors[element]} register{'s' if survivors[element] != 1 else ''} whose clocks are unchanged")
            continue
        removed.append({"element": element, "kind": start.elements[element]})
    for element in sorted(set(new.elements) - set(start.elements)):
        if new.elements[element] == "clock_gate":
            notes.append(f"clock gate {element} of the new netlist is not added, since every register it clocks "
                         "has an existing gate with the same enable")

    # References to elements
    existing = (set(start.elements) - {item["element"] for item in removed}) | {cell["name"] for cell in new_registers}
    cells = [patch.cells[instance] for instance in patch.order] + new_registers
    for owner, connections in [(cell["name"], cell["connections"]) for cell in cells] + \
            [(f"{item['element']}/{item['pin']}", {item["pin"]: item["net"]}) for item in rewire]:
        for pin, reference in connections.items():
            if "element" in reference and reference["element"] not in existing:
                raise EcoError(f"{owner} pin {pin} refers to {reference['element']}, which the patched database will not hold")

    document = {
        "changed": list(entries.values()),
        "cells": cells,
        "rewire": rewire,
        "removed": removed,
    }
    return document, checks, notes


# Patch check

def check_patch(document, checks, new, library, patterns, seed):
    """Evaluate every changed pin through the patch's own cells and compare with the new netlist."""
    leaves = LeafValues(seed + 1, patterns)
    mask = leaves.mask
    driver = {}
    for cell in document["cells"]:
        if cell["register"]:
            continue
        master = library[cell["master"]]
        for pin in master.outputs:
            reference = cell["connections"].get(pin)
            if reference:
                driver[reference["net"]] = (cell, master)
    cache = {}

    def value(reference):
        if "net" in reference:
            name = reference["net"]
            if name in cache:
                return cache[name]
            stack = [name]
            while stack:
                current = stack[-1]
                if current in cache:
                    stack.pop()
                    continue
                if current not in driver:
                    raise EcoError(f"patch net {current} has no driver among the copied cells")
                cell, master = driver[current]
                inputs = [cell["connections"][pin] for pin in master.inputs]
                missing = [item["net"] for item in inputs if "net" in item and item["net"] not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                values = [cache[item["net"]] if "net" in item else leaf(item) for item in inputs]
                for pin in master.outputs:
                    if pin in cell["connections"]:
                        cache[cell["connections"][pin]["net"]] = master.evaluators[pin](values, mask)
                stack.pop()
            return cache[name]
        return leaf(reference)

    def leaf(reference):
        if "element" in reference:
            return leaves(("element", reference["element"], reference["pin"]))
        if "port" in reference:
            return leaves(("port", reference["port"]))
        if "macro" in reference:
            return leaves(("macro", reference["macro"], reference["pin"]))
        if "constant" in reference:
            return leaves(("constant", reference["constant"]))
        raise EcoError(f"reference {reference} cannot be evaluated")

    new_cache = {}
    failures = []
    for element, pin, reference, net in checks:
        expected, = new.evaluate([net], leaves, mask, new_cache)
        if value(reference) != expected:
            failures.append(f"{element}/{pin}")
    return failures


# Report

def write_report(path, arguments, start, new, document, result, notes, seconds):
    comparison = result["comparison"]
    lines = [
        f"start netlist  {arguments.start}",
        f"new netlist    {arguments.new}",
        f"patterns       {arguments.patterns} random, seed {arguments.seed}",
        f"exhaustive     {comparison.proved} equal cones on at most {arguments.exhaustive} leaves also compared on every pattern, "
        f"{comparison.random_only} wider ones on the random patterns alone",
        f"sinks compared {len(result['common'])}",
        f"regrouped      {result['regrouped']} registers sit under a gate of another name in the new netlist, with the same clock and enable",
        "",
        "Changed elements",
        f"  {'element':<48} {'kind':<11} {'new':<4} {'pin':<8} {'start cone':>10} {'new cone':>9}",
    ]
    for entry in document["changed"]:
        element = entry["element"]
        for pin in entry["pins"]:
            key = (element, pin)
            start_size = len(start.cone(start.sinks[key][1])[0]) if key in start.sinks else "-"
            net = new.sinks[key][1] if key in new.sinks else None
            if entry["kind"] == "clock_gate" and element in result["enable_changes"]:
                net = new.enable_pin[result["enable_changes"][element]][1]
            new_size = len(new.cone(net)[0]) if net else "-"
            lines.append(f"  {element:<48} {entry['kind']:<11} {'yes' if entry['new'] else 'no':<4} {pin:<8} {start_size:>10} {new_size:>9}")
    lines.append("")

    lines.append("Cells copied by master")
    counts = collections.Counter(cell["master"] for cell in document["cells"])
    for master, count in sorted(counts.items()):
        lines.append(f"  {master:<32} {count:>5}")
    lines.append(f"  {'total':<32} {sum(counts.values()):>5}")
    lines.append("")

    lines.append("Rewired pins")
    for item in document["rewire"]:
        lines.append(f"  {item['element']}/{item['pin']} -> {json.dumps(item['net'])}")
    if not document["rewire"]:
        lines.append("  none")
    lines.append("")

    lines.append("Removed elements")
    for item in document["removed"]:
        lines.append(f"  {item['element']} ({item['kind']})")
    if not document["removed"]:
        lines.append("  none")
    lines.append("")

    if notes:
        lines.append("Notes")
        lines.extend(f"  {note}" for note in notes)
        lines.append("")

    lines.append(f"run time {seconds:.1f} s")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--macro", action="append", default=None,
                        help="master name of a hardened block, whose pins are leaves and sinks (default icd_tile)")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns per leaf, a multiple of 64")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive", type=int, default=14,
                        help="equal cones on at most this many leaves are also compared on every pattern")
    arguments = parser.parse_args()
    macros = set(arguments.macro or ["icd_tile"])
    began = time.time()

    try:
        if arguments.patterns < 4096 or arguments.patterns % 64:
            raise EcoError("--patterns must be a multiple of 64 and at least 4096")
        start_netlist = Netlist(arguments.start)
        new_netlist = Netlist(arguments.new)
        used = {master for master, _ in start_netlist.instances.values()} | {master for master, _ in new_netlist.instances.values()}
        library = load_library(arguments.liberty, used, macros)
        start = Design(start_netlist, library, macros)
        new = Design(new_netlist, library, macros)
        result = compare(start, new, arguments.patterns, arguments.seed, arguments.exhaustive)
        document, checks, notes = build_patch(start, new, result, arguments.prefix)
        failures = check_patch(document, checks, new, library, arguments.patterns, arguments.seed)
        if failures:
            raise EcoError(f"the patch's cells do not reproduce the new netlist at {', '.join(failures)}")
    except (EcoError, OSError) as error:
        print(f"eco_cones: error: {error}", file=sys.stderr)
        return 1

    for path in (arguments.output, arguments.report):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(arguments.output, "w") as stream:
        json.dump(document, stream, indent=1)
        stream.write("\n")
    seconds = time.time() - began
    write_report(arguments.report, arguments, start, new, document, result, notes, seconds)

    pins = sum(len(entry["pins"]) for entry in document["changed"])
    added = sum(1 for entry in document["changed"] if entry["new"])
    print(f"eco_cones: {len(document['changed'])} elements changed ({added} new), {pins} pins, "
          f"{len(document['cells'])} cells in the patch, {len(document['removed'])} removed, "
          f"{len(result['common'])} sinks compared, {len(checks)} patched pins rechecked, {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
