"""The project's own scan, reset, flat-timing, leakage and IR checks, each on good and bad inputs."""

import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases"


def tool_command(name, target):
    """A tool command as the checks' make include gives it, unless the environment does."""
    if os.environ.get(name):
        return os.environ[name]
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "checks/checks.mk", target],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0 and result.stdout.strip(), result.stderr
    return result.stdout.strip()


def platform():
    # The same default as the Makefile's PLATFORM_DIR
    path = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow") / "platforms/asap7"
    assert path.is_dir(), f"{path} does not exist, so the kit's cell models cannot be found"
    return path


def run_python(script, arguments, simulator=True):
    environment = dict(os.environ)
    if simulator:
        environment["CHECK_SIMULATOR"] = tool_command("CHECK_SIMULATOR", "check-simulator")
    result = subprocess.run([sys.executable, str(ROOT / "checks" / script)] + [str(word) for word in arguments],
                            capture_output=True, text=True, env=environment, timeout=600)
    return result.returncode, result.stdout + result.stderr


def run_timer(script, settings):
    command = shlex.split(tool_command("CHECK_TIMER", "check-timer"))
    environment = {key: value for key, value in os.environ.items() if not key.startswith(("FLAT_", "LEAKAGE_", "HANDOFF_"))}
    environment.update({key: str(value) for key, value in settings.items()})
    result = subprocess.run(command + [str(ROOT / "checks" / script)], capture_output=True, text=True,
                            env=environment, timeout=600)
    return result.returncode, result.stdout + result.stderr


# Scan shift
def scan(tmp_path, top, *netlists):
    arguments = [item for netlist in netlists for item in ("--netlist", netlist)]
    arguments += ["--top", top, "--models", platform() / "verilog/stdcell", "--work", tmp_path / "work", "--clock", "clk"]
    return run_python("scan_shift.py", arguments)


def tile_copy(tmp_path, old, new):
    text = (CASES / "scan/small_tile.v").read_text()
    assert old in text
    copy = tmp_path / "small_tile.v"
    copy.write_text(text.replace(old, new, 1))
    return copy


def test_scan_chains_through_two_tiles_pass(tmp_path):
    code, out = scan(tmp_path, "small_top", CASES / "scan/small_top.v", CASES / "scan/small_tile.v")
    assert code == 0, out
    assert "3 chains of 2 to 6 flops" in out and "5 passed, 0 failed" in out


def test_scan_inverting_chain_passes(tmp_path):
    code, out = scan(tmp_path, "small_tile", CASES / "scan/small_tile.v")
    assert code == 0, out
    assert "1 inverting" in out


def test_scan_cut_chain_fails(tmp_path):
    cut = tile_copy(tmp_path, ".SI(\\a.n0 ));", ".SI(d_in[1]));")
    code, out = scan(tmp_path, "small_top", CASES / "scan/small_top.v", cut)
    assert code == 1
    assert "FAIL  chains traced" in out and "FAIL  shift simulation" in out


def test_scan_clock_gate_closed_in_shift_fails(tmp_path):
    closed = tile_copy(tmp_path, ".GCLK(gclk),\n    .SE(se),", ".GCLK(gclk),\n    .SE(enable),")
    code, out = scan(tmp_path, "small_top", CASES / "scan/small_top.v", closed)
    assert code == 1
    assert "FAIL  clock gates" in out and "bits wrong" in out


def test_scan_flop_on_the_falling_edge_fails_in_simulation(tmp_path):
    # The chain's structure is intact, so only the shift itself can show that one link
    # moves half a cycle early.
    falling = tile_copy(tmp_path, " wire gclk;\n", " wire gclk;\n wire clk_n;\n INVx1_ASAP7_75t_R \\a._0_  (.A(clk),\n    .Y(clk_n));\n")
    falling.write_text(falling.read_text().replace("\\a.q[1]$_DFF_P_  (.CLK(clk),", "\\a.q[1]$_DFF_P_  (.CLK(clk_n),"))
    code, out = scan(tmp_path, "small_tile", falling)
    assert code == 1
    assert "pass  chains traced" in out and "FAIL  shift simulation" in out and "known before cycle 3" in out


