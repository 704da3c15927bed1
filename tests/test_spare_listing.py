"""The integration notes' spare listings, on a small report and a cell LEF."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEF = """MACRO INVx1
  SIZE 0.216 BY 0.270 ;
END INVx1
MACRO SDFHx1
  SIZE 1.620 BY 0.270 ;
END SDFHx1
"""

REPORT = """# Spare cells of lvl, written by a test
# instance master x_um y_um clock_net
spare_g01_flop SDFHx1 10.000 2.000 clknet_leaf_1_clk_core
spare_g01_inv0 INVx1 12.000 4.000 -
spare_g02_inv0 INVx1 30.000 40.000 -
"""


def run(tmp_path, report_text):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "spares.rpt").write_text(report_text)
    command = [sys.executable, str(ROOT / "flow/spare/listing.py"), "--output", str(tmp_path / "out"),
               "--level", f"lvl={tmp_path / 'spares.rpt'}", "--lef", str(tmp_path / "cells.lef")]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_groups_and_cells(tmp_path):
    result = run(tmp_path, REPORT)
    assert result.returncode == 0, result.stderr
    assert "lvl: 3 cells, 2 groups, 1 flops, 0.55 um2" in result.stdout
    groups = (tmp_path / "out/groups.rst").read_text()
    assert "g01    (11.0, 3.0)   2      0.50        ``clknet_leaf_1_clk_core``" in groups
    assert "g02    (30.0, 40.0)  1      0.06        no flop" in groups
    rows = (tmp_path / "out/lvl.csv").read_text().splitlines()
    assert rows[1] == "instance,master,x_um,y_um,clock_net" and len(rows) == 5


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, REPORT + "spare_g03_inv0 INVx1 12.0\n")
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_unknown_master_fails(tmp_path):
    result = run(tmp_path, REPORT + "spare_g03_nand2 NAND2x1 1.000 1.000 -\n")
    assert result.returncode != 0
    assert "no LEF size for NAND2x1" in result.stderr
