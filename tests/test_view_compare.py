import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "checks" / "view_compare.py"

LIBRARY = """library (corvus_ske_slow) {
  cell (corvus_ske) {
    pin (smp_valid) {
      timing () {
        cell_rise (delay_template) {
          index_1 ("1.0, 2.0");
          values ("%s, 20.0");
        }
      }
    }
  }
}
"""


def run(released, written, *names):
    return subprocess.run([sys.executable, str(SCRIPT), str(released), str(written), *names],
                          capture_output=True, text=True)


def views(tmp_path, old, new):
    for folder, value in (("released", old), ("written", new)):
        (tmp_path / folder).mkdir()
        (tmp_path / folder / "corvus_ske_slow.lib").write_text(LIBRARY % value)
        (tmp_path / folder / "corvus_ske.lef").write_text("MACRO corvus_ske\nEND corvus_ske\n")
    return tmp_path / "released", tmp_path / "written"


def test_equal_views(tmp_path):
    result = run(*views(tmp_path, "10.0", "10.0"), "corvus_ske.lef", "corvus_ske_slow.lib")
    assert result.returncode == 0, result.stdout
    assert "corvus_ske_slow.lib equal" in result.stdout


def test_changed_table_is_measured(tmp_path):
    result = run(*views(tmp_path, "10.0", "10.5"), "corvus_ske_slow.lib")
    assert result.returncode == 0
    assert "largest change 0.5 (5.00%)" in result.stdout


def test_missing_view_fails(tmp_path):
    released, written = views(tmp_path, "10.0", "10.0")
    (written / "corvus_ske_slow.lib").unlink()
    result = run(released, written, "corvus_ske_slow.lib")
    assert result.returncode == 1
    assert "FAIL view compare" in result.stdout


def test_library_without_tables_fails(tmp_path):
    released, written = views(tmp_path, "10.0", "10.5")
    (written / "corvus_ske_slow.lib").write_text("library (x) { }\n")
    result = run(released, written, "corvus_ske_slow.lib")
    assert result.returncode == 1
    assert "no timing tables" in result.stdout
