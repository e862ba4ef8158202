import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
PINS = ROOT / "flow" / "eco" / "lef_pins.py"
MERGE = ROOT / "flow" / "eco" / "merge_config.py"

LEF = """VERSION 5.8 ;
MACRO ske_tile
  CLASS BLOCK ;
  SIZE 69.12 BY 69.12 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  34.5 0 34.524 0.1 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 65.553 69.12 65.841 ;
        RECT  0 60.153 69.12 60.441 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 69.12 69.12 ;
  END
END ske_tile
END LIBRARY
"""


def pins(tmp_path, new, released=LEF):
    (tmp_path / "released.lef").write_text(released)
    (tmp_path / "new.lef").write_text(new)
    result = subprocess.run([sys.executable, PINS, tmp_path / "released.lef", tmp_path / "new.lef"],
                            capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    assert len(lines) == 1, result.stdout + result.stderr
    return result.returncode, lines[0]


# LEF PINS
def test_same_pins_pass(tmp_path):
    status, line = pins(tmp_path, LEF.replace("0 0 69.12 69.12", "0 0 69.12 60"))
    assert status == 0 and line == "PASS lef pins: ske_tile has the released size and 2 pins with 3 shapes, all alike"


def test_shapes_in_another_order_pass(tmp_path):
    swapped = LEF.replace("RECT  0 65.553 69.12 65.841 ;\n        RECT  0 60.153 69.12 60.441 ;",
                          "RECT  0 60.153 69.12 60.441 ;\n        RECT  0 65.553 69.12 65.841 ;")
    assert swapped != LEF
    assert pins(tmp_path, swapped)[0] == 0


@pytest.mark.parametrize("old, new, expected", [
    ("RECT  34.5 0 34.524 0.1", "RECT  34.548 0 34.572 0.1", "pin clk: port shapes differ"),
    ("LAYER M4 ;", "LAYER M5 ;", "pin clk: port shapes differ"),
    ("DIRECTION INPUT", "DIRECTION OUTPUT", "pin clk: direction differs"),
    ("USE POWER", "USE SIGNAL", "pin VDD: use differs"),
    ("SIZE 69.12 BY 69.12", "SIZE 69.12 BY 70.2", "size 69.12 BY 70.2 in place of 69.12 BY 69.12"),
    ("PIN clk", "PIN clock", "pin clk missing; pin clock added"),
    ("MACRO ske_tile", "MACRO ske_tile_eco", "macro ske_tile_eco in place of ske_tile"),
])
def test_changed_pins_fail(tmp_path, old, new, expected):
    status, line = pins(tmp_path, LEF.replace(old, new).replace("END clk\n", "END clk\n" if old != "PIN clk" else "END clock\n"))
    assert status == 1 and line.startswith("FAIL lef pins:") and expected in line, line


@pytest.mark.parametrize("text, expected", [
    ("", "no MACRO"),
    (LEF.replace("  END clk\n", ""), "pin clk has no END"),
    (LEF.split("  PIN clk")[0] + "END ske_tile\n", "has no pins"),
])
def test_unreadable_abstract_fails(tmp_path, text, expected):
    status, line = pins(tmp_path, text)
    assert status == 1 and expected in line, line


def test_missing_abstract_fails(tmp_path):
    (tmp_path / "released.lef").write_text(LEF)
    result = subprocess.run([sys.executable, PINS, tmp_path / "released.lef", tmp_path / "none.lef"],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "cannot read" in result.stdout


# MERGED TOP CONFIGURATION
def merge(tmp_path, config):
    (tmp_path / "top.toml").write_text(config)
    return subprocess.run([sys.executable, MERGE, tmp_path / "top.toml", "base/build", "build/ske_tile/metal_eco",
                           "build/merge/corvus_ske.gds"], capture_output=True, text=True)


def test_merge_config_points_at_the_eco_views():
    result = subprocess.run([sys.executable, MERGE, ROOT / "signoff" / "corvus_ske.toml", "base/build",
                             "build/ske_tile/metal_eco", "build/merge/corvus_ske.gds"], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stderr
    text = result.stdout
    assert 'def = "base/build/corvus_ske/final/corvus_ske.def"' in text
    assert 'gds = "build/merge/corvus_ske.gds"' in text
    assert 'lef = "build/ske_tile/metal_eco/abstract/ske_tile.lef"' in text
    assert 'gds = "build/ske_tile/metal_eco/ske_tile.gds"' in text
    assert 'slow = "build/ske_tile/metal_eco/abstract/ske_tile_slow.lib"' in text
    assert "build/ske_tile/abstract" not in text and "build/ske_tile/final" not in text


def test_merge_config_without_tile_view_fails(tmp_path):
    config = (ROOT / "signoff" / "corvus_ske.toml").read_text().replace("build/ske_tile/final/ske_tile.gds", "tile.gds")
    result = merge(tmp_path, config)
    assert result.returncode == 1 and "build/ske_tile/final/ske_tile.gds found 0 times" in result.stderr


def test_merge_config_without_def_fails(tmp_path):
    config = (ROOT / "signoff" / "corvus_ske.toml").read_text().replace('def = "build/corvus_ske/final/corvus_ske.def"\n', "")
    result = merge(tmp_path, config)
    assert result.returncode == 1 and "[files] def found 0 times" in result.stderr


# CONFIGURATIONS OF THE CHANGED DESIGN
CONFIG = ROOT / "flow" / "eco" / "signoff_config.py"
RELEASE_OPTIONS = ["--name", "corvus_ske-1.8$tag", "--grades", "signoff/corvus_ske.eco_$grade.toml",
                   "--tile-report", "build/signoff/ske_tile-1.8$tag/report.json"]


def test_merge_config_of_the_changed_design():
    result = subprocess.run([sys.executable, MERGE, ROOT / "signoff" / "corvus_ske.toml", "base/build",
                             "build/ske_tile/metal_eco", "build/merge/corvus_ske.gds", *RELEASE_OPTIONS],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stderr
    text = result.stdout
    assert 'name = "corvus_ske-1.8$tag"' in text and 'name = "corvus_ske$tag"' not in text
    assert '"signoff/corvus_ske.eco_$grade.toml"' in text and "grade_$grade" not in text
    assert 'report = "build/signoff/ske_tile-1.8$tag/report.json"' in text
    assert 'def = "base/build/corvus_ske/final/corvus_ske.def"' in text and "[frozen]" not in text


def test_merge_config_of_a_renamed_top_fails(tmp_path):
    config = (ROOT / "signoff" / "corvus_ske.toml").read_text().replace('name = "corvus_ske$tag"', 'name = "top"')
    (tmp_path / "top.toml").write_text(config)
    result = subprocess.run([sys.executable, MERGE, tmp_path / "top.toml", "base/build", "build/ske_tile/metal_eco",
                             "build/merge/corvus_ske.gds", *RELEASE_OPTIONS], capture_output=True, text=True)
    assert result.returncode == 1 and 'name = "corvus_ske$tag" found 0 times' in result.stderr


def test_tile_config_of_the_changed_design(tmp_path):
    eco = tmp_path / "metal_eco"
    (eco / "patch").mkdir(parents=True)
    (eco / "patch" / "patch.txt").write_text("# generated by flow/eco/patch.py\nconnect spare_c12_flop_2 CLK clknet_leaf_27_clk\n")
    result = subprocess.run([sys.executable, CONFIG, ROOT / "signoff" / "ske_tile.toml", "base/build", eco,
                             "--name", "ske_tile-1.8$tag", "--grades", "signoff/ske_tile.eco_$grade.toml",
                             "--synth", "build/eco/ske_tile/synth/ske_tile.v"], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stderr
    text = result.stdout
    assert 'name = "ske_tile-1.8$tag"' in text
    assert '"signoff/ske_tile.eco_$grade.toml"' in text and "grade_$grade" not in text
    assert 'synth = "build/eco/ske_tile/synth/ske_tile.v"' in text
    assert f'def = "{eco}/ske_tile.def"' in text
    assert 'start = "base/build/ske_tile/final/ske_tile.def"' in text and 'except = ["spare_c12_flop_2"]' in text

    config = (ROOT / "signoff" / "ske_tile.toml").read_text().replace("ske_tile.grade_$grade.toml", "grades.toml")
    (tmp_path / "ske_tile.toml").write_text(config)
    result = subprocess.run([sys.executable, CONFIG, tmp_path / "ske_tile.toml", "base/build", eco,
                             "--grades", "signoff/ske_tile.eco_$grade.toml"], capture_output=True, text=True)
    assert result.returncode == 1 and "signoff/ske_tile.grade_$grade.toml found 0 times" in result.stderr
