import pathlib
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "checks" / "gds_layers.py"


def write(path, metal_x=0, move_cell=False, extra_via=False):
    layout = db.Layout()
    layout.dbu = 0.001
    base = layout.layer(1, 0)
    metal = layout.layer(20, 0)
    cut = layout.layer(21, 0)
    top = layout.create_cell("top")
    gate = layout.create_cell("gate")
    gate.shapes(base).insert(db.Box(0, 0, 100, 100))
    via = layout.create_cell("via")
    via.shapes(cut).insert(db.Box(0, 0, 10, 10))
    via.shapes(metal).insert(db.Box(-5, -5, 15, 15))
    top.insert(db.CellInstArray(gate.cell_index(), db.Trans(db.Point(500 if move_cell else 0, 0))))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Point(200, 200))))
    if extra_via:
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Point(400, 200))))
    top.shapes(metal).insert(db.Box(metal_x, 300, metal_x + 1000, 320))
    layout.write(str(path))


def run(tmp_path, allow=("20/0", "21/0"), **new):
    write(tmp_path / "old.gds")
    write(tmp_path / "new.gds", **new)
    command = [sys.executable, str(CHECK), str(tmp_path / "old.gds"), str(tmp_path / "new.gds"), "--allow", *allow]
    return subprocess.run(command, capture_output=True, text=True)


def test_same_layout_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "0 layers changed" in result.stdout


def test_new_wire_and_via_pass(tmp_path):
    result = run(tmp_path, metal_x=50, extra_via=True)
    assert result.returncode == 0, result.stdout
    assert "20/0: 0.001 um2 added, 0.001 um2 removed" in result.stdout
    assert "21/0: 0.000 um2 added, 0.000 um2 removed, 1 via placements changed" in result.stdout


def test_metal_outside_the_allowed_layers_fails(tmp_path):
    result = run(tmp_path, allow=("21/0",), metal_x=50)
    assert result.returncode == 1
    assert "FAIL gds layers: layers outside the allowed set changed: 20/0" in result.stdout


def test_moved_cell_fails(tmp_path):
    result = run(tmp_path, move_cell=True)
    assert result.returncode == 1
    assert "FAIL gds layers: cells were added, removed or moved: 2 placements of gate in top" in result.stdout