# A spare flop off the chains, with D, SI and SE tied low
SPARE_FLOP = """ wire spare_g00_tie0 ;
 TIELOx1_ASAP7_75t_R spare_g00_tielo  (.L(spare_g00_tie0 ));
 SDFHx1_ASAP7_75t_R spare_g00_flop  (.CLK(clk),
    .D(spare_g00_tie0 ),
    .SE(spare_g00_tie0 ),
    .SI(spare_g00_tie0 ));
endmodule"""


def test_scan_tied_spare_flop_off_the_chains_passes(tmp_path):
    spare = tile_copy(tmp_path, "endmodule", SPARE_FLOP)
    code, out = scan(tmp_path, "small_tile", spare)
    assert code == 1 and "FAIL  flops on chains" in out, out
    code, out = run_python("scan_shift.py", ["--netlist", spare, "--top", "small_tile", "--models",
                                             platform() / "verilog/stdcell", "--work", tmp_path / "work2",
                                             "--clock", "clk", "--spare-flops", "spare_g*_flop"])
    assert code == 0, out
    assert "1 tied spare flops off the chains" in out


def test_scan_spare_flop_with_its_enable_on_scan_en_fails(tmp_path):
    spare = tile_copy(tmp_path, "endmodule", SPARE_FLOP.replace(".SE(spare_g00_tie0 ),", ".SE(se),"))
    code, out = run_python("scan_shift.py", ["--netlist", spare, "--top", "small_tile", "--models",
                                             platform() / "verilog/stdcell", "--work", tmp_path / "work",
                                             "--clock", "clk", "--spare-flops", "spare_g*_flop"])
    assert code == 1
    assert "FAIL  flops on chains" in out and "0 tied spare flops" in out


# A flop with an asynchronous clear and no scan twin joins its chain through a multiplexer
MUXED_FLOP = """ SDFHx1_ASAP7_75t_R \\b.q[0]$_DFFE_PP_  (.CLK(gclk),
    .QN(\\b.n0 ),
    .D(d_in[1]),
    .SE(se),
    .SI(scan_in[1]));"""


def muxed_copy(tmp_path, enable="se", clear="1'b1"):
    text = (CASES / "scan/small_tile.v").read_text()
    assert MUXED_FLOP in text
    text = text.replace(" wire gclk;\n", " wire gclk;\n wire \\b.se_n ;\n wire \\b.d ;\n", 1)
    text = text.replace(MUXED_FLOP, f""" INVx1_ASAP7_75t_R \\b.scan_inv  (.A(se),
    .Y(\\b.se_n ));
 AO22x1_ASAP7_75t_R \\b.scan_mux  (.A1({enable}),
    .A2(scan_in[1]),
    .B1(\\b.se_n ),
    .B2(d_in[1]),
    .Y(\\b.d ));
 DFFASRHQNx1_ASAP7_75t_R \\b.q[0]$_DFF_PN0_  (.CLK(gclk),
    .QN(\\b.n0 ),
    .D(\\b.d ),
    .RESETN({clear}),
    .SETN(1'b1));""")
    copy = tmp_path / "small_tile.v"
    copy.write_text(text)
    return copy


def test_scan_multiplexed_flop_passes(tmp_path):
    code, out = scan(tmp_path, "small_tile", muxed_copy(tmp_path))
    assert code == 0, out
    assert "6 of 6 scan flops on the chains" in out


def test_scan_multiplexed_flop_without_enable_fails(tmp_path):
    code, out = scan(tmp_path, "small_tile", muxed_copy(tmp_path, enable="enable"))
    assert code == 1
    assert "FAIL  scan enable" in out


def test_scan_multiplexed_flop_held_clear_fails(tmp_path):
    code, out = scan(tmp_path, "small_tile", muxed_copy(tmp_path, clear="1'b0"))
    assert code == 1
    assert "pass  chains traced" in out and "FAIL  shift simulation" in out


