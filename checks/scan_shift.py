#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a stitched netlist in the simulator."""

import argparse
import fnmatch
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_FLAVOUR = "R"
FLAVOURS = ("R", "L", "SL")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
MUX = re.compile(r"^AO22x")
MUX_ENABLE_PIN = "A1"
MUX_SCAN_PIN = "A2"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]|\S")


class Unreadable(Exception):
    pass


# Cell models
# The kit ships Verilog models of its RVT cells only. The other flavours have the same
# functions, so their models are written at run time as renamed copies in the work folder.
# Register and latch outputs get 10 ps of delay in those copies. The clock tree and the
# clock gates have none, so a flop behind more clock buffers than its neighbour in the
# chain still samples the old value, whatever order the simulator settles them in.
def kit_model_files(folder):
    files = sorted(Path(folder).glob(f"asap7sc7p5t_*_{KIT_FLAVOUR}VT_TT_*.v"))
    physical = Path(folder) / "empty.v"
    if not files or not physical.is_file():
        raise Unreadable(f"no cell models in {folder}")
    return files + [physical]


def cell_models(folder, work, flop_delay=True):
    files = []
    for path in kit_model_files(folder):
        text = path.read_text(errors="replace")
        sequential = "_SEQ_" in path.name and flop_delay
        if sequential:
            text = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #0.01 (\2,", text, flags=re.M)
        for flavour in FLAVOURS:
            if flavour == KIT_FLAVOUR and not sequential:
                files.append(str(path))
                continue
            copy = Path(work) / f"{path.stem}_{flavour}.v"
            copy.write_text(re.sub(rf"_ASAP7_75t_{KIT_FLAVOUR}\b", f"_ASAP7_75t_{flavour}", text))
            files.append(str(copy))
    return files


def cell_pins(folder):
    pins = {}
    for path in kit_model_files(folder):
        text = re.sub(r"//[^\n]*", "", path.read_text(errors="replace"))
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            directions = {}
            for direction, names in re.findall(r"\b(input|output)\b([^;]*);", body):
                for pin in re.findall(r"\w+", re.sub(r"\[.*?\]", "", names)):
                    directions[pin] = direction
            for flavour in FLAVOURS:
                pins[name.replace(f"_ASAP7_75t_{KIT_FLAVOUR}", f"_ASAP7_75t_{flavour}")] = directions
    return pins


# Netlist reader
class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        return [bit for port in self.port_order if direction in (None, self.directions.get(port))
                for bit in self.bits(port)]


