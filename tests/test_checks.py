"""The project's own layout checks, each run on a good and a bad layout."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEF = """MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 0.27 ;
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.5 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_SL
"""


def tile_def(utilised_flops, pin_x_out=10000, chains=48, flops_per_chain=2, backwards=False, slvt_buffers=0,
             clock_buffer="BUFx4_ASAP7_75t_R"):
    """A 10 x 10 um tile: 37 rows of 10 um, chains of scan flops between scan_in[k] and scan_out[k]."""
    components = []
    nets = []
    pins = []
    for k in range(chains):
        names = [f"f_{k}_{i}" for i in range(flops_per_chain)]
        for i, name in enumerate(names):
            x = (i if not backwards else flops_per_chain - i) * 1000
            components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {x} {k * 100} ) N ;")
        nets.append(f"- si_{k} ( PIN scan_in[{k}] ) ( {names[0]} SI ) ;")
        for i in range(len(names) - 1):
            nets.append(f"- c_{k}_{i} ( {names[i]} QN ) ( {names[i + 1]} SI ) ;")
        nets.append(f"- so_{k} ( {names[-1]} QN ) ( PIN scan_out[{k}] ) ;")
        pins.append(f"- scan_in[{k}] + NET si_{k} + DIRECTION INPUT + LAYER M4 + PLACED ( 0 {k * 100} ) N ;")
        pins.append(f"- scan_out[{k}] + NET so_{k} + DIRECTION OUTPUT + LAYER M4 + PLACED ( {pin_x_out} {k * 100} ) N ;")
    for index in range(utilised_flops - chains * flops_per_chain):
        components.append(f"- extra_{index} SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;")
    for index in range(slvt_buffers):
        components.append(f"- fast_{index} BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;")
    components.append(f"- clock_buffer {clock_buffer} + PLACED ( 0 0 ) N ;")
    nets.append("- clock_root ( PIN clk_core ) ( clock_buffer A ) + USE CLOCK ;")
    nets.append("- clock_leaf ( clock_buffer Y ) " + " ".join(f"( f_{k}_0 CLK )" for k in range(chains)) + " + USE CLOCK ;")
    rows = "\n".join(f"ROW row_{r} asap7sc7p5t 0 {r * 270} N DO 1000 BY 1 STEP 10 0 ;" for r in range(37))
    return f"""VERSION 5.8 ;
DESIGN icd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
{rows}
COMPONENTS {len(components)} ;
{chr(10).join(components)}
END COMPONENTS
PINS {len(pins)} ;
{chr(10).join(pins)}
END PINS
NETS {len(nets)} ;
{chr(10).join(nets)}
END NETS
END DESIGN
"""


def run(tmp_path, name, text, *extra):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    settings = tmp_path / "settings.tcl"
    settings.write_text("set_routing_layers -signal M2-M6\n")
    layout = tmp_path / f"{name}.def"
    layout.write_text(text)
    result = subprocess.run([sys.executable, str(ROOT / "checks/floorplan.py"), "--level", "icd_tile",
                             "--def", str(layout), "--settings", str(settings), "--lef", str(lef), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_tile_passes(tmp_path):
    # 62 % of 37 rows x 10 um x 0.27 um = 61.9 um2 of 1 x 0.27 flops
    code, out = run(tmp_path, "good", tile_def(229))
    assert code == 0, out


def test_output_on_west_edge_fails(tmp_path):
    code, out = run(tmp_path, "pins", tile_def(229, pin_x_out=0))
    assert code == 1 and "FAIL  pin sides" in out


def test_crowded_tile_fails(tmp_path):
    code, out = run(tmp_path, "full", tile_def(300))
    assert code == 1 and "FAIL  utilisation" in out


def test_long_or_backward_chain_fails(tmp_path):
    code, out = run(tmp_path, "long", tile_def(48 * 130, flops_per_chain=130), "--tolerance", "1000")
    assert code == 1 and "FAIL  scan chains" in out
    code, out = run(tmp_path, "back", tile_def(229, backwards=True))
    assert code == 1 and "FAIL  scan chains" in out


def test_missing_chains_fail(tmp_path):
    code, out = run(tmp_path, "few", tile_def(229, chains=40, flops_per_chain=2))
    assert code == 1 and "FAIL  scan chains" in out


MUX_LEF = """
MACRO AO22x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.5 BY 0.27 ;
  PIN A1
    DIRECTION INPUT ;
  END A1
  PIN A2
    DIRECTION INPUT ;
  END A2
  PIN B1
    DIRECTION INPUT ;
  END B1
  PIN B2
    DIRECTION INPUT ;
  END B2
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AO22x1_ASAP7_75t_R
MACRO DFFASRHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 0.27 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFASRHQNx1_ASAP7_75t_R
"""


def muxed_tile(scan_pin):
    """The tile with its first chain's second flop replaced by a flop behind a scan multiplexer."""
    text = tile_def(229)
    text = text.replace("- f_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;",
                        "- f_0_1 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;\n- m_0 AO22x1_ASAP7_75t_R + PLACED ( 500 0 ) N ;", 1)
    text = text.replace("- c_0_0 ( f_0_0 QN ) ( f_0_1 SI ) ;", f"- c_0_0 ( f_0_0 QN ) ( m_0 {scan_pin} ) ;\n- d_0 ( m_0 Y ) ( f_0_1 D ) ;", 1)
    count = int(re.search(r"COMPONENTS (\d+) ;", text).group(1))
    text = text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + 1} ;", 1)
    return text