def test_scan_without_simulator_or_netlist_fails(tmp_path):
    arguments = ["--netlist", CASES / "scan/small_tile.v", "--top", "small_tile", "--models",
                 platform() / "verilog/stdcell", "--work", tmp_path, "--clock", "clk"]
    environment = {key: value for key, value in os.environ.items() if key != "CHECK_SIMULATOR"}
    result = subprocess.run([sys.executable, str(ROOT / "checks/scan_shift.py")] + [str(word) for word in arguments],
                            capture_output=True, text=True, env=environment)
    assert result.returncode == 1 and "FAIL  run: no simulator command" in result.stdout
    code, out = scan(tmp_path, "small_tile", tmp_path / "absent.v")
    assert code == 1 and "FAIL  run:" in out and "absent.v is missing" in out


# Reset from all-X
def reset(tmp_path, netlist):
    return run_python("reset_unknown.py", [
        "--netlist", netlist, "--top", "small_control", "--models", platform() / "verilog/stdcell",
        "--work", tmp_path / "work", "--clock", "clk:1.111", "--clock", "clk_slow:4.0",
        "--reset", "rst:1:clk:4:1", "--reset", "rst_slow_n:0:clk_slow:2:2",
        "--watch", "busy:clk:rst", "--watch", "done:clk:rst", "--watch", "ack:clk_slow:rst_slow_n"])


def test_reset_all_outputs_known(tmp_path):
    code, out = reset(tmp_path, CASES / "reset/small_control.v")
    assert code == 0, out
    assert "3 passed, 0 failed" in out


def test_reset_flop_without_reset_fails(tmp_path):
    text = (CASES / "reset/small_control.v").read_text()
    assert ".D(done_next)" in text
    copy = tmp_path / "small_control.v"
    copy.write_text(text.replace(".D(done_next)", ".D(done_hold)"))
    code, out = reset(tmp_path, copy)
    assert code == 1
    assert "FAIL  done known: 300 of 300" in out and "pass  busy known" in out and "pass  ack known" in out


def test_reset_unknown_output_name_fails(tmp_path):
    code, out = run_python("reset_unknown.py", [
        "--netlist", CASES / "reset/small_control.v", "--top", "small_control",
        "--models", platform() / "verilog/stdcell", "--work", tmp_path, "--clock", "clk:1.111",
        "--reset", "rst:1:clk:4:1", "--watch", "valid:clk:rst"])
    assert code == 1 and "FAIL  run: small_control has no output valid" in out


# Flat timing
def test_flat_timing_without_settings_fails():
    code, out = run_timer("flat_timing.tcl", {})
    assert code != 0 and "FAIL  run: FLAT_MODE is not set" in out


def test_flat_timing_with_missing_inputs_fails(tmp_path):
    settings = {name: tmp_path / f"{name.lower()}.absent" for name in (
        "FLAT_SDC", "FLAT_TOP_NETLIST", "FLAT_TOP_PARASITICS", "FLAT_TILE_NETLIST", "FLAT_TILE_PARASITICS",
        "FLAT_TOP_REPORT")}
    settings.update(FLAT_MODE="func", FLAT_LIBRARIES=platform() / "lib/NLDM", FLAT_REPORT=tmp_path / "flat.rpt",
                    FLAT_SKEW_LIMIT_PS=100, FLAT_AGREEMENT_PS=15, FLAT_HOLD_FLOOR_PS=10)
    settings["FLAT_SDC"] = ROOT / "constraints/icd_top_func.sdc"
    code, out = run_timer("flat_timing.tcl", settings)
    assert code != 0 and "flat_top_netlist.absent is missing" in out and "0 passed, 1 failed" in out


# Hand-off constraints
def test_handoff_constraints_without_settings_fail():
    code, out = run_timer("handoff_sdc.tcl", {})
    assert code != 0 and "FAIL  run: HANDOFF_MODE is not set" in out


