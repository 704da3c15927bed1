#!/usr/bin/env python3
"""Reset a netlist from all-X in a four-state simulation and watch its control outputs for unknowns."""

import argparse
import os
import re
import sys
from dataclasses import dataclass, field
from decimal import ROUND_HALF_UP, Decimal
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


def picoseconds(value):
    return int((Decimal(str(value)) * 1000).quantize(Decimal(1), rounding=ROUND_HALF_UP))


def nanoseconds(value):
    return f"{value / 1000:.3f}"


# Power-up orders
# Every reset is asserted from power-up, and every clock is low until its first rising edge.
# A reset is released at the falling edge after a number of rising edges of its own clock
# ("edges"), at a time in ps ("time"), or at the falling edge after a number of rising edges
# that follow another reset's release ("after"). Orders that follow their outputs watch them
# until the run ends, so cfg_ack is also seen after a late core clock starts.
@dataclass(frozen=True)
class Order:
    clock_starts: dict = field(default_factory=dict)
    releases: dict = field(default_factory=dict)
    follow: bool = True


DEFAULT_START = ("periods", Decimal("0.5"))

ORDERS = {
    # The release 1.1 and 1.2 rule: each reset held for the cycles that --reset gives
    "interface": Order(follow=False),

    # The failing sequence of the grade 1000 reset check. clk_cfg rises first at 4 ns, half
    # a period later than in the interface order, so the register domain's request flag is
    # still unknown when the core domain leaves reset at either clk_core period.
    "core_first": Order(
        clock_starts={"clk_cfg": ("periods", Decimal(1))},
        releases={"rst_core_n": ("edges", 2), "rst_cfg_n": ("edges", 2)}),

    "cfg_first": Order(
        releases={"rst_cfg_n": ("edges", 2), "rst_core_n": ("after", "rst_cfg_n", 64)}),

    # A core clock from a PLL that locks at 2 us
    "late_core_clock": Order(
        clock_starts={"clk_core": ("time", 2000000)},
        releases={"rst_cfg_n": ("time", 100000), "rst_core_n": ("edges", 2)}),
}


def first_rise_after(clock, time):
    """The first rising edge of a clock strictly after a time, and whether one falls on it."""
    if time < clock["first_rise"]:
        return clock["first_rise"], False
    edges, remainder = divmod(time - clock["first_rise"], clock["period"])
    return clock["first_rise"] + (edges + 1) * clock["period"], remainder == 0


def schedule(order, clocks, resets):
    """Times in ps of every clock's first rising edge and of every reset's release and exit."""
    # Half periods are whole ps in the testbench, so a 1.111 ns clock runs at 1.112 ns there.
    timing = {}
    for name, period in clocks:
        half = picoseconds(Decimal(str(period)) / 2)
        kind, value = order.clock_starts.get(name, DEFAULT_START)
        first_rise = value
        if kind == "periods":
            first_rise = int((2 * half * value).quantize(Decimal(1), rounding=ROUND_HALF_UP))
        if first_rise <= 0:
            raise Unreadable(f"{name} must first rise after power-up")
        timing[name] = {"half": half, "period": 2 * half, "first_rise": first_rise}
    for name in list(order.clock_starts) + list(order.releases):
        if name not in timing and name not in [reset["name"] for reset in resets]:
            raise Unreadable(f"the order names {name}, which is not a clock or reset of the check")

    by_name = {reset["name"]: reset for reset in resets}
    rules = {name: order.releases.get(name, ("edges", reset["cycles"])) for name, reset in by_name.items()}
    releases = {}

    def release(name, chain=()):
        if name in releases:
            return releases[name]
        if name in chain:
            raise Unreadable(f"the releases of {', '.join(chain)} wait on each other")
        rule = rules[name]
        clock = timing[by_name[name]["clock"]]
        if rule[0] == "edges":
            time = clock["first_rise"] + (rule[1] - 1) * clock["period"] + clock["half"]
        elif rule[0] == "time":
            time = rule[1]
            if time >= clock["first_rise"] and (time - clock["first_rise"]) % clock["period"] == 0:
                raise Unreadable(f"{name} would be released on a rising edge of {by_name[name]['clock']}")
        elif rule[0] == "after":
            if rule[1] not in by_name:
                raise Unreadable(f"{name} waits on {rule[1]}, which is not a reset of the check")
            start = release(rule[1], chain + (name,))
            edge, on_edge = first_rise_after(clock, start)
            if on_edge:
                raise Unreadable(f"{rule[1]} would be released on a rising edge of {by_name[name]['clock']}")
            time = edge + (rule[2] - 1) * clock["period"] + clock["half"]
        else:
            raise Unreadable(f"{name} has an unknown release rule {rule[0]}")
        releases[name] = time
        return time

    for name in by_name:
        release(name)
    exits = {}
    for name, reset in by_name.items():
        clock = timing[reset["clock"]]
        edge, _ = first_rise_after(clock, releases[name])
        exits[name] = edge + (reset["settle"] - 1) * clock["period"]
    return {"clocks": timing, "rules": rules, "releases": releases, "exits": exits}