def tokens_of(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    stray = next((token for token in tokens if len(token) == 1 and token not in "()[]{},;.:=#"
                  and not token.isalnum() and token != "_"), None)
    if stray:
        raise Unreadable(f"{path}: unexpected character {stray!r}")
    return tokens


def constant_bits(token):
    width, _, value = token.partition("'")
    base, digits = value.lstrip("sS")[0].lower(), value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ?" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, tokens, where):
        self.tokens = tokens
        self.at = 0
        self.where = where

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Unreadable(f"{self.where}: expected {expected or 'more text'} near token {self.at}, found {token}")
        self.at += 1
        return token

    def until(self, stop):
        words = []
        while self.peek() != stop:
            words.append(self.take())
        self.take(stop)
        return words

    def expression(self):
        """A net reference as raw tokens, up to the closing bracket or comma of its level."""
        words = []
        depth = 0
        while True:
            token = self.peek()
            if token is None:
                raise Unreadable(f"{self.where}: unfinished connection")
            if depth == 0 and token in (",", ")"):
                return words
            if token in ("{", "("):
                depth += 1
            elif token in ("}", ")"):
                depth -= 1
            words.append(self.take())


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def expand(module, words):
    """Bits of a connection, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        inner = words[1:-1]
        depth = 0
        part = []
        for token in inner + [","]:
            if token == "," and depth == 0:
                bits.extend(expand(module, part))
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        return bits
    if "'" in words[0]:
        return constant_bits(words[0])
    name = name_of(words[0])
    if len(words) == 1:
        return module.bits(name)
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return [f"{name}[{int(words[2])}]"]
    if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise Unreadable(f"module {module.name}: connection {' '.join(words)} not understood")


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokens_of(path), path)
        while parser.peek() is not None:
            if parser.take() != "module":
                continue
            module = Module(name_of(parser.take()))
            raw_instances = []
            raw_assigns = []
            if parser.peek() == "#":
                raise Unreadable(f"{path}: module {module.name} has parameters")
            if parser.peek() == "(":
                parser.take("(")
                module.port_order = [name_of(word) for word in parser.until(")") if word != ","]
            parser.take(";")
            while True:
                token = parser.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                    words = parser.until(";")
                    span = None
                    if words and words[0] == "[":
                        span = (int(words[1]), int(words[3]))
                        words = words[5:]
                    for word in words:
                        if word == ",":
                            continue
                        if span:
                            module.ranges[name_of(word)] = span
                        if token in ("input", "output", "inout"):
                            module.directions[name_of(word)] = token
                elif token == "assign":
                    left = []
                    while parser.peek() != "=":
                        left.append(parser.take())
                    parser.take("=")
                    right = []
                    while parser.peek() != ";":
                        right.append(parser.take())
                    parser.take(";")
                    raw_assigns.append((left, right))
                else:
                    master = name_of(token)
                    if parser.peek() == "#":
                        raise Unreadable(f"{path}: instance of {master} with parameters in {module.name}")
                    instance = name_of(parser.take())
                    parser.take("(")
                    connections = {}
                    if parser.peek() == ".":
                        while parser.peek() == ".":
                            parser.take(".")
                            pin = name_of(parser.take())
                            parser.take("(")
                            connections[pin] = parser.expression()
                            parser.take(")")
                            if parser.peek() == ",":
                                parser.take(",")
                    elif parser.peek() != ")":
                        raise Unreadable(f"{path}: instance {instance} of {master} connects by order")
                    parser.take(")")
                    parser.take(";")
                    raw_instances.append((master, instance, connections))
            if not module.port_order:
                module.port_order = list(module.directions)
            for master, instance, connections in raw_instances:
                module.instances[instance] = (master, {pin: expand(module, words) for pin, words in connections.items()})
            for left, right in raw_assigns:
                left_bits, right_bits = expand(module, left), expand(module, right)
                if len(left_bits) != len(right_bits):
                    raise Unreadable(f"module {module.name}: assign of unequal widths")
                module.assigns.extend(zip(left_bits, right_bits))
            modules[module.name] = module
    return modules


# Connectivity
class Design:
    def __init__(self, modules, pins):
        self.modules = modules
        self.pins = pins
        self.graphs = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        directions = self.pins.get(master)
        if directions is None:
            raise Unreadable(f"no model or module for cell {master}")
        return directions.get(pin)

    def graph(self, name):
        """Loads and drivers of every net bit of a module, with pin bits of submodules."""
        if name in self.graphs:
            return self.graphs[name]
        module = self.modules[name]
        loads, drivers = {}, {}
        for instance, (master, connections) in module.instances.items():
            for pin, bits in connections.items():
                direction = self.direction(master, pin)
                if direction is None:
                    raise Unreadable(f"{module.name}: {master} has no pin {pin}")
                if master in self.modules:
                    pin_bits = self.modules[master].bits(pin)
                    if len(pin_bits) != len(bits):
                        raise Unreadable(f"{module.name}: {instance}.{pin} is {len(pin_bits)} bits, connected to {len(bits)}")
                else:
                    pin_bits = [pin] * len(bits)
                for pin_bit, bit in zip(pin_bits, bits):
                    if direction == "output":
                        drivers[bit] = (instance, pin_bit)
                    else:
                        loads.setdefault(bit, []).append((instance, pin_bit))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("=", left))
            drivers[left] = ("=", right)
        self.graphs[name] = (loads, drivers)
        return loads, drivers

    def kind(self, master):
        if master in self.modules:
            return "module"
        pins = self.pins.get(master, {})
        if "SI" in pins and "CLK" in pins:
            return "scan_flop"
        if master.startswith("ICG"):
            return "clock_gate"
        if re.match(r"^(DFF|DHL|DLL|ASYNC)", master):
            return "flop"
        if BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        return "logic"

    # A flop with no scan twin (the kit's flop with an asynchronous clear) takes the chain
    # through a multiplexer in front of D: an AO22 with the enable on A1, the chain on A2,
    # the inverted enable on B1 and the functional data on B2.
    def muxed_flop(self, module_name, instance):
        module = self.modules[module_name]
        master, connections = module.instances[instance]
        if not MUX.match(master):
            return None
        loads, _ = self.graph(module_name)
        output = connections.get("Y", [])
        if len(output) != 1:
            return None
        targets = loads.get(output[0], [])
        if len(targets) != 1 or targets[0][0] == "=" or targets[0][1] != "D":
            return None
        flop = targets[0][0]
        if self.kind(module.instances[flop][0]) != "flop":
            return None
        return flop

    def multiplexer_of(self, module_name, flop):
        _, drivers = self.graph(module_name)
        data = self.modules[module_name].instances[flop][1].get("D", [])
        if len(data) != 1 or data[0] not in drivers:
            return None
        instance, _ = drivers[data[0]]
        return instance if self.muxed_flop(module_name, instance) == flop else None

    def step(self, module_name, bit, scan_in_prefix, scan_out_prefix):
        """The next element of a chain after net bit: found through buffers, inverters and assigns.

        Returns a list of (kind, detail, inversions) targets."""
        module = self.modules[module_name]
        loads, _ = self.graph(module_name)
        outputs = set(module.port_bits("output"))
        found = []
        work = [(bit, 0)]
        seen = set()
        while work:
            net, inversions = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs and net.startswith(scan_out_prefix):
                found.append(("port", net, inversions))
            for instance, pin in loads.get(net, []):
                if instance == "=":
                    work.append((pin, inversions))
                    continue
                master, connections = module.instances[instance]
                kind = self.kind(master)
                if kind == "scan_flop" and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif kind == "logic" and pin == MUX_SCAN_PIN and self.muxed_flop(module_name, instance):
                    found.append(("flop", self.muxed_flop(module_name, instance), inversions))
                elif kind == "module" and pin.startswith(scan_in_prefix):
                    found.append(("module", (instance, pin), inversions))
                elif kind in ("buffer", "inverter"):
                    for out_pin, out_bits in connections.items():
                        if self.direction(master, out_pin) == "output":
                            work.extend((out_bit, inversions + (kind == "inverter")) for out_bit in out_bits)
        return found

    def trace(self, module_name, bit, scan_in_prefix, scan_out_prefix, memo):
        """Follow a chain from an input net bit to an output port bit of the module.

        Returns (flops, inversions, end port bit or None, problem or None)."""
        key = (module_name, bit)
        if key in memo:
            return memo[key]
        module = self.modules[module_name]
        flops = []
        inversions = 0
        net = bit
        result = None
        for _ in range(1000000):
            targets = self.step(module_name, net, scan_in_prefix, scan_out_prefix)
            if len(targets) != 1:
                what = "ends" if not targets else f"forks into {len(targets)} scan inputs"
                result = (flops, inversions, None, f"{what} at net {net} of {module_name} after {len(flops)} flops")
                break
            kind, detail, more = targets[0]
            inversions += more
            if kind == "port":
                result = (flops, inversions, detail, None)
                break
            if kind == "flop":
                master, connections = module.instances[detail]
                flops.append(f"{module_name}/{detail}" if module_name else detail)
                outputs = [(pin, bits) for pin, bits in connections.items() if self.direction(master, pin) == "output"]
                if len(outputs) != 1 or len(outputs[0][1]) != 1:
                    result = (flops, inversions, None, f"scan flop {detail} has no single output")
                    break
                pin, bits = outputs[0]
                inversions += pin == "QN"
                net = bits[0]
                continue
            instance, pin_bit = detail
            master, connections = module.instances[instance]
            inner = self.trace(master, pin_bit, scan_in_prefix, scan_out_prefix, memo)
            flops.extend(f"{instance}/{flop}" for flop in inner[0])
            inversions += inner[1]
            if inner[3]:
                result = (flops, inversions, None, f"in {instance}: {inner[3]}")
                break
            pin_name = re.sub(r"\[\d+\]$", "", inner[2])
            pin_bits = self.modules[master].bits(pin_name)
            net = connections.get(pin_name, [None] * len(pin_bits))[pin_bits.index(inner[2])]
            if net is None:
                result = (flops, inversions, None, f"{instance}.{inner[2]} is not connected")
                break
        if result is None:
            result = (flops, inversions, None, "does not end")
        memo[key] = result
        return result

    def census(self, module_name, counts=None):
        """Scan flops, plain flops and clock gates of a module and all it contains."""
        counts = counts if counts is not None else {}
        if module_name in counts:
            return counts[module_name]
        total = {"scan_flop": 0, "flop": 0, "clock_gate": 0}
        for instance, (master, _) in self.modules[module_name].instances.items():
            kind = self.kind(master)
            if kind == "module":
                inner = self.census(master, counts)
                for key in total:
                    total[key] += inner[key]
            elif kind == "flop" and self.multiplexer_of(module_name, instance):
                total["scan_flop"] += 1
            elif kind in total:
                total[kind] += 1
        counts[module_name] = total
        return total

    def tied_spares(self, module_name, pattern, memo):
        """Spare scan flops whose names match, with D, SI and SE all driven by tie-low cells, in a
        module and all it contains."""
        if module_name in memo:
            return memo[module_name]
        module = self.modules[module_name]
        _, drivers = self.graph(module_name)
        total = 0
        for instance, (master, connections) in module.instances.items():
            kind = self.kind(master)
            if kind == "module":
                total += self.tied_spares(master, pattern, memo)
                continue
            if kind != "scan_flop" or not fnmatch.fnmatchcase(instance, pattern):
                continue
            tied = True
            for pin in ("D", "SI", "SE"):
                bits = connections.get(pin, [])
                driver = drivers.get(bits[0]) if len(bits) == 1 else None
                if driver is None or driver[0] == "=" or not module.instances[driver[0]][0].startswith("TIELO"):
                    tied = False
            total += tied
        memo[module_name] = total
        return total

    def enabled(self, module_name, bit, memo):
        """Scan flops and clock gates whose test enable is reached from a net bit through buffers."""
        key = (module_name, bit)
        if key in memo:
            return memo[key]
        module = self.modules[module_name]
        loads, _ = self.graph(module_name)
        reached = {"scan_flop": 0, "clock_gate": 0}
        work = [bit]
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "=":
                    work.append(pin)
                    continue
                master, connections = module.instances[instance]
                kind = self.kind(master)
                if kind in reached and pin == "SE":
                    reached[kind] += 1
                elif kind == "logic" and pin == MUX_ENABLE_PIN and self.muxed_flop(module_name, instance):
                    reached["scan_flop"] += 1
                elif kind == "module":
                    inner = self.enabled(master, pin, memo)
                    for name in reached:
                        reached[name] += inner[name]
                elif kind == "buffer":
                    for out_pin, out_bits in connections.items():
                        if self.direction(master, out_pin) == "output":
                            work.extend(out_bits)
        memo[key] = reached
        return reached


# Testbench
def write_testbench(path, module, top, clocks, scan_enable, scan_in, scan_out, holds, half_period_ns, pattern_file,
                    cycles):
    width_in = len(module.bits(scan_in))
    width_out = len(module.bits(scan_out))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port in module.port_order:
        bits = module.bits(port)
        span = f"[{len(bits) - 1}:0] " if port in module.ranges else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {span}{port};")
    lines.append(f"  reg [{width_in - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    connections = ", ".join(f".{port}({port})" for port in module.port_order)
    lines.append(f"  {top} dut ({connections});")
    for clock in clocks:
        lines.append(f"  always #{half_period_ns} {clock} = ~{clock};")
    lines.append("  initial begin")
    for port in module.port_order:
        if module.directions[port] != "input" or port == scan_in:
            continue
        if port in clocks:
            value = "1'b0"
        elif port == scan_enable:
            value = "1'b1"
        else:
            value = holds.get(port, "'0")
        lines.append(f"    {port} = {value};")
    lines.append(f'    $readmemb("{pattern_file}", pattern);')
    lines.append(f"    {scan_in} = pattern[0];")
    lines.append(f"    for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      @(negedge {clocks[0]});")
    lines.append(f'      $display("SHIFT %0d %b", cycle, {scan_out});')
    lines.append(f"      {scan_in} = pattern[cycle];")
    lines.append("    end")
    lines.append('    $display("SHIFT END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return width_in, width_out


def run_simulator(template, top, files, work, log, timeout):
    if not template:
        raise Unreadable("no simulator command: CHECK_SIMULATOR is not set")
    file_list = Path(work) / "files.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
    command = [word.format(top=top, files=file_list, work=work) for word in shlex.split(template)]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the simulator ran past {timeout} s")
    except OSError as error:
        raise Unreadable(f"the simulator did not start: {error}")
    Path(log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


class Findings:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, name, passed, detail):
        self.lines.append(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures.append(name)

    def close(self):
        print("\n".join(self.lines))
        print(f"{len(self.lines) - len(self.failures)} passed, {len(self.failures)} failed")
        return 1 if self.failures else 0


def chain_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def shift(arguments, findings):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist:
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
    models = cell_models(arguments.models, work)
    design = Design(read_netlists(arguments.netlist), cell_pins(arguments.models))
    if arguments.top not in design.modules:
        raise Unreadable(f"no module {arguments.top} in the netlists")
    top = design.modules[arguments.top]
    for port in [arguments.scan_in, arguments.scan_out, arguments.scan_enable] + arguments.clock:
        if port not in top.directions:
            raise Unreadable(f"{arguments.top} has no port {port}")

    # Chains
    memo = {}
    chains = {}
    for bit in top.bits(arguments.scan_in):
        chains[bit] = design.trace(arguments.top, bit, arguments.scan_in, arguments.scan_out, memo)
    broken = [f"{bit} {problem}" for bit, (_, _, _, problem) in chains.items() if problem]
    crossed = [f"{bit} ends at {end}" for bit, (_, _, end, problem) in chains.items()
               if not problem and chain_index(end) != chain_index(bit)]
    empty = [bit for bit, (flops, _, _, problem) in chains.items() if not problem and not flops]
    lengths = [len(flops) for flops, _, _, _ in chains.values()]
    findings.check("chains traced", not broken and not crossed and not empty,
                   f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
                   f"{sum(inv % 2 for _, inv, _, _ in chains.values())} inverting; "
                   f"{len(broken)} broken, {len(crossed)} crossed, {len(empty)} without flops"
                   + ("; " + "; ".join((broken + crossed + empty)[:4]) if broken or crossed or empty else ""))

    # Every flop on a chain
    # Spare flops that no fix uses stay off the chains with D, SI and SE tied low, and are
    # counted apart. A spare that a fix uses joins a chain like any other flop.
    census = design.census(arguments.top)
    spares = design.tied_spares(arguments.top, arguments.spare_flops, {}) if arguments.spare_flops else 0
    working = census["scan_flop"] - spares
    chained = [flop for flops, _, _, _ in chains.values() for flop in flops]
    repeated = len(chained) - len(set(chained))
    findings.check("flops on chains", not repeated and len(set(chained)) == working and not census["flop"],
                   f"{len(set(chained))} of {working} scan flops on the chains, "
                   f"{repeated} on two chains, {census['flop']} flops without scan"
                   + (f"; {spares} tied spare flops off the chains" if arguments.spare_flops else ""))

    # Test enables
    reached = design.enabled(arguments.top, arguments.scan_enable, {})
    findings.check("scan enable", reached["scan_flop"] == working,
                   f"{arguments.scan_enable} reaches {reached['scan_flop']} of {working} scan-flop enables")
    findings.check("clock gates", reached["clock_gate"] == census["clock_gate"],
                   f"{arguments.scan_enable} reaches the test enable of {reached['clock_gate']} of "
                   f"{census['clock_gate']} clock gates")

    # Shift simulation
    # Each chain gets random bits for its own length plus a margin, so that an output that
    # arrives a cycle early or late, or from another chain, shows as a mismatch.
    cycles = max(lengths) + arguments.margin
    chain_bits = top.bits(arguments.scan_in)
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in chain_bits] for _ in range(cycles)]
    pattern_file = (work / "pattern.mem").resolve()
    pattern_file.write_text("".join("".join(str(bit) for bit in row) + "\n" for row in pattern))
    holds = dict(item.split("=", 1) for item in arguments.hold)
    testbench = work / "scan_shift_tb.sv"
    write_testbench(testbench, top, arguments.top, arguments.clock, arguments.scan_enable, arguments.scan_in,
                    arguments.scan_out, holds, arguments.period_ns / 2, pattern_file, cycles)
    code, output = run_simulator(os.environ.get("CHECK_SIMULATOR", ""), "scan_shift_tb",
                                 [str(testbench)] + models + list(arguments.netlist), work, work / "simulation.log",
                                 arguments.timeout)
    samples = {}
    for line in output.splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xXzZ]+)$", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
    if code != 0 or "SHIFT END" not in output or len(samples) != cycles - 1:
        raise Unreadable(f"the simulation ended with code {code} after {len(samples)} of {cycles - 1} cycles; "
                         f"see {work / 'simulation.log'}")

    out_bits = top.bits(arguments.scan_out)
    wrong = []
    for index, bit in enumerate(chain_bits):
        flops, inversions, end, _ = chains[bit]
        length = len(flops)
        column = out_bits.index(end) if end in out_bits else None
        if column is None:
            wrong.append(f"{bit}: no output")
            continue
        early = [cycle for cycle in range(1, min(length, cycles)) if samples[cycle][column] in "01"]
        misses = 0
        for cycle in range(max(length, 1), cycles):
            expected = str(pattern[cycle - length][index] ^ (inversions % 2))
            misses += samples[cycle][column] != expected
        if misses or early:
            wrong.append(f"{bit}: {misses} of {cycles - length} bits wrong, {len(early)} known before cycle {length}")
    findings.check("shift simulation", not wrong,
                   f"{len(chain_bits) - len(wrong)} of {len(chain_bits)} chains deliver their pattern after "
                   f"exactly their length over {cycles} cycles" + ("; " + "; ".join(wrong[:4]) if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="the kit's folder of Verilog cell models")
    parser.add_argument("--work", required=True, help="scratch folder for the testbench and the log")
    parser.add_argument("--clock", action="append", required=True, help="clock ports, all driven with the shift clock")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input, else 0")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-flops", help="name pattern of spare flops that may stay off the chains when D, SI "
                        "and SE are tied low")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()

    findings = Findings()
    try:
        shift(arguments, findings)
    except Unreadable as error:
        findings.check("run", False, str(error))
    except Exception as error:
        findings.check("run", False, f"the check stopped: {type(error).__name__}: {error}")
    return findings.close()


if __name__ == "__main__":
    sys.exit(main())
