import os
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SIMULATOR_TIMEOUT = 300
PERIODS = [625, 678]
CLOCKS = "reset_phase_tb: clk period 625 ps, ring_clk period 5000 ps"
GOOD_SUMMARY = "reset_phase_tb: 20 cases, 0 changes between edges, 0 bad answers"
LATENCY = "reset_phase_tb: longest response 21 of 64 ring cycles, 101 read path changes with a new request"
TIMING = "reset_phase_tb: response time 8 to 8 ring cycles over 154 requests in 16 of 16 phase bins"


def run_check(rtl, work, environment=None, period=None):
    environment = dict(os.environ, CHECKS_WORK=str(work), **(environment or {}))
    arguments = [str(rtl)] + ([str(period)] if period else [])
    result = subprocess.run(["checks/reset_phase.sh", *arguments], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=SIMULATOR_TIMEOUT)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0]


# STAND-IN SIMULATOR
# tools/sim.mk takes the simulator command from SIMULATOR, so a script that
# prints a given log judges the runner's parsing without a simulation.
def run_with_log(tmp_path, lines, exit_status=0, period=None):
    log = tmp_path / "canned.log"
    log.write_text("".join(line + "\n" for line in lines))
    script = tmp_path / "canned_simulator"
    script.write_text(f"#!/bin/sh\ncat '{log}'\nexit {exit_status}\n")
    script.chmod(0o755)
    return run_check(ROOT / "rtl", tmp_path / "work", {"SIMULATOR": str(script)}, period)


def test_good_summary_passes(tmp_path):
    status, verdict = run_with_log(tmp_path, [CLOCKS, LATENCY, TIMING, GOOD_SUMMARY])
    assert status == 0 and verdict.startswith("PASS reset_phase: clk 625 ps, 20 of 20 cases, 0 changes"), verdict
    assert "longest response 21 of 64 ring cycles" in verdict, verdict
    assert "response time 8 to 8 ring cycles (8 due) over 154 requests" in verdict, verdict


def test_missing_summary_fails(tmp_path):
    status, verdict = run_with_log(tmp_path, [CLOCKS, LATENCY, TIMING, "reset_phase_tb: stopped after 200 us"])
    assert status == 1 and verdict.startswith("FAIL") and "without a summary" in verdict, verdict


def test_changes_between_edges_fail(tmp_path):
    summary = GOOD_SUMMARY.replace("0 changes", "40 changes")
    status, verdict = run_with_log(tmp_path, [CLOCKS, TIMING, summary])
    assert status == 1 and verdict.startswith("FAIL") and "40 changes between edges" in verdict, verdict


def test_bad_answers_fail(tmp_path):
    summary = GOOD_SUMMARY.replace("0 bad answers", "2 bad answers")
    status, verdict = run_with_log(tmp_path, [CLOCKS, TIMING, summary])
    assert status == 1 and verdict.startswith("FAIL") and "2 bad answers" in verdict, verdict


def test_missing_cases_fail(tmp_path):
    status, verdict = run_with_log(tmp_path, [CLOCKS, TIMING, GOOD_SUMMARY.replace("20 cases", "19 cases")])
    assert status == 1 and verdict.startswith("FAIL") and "19 of 20 cases" in verdict, verdict


def test_simulator_error_fails(tmp_path):
    status, verdict = run_with_log(tmp_path, [CLOCKS, TIMING, GOOD_SUMMARY], exit_status=1)
    assert status == 1 and verdict.startswith("FAIL") and "simulator exit 0" not in verdict, verdict


def test_period_not_taken_fails(tmp_path):
    # A simulator that drops the plusarg runs clk at the testbench's default.
    status, verdict = run_with_log(tmp_path, [CLOCKS, LATENCY, TIMING, GOOD_SUMMARY], period=678)
    assert status == 1 and verdict.startswith("FAIL") and "678 ps" in verdict, verdict


@pytest.mark.parametrize("times", ["8 to 9", "7 to 8", "9 to 9"])
def test_other_response_time_fails(tmp_path, times):
    timing = TIMING.replace("8 to 8", times)
    status, verdict = run_with_log(tmp_path, [CLOCKS, LATENCY, timing, GOOD_SUMMARY])
    assert status == 1 and verdict.startswith("FAIL") and f"response time {times} ring cycles" in verdict, verdict


def test_missing_response_time_fails(tmp_path):
    status, verdict = run_with_log(tmp_path, [CLOCKS, LATENCY, GOOD_SUMMARY])
    assert status == 1 and verdict.startswith("FAIL") and "no response time" in verdict, verdict


