"""Power-up orders of the reset check: their schedules, and runs on small netlists."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases"
sys.path.insert(0, str(ROOT / "checks"))

import reset_unknown  # noqa: E402
from scan_shift import Unreadable  # noqa: E402

TOP_RESETS = ["rst_core_n:0:clk_core:8:8", "rst_cfg_n:0:clk_cfg:2:2"]


def top_schedule(order, core_period):
    clocks = [("clk_core", core_period), ("clk_cfg", 4.0)]
    resets = [reset_unknown.parse_reset(text) for text in TOP_RESETS]
    return reset_unknown.schedule(reset_unknown.ORDERS[order], clocks, resets)


def rising_edges_before(plan, clock, time):
    timing = plan["clocks"][clock]
    if time <= timing["first_rise"]:
        return 0
    return (time - timing["first_rise"] - 1) // timing["period"] + 1


# Schedules
def test_interface_order_is_the_released_sequence():
    plan = top_schedule("interface", 1.111)
    assert plan["clocks"]["clk_core"] == {"half": 556, "period": 1112, "first_rise": 556}
    assert plan["clocks"]["clk_cfg"] == {"half": 2000, "period": 4000, "first_rise": 2000}
    assert plan["releases"] == {"rst_core_n": 8896, "rst_cfg_n": 8000}
    assert plan["exits"] == {"rst_core_n": 17236, "rst_cfg_n": 14000}
    assert not reset_unknown.ORDERS["interface"].follow


@pytest.mark.parametrize("period, core_release, core_exit", [(1.111, 2224, 10564), (1.0, 2000, 9500)])
def test_core_first_releases_the_core_first(period, core_release, core_exit):
    plan = top_schedule("core_first", period)
    assert plan["clocks"]["clk_cfg"]["first_rise"] == 4000
    assert plan["releases"] == {"rst_core_n": core_release, "rst_cfg_n": 10000}
    assert rising_edges_before(plan, "clk_core", core_release) == 2
    assert rising_edges_before(plan, "clk_cfg", 10000) == 2
    assert plan["exits"]["rst_core_n"] == core_exit

    # The request flag is reset at the third clk_cfg edge, after the core has left reset.
    third_cfg_edge = plan["clocks"]["clk_cfg"]["first_rise"] + 2 * plan["clocks"]["clk_cfg"]["period"]
    assert third_cfg_edge == 12000 and plan["exits"]["rst_core_n"] < third_cfg_edge


@pytest.mark.parametrize("period", [1.111, 1.0])
def test_cfg_first_holds_the_core_well_beyond(period):
    plan = top_schedule("cfg_first", period)
    assert plan["releases"]["rst_cfg_n"] == 8000 and plan["exits"]["rst_cfg_n"] == 14000
    assert rising_edges_before(plan, "clk_cfg", 8000) == 2
    core = plan["clocks"]["clk_core"]
    assert plan["releases"]["rst_core_n"] - plan["releases"]["rst_cfg_n"] >= 63 * core["period"]
    assert plan["releases"]["rst_core_n"] == {1.111: 78952, 1.0: 72000}[period]


@pytest.mark.parametrize("period, core_release", [(1.111, 2001668), (1.0, 2001500)])
def test_late_core_clock_starts_the_core_clock_at_two_microseconds(period, core_release):
    plan = top_schedule("late_core_clock", period)
    assert plan["clocks"]["clk_core"]["first_rise"] == 2000000
    assert plan["clocks"]["clk_cfg"]["first_rise"] == 2000
    assert plan["releases"] == {"rst_cfg_n": 100000, "rst_core_n": core_release}
    assert plan["exits"]["rst_cfg_n"] == 106000
    assert rising_edges_before(plan, "clk_core", core_release) == 2


def test_release_on_a_clock_edge_is_refused():
    order = reset_unknown.Order(releases={"rst_cfg_n": ("time", 98000)})
    clocks = [("clk_core", 1.0), ("clk_cfg", 4.0)]
    resets = [reset_unknown.parse_reset(text) for text in TOP_RESETS]
    with pytest.raises(Unreadable, match="rising edge of clk_cfg"):
        reset_unknown.schedule(order, clocks, resets)


def test_order_with_a_missing_port_is_refused():
    clocks = [("clk", 1.111)]
    resets = [reset_unknown.parse_reset("rst:1:clk:4:1")]
    with pytest.raises(Unreadable, match="not a clock or reset"):
        reset_unknown.schedule(reset_unknown.ORDERS["core_first"], clocks, resets)


# Runs
def simulator():
    if os.environ.get("CHECK_SIMULATOR"):
        return os.environ["CHECK_SIMULATOR"]
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "checks/checks.mk", "check-simulator"],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0 and result.stdout.strip(), result.stderr
    return result.stdout.strip()


def models():
    path = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow") / "platforms/asap7/verilog/stdcell"
    assert path.is_dir(), f"{path} does not exist, so the kit's cell models cannot be found"
    return path


def handshake(tmp_path, netlist, orders, model_folder=None):
    arguments = ["--netlist", netlist, "--top", "small_handshake", "--models", model_folder or models(),
                 "--work", tmp_path / "work",
                 "--clock", "clk_core:1.111", "--clock", "clk_cfg:4.0",
                 "--reset", "rst_core_n:0:clk_core:8:1", "--reset", "rst_cfg_n:0:clk_cfg:2:2",
                 "--watch", "busy:clk_core:rst_core_n", "--watch", "ack:clk_cfg:rst_cfg_n"]
    arguments += [item for order in orders for item in ("--order", order)]
    environment = dict(os.environ, CHECK_SIMULATOR=simulator())
    result = subprocess.run([sys.executable, str(ROOT / "checks/reset_unknown.py")] + [str(word) for word in arguments],
                            capture_output=True, text=True, env=environment, timeout=600)
    return result.returncode, result.stdout + result.stderr


def handshake_copy(tmp_path, old, new):
    text = (CASES / "reset/small_handshake.v").read_text()
    assert old in text
    copy = tmp_path / "small_handshake.v"
    copy.write_text(text.replace(old, new, 1))
    return copy


ALL_ORDERS = ["interface", "core_first", "cfg_first", "late_core_clock"]


def test_guarded_handshake_passes_every_order(tmp_path):
    code, out = handshake(tmp_path, CASES / "reset/small_handshake.v", ALL_ORDERS)
    assert code == 0, out
    assert "8 passed, 0 failed" in out
    for order in ALL_ORDERS:
        assert f"order {order}: pass" in out

    # Each order's own testbench
    core_first = (tmp_path / "work/core_first/reset_unknown_tb.sv").read_text()
    assert "clk_cfg = 1'b0;\n    #4.000;" in core_first and "repeat (2) @(posedge rst" not in core_first
    assert "repeat (2) @(posedge clk_core);" in core_first and "repeat (2) @(posedge clk_cfg);" in core_first
    late = (tmp_path / "work/late_core_clock/reset_unknown_tb.sv").read_text()
    assert "clk_core = 1'b0;\n    #2000.000;" in late and "#100.000;\n    rst_cfg_n = 1'b1;" in late
    log = (tmp_path / "work/late_core_clock/simulation.log").read_text()
    assert "RELEASE rst_cfg_n 100000" in log and "RELEASE rst_core_n 2001668" in log


def test_core_taking_an_unreset_flag_fails_core_first(tmp_path):
    copy = handshake_copy(tmp_path, ".B(request_seen)", ".B(request)")
    code, out = handshake(tmp_path, copy, ALL_ORDERS)
    assert code == 1
    assert "FAIL  busy known (core_first): 1089 of 1089 clk_core cycles unknown" in out
    assert "first unknown at 3.336 ns" in out
    assert "order core_first: FAIL" in out and "order interface: pass" in out
    assert "order cfg_first: pass" in out and "order late_core_clock: pass" in out
    assert "7 passed, 1 failed" in out


def test_register_domain_taking_an_unclocked_flag_fails_late_core_clock(tmp_path):
    copy = handshake_copy(tmp_path, " _5_ (.A(request),", " _5_ (.A(busy),")
    code, out = handshake(tmp_path, copy, ALL_ORDERS)
    assert code == 1
    assert "FAIL  ack known (late_core_clock)" in out and "first unknown at 108.000 ns" in out
    assert "order late_core_clock: FAIL" in out and "order core_first: pass" in out


def test_unparsed_simulator_line_fails(tmp_path):
    # A copy of the cell models whose tie cell prints a line of its own
    folder = tmp_path / "models"
    folder.mkdir()
    for path in models().glob("*.v"):
        text = path.read_text(errors="replace")
        if "module TIEHIx1_ASAP7_75t_R" in text:
            text = text.replace("buf (H, 1'b1);", "buf (H, 1'b1);\n\tinitial $display(\"chatter\");", 1)
            assert "chatter" in text
        (folder / path.name).write_text(text)
    code, out = handshake(tmp_path, CASES / "reset/small_handshake.v", ["core_first"], folder)
    assert code == 1
    assert "FAIL  run (core_first): unparsed line from the simulator: chatter" in out
    assert "order core_first: FAIL" in out


def test_order_on_a_netlist_without_its_ports_fails(tmp_path):
    arguments = ["--netlist", CASES / "reset/small_control.v", "--top", "small_control", "--models", models(),
                 "--work", tmp_path, "--clock", "clk:1.111", "--reset", "rst:1:clk:4:1", "--watch", "busy:clk:rst",
                 "--order", "late_core_clock"]
    environment = dict(os.environ, CHECK_SIMULATOR=simulator())
    result = subprocess.run([sys.executable, str(ROOT / "checks/reset_unknown.py")] + [str(word) for word in arguments],
                            capture_output=True, text=True, env=environment, timeout=600)
    assert result.returncode == 1
    assert "FAIL  run (late_core_clock): the order names clk_core" in result.stdout


def test_unknown_order_name_fails():
    result = subprocess.run([sys.executable, str(ROOT / "checks/reset_unknown.py"), "--netlist", "x.v", "--top", "x",
                             "--models", "m", "--work", "w", "--clock", "clk:1", "--reset", "rst:1:clk:4:1",
                             "--watch", "q:clk:rst", "--order", "whenever"], capture_output=True, text=True)
    assert result.returncode != 0 and "invalid choice: 'whenever'" in result.stderr