def test_handoff_constraints_with_missing_inputs_fail(tmp_path):
    settings = {name: tmp_path / f"{name.lower()}.absent" for name in (
        "HANDOFF_SDC", "HANDOFF_TILE_LIB", "HANDOFF_NETLIST", "HANDOFF_SPEF", "HANDOFF_TOP_REPORT")}
    settings.update(HANDOFF_MODE="func", HANDOFF_LIBRARIES=platform() / "lib/NLDM", HANDOFF_AGREEMENT_PS=15)
    code, out = run_timer("handoff_sdc.tcl", settings)
    assert code != 0 and "handoff_sdc.absent is missing" in out and "0 passed, 1 failed" in out


# Leakage
def leakage(tmp_path, netlist):
    return run_timer("leakage.tcl", {
        "LEAKAGE_LEVEL": "small_tile", "LEAKAGE_NETLISTS": netlist, "LEAKAGE_LIBRARIES": platform() / "lib/NLDM",
        "LEAKAGE_REPORT": tmp_path / "leakage.rpt"})


def test_leakage_of_a_small_netlist(tmp_path):
    code, out = leakage(tmp_path, CASES / "scan/small_tile.v")
    assert code == 0, out
    report = (tmp_path / "leakage.rpt").read_text()
    assert "level small_tile" in report and "cells 12" in report
    assert float(report.split("leakage_uw ")[1].split()[0]) > 0


def test_leakage_over_its_limit_fails(tmp_path):
    code, out = run_timer("leakage.tcl", {
        "LEAKAGE_LEVEL": "small_tile", "LEAKAGE_NETLISTS": CASES / "scan/small_tile.v",
        "LEAKAGE_LIBRARIES": platform() / "lib/NLDM", "LEAKAGE_REPORT": tmp_path / "leakage.rpt",
        "LEAKAGE_LIMIT_UW": "0.0001"})
    assert code != 0 and "FAIL  leakage limit" in out


def test_leakage_with_unknown_cell_or_missing_netlist_fails(tmp_path):
    unknown = tile_copy(tmp_path, "INVx1_ASAP7_75t_R \\a._1_", "INVx9_ASAP7_75t_R \\a._1_")
    code, out = leakage(tmp_path, unknown)
    assert code != 0 and "FAIL  cell models" in out and "1 without a model" in out
    code, out = leakage(tmp_path, tmp_path / "absent.v")
    assert code != 0 and "absent.v is missing" in out


# IR sum
def ir(top, tile="tile.json"):
    return run_python("ir_sum.py", ["--tile", CASES / "ir" / tile, "--top", CASES / "ir" / top, "--limit", "3"],
                      simulator=False)


def test_ir_sum_within_limit_passes():
    code, out = ir("top_good.json")
    assert code == 0, out
    assert "VSS: tile 0.480 % + top 1.950 % = 2.430 %" in out


def test_ir_sum_over_limit_fails():
    code, out = ir("top_high.json")
    assert code == 1 and "FAIL  VSS: tile 0.480 % + top 2.600 % = 3.080 %" in out and "pass  VDD" in out


def test_ir_sum_missing_rail_or_figure_fails():
    for top, says in (("top_one_rail.json", "FAIL  VSS: measured only in the tile"),
                      ("top_not_judged.json", "did not judge the IR drop"),
                      ("top_unmeasured.json", "no drop measured on VSS"),
                      ("absent.json", "absent.json: No such file")):
        code, out = ir(top)
        assert code == 1 and says in out, (top, out)
    code, out = ir("top_good.json", tile="top_good.json")
    assert code == 1 and "not of icd_tile" in out


