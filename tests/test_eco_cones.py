"""The ECO cone comparison on small netlists written for it."""

import importlib.util
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/eco_cones"

specification = importlib.util.spec_from_file_location("eco_cones", ROOT / "flow/eco_cones.py")
eco_cones = importlib.util.module_from_spec(specification)
specification.loader.exec_module(eco_cones)


def kit_liberty():
    # The same default as the Makefile's PLATFORM_DIR
    path = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow") / "platforms/asap7/lib/NLDM"
    assert path.is_dir(), f"{path} does not exist, so the kit's cell functions cannot be read"
    return path


def run(tmp_path, start, new, *options, liberty=None):
    output = tmp_path / "patch.json"
    report = tmp_path / "cones.rpt"
    command = [sys.executable, str(ROOT / "flow/eco_cones.py"),
               "--start", str(CASES / start), "--new", str(CASES / new),
               "--liberty", str(liberty or kit_liberty()), "--prefix", "eco_t_",
               "--output", str(output), "--report", str(report)] + list(options)
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    patch = json.loads(output.read_text()) if result.returncode == 0 else None
    return result, patch, report


def test_restructured_cones_are_unchanged(tmp_path):
    result, patch, report = run(tmp_path, "restructured_start.v", "restructured_new.v")
    assert result.returncode == 0, result.stderr
    assert patch == {"changed": [], "cells": [], "rewire": [], "removed": []}
    assert "10 sinks compared" in result.stdout
    assert "Changed elements" in report.read_text()


def test_regrouped_clock_gates_are_unchanged(tmp_path):
    result, patch, report = run(tmp_path, "regroup_start.v", "regroup_new.v")
    assert result.returncode == 0, result.stderr
    assert patch["changed"] == [] and patch["rewire"] == [] and patch["removed"] == []
    text = report.read_text()
    assert "regrouped      2 registers" in text
    assert "clock gate u_core.clockgate$_1 is not in the new netlist but is kept" in text
    assert "clock gate u_core.clockgate$_3 of the new netlist is not added" in text


def test_register_moves_to_another_gate(tmp_path):
    result, patch, _report = run(tmp_path, "moved_start.v", "moved_new.v")
    assert result.returncode == 0, result.stderr
    assert patch["changed"] == [{"element": "u_core.r2$_DFFE_PP_", "kind": "register", "pins": ["CLK"], "new": False}]
    assert patch["rewire"] == [{"element": "u_core.r2$_DFFE_PP_", "pin": "CLK", "net": {"clock_like": "u_other.r3$_DFFE_PP_"}}]
    assert patch["cells"] == [] and patch["removed"] == []


def test_changed_cones_are_copied(tmp_path):
    result, patch, _report = run(tmp_path, "changed_start.v", "changed_new.v", "--macro", "blk")
    assert result.returncode == 0, result.stderr

    # Changed pins
    changed = {(entry["element"], entry["kind"], entry["new"]): entry["pins"] for entry in patch["changed"]}
    assert changed == {
        ("u_core.r3$_DFF_P_", "register", True): ["CLK", "D"],
        ("u_reset.up$_DFF_PN0_", "register", True): ["CLK", "D", "RESETN", "SETN"],
        ("u_core.r0$_DFF_P_", "register", False): ["D"],
        ("u_core.clockgate$_1", "clock_gate", False): ["ENA"],
        ("u_blk_0", "macro_pin", False): ["din[1]"],
        ("z[0]", "port", False): ["z[0]"],
    }
    assert patch["removed"] == [{"element": "u_core.r4$_DFF_P_", "kind": "register"}]

    # Copied cells
    cells = {cell["name"]: cell for cell in patch["cells"]}
    assert len(cells) == len(patch["cells"]) == 9
    shared = cells["eco_t_u_core__10_"]
    assert shared["master"] == "INVx1_ASAP7_75t_R"
    assert shared["connections"] == {"Y": {"net": "eco_t_u_core__00_"}, "A": {"element": "u_core.r3$_DFF_P_", "pin": "QN"}}
    assert cells["eco_t_u_core__11_"]["connections"] == {
        "Y": {"net": "eco_t_u_core__01_"}, "A": {"port": "a"}, "B": {"port": "b"}, "C": {"net": "eco_t_u_core__00_"}}
    assert cells["eco_t_u_core__14_"]["connections"]["B"] == {"net": "eco_t_u_core__00_"}
    assert cells["eco_t_u_core__15_"]["connections"]["C"] == {"macro": "u_blk_0", "pin": "dout[0]"}
    assert cells["eco_t_u_reset__11_"]["connections"]["C"] == {"element": "u_reset.up$_DFF_PN0_", "pin": "QN"}
    assert cells["eco_t_u_reset__10_"] == {"name": "eco_t_u_reset__10_", "master": "TIEHIx1_ASAP7_75t_R",
                                           "connections": {"H": {"net": "eco_t_u_reset__00_"}}, "register": False}
    assert not any(cell["master"].startswith("TIELO") for cell in patch["cells"])

    # New registers
    assert cells["u_core.r3$_DFF_P_"] == {
        "name": "u_core.r3$_DFF_P_", "master": "DFFHQNx1_ASAP7_75t_R", "register": True,
        "connections": {"CLK": {"clock_like": "u_core.r0$_DFF_P_"}, "D": {"port": "bus[0]"}}}
    assert cells["u_reset.up$_DFF_PN0_"]["connections"] == {
        "CLK": {"clock_like": "u_cfg.r5$_DFF_P_"}, "D": {"net": "eco_t_u_core__06_"},
        "RESETN": {"port": "rst_n"}, "SETN": {"net": "eco_t_u_reset__00_"}}

    # Rewired pins
    rewire = {(item["element"], item["pin"]): item["net"] for item in patch["rewire"]}
    assert rewire == {
        ("u_core.r0$_DFF_P_", "D"): {"net": "eco_t_u_core__01_"},
        ("u_core.clockgate$_1", "ENA"): {"net": "eco_t_u_core__04_"},
        ("u_blk_0", "din[1]"): {"net": "eco_t_u_core__05_"},
        ("z[0]", "z[0]"): {"net": "eco_t_z_0_"},
    }
    assert "8 patched pins rechecked" in result.stdout


