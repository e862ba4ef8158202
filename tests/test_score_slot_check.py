import os
import pathlib
import re
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
SIMULATOR_TIMEOUT = 120


def run_check(rtl, work):
    environment = dict(os.environ, CHECKS_WORK=str(work))
    result = subprocess.run(["checks/score_slot.sh", str(rtl)], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=SIMULATOR_TIMEOUT)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0]


def patched_rtl(tmp_path, name, old, new):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    source = rtl / name
    text = source.read_text()
    assert old in text, old
    source.write_text(text.replace(old, new, 1))
    return rtl


def count(verdict, errors):
    found = re.search(rf"(\d+) {errors}", verdict)
    assert found, verdict
    return int(found.group(1))


def test_score_slot_pass(tmp_path):
    status, verdict = run_check(ROOT / "rtl", tmp_path)
    assert status == 0 and verdict.startswith("PASS score_slot: 0 mismatches, 0 start errors and 0 index errors"), verdict


def test_slot_early_by_h(tmp_path):
    # The last hypothesis's score is read from the root register before its
    # last iteration.
    rtl = patched_rtl(tmp_path, "ske_tile_report.sv", "magnitude_cycles(HYPS_PER_TILE) + 1;",
                      "magnitude_cycles(HYPS_PER_TILE) + 1 - HYPS_PER_TILE;")
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and " 0 mismatches" not in verdict, verdict


def test_first_root_digit(tmp_path):
    # A first root digit of 3 from the top bits 8 is wrong only where a^2 + b^2
    # reaches 2^63, which takes |A| and |B| of 2^33.
    rtl = patched_rtl(tmp_path, "ske_magnitude.sv", "if (top_bits >= 4'd9) begin", "if (top_bits >= 4'd8) begin")
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and " 0 mismatches" not in verdict, verdict


def test_slot_without_first_index(tmp_path):
    # Every tile sends in the slot of tile 0.
    rtl = patched_rtl(tmp_path, "ske_tile_report.sv", "wait_count <= 8'(SCORE_DELAY - 1) + 8'(first_index);",
                      "wait_count <= 8'(SCORE_DELAY - 1);")
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and count(verdict, "start errors") > 0, verdict


def test_tile_id_bits_swapped(tmp_path):
    # Tiles 1 and 2, 5 and 6 take each other's indices and slots.
    rtl = patched_rtl(tmp_path, "ske_tile_front.sv", "first_index <= 6'(tile_id) * 6'(HYPS_PER_TILE);",
                      "first_index <= 6'({tile_id[2], tile_id[0], tile_id[1]}) * 6'(HYPS_PER_TILE);")
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL"), verdict
    assert count(verdict, "start errors") > 0 and count(verdict, "index errors") > 0, verdict