# Layout timing against sign-off
def correlation(tmp_path, signoff_setup_ns):
    reports = tmp_path / "reports"
    reports.mkdir()
    for check, slack in (("setup", "49.14"), ("hold", "13.20")):
        (reports / f"final_{check}_endpoints.rpt").write_text(
            "Endpoint                               Delay   Delay   Slack\n"
            "------------------------------------------------------------\n"
            f"a.q_reg/D (SDFHx4_ASAP7_75t_R) 1270.72 1221.58   {slack} (MET)\n"
            "b.q_reg/SI (SDFHx1_ASAP7_75t_R) 1270.72 1201.58   69.14 (MET)\n")
    for corner, check, slack in (("SS", "setup", signoff_setup_ns), ("FF", "hold", 0.0134)):
        folder = tmp_path / "timing/func" / corner
        folder.mkdir(parents=True)
        (folder / "sta.tsv").write_text(
            f"slack\tmax\t{check}\t0\t{slack}\ta.q_reg/D\tc.q_reg/QN\n"
            f"slack\tmax\t{check}\t0\t0.070\tb.q_reg/SI\tc.q_reg/QN\n")
    return run_python("../flow/correlation.py", ["--level", "small", "--reports", reports,
                                                  "--timing", tmp_path / "timing"], simulator=False)


def test_correlation_within_agreement_passes(tmp_path):
    code, out = correlation(tmp_path, 0.0537)
    assert code == 0, out
    assert "worst +49.1 ps in the layout, +53.7 ps at sign-off, difference -4.6 ps" in out


def test_correlation_beyond_agreement_fails(tmp_path):
    code, out = correlation(tmp_path, 0.0837)
    assert code == 1 and "FAIL  small setup: the worst slacks differ by -20.9 ps" in out


# Abstracts against the released ones
LEF = CASES / "lef/small_block.lef"


def lef_copy(tmp_path, old, new):
    text = LEF.read_text()
    assert old in text
    copy = tmp_path / "edited.lef"
    copy.write_text(text.replace(old, new, 1))
    return copy


def test_lef_equal_to_its_reference_passes():
    status, output = run_python("lef_match.py", ["--lef", LEF, "--reference", LEF], simulator=False)
    assert status == 0, output
    assert "0 failed" in output


def test_lef_against_its_written_record_passes(tmp_path):
    record = tmp_path / "record.json"
    status, output = run_python("lef_match.py", ["--write", "--lef", LEF, "--reference", record], simulator=False)
    assert status == 0, output
    status, output = run_python("lef_match.py", ["--lef", LEF, "--reference", record], simulator=False)
    assert status == 0, output


def test_lef_with_a_moved_pin_fails(tmp_path):
    edited = lef_copy(tmp_path, "RECT  0 3.584 0.8 3.616", "RECT  0 1.184 0.8 1.216")
    status, output = run_python("lef_match.py", ["--lef", edited, "--reference", LEF], simulator=False)
    assert status == 1, output
    assert "FAIL pin directions, layers and shapes" in output
    assert "FAIL west edge order" in output


def test_lef_with_a_pin_on_another_layer_fails(tmp_path):
    edited = lef_copy(tmp_path, "LAYER M6 ;\n        RECT  19.2", "LAYER M4 ;\n        RECT  19.2")
    status, output = run_python("lef_match.py", ["--lef", edited, "--reference", LEF], simulator=False)
    assert status == 1, output
    assert "FAIL pin directions, layers and shapes" in output


def test_lef_with_a_renamed_pin_or_another_outline_fails(tmp_path):
    edited = lef_copy(tmp_path, "data_out[0]", "data_out[1]")
    status, output = run_python("lef_match.py", ["--lef", edited, "--reference", LEF], simulator=False)
    assert status == 1 and "FAIL pin names" in output, output
    edited = lef_copy(tmp_path, "SIZE 20.0 BY 10.0", "SIZE 20.0 BY 10.8")
    status, output = run_python("lef_match.py", ["--lef", edited, "--reference", LEF], simulator=False)
    assert status == 1 and "FAIL outline" in output, output


def test_lef_missing_or_without_pins_fails(tmp_path):
    status, output = run_python("lef_match.py", ["--lef", tmp_path / "none.lef", "--reference", LEF], simulator=False)
    assert status != 0, output
    empty = tmp_path / "empty.lef"
    empty.write_text("MACRO small_block\n  SIZE 20.0 BY 10.0 ;\nEND small_block\n")
    status, output = run_python("lef_match.py", ["--lef", empty, "--reference", LEF], simulator=False)
    assert status != 0, output