def test_rare_difference_needs_every_pattern(tmp_path):
    # With this seed, 4096 random patterns miss the one pattern that tells the cones apart.
    result, patch, _report = run(tmp_path, "rare_start.v", "rare_new.v", "--seed", "4", "--patterns", "4096", "--exhaustive", "0")
    assert result.returncode == 0, result.stderr
    assert patch["changed"] == []

    result, patch, _report = run(tmp_path, "rare_start.v", "rare_new.v", "--seed", "4", "--patterns", "4096")
    assert result.returncode == 0, result.stderr
    assert [entry["element"] for entry in patch["changed"]] == ["u_core.r$_DFF_P_"]


def test_unparsed_line_fails(tmp_path):
    result, _patch, _report = run(tmp_path, "unparsed.v", "rare_new.v")
    assert result.returncode != 0
    assert "unparsed.v:7:" in result.stderr and "assign n0 = a;" in result.stderr
    assert not (tmp_path / "patch.json").exists()


def test_two_drivers_fail(tmp_path):
    result, _patch, _report = run(tmp_path, "two_drivers.v", "two_drivers.v")
    assert result.returncode != 0
    assert "two_drivers.v:10: net y has two drivers" in result.stderr


def test_cell_without_function_fails(tmp_path):
    result, _patch, _report = run(tmp_path, "no_function.v", "no_function.v", liberty=CASES / "liberty_no_function")
    assert result.returncode != 0
    assert "output Y of cell MYSTERYx1_ASAP7_75t_R has no Liberty function" in result.stderr
    assert not (tmp_path / "patch.json").exists()


def test_cell_outside_liberty_fails(tmp_path):
    result, _patch, _report = run(tmp_path, "changed_start.v", "changed_new.v")
    assert result.returncode != 0
    assert "cell blk is not in the Liberty files" in result.stderr


@pytest.mark.parametrize("text, table", [
    ("(A * B) + (!A * !B)", [1, 0, 0, 1]),
    ("A ^ B", [0, 1, 1, 0]),
    ("A B'", [0, 1, 0, 0]),
    ("!(A & B) | 0", [1, 1, 1, 0]),
    ("!A ^ B", [1, 0, 0, 1]),
    ("A + B * 1", [0, 1, 1, 1]),
])
def test_function_forms(text, table):
    # Rows are (B, A) = 00, 01, 10, 11; A is the low bit of the pattern.
    evaluate = eco_cones.compile_function(text, ["A", "B"], "test")
    value = evaluate([0b1010, 0b1100], 0b1111)
    assert [(value >> row) & 1 for row in range(4)] == table


def test_function_errors():
    for text in ("A * C", "(A + B", "A $ B"):
        with pytest.raises(eco_cones.EcoError):
            eco_cones.compile_function(text, ["A", "B"], "test")


def test_patch_check_finds_a_wrong_cell():
    start_netlist = eco_cones.Netlist(str(CASES / "changed_start.v"))
    new_netlist = eco_cones.Netlist(str(CASES / "changed_new.v"))
    used = {master for master, _ in start_netlist.instances.values()} | {master for master, _ in new_netlist.instances.values()}
    library = eco_cones.load_library(str(kit_liberty()), used | {"OR3x1_ASAP7_75t_R"}, {"blk"})
    start = eco_cones.Design(start_netlist, library, {"blk"})
    new = eco_cones.Design(new_netlist, library, {"blk"})
    result = eco_cones.compare(start, new, 4096, 1, 14)
    document, checks, _notes = eco_cones.build_patch(start, new, result, "eco_t_")
    assert eco_cones.check_patch(document, checks, new, library, 4096, 1) == []

    cell = next(cell for cell in document["cells"] if cell["name"] == "eco_t_u_core__11_")
    cell["master"] = "OR3x1_ASAP7_75t_R"
    assert eco_cones.check_patch(document, checks, new, library, 4096, 1) == ["u_core.r0$_DFF_P_/D"]
