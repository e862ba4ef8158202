import os
import pathlib
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
SIMULATOR_TIMEOUT = 120


def run_check(rtl, work):
    environment = dict(os.environ, CHECKS_WORK=str(work))
    result = subprocess.run(["checks/filter_taps.sh", str(rtl)], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=SIMULATOR_TIMEOUT)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0], result.stdout


def patch(path, old, new):
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new, 1))


def test_filter_taps_pass(tmp_path):
    status, verdict, _ = run_check(ROOT / "rtl", tmp_path)
    assert status == 0 and verdict.startswith("PASS filter_taps: 0 mismatches"), verdict


def test_minus_two_digit_read_as_zero(tmp_path):
    # The Booth digit -2 (tap bits 100) decoded as 0 in hypothesis 2 only, a
    # mutant that the locked bench does not catch.
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    hypothesis = rtl / "ske_hypothesis.sv"
    patch(hypothesis, "module ske_hypothesis (", "module ske_hypothesis #(parameter bit MUTANT = 1'b0) (")
    patch(hypothesis, "two         = (coef[2*m+2] & !coef[2*m+1] & !coef[2*m])",
          "two         = (!MUTANT & coef[2*m+2] & !coef[2*m+1] & !coef[2*m])")
    patch(hypothesis, "negative[m] = coef[2*m+2] & !(coef[2*m+1] & coef[2*m]);",
          "negative[m] = coef[2*m+2] & !(coef[2*m+1] & coef[2*m]) & !(MUTANT & !coef[2*m+1] & !coef[2*m]);")
    patch(rtl / "ske_tile.sv", "ske_hypothesis u_hypothesis (", "ske_hypothesis #(.MUTANT(h == 2)) u_hypothesis (")
    status, verdict, output = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and " 0 mismatches" not in verdict, verdict
    assert "hypothesis 2 " in output and "hypothesis 0 " not in output, output


def test_missing_source(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    (rtl / "ske_tile_front.sv").unlink()
    status, verdict, _ = run_check(rtl, tmp_path)
    assert status == 1 and verdict == f"FAIL filter_taps: no ske_tile_front.sv in {rtl}", verdict
