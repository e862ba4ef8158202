import os
import pathlib
import stat
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent

RESULTS = """tile: vt recovery: 67 SLVT cells to LVT, SLVT 35.7% to 15.8% of 24543 cells, 3332 loop cells kept
tile: vt recovery: worst setup slack -9.10 (margin 15.00), worst hold slack 8.34 to 8.34
"""
GUARD = "Error: vt_stop.tcl, 16 vt recovery: worst slack fell to setup -9.10000228881836, hold 8.339893341064453\n"

# ROUTER STAND-IN
# Prints the given log, writes a database when asked and exits with the
# given status, whatever script it is handed.
STAND_IN = """#!/bin/bash
cat "$VT_STOP_TEST_LOG"
[ -z "$VT_STOP_TEST_DB" ] || touch "$STAGE_DIR/ske_tile.odb"
exit $VT_STOP_TEST_STATUS
"""


def run_trial(tmp_path, log, status, database=False):
    router = tmp_path / "router"
    router.write_text(STAND_IN)
    router.chmod(router.stat().st_mode | stat.S_IXUSR)
    log_file = tmp_path / "stand_in.log"
    log_file.write_text(log)
    env = dict(os.environ, VT_STOP_TEST_LOG=str(log_file), VT_STOP_TEST_STATUS=str(status),
               VT_STOP_TEST_DB="1" if database else "")
    command = ["make", "-s", "--no-print-directory", "vt-stop-trial",
               f"OPENROAD_EXE={router}", f"VT_STOP_WORK={tmp_path / 'work'}"]
    return subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=60)


def test_guard_stop_passes(tmp_path):
    result = run_trial(tmp_path, RESULTS + GUARD, 1)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS vt stop trial: fault lost-undo, exit status 1" in result.stdout


@pytest.mark.parametrize("name, log, status, database", [
    ("runs through", RESULTS, 0, True),
    ("guard message with status 0", RESULTS + GUARD, 0, False),
    ("database written", RESULTS + GUARD, 1, True),
    ("other error", RESULTS + "Error: vt_stop.tcl, 16 ORD-0007\n", 1, False),
    ("guard before the results", GUARD + RESULTS, 1, False),
    ("one result line", RESULTS.splitlines(keepends=True)[0] + GUARD, 1, False),
    ("malformed slack", RESULTS + GUARD.replace("-9.10000228881836", "nan"), 1, False),
    ("empty log", "", 1, False),
])
def test_bad_stop_fails(tmp_path, name, log, status, database):
    result = run_trial(tmp_path, log, status, database)
    assert result.returncode != 0, name
    assert "FAIL vt stop trial" in result.stdout, name


def test_missing_router_fails(tmp_path):
    command = ["make", "-s", "--no-print-directory", "vt-stop-trial",
               f"OPENROAD_EXE={tmp_path / 'missing'}", f"VT_STOP_WORK={tmp_path / 'work'}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "FAIL vt stop trial" in result.stdout
