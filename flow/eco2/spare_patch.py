#!/usr/bin/env python3
"""Metal-only functional patch: the changed cones of a resynthesised netlist, cut at nets that the
layout already has, as a small module for synthesis onto spare cells (cut), and that module bound to
the layout's free spare cells as pin edits (bind)."""

import argparse
import json
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import eco_cones as cones  # noqa: E402

MACROS = {"icd_tile"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
SPARE = re.compile(r"^spare_g(\d+)_")


class PatchError(Exception):
    pass


# Netlists

def read_design(path, library_dir, extra_masters=()):
    netlist = cones.Netlist(path)
    used = {master for master, _pins in netlist.instances.values()} | set(extra_masters)
    library = cones.load_library(library_dir, used, MACROS)
    return netlist, cones.Design(netlist, library, MACROS)


def match_register_names(start, new):
    """Registers of the new netlist that differ from a start register only in the type suffix that
    synthesis adds (a flop that gained an enable, say) take the start's name."""
    start_names = set(start.instances)
    by_base = {}
    for name in start_names:
        by_base.setdefault(REGISTER_SUFFIX.sub("", name), []).append(name)
    renames = {}
    for name in list(new.instances):
        if name in start_names or not REGISTER_SUFFIX.search(name):
            continue
        candidates = [other for other in by_base.get(REGISTER_SUFFIX.sub("", name), []) if other not in new.instances]
        if len(candidates) == 1:
            renames[name] = candidates[0]
    for old, name in renames.items():
        new.instances[name] = new.instances.pop(old)
        if old in new.instance_lines:
            new.instance_lines[name] = new.instance_lines.pop(old)
    return renames


def read_positions(def_path, wanted=None):
    """Placed origins of components (um), from a DEF's COMPONENTS section."""
    positions = {}
    units = 1000.0
    inside = False
    entry = ""
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                entry += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
                entry = ""
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                if wanted is None or name in wanted:
                    positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    if not positions:
        raise PatchError(f"{def_path}: no placed components found")
    return positions


def clean(name):
    return name.replace("\\", "")


# Liberty functions as Verilog

def verilog_function(text, pins, context):
    out = []
    previous = None
    for match in cones.FUNCTION_TOKEN.finditer(text):
        word, digit, mark = match.groups()
        if word:
            if previous == "operand":
                raise PatchError(f"{context}: implicit AND in '{text}' is not handled")
            if word not in pins:
                raise PatchError(f"{context}: '{word}' is not a pin")
            out.append(pins[word])
            previous = "operand"
        elif digit:
            out.append("1'b" + digit)
            previous = "operand"
        elif mark:
            if mark.isspace():
                continue
            translated = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}.get(mark)
            if translated is None:
                raise PatchError(f"{context}: operator '{mark}' in '{text}' is not handled")
            out.append(translated)
            previous = "operand" if mark == ")" else "operator"
    return " ".join(out)


def data_pins(master):
    return [pin for pin in master.inputs if pin not in master.clock_pins and pin not in master.test_pins]


def next_state(design, comparison, register):
    """A register's next state as a bit-parallel value: its data where its clock's enable is on, else
    its own value. Returns the clock root too."""
    master, pins = design.element_pins[register]
    root, enable = comparison.clock(design, design.clock_pin[register][1])
    data = comparison.value(design, pins["D"])
    if "Q" in master.outputs:
        own = comparison.leaves(("element", register, "Q"))
    else:
        own = comparison.leaves(("element", register, "QN")) ^ comparison.leaves.mask
    return root, (enable & data) | (~enable & own & comparison.leaves.mask)


def changed_registers(start, new, comparison):
    changed = []
    for register in sorted(start.elements):
        if start.elements[register] != "register" or new.elements.get(register) != "register":
            continue
        start_root, start_next = next_state(start, comparison, register)
        new_root, new_next = next_state(new, comparison, register)
        if start_root != new_root:
            raise PatchError(f"register {register} moves from clock {start_root} to {new_root}")
        if start_next != new_next:
            changed.append((register, "D"))
        start_master, start_pins = start.element_pins[register]
        new_master, new_pins = new.element_pins[register]
        for pin in data_pins(start_master):
            if pin == "D" or pin not in new_pins:
                continue
            if comparison.value(start, start_pins[pin]) != comparison.value(new, new_pins[pin]):
                raise PatchError(f"pin {pin} of register {register} changes; only data pins are patched")
    new_registers = sorted(name for name, kind in new.elements.items() if kind == "register" and name not in start.elements)
    for register in new_registers:
        master, _pins = new.element_pins[register]
        if data_pins(master) != ["D"]:
            raise PatchError(f"new register {register} ({master.name}) has data pins {data_pins(master)}")
    return changed, new_registers