def test_chain_through_a_scan_multiplexer(tmp_path):
    (tmp_path / "mux.lef").write_text(MUX_LEF)
    code, out = run(tmp_path, "muxed", muxed_tile("A2"), "--lef", str(tmp_path / "mux.lef"))
    assert code == 0, out
    code, out = run(tmp_path, "cut", muxed_tile("B2"), "--lef", str(tmp_path / "mux.lef"))
    assert code == 1 and "1 not reaching a scan output" in out


def test_vt_mix(tmp_path):
    good = tmp_path / "good.def"
    good.write_text(tile_def(229, slvt_buffers=20))
    bad = tmp_path / "bad.def"
    bad.write_text(tile_def(229, slvt_buffers=200))
    check = [sys.executable, str(ROOT / "checks/vt_mix.py"), "--def"]
    assert subprocess.run(check + [str(good)], capture_output=True).returncode == 0
    result = subprocess.run(check + [str(bad)], capture_output=True, text=True)
    assert result.returncode == 1 and "FAIL  SLVT" in result.stdout


def test_vt_mix_clock_network(tmp_path):
    check = [sys.executable, str(ROOT / "checks/vt_mix.py"), "--def"]
    good = tmp_path / "good.def"
    good.write_text(tile_def(229))
    result = subprocess.run(check + [str(good)], capture_output=True, text=True)
    assert result.returncode == 0 and "pass  clock network RVT: 49 cells" in result.stdout, result.stdout
    lvt = tmp_path / "lvt_tree.def"
    lvt.write_text(tile_def(229, clock_buffer="BUFx4_ASAP7_75t_L"))
    result = subprocess.run(check + [str(lvt)], capture_output=True, text=True)
    assert result.returncode == 1 and "FAIL  clock network RVT" in result.stdout and "clock_buffer" in result.stdout
    untimed = tmp_path / "no_clock.def"
    untimed.write_text(tile_def(229).replace(" + USE CLOCK", ""))
    result = subprocess.run(check + [str(untimed)], capture_output=True, text=True)
    assert result.returncode == 1 and "no net is marked as a clock" in result.stdout


def tile_abstract(obstruction_m4, supply_above=False):
    """A 10 x 10 um abstract with one input on the west and one output on the east edge."""
    supply = "      LAYER M8 ;\n        RECT  1 1 2 9 ;\n" if supply_above else ""
    return f"""MACRO icd_tile
  SIZE 10 BY 10 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.8 1.024 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.2 1 10 1.024 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  4 0 4.5 10 ;
{supply}    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 10 10 ;
    LAYER M2 ;
     RECT  0 0 10 10 ;
    LAYER M3 ;
     RECT  0 0 10 10 ;
    LAYER M4 ;
     RECT  {obstruction_m4} ;
    LAYER M5 ;
     RECT  1 0 9 10 ;
    LAYER M6 ;
     RECT  1 0 9 10 ;
  END
END icd_tile
"""


def test_open_abstract_passes(tmp_path):
    abstract = tmp_path / "icd_tile.lef"
    abstract.write_text(tile_abstract("1 0 9 10"))
    code, out = run(tmp_path, "good", tile_def(229), "--abstract", str(abstract))
    assert code == 0 and "pass  abstract pins" in out, out


def test_pin_under_obstruction_fails(tmp_path):
    abstract = tmp_path / "icd_tile.lef"
    abstract.write_text(tile_abstract("0 0 9 10"))
    code, out = run(tmp_path, "good", tile_def(229), "--abstract", str(abstract))
    assert code == 1 and "scan_in[0] not reachable on edge W" in out, out


def test_open_interior_fails(tmp_path):
    abstract = tmp_path / "icd_tile.lef"
    abstract.write_text(tile_abstract("1 0 9 5"))
    code, out = run(tmp_path, "good", tile_def(229), "--abstract", str(abstract))
    assert code == 1 and "open: M4" in out, out


def test_signal_pin_above_m7_fails(tmp_path):
    abstract = tmp_path / "icd_tile.lef"
    abstract.write_text(tile_abstract("1 0 9 10").replace("LAYER M4 ;\n        RECT  9.2", "LAYER M8 ;\n        RECT  9.2"))
    code, out = run(tmp_path, "good", tile_def(229), "--abstract", str(abstract))
    assert code == 1 and "signal pins there: 1" in out, out
