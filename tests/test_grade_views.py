import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
VIEWS = [f"{level}_{corner}.lib" for level in ("ske_tile", "corvus_ske") for corner in ("slow", "fast", "typical")]


def views(folder, text="cell (x) { area : 1.0; }\n"):
    folder.mkdir()
    for name in VIEWS:
        (folder / name).write_text(f"library ({name}) {{\n{text}}}\n")
    return folder


def compare(tmp_path, written, released):
    command = ["make", "-s", "--no-print-directory", "grade-views-compare", f"GRADE_VIEW_WORK={written}",
               f"GRADE_VIEW_TILE_RELEASED={released}", f"GRADE_VIEW_TOP_RELEASED={released}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_equal_views_pass(tmp_path):
    result = compare(tmp_path, views(tmp_path / "written"), views(tmp_path / "released"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count("PASS grade views") == 6


@pytest.mark.parametrize("fault", ["altered", "missing", "empty"])
def test_bad_view_fails(tmp_path, fault):
    written = views(tmp_path / "written")
    released = views(tmp_path / "released")
    view = released / "corvus_ske_slow.lib"
    if fault == "altered":
        view.write_text(view.read_text().replace("1.0", "1.5"))
    elif fault == "missing":
        (written / "corvus_ske_slow.lib").unlink()
    else:
        view.write_text("")
    result = compare(tmp_path, written, released)
    assert result.returncode != 0
    assert "FAIL grade views: corvus_ske_slow.lib" in result.stdout
    assert result.stdout.count("PASS grade views") == 5