def test_missing_phase_bins_fail(tmp_path):
    timing = TIMING.replace("16 of 16", "15 of 16")
    status, verdict = run_with_log(tmp_path, [CLOCKS, LATENCY, timing, GOOD_SUMMARY])
    assert status == 1 and verdict.startswith("FAIL") and "15 of 16 phase bins" in verdict, verdict


def test_unknown_period_fails(tmp_path):
    status, verdict = run_check(ROOT / "rtl", tmp_path, period=700)
    assert status == 1 and verdict.startswith("FAIL") and "700 ps" in verdict, verdict


def test_missing_rtl_fails(tmp_path):
    status, verdict = run_check(tmp_path / "missing", tmp_path)
    assert status == 1 and verdict.startswith("FAIL"), verdict


# SIMULATION
# The frozen RTL has the fault, and the tops' RTL is the frozen one with the
# RTL hunks of release 1.8's patch and of the mend applied.
CHANGES = ["eco/valid_mode.patch", "eco/reset_phase.patch"]


def tops_rtl(tmp_path):
    tree = tmp_path / "tops"
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    subprocess.run(["git", "apply", "--include=rtl/*", *[str(ROOT / change) for change in CHANGES]],
                   cwd=tree, check=True)
    return tree / "rtl"


def patched_rtl(rtl, name, pattern, replacement):
    source = rtl / name
    text = source.read_text()
    patched, count = re.subn(pattern, replacement, text)
    assert count == 1, pattern
    source.write_text(patched)
    return rtl


def count(verdict, what):
    found = re.search(rf"(\d+) {what}", verdict)
    assert found, verdict
    return int(found.group(1))


@pytest.mark.parametrize("period", PERIODS)
def test_frozen_rtl_fails(tmp_path, period):
    status, verdict = run_check(ROOT / "rtl", tmp_path, period=period)
    assert status == 1 and verdict.startswith(f"FAIL reset_phase: clk {period} ps"), verdict
    assert "20 of 20 cases" in verdict and count(verdict, "changes between edges") > 0, verdict


@pytest.mark.parametrize("period", PERIODS)
def test_tops_rtl_passes(tmp_path, period):
    status, verdict = run_check(tops_rtl(tmp_path), tmp_path, period=period)
    assert status == 0 and verdict.startswith(f"PASS reset_phase: clk {period} ps, 20 of 20 cases"), verdict
    assert "response time 8 to 8 ring cycles" in verdict and "16 of 16 phase bins" in verdict, verdict


def test_late_acknowledge_fails_at_678(tmp_path):
    # Three more settling cycles raise the acknowledge 7 clk cycles after the
    # first edge of clk that sees the request. At 625 ps that is still before
    # the next edge of ring_clk, and at 678 ps it is after it whenever that
    # first edge comes more than 254 ps after the request.
    rtl = tops_rtl(tmp_path)
    for pattern, replacement in [(r"logic \[1:0\] settle;", "logic [4:0] settle;"),
                                 (r"\{settle\[0\], perform\}", "{settle[3:0], perform}"),
                                 (r"if \(settle\[1\]\)", "if (settle[4])"),
                                 (r"settle\[1\] &&", "settle[4] &&")]:
        patched_rtl(rtl, "ske_ring_bridge.sv", pattern, replacement)
    status, verdict = run_check(rtl, tmp_path, period=625)
    assert status == 0 and "response time 8 to 8 ring cycles" in verdict, verdict
    status, verdict = run_check(rtl, tmp_path, period=678)
    assert status == 1 and verdict.startswith("FAIL") and "response time 8 to 9 ring cycles" in verdict, verdict


def test_bridge_on_reset_pin_fails(tmp_path):
    # The pin changes at every phase of the cases, and it is released at a
    # falling edge of clk.
    rtl = patched_rtl(tops_rtl(tmp_path), "corvus_ske.sv", r"(\.core_rst_n\s*\()\w+(\))", r"\1rst_n\2")
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and count(verdict, "changes between edges") > 0, verdict


def test_read_data_in_reset_fails(tmp_path):
    # Only the reads under a core reset are answered with status 1.
    rtl = patched_rtl(tops_rtl(tmp_path), "ske_ring_bridge.sv", r"answer_data   <= 32'd0;", "answer_data   <= 32'd1;")
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and "5 bad answers" in verdict, verdict
