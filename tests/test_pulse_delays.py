"""The summary of pulse delays from the ECO 2 testbench's logs."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GOOD = ("BENCH pulse delay cfg_pulse_sweep: largest extra clk_cfg cycles to cfg_ack, by the pins that pulsed: "
        "none 0 (341 accesses) rst_cfg_n 2 (409 accesses); bounds 3 for rst_cfg_n and 4 for rst_core_n\nBENCH PASS\n")


def run(tmp_path, cases):
    folder = tmp_path / "rtl"
    for name, text in cases.items():
        (folder / name).mkdir(parents=True)
        if text is not None:
            (folder / name / "simulation.log").write_text(text)
    command = [sys.executable, str(ROOT / "checks/pulse_delays.py"), "--run", f"rtl={folder}"]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_largest_delay_over_seeds(tmp_path):
    other = GOOD.replace("rst_cfg_n 2 (409", "rst_cfg_n 1 (400")
    result = run(tmp_path, {"cfg_pulse_sweep@1": GOOD, "cfg_pulse_sweep@2": other, "order_core_first": "BENCH PASS\n"})
    assert result.returncode == 0, result.stderr
    assert "cfg_pulse_sweep    rst_cfg_n                2 (809)" in result.stdout


def test_delay_beyond_the_bound_fails(tmp_path):
    result = run(tmp_path, {"cfg_pulse_sweep@1": GOOD.replace("rst_cfg_n 2", "rst_cfg_n 4")})
    assert result.returncode == 1
    assert "rst_cfg_n delayed cfg_ack by 4 cycles, bound 3" in result.stderr


def test_missing_log_or_line_fails(tmp_path):
    result = run(tmp_path, {"core_pulse_sweep@1": "BENCH PASS\n", "short_pulse": None})
    assert result.returncode == 1
    assert "core_pulse_sweep@1: no pulse delay line" in result.stderr
    assert "short_pulse: no simulation.log" in result.stderr


def test_unparsed_entries_fail(tmp_path):
    result = run(tmp_path, {"cfg_pulse_sweep@1": GOOD.replace("rst_cfg_n 2 (409 accesses)", "rst_cfg_n two")})
    assert result.returncode == 1
    assert "unparsed" in result.stderr