# Testbench
# Each output is watched from the edge at which its domain leaves reset, once a cycle after
# the falling edge. Times are printed in ps, so the check can hold the run to its schedule.
def write_testbench(path, module, top, plan, resets, watches, holds, cycles, follow):
    clocks = plan["clocks"]
    lines = ["`timescale 1ns/1ps", "module reset_unknown_tb;"]
    for port in module.port_order:
        bits = module.bits(port)
        span = f"[{len(bits) - 1}:0] " if port in module.ranges else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {span}{port};")
    connections = ", ".join(f".{port}({port})" for port in module.port_order)
    lines.append(f"  {top} dut ({connections});")
    lines.append(f"  reg released [0:{len(resets) - 1}];")
    lines.append(f"  reg exited [0:{len(resets) - 1}];")
    for index, watch in enumerate(watches):
        lines.append(f"  integer samples_{index} = 0, unknown_{index} = 0, first_known_{index} = -1, cycle_{index} = 0;")
    lines.append('  initial $timeformat(-12, 0, "", 0);')

    # Clocks
    for name, clock in clocks.items():
        lines.append("  initial begin")
        lines.append(f"    {name} = 1'b0;")
        lines.append(f"    #{nanoseconds(clock['first_rise'])};")
        lines.append("    forever begin")
        lines.append(f"      {name} = 1'b1;")
        lines.append(f"      #{nanoseconds(clock['half'])};")
        lines.append(f"      {name} = 1'b0;")
        lines.append(f"      #{nanoseconds(clock['half'])};")
        lines.append("    end")
        lines.append("  end")

    # Idle inputs
    lines.append("  initial begin")
    active = {reset["name"]: reset["active"] for reset in resets}
    for port in module.port_order:
        if module.directions[port] != "input" or port in clocks:
            continue
        value = f"1'b{active[port]}" if port in active else holds.get(port, "'0")
        lines.append(f"    {port} = {value};")
    lines.append("  end")

    # Resets
    index_of = {reset["name"]: index for index, reset in enumerate(resets)}
    for index, reset in enumerate(resets):
        clock = reset["clock"]
        rule = plan["rules"][reset["name"]]
        lines.append(f"  initial released[{index}] = 1'b0;")
        lines.append(f"  initial exited[{index}] = 1'b0;")
        lines.append("  initial begin")
        if rule[0] == "time":
            lines.append(f"    #{nanoseconds(rule[1])};")
        else:
            if rule[0] == "after":
                lines.append(f"    wait (released[{index_of[rule[1]]}]);")
            count = rule[1] if rule[0] == "edges" else rule[2]
            lines.append(f"    repeat ({count}) @(posedge {clock});")
            lines.append(f"    @(negedge {clock});")
        lines.append(f"    {reset['name']} = 1'b{1 - reset['active']};")
        lines.append(f"    released[{index}] = 1'b1;")
        lines.append(f'    $display("RELEASE {reset["name"]} %0t", $realtime);')
        lines.append(f"    repeat ({reset['settle']}) @(posedge {clock});")
        lines.append(f"    exited[{index}] = 1'b1;")
        lines.append(f'    $display("EXIT {reset["name"]} %0t", $realtime);')
        lines.append("  end")

    # Watched outputs
    for index, watch in enumerate(watches):
        clock = watch["clock"]
        name = watch["name"]
        window = "1" if follow else f"samples_{index} < {cycles}"
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    cycle_{index} = cycle_{index} + 1;")
        lines.append(f"    if (first_known_{index} < 0 && !$isunknown({name})) first_known_{index} = cycle_{index};")
        lines.append(f"    if (exited[{index_of[watch['reset']]}] === 1'b1 && {window}) begin")
        lines.append(f"      samples_{index} = samples_{index} + 1;")
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append(f"        unknown_{index} = unknown_{index} + 1;")
        lines.append(f'        if (unknown_{index} <= 3) $display("UNKNOWN {name} %0t %b", $realtime, {name});')
        lines.append("      end")
        lines.append("    end")
        lines.append("  end")

    # End of the run
    # A watchdog ends a run whose domains never leave reset, which the check then fails.
    periods = [clock["period"] for clock in clocks.values()]
    limit = max(plan["exits"].values()) + (cycles + 16) * max(periods)
    lines.append("  initial begin")
    lines.append("    wait (" + " && ".join(f"samples_{index} >= {cycles}" for index in range(len(watches))) + ");")
    for index, watch in enumerate(watches):
        lines.append(f'    $display("WATCH {watch["name"]} %0d %0d %0d", samples_{index}, unknown_{index}, '
                     f"first_known_{index});")
    lines.append('    $display("RESET END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("  initial begin")
    lines.append(f"    #{nanoseconds(limit)};")
    lines.append('    $display("RESET TIMEOUT %0t", $realtime);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def read_output(output, watches):
    """The run's events and results. A line of any other form makes the run unreadable."""
    events = {"RELEASE": {}, "EXIT": {}}
    unknowns = {}
    results = {}
    ended = timeout = False
    patterns = {
        "event": re.compile(r"^(RELEASE|EXIT) (\S+) (\d+)$"),
        "unknown": re.compile(r"^UNKNOWN (\S+) (\d+) (\S+)$"),
        "watch": re.compile(r"^WATCH (\S+) (\d+) (\d+) (-?\d+)$"),
        "timeout": re.compile(r"^RESET TIMEOUT (\d+)$"),
    }
    for line in output.splitlines():
        text = line.strip()
        if not text:
            continue
        if text == "RESET END":
            ended = True
        elif match := patterns["event"].match(text):
            events[match.group(1)][match.group(2)] = int(match.group(3))
        elif match := patterns["unknown"].match(text):
            unknowns.setdefault(match.group(1), []).append((int(match.group(2)), match.group(3)))
        elif match := patterns["watch"].match(text):
            results[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
        elif patterns["timeout"].match(text):
            timeout = True
        else:
            raise Unreadable(f"unparsed line from the simulator: {text[:120]}")
    if timeout:
        raise Unreadable("the run reached its time limit before every output had been watched")
    if not ended or sorted(results) != sorted(watch["name"] for watch in watches):
        raise Unreadable(f"the run gave {len(results)} of {len(watches)} results")
    return events, unknowns, results


def check_order(arguments, order_name, findings):
    order = ORDERS[order_name]
    suffix = "" if order_name == "interface" else f" ({order_name})"
    work = Path(arguments.work).resolve() / order_name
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
    plan = schedule(order, clocks, resets)

    testbench = work / "reset_unknown_tb.sv"
    holds = dict(item.split("=", 1) for item in arguments.hold)
    write_testbench(testbench, module, arguments.top, plan, resets, watches, holds, arguments.cycles, order.follow)
    log = work / "simulation.log"
    code, output = run_simulator(os.environ.get("CHECK_SIMULATOR", ""), "reset_unknown_tb",
                                 [str(testbench)] + models + list(arguments.netlist), work, log, arguments.timeout)
    if code != 0:
        raise Unreadable(f"the simulation ended with code {code}; see {log}")
    events, unknowns, results = read_output(output, watches)

    # The run against its schedule
    for kind, planned in (("RELEASE", plan["releases"]), ("EXIT", plan["exits"])):
        for name, time in planned.items():
            seen = events[kind].get(name)
            if seen is None or abs(seen - time) > 1:
                raise Unreadable(f"{name}: {kind.lower()} at {seen} ps in the run, {time} ps in the order; see {log}")
    for watch in watches:
        samples, unknown, first = results[watch["name"]]
        enough = samples >= arguments.cycles if order.follow else samples == arguments.cycles
        detail = (f"{unknown} of {samples} {watch['clock']} cycles unknown after {watch['reset']} ends, "
                  + (f"first known in cycle {first}" if first >= 0 else "never known"))
        if unknowns.get(watch["name"]):
            time, value = unknowns[watch["name"]][0]
            detail += f", first unknown at {nanoseconds(time)} ns ({value})"
        findings.check(f"{watch['name']} known{suffix}", enough and unknown == 0, detail)
    releases = ", ".join(f"{name} released at {nanoseconds(plan['releases'][name])} ns"
                         for name in sorted(plan["releases"], key=plan["releases"].get))
    starts = ", ".join(f"{name} first rises at {nanoseconds(clock['first_rise'])} ns"
                       for name, clock in plan["clocks"].items())
    return f"{releases}; {starts}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="the kit's folder of Verilog cell models")
    parser.add_argument("--work", required=True, help="scratch folder, with a folder of its own for each order")
    parser.add_argument("--clock", action="append", required=True, help="NAME:PERIOD_NS")
    parser.add_argument("--reset", action="append", required=True,
                        help="NAME:ACTIVE_LEVEL:CLOCK:CYCLES_ASSERTED:EDGES_UNTIL_THE_DOMAIN_LEAVES_RESET")
    parser.add_argument("--watch", action="append", required=True, help="OUTPUT:CLOCK:RESET")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input, else 0")
    parser.add_argument("--order", action="append", choices=sorted(ORDERS),
                        help="power-up order, each a run of its own (interface unless given)")
    parser.add_argument("--cycles", type=int, default=300, help="cycles watched after each reset ends")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    arguments = parser.parse_args()

    findings = Findings()
    for order_name in arguments.order or ["interface"]:
        suffix = "" if order_name == "interface" else f" ({order_name})"
        failures = len(findings.failures)
        timing = "not run"
        try:
            timing = check_order(arguments, order_name, findings)
        except Unreadable as error:
            findings.check(f"run{suffix}", False, str(error))
        except Exception as error:
            findings.check(f"run{suffix}", False, f"the check stopped: {type(error).__name__}: {error}")
        verdict = "pass" if len(findings.failures) == failures else "FAIL"
        print(f"order {order_name}: {verdict}; {timing}")
    return findings.close()


if __name__ == "__main__":
    sys.exit(main())
