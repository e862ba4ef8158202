import os
import pathlib
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
SIMULATOR_TIMEOUT = 60


def run_check(rtl, work):
    environment = dict(os.environ, CHECKS_WORK=str(work))
    result = subprocess.run(["checks/accumulators.sh", str(rtl)], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=SIMULATOR_TIMEOUT)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0]


def test_accumulators_pass(tmp_path):
    status, verdict = run_check(ROOT / "rtl", tmp_path)
    assert status == 0 and verdict.startswith("PASS") and " 0 mismatches" in verdict, verdict


def test_large_term_wrap_lost(tmp_path):
    # Without its term test the high gate of acc_b misses a wrap that a large
    # term starts from the middle of the low bits.
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    source = rtl / "ske_hypothesis.sv"
    text = source.read_text()
    patched = text.replace("tone_b[B_LOW-1:B_LOW-3] != '1", "1'b0", 1)
    assert patched != text
    source.write_text(patched)
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and " 0 mismatches" not in verdict, verdict
