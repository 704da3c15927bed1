"""The record of a metal-only change's nets and layers, on two small DEFs."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/changed_layers"


def run(tmp_path, *options):
    output = tmp_path / "layers.rpt"
    command = [sys.executable, str(ROOT / "flow/eco2/changed_layers.py"), "--start", str(CASES / "start.def"),
               "--final", str(CASES / "final.def"), "--output", str(output), *options]
    return subprocess.run(command, capture_output=True, text=True, timeout=60), output


def test_nets_and_layers(tmp_path):
    result, output = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert "nets_new 1\n" in text and "nets_rewired 2\n" in text and "nets_reconnected 1\n" in text
    assert "layer M1 1\n" in text and "layer M2 4\n" in text and "layer M4 1\n" in text and "layer VIA23 2\n" in text
    assert "layer M3" not in text


def test_worst_net_of_a_held_group_fails(tmp_path):
    result, output = run(tmp_path, "--worst", str(CASES / "worst.txt"), "--strict-group", "clk_cfg")
    assert result.returncode == 0, result.stderr
    assert "worst_rewired held max clk_core 30.0\n" in output.read_text()
    result, output = run(tmp_path, "--worst", str(CASES / "worst.txt"), "--strict-group", "clk_core")
    assert result.returncode == 1
    assert "1 nets of the worst clk_core paths were rewired" in result.stderr