# Exhaustive comparison
# Random patterns miss a difference that needs many leaves at once (a decoded address, say),
# so every reused net and every bound patch is also compared on all patterns of its leaves.
EXHAUSTIVE_LIMIT = 20


def support(design, nets):
    leaves = set()
    for net in nets:
        _cells, found = design.cone(net)
        leaves |= {leaf for leaf in found if leaf[0] != "constant"}
    return leaves


def equal_everywhere(first, first_net, second, second_net, invert):
    """Whether two nets of two designs agree (or are complements) on every pattern of their
    leaves; None where the leaves are too many."""
    leaves = support(first, [first_net]) | support(second, [second_net])
    if len(leaves) > EXHAUSTIVE_LIMIT:
        return None
    leaf_value, mask = cones.exhaustive_values(leaves)
    one, = first.evaluate([first_net], leaf_value, mask, {})
    two, = second.evaluate([second_net], leaf_value, mask, {})
    return one == (two ^ mask if invert else two)


# Cut

def worst_nets(path):
    nets = set()
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("#"):
                nets.add(clean(line.split()[0]))
    if not nets:
        raise PatchError(f"{path}: no nets listed")
    return nets


def run_cut(arguments):
    began = time.time()
    start_netlist = cones.Netlist(arguments.start)
    new_netlist = cones.Netlist(arguments.new)
    renames = match_register_names(start_netlist, new_netlist)
    layout_netlist = cones.Netlist(arguments.layout)
    used = set()
    for netlist in (start_netlist, new_netlist, layout_netlist):
        used |= {master for master, _pins in netlist.instances.values()}
    library = cones.load_library(arguments.liberty, used, MACROS)
    start = cones.Design(start_netlist, library, MACROS)
    new = cones.Design(new_netlist, library, MACROS)
    layout = cones.Design(layout_netlist, library, MACROS)
    forbidden = worst_nets(arguments.worst_nets)

    # Functional difference
    # Synthesis decides afresh which enables become clock gates, so each register is compared by its
    # next state, enable included, and never by its gate.
    comparison = cones.Comparison(start, new, arguments.patterns, arguments.seed, arguments.exhaustive)
    changed, new_registers = changed_registers(start, new, comparison)
    gone = sorted(name for name, kind in start.elements.items() if kind == "register" and name not in new.elements)
    if gone:
        raise PatchError(f"registers removed by the new netlist: {gone[:8]}")
    roots = [{"element": element, "pin": pin, "new": False} for element, pin in changed]
    for register in new_registers:
        master, pins = new.element_pins[register]
        data = [pin for pin in master.inputs if pin not in master.clock_pins and pin not in master.test_pins]
        if len(data) != 1:
            raise PatchError(f"new register {register} ({master.name}) has data pins {data}")
        roots.append({"element": register, "pin": data[0], "new": True})
    for root in roots:
        _root, enable = comparison.clock(new, new.clock_pin[root["element"]][1])
        if enable != comparison.leaves.mask:
            raise PatchError(f"{root['element']} is behind a clock gate in the new netlist; a patch of its data "
                             "pin alone would not give its next state")
        if root["element"] not in layout.elements and not root["new"]:
            raise PatchError(f"changed register {root['element']} is not in the layout")
        if root["element"] in layout.elements:
            other = layout.element_pins[root["element"]][0]
            if other.kind != "register":
                raise PatchError(f"{root['element']} is no register in the layout")

    # Existing nets by value
    leaves = comparison.leaves
    mask = leaves.mask
    cache = {}
    layout_nets = {}
    spare_nets = set()
    for instance, (master, pins) in layout.element_pins.items():
        if SPARE.match(instance) or master.name.startswith(("TIEHI", "TIELO")):
            spare_nets.update(net for net in pins.values() if net)
    for net, driver in layout.driver.items():
        if net in forbidden or net in spare_nets or net.startswith("<constant"):
            continue
        if driver[0] == "leaf" and driver[1][0] == "element" and layout.elements.get(driver[1][1]) == "clock_gate":
            continue
        if net in layout.clock_nets:
            continue
        value, = layout.evaluate([net], leaves, mask, cache)
        layout_nets.setdefault(value, []).append(net)

    positions = read_positions(arguments.def_file)
    anchor = {}
    for root in roots:
        if not root["new"]:
            x, y, _master = positions[clean(root["element"])]
            anchor = {"x": x, "y": y, "element": root["element"]}
            break

    def driver_position(net):
        driver = layout.driver[net]
        instance = driver[1][1] if driver[0] == "leaf" and driver[1][0] in ("element", "macro") else driver[1]
        if driver[0] == "leaf" and driver[1][0] == "port":
            return None
        found = positions.get(clean(instance))
        return found[:2] if found else None

    def distance(net):
        where = driver_position(net)
        if where is None or not anchor:
            return 0.0
        return math.hypot(where[0] - anchor["x"], where[1] - anchor["y"])

    def existing(net):
        value = comparison.value(new, net)
        choices = [(0, other) for other in layout_nets.get(value, [])]
        choices += [(1, other) for other in layout_nets.get(value ^ mask, [])]
        choices.sort(key=lambda choice: (choice[0], distance(choice[1]), choice[1]))
        for polarity, other in choices:
            verdict = equal_everywhere(new, net, layout, other, polarity)
            if verdict:
                return polarity, other
            rejected[verdict is None] += 1
        return None

    # Cut each root's cone at the first nets that the layout has
    rejected = {False: 0, True: 0}
    inputs = {}
    cells = []
    seen_cells = set()
    notes = []

    def port_for(layout_net):
        if layout_net not in inputs:
            inputs[layout_net] = f"p{len(inputs)}"
        return inputs[layout_net]

    expressions = {}

    def reference(net):
        if net in expressions:
            return expressions[net]
        driver = new.driver[net]
        if driver[0] == "leaf" and driver[1][0] == "constant":
            expressions[net] = f"1'b{driver[1][1]}"
            return expressions[net]
        if driver[0] == "leaf" and driver[1][0] == "element" and driver[1][1] in new_registers:
            register, pin = driver[1][1], driver[1][2]
            expressions[net] = f"q_{new_registers.index(register)}_{pin}"
            return expressions[net]
        found = existing(net)
        if found is not None:
            polarity, layout_net = found
            expressions[net] = ("~" if polarity else "") + port_for(layout_net)
            return expressions[net]
        if driver[0] == "leaf":
            raise PatchError(f"leaf {driver[1]} of the new cone has no usable net in the layout: it is on a "
                             f"worst path or missing, and {rejected[True]} nets on more than {EXHAUSTIVE_LIMIT} leaves "
                             f"and {rejected[False]} equal on random patterns only were rejected")
        instance = driver[1]
        master, pins = new.element_pins[instance]
        wire = f"w{len(expressions)}"
        expressions[net] = wire
        mapping = {pin: f"({reference(pins[pin])})" for pin in master.inputs}
        output_pin = [pin for pin in master.outputs if pins.get(pin) == net][0]
        cells.append((wire, verilog_function(master.functions[output_pin], mapping, f"{master.name}/{output_pin}"),
                      instance, master.name))
        seen_cells.add(instance)
        return wire

    outputs = []
    for index, root in enumerate(roots):
        master, pins = new.element_pins[root["element"]]
        net = pins[root["pin"]]
        outputs.append((f"o{index}", reference(net)))

    # Small module for synthesis onto spare cells
    register_ports = sorted({expression for expression in expressions.values()
                             if isinstance(expression, str) and expression.startswith("q_")})
    ports = [port for port in sorted(inputs.values(), key=lambda name: int(name[1:]))] + register_ports
    lines = [f"// Generated by flow/eco2/spare_patch.py cut from {arguments.new}; do not edit.",
             f"module {arguments.module} ("]
    lines.append(",\n".join([f"  input  logic {port}" for port in ports] +
                            [f"  output logic {name}" for name, _expression in outputs]))
    lines.append(");")
    for wire, expression, instance, master in cells:
        lines.append(f"  logic {wire};  // {master} {instance}")
        lines.append(f"  assign {wire} = {expression};")
    for name, expression in outputs:
        lines.append(f"  assign {name} = {expression};")
    lines.append("endmodule")
    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "cone.sv"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    document = {
        "module": arguments.module,
        "renamed": renames,
        "roots": [dict(root, port=f"o{index}") for index, root in enumerate(roots)],
        "inputs": {port: net for net, port in inputs.items()},
        "new_registers": {f"q_{index}": register for index, register in enumerate(new_registers)},
        "new_register_pins": {register: new.element_pins[register][0].outputs for register in new_registers},
        "new_cells_cut_out": sorted(seen_cells),
        "anchor": anchor,
        "forbidden_nets": len(forbidden),
    }
    with open(os.path.join(arguments.output, "cut.json"), "w") as stream:
        json.dump(document, stream, indent=1)
        stream.write("\n")
    with open(os.path.join(arguments.output, "cut.rpt"), "w") as stream:
        stream.write(f"start netlist   {arguments.start}\nnew netlist     {arguments.new}\nlayout netlist  {arguments.layout}\n")
        stream.write(f"worst-path nets {len(forbidden)} ({arguments.worst_nets}), never used as inputs\n")
        for old, name in sorted(renames.items()):
            stream.write(f"renamed         {old} -> {name}\n")
        for root in document["roots"]:
            stream.write(f"root            {root['element']}/{root['pin']}{' (new register)' if root['new'] else ''} -> {root['port']}\n")
        for port, net in document["inputs"].items():
            stream.write(f"input           {port} = layout net {net} ({distance(net):.1f} um from the anchor)\n")
        for port, register in document["new_registers"].items():
            stream.write(f"input           {port}_* = outputs of the new register {register}\n")
        stream.write(f"cells above cut {len(cells)}\n")
        stream.write(f"rejected nets   {rejected[False]} equal on the random patterns only, "
                     f"{rejected[True]} on more than {EXHAUSTIVE_LIMIT} leaves\n")
        for note in notes:
            stream.write(f"note            {note}\n")
    print(f"spare_patch cut: {len(roots)} roots, {len(inputs)} layout nets, {len(new_registers)} new registers, "
          f"{len(cells)} cells above the cut, {time.time() - began:.1f} s")


