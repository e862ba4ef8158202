import os
import pathlib
import stat
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent

FLOORS = "vt stop trial: floors setup 15.00, hold 5.00\n"
SETUP_RESULTS = """tile: vt recovery: 67 SLVT cells to LVT, SLVT 35.7% to 15.8% of 24543 cells, 3332 loop cells kept
tile: vt recovery: worst setup slack -9.10 (margin 15.00), worst hold slack 8.34 to 8.34
"""
SETUP_GUARD = "Error: vt_stop.tcl, 58 vt recovery: worst slack fell to setup -9.10000228881836, hold 8.339893341064453\n"
HOLD_RESULTS = """vt stop trial: hold-loss put SLVT on 1 cells of the path to q/SI, worst hold slack 8.34 to 3.30
tile: vt recovery: 0 SLVT cells to LVT, SLVT 35.7% to 35.7% of 24543 cells, 3332 loop cells kept
tile: vt recovery: worst setup slack 17.32 (margin 15.00), worst hold slack 8.34 to 3.30
"""
HOLD_GUARD = "Error: vt_stop.tcl, 55 vt recovery: worst slack fell to setup 17.316871643066406, hold 3.3042869567871094\n"

SETUP_STOP = FLOORS + SETUP_RESULTS + SETUP_GUARD
HOLD_STOP = FLOORS + HOLD_RESULTS + HOLD_GUARD

# ROUTER STAND-IN
# Prints the log given for the fault in VT_STOP_FAULT, writes a database
# when asked and exits with the given status, whatever script it is handed.
STAND_IN = """#!/bin/bash
cat "$VT_STOP_TEST_DIR/$VT_STOP_FAULT.log"
[ ! -e "$VT_STOP_TEST_DIR/$VT_STOP_FAULT.db" ] || touch "$STAGE_DIR/ske_tile.odb"
exit $(cat "$VT_STOP_TEST_DIR/$VT_STOP_FAULT.status")
"""


def run_trial(tmp_path, runs, faults=None):
    """runs maps each fault to its log, exit status and whether a database is written."""
    router = tmp_path / "router"
    router.write_text(STAND_IN)
    router.chmod(router.stat().st_mode | stat.S_IXUSR)
    for fault, (log, status, database) in runs.items():
        (tmp_path / f"{fault}.log").write_text(log)
        (tmp_path / f"{fault}.status").write_text(str(status))
        if database:
            (tmp_path / f"{fault}.db").touch()
    env = dict(os.environ, VT_STOP_TEST_DIR=str(tmp_path))
    command = ["make", "-s", "--no-print-directory", "vt-stop-trial",
               f"OPENROAD_EXE={router}", f"VT_STOP_WORK={tmp_path / 'work'}"]
    if faults is not None:
        command.append(f"VT_STOP_FAULTS={faults}")
    return subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=60)


def test_both_stops_pass(tmp_path):
    result = run_trial(tmp_path, {"lost-undo": (SETUP_STOP, 1, False), "hold-loss": (HOLD_STOP, 1, False)})
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS vt stop trial: fault lost-undo, stopped on setup (floors setup 15.00, hold 5.00), exit status 1" \
        in result.stdout
    assert "PASS vt stop trial: fault hold-loss, stopped on hold (floors setup 15.00, hold 5.00), exit status 1" \
        in result.stdout


@pytest.mark.parametrize("name, log, status, database", [
    ("runs through", FLOORS + SETUP_RESULTS, 0, True),
    ("guard message with status 0", SETUP_STOP, 0, False),
    ("database written", SETUP_STOP, 1, True),
    ("other error", FLOORS + SETUP_RESULTS + "Error: vt_stop.tcl, 58 ORD-0007\n", 1, False),
    ("guard before the results", FLOORS + SETUP_GUARD + SETUP_RESULTS, 1, False),
    ("one result line", FLOORS + SETUP_RESULTS.splitlines(keepends=True)[0] + SETUP_GUARD, 1, False),
    ("malformed slack", SETUP_STOP.replace("-9.10000228881836", "nan"), 1, False),
    ("no floors", SETUP_RESULTS + SETUP_GUARD, 1, False),
    ("stop on hold", HOLD_STOP, 1, False),
    ("empty log", "", 1, False),
])
def test_bad_setup_stop_fails(tmp_path, name, log, status, database):
    result = run_trial(tmp_path, {"lost-undo": (log, status, database)}, faults="lost-undo")
    assert result.returncode != 0, name
    assert "FAIL vt stop trial: fault lost-undo" in result.stdout, name


@pytest.mark.parametrize("name, log", [
    ("stop on setup", SETUP_STOP),
    ("setup under its floor too", HOLD_STOP.replace("setup 17.316871643066406", "setup 14.9")),
    ("hold on its floor", HOLD_STOP.replace("hold 3.3042869567871094", "hold 5.0")),
    ("runs through", FLOORS + HOLD_RESULTS),
])
def test_bad_hold_stop_fails(tmp_path, name, log):
    result = run_trial(tmp_path, {"hold-loss": (log, 1, False)}, faults="hold-loss")
    assert result.returncode != 0, name
    assert "FAIL vt stop trial: fault hold-loss" in result.stdout, name


def test_one_bad_fault_fails_the_trial(tmp_path):
    result = run_trial(tmp_path, {"lost-undo": (SETUP_STOP, 1, False), "hold-loss": (HOLD_STOP, 0, False)})
    assert result.returncode != 0
    assert "PASS vt stop trial: fault lost-undo" in result.stdout
    assert "FAIL vt stop trial: fault hold-loss" in result.stdout


def test_sound_stage_fails(tmp_path):
    result = run_trial(tmp_path, {"none": (FLOORS + SETUP_RESULTS, 0, True)}, faults="none")
    assert result.returncode != 0
    assert "FAIL vt stop trial: fault none" in result.stdout


def test_missing_router_fails(tmp_path):
    command = ["make", "-s", "--no-print-directory", "vt-stop-trial",
               f"OPENROAD_EXE={tmp_path / 'missing'}", f"VT_STOP_WORK={tmp_path / 'work'}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert result.stdout.count("FAIL vt stop trial") == 2
