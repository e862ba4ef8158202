import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "check_results.py"

GOOD_FINAL = "x: slow corner: worst setup slack 9.20, worst hold slack 25.00\nx: fast corner: worst setup slack 161.86, worst hold slack 8.09\n"
GOOD_ROUTE = "x: antenna violations 0\nx: router violations 0\nx: wiring faults 0\n"


def run(tmp_path, tile_final, tile_route, pending=""):
    for name, text in (("tile_final.log", tile_final), ("tile_route.log", tile_route),
                       ("top_final.log", GOOD_FINAL), ("top_route.log", GOOD_ROUTE), ("pending", pending)):
        (tmp_path / name).write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), "--pending", str(tmp_path / "pending"),
                           "--tile", str(tmp_path / "tile_final.log"), str(tmp_path / "tile_route.log"),
                           "--top", str(tmp_path / "top_final.log"), str(tmp_path / "top_route.log")],
                          capture_output=True, text=True)


def test_clean_results_pass(tmp_path):
    assert run(tmp_path, GOOD_FINAL, GOOD_ROUTE).returncode == 0


def test_negative_slack_fails_unless_pending(tmp_path):
    final = GOOD_FINAL.replace("setup slack 9.20", "setup slack -3.10")
    result = run(tmp_path, final, GOOD_ROUTE)
    assert result.returncode == 1
    assert "flow_ske_tile_setup_slow" in result.stdout
    assert run(tmp_path, final, GOOD_ROUTE, "flow_ske_tile_setup_slow  -3.1 ps\n").returncode == 0


def test_router_violations_fail(tmp_path):
    assert run(tmp_path, GOOD_FINAL, GOOD_ROUTE.replace("router violations 0", "router violations 4")).returncode == 1


def test_missing_counts_fail(tmp_path):
    assert run(tmp_path, GOOD_FINAL, "nothing here\n").returncode == 1
    assert run(tmp_path, "", GOOD_ROUTE).returncode == 1


def test_listed_violations_pass(tmp_path):
    route = GOOD_ROUTE.replace("router violations 0", "router violations 4")
    assert run(tmp_path, GOOD_FINAL, route, "flow_ske_tile_router_violations  4 left\n").returncode == 0


def test_missing_slack_passes_only_when_pending(tmp_path):
    assert run(tmp_path, "", GOOD_ROUTE, "flow_ske_tile_slack  not extracted\n").returncode == 0