# Bind

def free_spares(layout):
    """Spare cells whose inputs are all on tie nets and whose outputs drive nothing, by master."""
    ties = set()
    for instance, (master, pins) in layout.element_pins.items():
        if master.name.startswith(("TIEHI", "TIELO")):
            ties.update(net for net in pins.values() if net)
    loaded = set()
    for _key, (_kind, net) in layout.sinks.items():
        loaded.add(net)
    for instance, (master, pins) in layout.element_pins.items():
        for pin in master.inputs:
            if pins.get(pin):
                loaded.add(pins[pin])
    free = {}
    for instance, (master, pins) in layout.element_pins.items():
        if not SPARE.match(instance) or master.name.startswith(("TIEHI", "TIELO")):
            continue
        inputs = [pin for pin in master.inputs if pin not in master.clock_pins]
        if any(pins.get(pin) not in ties for pin in inputs):
            continue
        if any(pins.get(pin) in loaded for pin in master.outputs):
            continue
        free.setdefault(master.name, []).append(instance)
    return free


def run_bind(arguments):
    began = time.time()
    with open(arguments.cut) as stream:
        cut = json.load(stream)
    mapped_netlist = cones.Netlist(arguments.mapped)
    layout_netlist = cones.Netlist(arguments.layout)
    new_netlist = cones.Netlist(arguments.new)
    start_netlist = cones.Netlist(arguments.start)
    match_register_names(start_netlist, new_netlist)
    used = set()
    for netlist in (mapped_netlist, layout_netlist, new_netlist):
        used |= {master for master, _pins in netlist.instances.values()}
    library = cones.load_library(arguments.liberty, used, MACROS)
    layout = cones.Design(layout_netlist, library, MACROS)
    mapped = cones.Design(mapped_netlist, library, MACROS)
    new = cones.Design(new_netlist, library, MACROS)

    free = free_spares(layout)
    spare_names = {name for names in free.values() for name in names}
    positions = read_positions(arguments.def_file, spare_names | {clean(cut["anchor"]["element"]), clean(arguments.clock_like)})
    anchor = (cut["anchor"]["x"], cut["anchor"]["y"])

    def nearest(master, taken, point):
        choices = [name for name in free.get(master, []) if name not in taken]
        if not choices:
            raise PatchError(f"no free spare {master} is left")
        return min(choices, key=lambda name: (math.hypot(positions[name][0] - point[0], positions[name][1] - point[1]), name))

    taken = set()
    binding = {}

    # Registers: spare flops on the clock net of the named register
    clock_net = layout.clock_pin[arguments.clock_like][1]
    flops = []
    for port, register in sorted(cut["new_registers"].items()):
        master_name = layout.element_pins[arguments.clock_like][0].name
        candidates = []
        for names in free.values():
            for name in names:
                master, pins = layout.element_pins[name]
                if master.kind == "register" and pins.get(master.clock_pins and sorted(master.clock_pins)[0]) == clock_net:
                    candidates.append(name)
        candidates = [name for name in candidates if name not in taken]
        if not candidates:
            raise PatchError(f"no free spare flop on clock net {clock_net} (the clock of {arguments.clock_like}) "
                             f"for {register}")
        name = min(candidates, key=lambda item: (math.hypot(positions[item][0] - anchor[0], positions[item][1] - anchor[1]), item))
        taken.add(name)
        binding[port] = name
        flops.append((port, register, name))

    # Gates, nearest to the changed register first
    for instance in sorted(mapped_netlist.instances):
        master_name, _pins = mapped_netlist.instances[instance]
        name = nearest(master_name, taken, anchor)
        taken.add(name)
        binding[instance] = name

    # Nets
    def layout_net(mapped_net):
        if mapped_net in cut["inputs"]:
            return cut["inputs"][mapped_net]
        match = re.match(r"^(q_\d+)_(\w+)$", mapped_net)
        if match and match.group(1) in binding:
            return f"{arguments.prefix}{binding[match.group(1)]}_{match.group(2)}"
        return f"{arguments.prefix}{mapped_net.strip('_')}"

    edits = []
    for instance in sorted(mapped_netlist.instances):
        master_name, connections = mapped_netlist.instances[instance]
        for pin, bits in sorted(connections.items()):
            edits.append((binding[instance], pin, layout_net(bits[0])))
    roots = []
    for root in cut["roots"]:
        net = layout_net(root["port"])
        if root["new"]:
            port = [port for port, register in cut["new_registers"].items() if register == root["element"]][0]
            edits.append((binding[port], root["pin"], net))
        else:
            roots.append((root["element"], root["pin"], net))
    for port, register, name in flops:
        master, _pins = layout.element_pins[name]
        for pin in master.outputs:
            edits.append((name, pin, f"{arguments.prefix}{name}_{pin}"))

    # Self-check: the bound patch against the new netlist's next states
    comparison = cones.Comparison(layout, new, arguments.patterns, arguments.seed, 0)
    leaves = comparison.leaves
    values = {}
    for port, net in cut["inputs"].items():
        values[port] = comparison.value(layout, net)
    for port, register in cut["new_registers"].items():
        for pin in cut["new_register_pins"][register]:
            values[f"{port}_{pin}"] = leaves(("element", register, pin))
    cache = {}

    def mapped_leaf(key):
        if key[0] == "constant":
            return leaves.mask if key[1] else 0
        return values[key[1]]

    failures = []
    for root in cut["roots"]:
        got, = mapped.evaluate([root["port"]], mapped_leaf, leaves.mask, cache)
        if root["new"]:
            want = comparison.value(new, new.element_pins[root["element"]][1][root["pin"]])
        else:
            _root, want = next_state(new, comparison, root["element"])
        if got != want:
            failures.append(f"{root['element']}/{root['pin']}")
    if failures:
        raise PatchError(f"the bound patch differs from the new netlist at {', '.join(failures)}")

    # Every root is ungated, so its next state is its data pin's function, which is compared on
    # every pattern of the leaves of both sides.
    register_leaves = {("element", register, pin): f"{port}_{pin}"
                       for port, register in cut["new_registers"].items() for pin in cut["new_register_pins"][register]}
    for root in cut["roots"]:
        want_net = new.element_pins[root["element"]][1][root["pin"]]
        leaves_used = support(new, [want_net]) | support(layout, list(cut["inputs"].values()))
        if len(leaves_used) > EXHAUSTIVE_LIMIT:
            raise PatchError(f"{root['element']}/{root['pin']} depends on {len(leaves_used)} leaves, too many to "
                             "compare on every pattern")
        leaf_value, exhaustive_mask = cones.exhaustive_values(leaves_used | set(register_leaves))
        layout_values = {port: layout.evaluate([net], leaf_value, exhaustive_mask, {})[0]
                         for port, net in cut["inputs"].items()}
        for key, name in register_leaves.items():
            layout_values[name] = leaf_value(key)
        got, = mapped.evaluate([root["port"]], lambda key: (exhaustive_mask if key[1] else 0) if key[0] == "constant"
                               else layout_values[key[1]], exhaustive_mask, {})
        want, = new.evaluate([want_net], leaf_value, exhaustive_mask, {})
        if got != want:
            failures.append(f"{root['element']}/{root['pin']}")
    if failures:
        raise PatchError(f"the bound patch differs from the new netlist at {', '.join(failures)} on an exhaustive "
                         "comparison")
    exhaustive_note = f"and on every pattern of at most {EXHAUSTIVE_LIMIT} leaves"

    with open(arguments.output, "w") as stream:
        stream.write(f"# Generated by flow/eco2/spare_patch.py bind from {arguments.cut} and {arguments.mapped}; do not edit.\n")
        stream.write("set eco_edits {\n")
        for instance, pin, net in edits:
            stream.write(f"  {{{{{instance}}} {pin} {{{net}}}}}\n")
        stream.write("}\nset eco_roots {\n")
        for element, pin, net in roots:
            stream.write(f"  {{{{{element}}} {pin} {{{net}}}}}\n")
        stream.write("}\nset eco_flops {\n")
        for port, register, name in flops:
            stream.write(f"  {{{{{name}}} {{{register}}}}}\n")
        stream.write(f"}}\nset eco_clock_like {{{arguments.clock_like}}}\n")
    with open(arguments.report, "w") as stream:
        stream.write(f"patch           {arguments.output}\n")
        stream.write(f"clock net       {clock_net} (the clock of {arguments.clock_like})\n")
        for key, name in sorted(binding.items()):
            master = layout.element_pins[name][0].name
            x, y, _master = positions[name]
            what = cut["new_registers"].get(key, mapped_netlist.instances.get(key, ("",))[0])
            stream.write(f"spare           {name} {master} at ({x:.3f}, {y:.3f}) for {key} {what}\n")
        for instance, pin, net in edits:
            stream.write(f"connect         {instance}/{pin} -> {net}\n")
        for element, pin, net in roots:
            stream.write(f"rewire          {element}/{pin} -> {net}\n")
        stream.write(f"self-check      {len(cut['roots'])} next states equal the new netlist's on {arguments.patterns} "
                     f"random patterns {exhaustive_note}\n")
    print(f"spare_patch bind: {len(binding)} spares, {len(edits)} pin edits, {len(roots)} rewired register pins, "
          f"{time.time() - began:.1f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    cut = sub.add_parser("cut")
    cut.add_argument("--start", required=True, help="the start's synthesised netlist")
    cut.add_argument("--new", required=True, help="the patched RTL's synthesised netlist")
    cut.add_argument("--layout", required=True, help="the start layout's netlist")
    cut.add_argument("--def", dest="def_file", required=True, help="the start layout's DEF")
    cut.add_argument("--liberty", required=True)
    cut.add_argument("--worst-nets", required=True, help="nets of the worst paths, one a line")
    cut.add_argument("--module", default="eco_cone")
    cut.add_argument("--output", required=True)
    cut.add_argument("--patterns", type=int, default=8192)
    cut.add_argument("--seed", type=int, default=1)
    cut.add_argument("--exhaustive", type=int, default=14)
    bind = sub.add_parser("bind")
    bind.add_argument("--cut", required=True, help="cut.json of the cut step")
    bind.add_argument("--mapped", required=True, help="the cut module after synthesis onto spare masters")
    bind.add_argument("--start", required=True)
    bind.add_argument("--new", required=True)
    bind.add_argument("--layout", required=True)
    bind.add_argument("--def", dest="def_file", required=True)
    bind.add_argument("--liberty", required=True)
    bind.add_argument("--clock-like", required=True, help="register whose clock net the spare flops must share")
    bind.add_argument("--prefix", default="eco_")
    bind.add_argument("--output", required=True, help="the patch as Tcl lists")
    bind.add_argument("--report", required=True)
    bind.add_argument("--patterns", type=int, default=8192)
    bind.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        if arguments.command == "cut":
            run_cut(arguments)
        else:
            run_bind(arguments)
    except (PatchError, cones.EcoError, OSError) as error:
        print(f"spare_patch: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
