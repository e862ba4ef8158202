import json
import os
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCE = ROOT / "build" / "eco" / "source"
SIMULATOR_TIMEOUT = 300


# The patched bench reads its cases from build/eco/source, so the copy that
# make writes is used here too.
@pytest.fixture(scope="module")
def source():
    result = subprocess.run(["make", "-s", "eco-source"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return SOURCE


def run_check(work, *arguments):
    environment = dict(os.environ, CHECKS_WORK=str(work))
    result = subprocess.run(["checks/frozen_front.sh", *map(str, arguments)], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=SIMULATOR_TIMEOUT)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0], result.stdout


def test_frozen_front_fails_the_run(source, tmp_path):
    status, verdict, output = run_check(tmp_path, source, "rtl/ske_tile_front.sv")
    assert status == 0, output
    assert verdict.startswith("PASS frozen_front: the valid_mode run (+test=valid_mode +seed=5 +period_ns=0.625)")
    assert "corvus_ske " in verdict and "ske_tile " in verdict
    assert "BENCH FAIL" in output


def test_patched_front_passes_the_run(source, tmp_path):
    status, verdict, _ = run_check(tmp_path, source, source / "rtl" / "ske_tile_front.sv")
    assert status == 1 and verdict.startswith("FAIL frozen_front: the corvus_ske run") and " passes with " in verdict


def test_front_that_does_not_build(source, tmp_path):
    front = tmp_path / "ske_tile_front.sv"
    front.write_text("module ske_tile_front;\n")
    status, verdict, _ = run_check(tmp_path, source, front)
    assert status == 1 and "did not start" in verdict, verdict


def test_shared_run_is_refused(source, tmp_path):
    copy = tmp_path / "source"
    for name in ("design.json", "designs/ske_tile.json"):
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(source / name, copy / name)
    design = json.loads((copy / "design.json").read_text())
    design["bench"]["plusargs"] = ["+test=stream,valid_mode +seed=5" if entry == "+test=valid_mode +seed=5" else entry
                                   for entry in design["bench"]["plusargs"]]
    (copy / "design.json").write_text(json.dumps(design))
    status, verdict, _ = run_check(tmp_path, copy, "rtl/ske_tile_front.sv")
    assert status == 1 and verdict == "FAIL frozen_front: valid_mode shares its run in design.json: " \
        "+test=stream,valid_mode +seed=5", verdict
