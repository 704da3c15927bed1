#!/usr/bin/env python3
"""Reset a netlist from all-X in a four-state simulation and watch its control outputs for unknowns."""

import argparse
import os
import re
import sys
from pathlib import Path

from scan_shift import Findings, Unreadable, cell_models, read_netlists, run_simulator


def parse_clock(text):
    name, period = text.split(":")
    return name, float(period)


def parse_reset(text):
    name, active, clock, cycles, settle = text.split(":")
    return {"name": name, "active": int(active), "clock": clock, "cycles": int(cycles), "settle": int(settle)}


def parse_watch(text):
    name, clock, reset = text.split(":")
    return {"name": name, "clock": clock, "reset": reset}


# Testbench
# Each reset is asserted from time 0 and released after a negative edge of its clock once
# it has been sampled at the given number of rising edges. An output is watched from the
# edge at which its domain leaves reset, settle edges after the release, once a cycle
# after the falling edge.
def write_testbench(path, module, top, clocks, resets, watches, holds, cycles):
    lines = ["`timescale 1ns/1ps", "module reset_unknown_tb;"]
    for port in module.port_order:
        bits = module.bits(port)
        span = f"[{len(bits) - 1}:0] " if port in module.ranges else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {span}{port};")
    connections = ", ".join(f".{port}({port})" for port in module.port_order)
    lines.append(f"  {top} dut ({connections});")
    lines.append("  integer edges [0:%d];" % (len(resets) - 1))
    for index, watch in enumerate(watches):
        lines.append(f"  integer samples_{index} = 0, unknown_{index} = 0, first_known_{index} = -1, cycle_{index} = 0;")

    # Clocks and idle inputs
    for name, period in clocks:
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
    lines.append("  initial begin")
    reset_names = {reset["name"] for reset in resets}
    for port in module.port_order:
        if module.directions[port] != "input":
            continue
        if port in dict(clocks):
            value = "1'b0"
        elif port in reset_names:
            value = f"1'b{next(r['active'] for r in resets if r['name'] == port)}"
        else:
            value = holds.get(port, "'0")
        lines.append(f"    {port} = {value};")
    lines.append("  end")

    # Resets
    for index, reset in enumerate(resets):
        clock = reset["clock"]
        lines.append("  initial begin")
        lines.append(f"    repeat ({reset['cycles']}) @(posedge {clock});")
        lines.append(f"    @(negedge {clock});")
        lines.append(f"    {reset['name']} = 1'b{1 - reset['active']};")
        lines.append(f'    $display("RELEASE {reset["name"]} %0t", $realtime);')
        lines.append(f"    repeat ({reset['settle']}) @(posedge {clock});")
        lines.append(f"    edges[{index}] = 1;")
        lines.append("  end")
        lines.append(f"  initial edges[{index}] = 0;")

    # Watched outputs
    reset_index = {reset["name"]: index for index, reset in enumerate(resets)}
    for index, watch in enumerate(watches):
        clock = watch["clock"]
        name = watch["name"]
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    cycle_{index} = cycle_{index} + 1;")
        lines.append(f"    if (first_known_{index} < 0 && !$isunknown({name})) first_known_{index} = cycle_{index};")
        lines.append(f"    if (edges[{reset_index[watch['reset']]}] == 1 && samples_{index} < {cycles}) begin")
        lines.append(f"      samples_{index} = samples_{index} + 1;")
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append(f"        unknown_{index} = unknown_{index} + 1;")
        lines.append(f'        if (unknown_{index} <= 3) $display("UNKNOWN {name} %0t %b", $realtime, {name});')
        lines.append("      end")
        lines.append("    end")
        lines.append("  end")

    lines.append("  initial begin")
    lines.append("    wait (" + " && ".join(f"samples_{index} == {cycles}" for index in range(len(watches))) + ");")
    for index, watch in enumerate(watches):
        lines.append(f'    $display("WATCH {watch["name"]} %0d %0d %0d", samples_{index}, unknown_{index}, '
                     f"first_known_{index});")
    lines.append('    $display("RESET END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def check(arguments, findings):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist:
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
    clocks = [parse_clock(text) for text in arguments.clock]
    resets = [parse_reset(text) for text in arguments.reset]
    watches = [parse_watch(text) for text in arguments.watch]
    models = cell_models(arguments.models, work)
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise Unreadable(f"no module {arguments.top} in the netlists")
    module = modules[arguments.top]
    clock_names = [name for name, _ in clocks]
    for name in clock_names + [reset["name"] for reset in resets]:
        if module.directions.get(name) != "input":
            raise Unreadable(f"{arguments.top} has no input {name}")
    for watch in watches:
        if module.directions.get(watch["name"]) != "output":
            raise Unreadable(f"{arguments.top} has no output {watch['name']}")
        if watch["clock"] not in clock_names or watch["reset"] not in [reset["name"] for reset in resets]:
            raise Unreadable(f"{watch['name']} names an unknown clock or reset")
    for reset in resets:
        if reset["clock"] not in clock_names:
            raise Unreadable(f"{reset['name']} names an unknown clock")

    testbench = work / "reset_unknown_tb.sv"
    holds = dict(item.split("=", 1) for item in arguments.hold)
    write_testbench(testbench, module, arguments.top, clocks, resets, watches, holds, arguments.cycles)
    code, output = run_simulator(os.environ.get("CHECK_SIMULATOR", ""), "reset_unknown_tb",
                                 [str(testbench)] + models + list(arguments.netlist), work, work / "simulation.log",
                                 arguments.timeout)
    results = {}
    for line in output.splitlines():
        match = re.match(r"^WATCH (\S+) (\d+) (\d+) (-?\d+)$", line.strip())
        if match:
            results[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    if code != 0 or "RESET END" not in output or len(results) != len(watches):
        raise Unreadable(f"the simulation ended with code {code} and {len(results)} of {len(watches)} results; "
                         f"see {work / 'simulation.log'}")

    for watch in watches:
        samples, unknown, first = results[watch["name"]]
        findings.check(f"{watch['name']} known", samples == arguments.cycles and unknown == 0,
                       f"{unknown} of {samples} {watch['clock']} cycles unknown after {watch['reset']} ends, "
                       f"first known in cycle {first}" if first >= 0 else
                       f"{unknown} of {samples} {watch['clock']} cycles unknown after {watch['reset']} ends, never known")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="the kit's folder of Verilog cell models")
    parser.add_argument("--work", required=True, help="scratch folder for the testbench and the log")
    parser.add_argument("--clock", action="append", required=True, help="NAME:PERIOD_NS")
    parser.add_argument("--reset", action="append", required=True,
                        help="NAME:ACTIVE_LEVEL:CLOCK:CYCLES_ASSERTED:EDGES_UNTIL_THE_DOMAIN_LEAVES_RESET")
    parser.add_argument("--watch", action="append", required=True, help="OUTPUT:CLOCK:RESET")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input, else 0")
    parser.add_argument("--cycles", type=int, default=300, help="cycles watched after each reset ends")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()

    findings = Findings()
    try:
        check(arguments, findings)
    except Unreadable as error:
        findings.check("run", False, str(error))
    except Exception as error:
        findings.check("run", False, f"the check stopped: {type(error).__name__}: {error}")
    return findings.close()


if __name__ == "__main__":
    sys.exit(main())
