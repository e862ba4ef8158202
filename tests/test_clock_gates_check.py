import os
import pathlib
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
SIMULATOR_TIMEOUT = 600
GROUPS = "bank 40 of 40, input 8 of 8, report 8 of 8, generator 1 of 1, spine 3 of 3"


def run_check(rtl, work):
    environment = dict(os.environ, CHECKS_WORK=str(work))
    result = subprocess.run(["checks/clock_gates.sh", str(rtl)], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=SIMULATOR_TIMEOUT)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0]


def mutated_rtl(folder, name, old, new):
    shutil.copytree(ROOT / "rtl", folder)
    source = folder / name
    text = source.read_text()
    patched = text.replace(old, new, 1)
    assert patched != text
    source.write_text(patched)
    return folder


def test_group_gates_pass(tmp_path):
    status, verdict = run_check(ROOT / "rtl", tmp_path)
    assert status == 0 and verdict.startswith("PASS"), verdict
    assert GROUPS in verdict and "score 1 of 1, track 1 of 1, pass 1 of 1" in verdict
    assert "divider 1 of 1, high 80 of 80 gates in bounds" in verdict and "% saved)" in verdict
    assert "high 80 of 80 gates at their reference" in verdict, verdict
    assert "0 moves with the gate shut, 0 unknown" in verdict, verdict


def test_bank_gate_held_open(tmp_path):
    rtl = mutated_rtl(tmp_path / "bank_open", "ske_hypothesis.sv",
                      "assign bank_enable = coef_write || !rst_n;", "assign bank_enable = 1'b1;")
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and "bank 0 of 40" in verdict, verdict


def test_bank_gate_shut_in_reset(tmp_path):
    # The load after every reset rewrites the bank, so only the count in reset sees this.
    rtl = mutated_rtl(tmp_path / "bank_reset", "ske_hypothesis.sv",
                      "assign bank_enable = coef_write || !rst_n;", "assign bank_enable = coef_write;")
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and "bank 0 of 40" in verdict, verdict
    assert "0 faults" in verdict


def test_result_gate_open_in_every_state(tmp_path):
    rtl = mutated_rtl(tmp_path / "result_open", "ske_search.sv",
                      "assign result_enable = (state == FIT_SUM) || (state == SCORES) || !rst_n;",
                      "assign result_enable = 1'b1;")
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and "result 0 of 1" in verdict, verdict


def test_high_gate_open_with_hypothesis_gate(tmp_path):
    rtl = mutated_rtl(tmp_path / "high_a_open", "ske_hypothesis.sv",
                      "assign high_a_enable = gate_enable && (wrap_a || acc_restart || !rst_n);",
                      "assign high_a_enable = gate_enable;")
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and "high 80 of 80" in verdict, verdict
    edges = verdict.split("high a ")[-1].split(" and high b ")[0]
    assert f"of {edges} hypothesis edges in the window" in verdict, verdict


def test_high_gate_shut_in_reset(tmp_path):
    # The restart of every window clears the high bits, so only the count in reset sees this.
    rtl = mutated_rtl(tmp_path / "high_b_reset", "ske_hypothesis.sv",
                      "assign high_b_enable = gate_enable && (wrap_b || acc_restart || !rst_n);",
                      "assign high_b_enable = gate_enable && (wrap_b || acc_restart);")
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and "high 40 of 80" in verdict, verdict
    assert "0 faults" in verdict


def test_high_gate_open_on_every_small_term(tmp_path):
    # The b gates open for every term of zero or more, which stays within
    # the hypothesis gate's edges and changes no sum.
    rtl = mutated_rtl(tmp_path / "high_b_often", "ske_hypothesis.sv",
                      "assign wrap_b = (tone_b[B_LOW-1:B_LOW-3] != '0", "assign wrap_b = (1'b1")
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and "high 40 of 80 gates at their reference" in verdict, verdict
    assert "high 80 of 80 gates in bounds" in verdict and "0 faults" in verdict, verdict


# TOPS OF RELEASE 1.10
# The frozen RTL with the RTL hunks of release 1.8's patch and of the reset
# phase mend applied, as the tops are built.
def tops_rtl(folder):
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    changes = [str(ROOT / change) for change in ("eco/valid_mode.patch", "eco/reset_phase.patch")]
    subprocess.run(["git", "apply", "--include=rtl/*", *changes], cwd=folder, check=True)
    return folder / "rtl"


def test_tops_rtl_passes(tmp_path):
    status, verdict = run_check(tops_rtl(tmp_path / "tops"), tmp_path)
    assert status == 0 and verdict.startswith("PASS") and "divider 1 of 1" in verdict, verdict


def test_divider_gate_reset_term_stuck(tmp_path):
    # Sign-off's mutant 15 of release 1.10: the divider gate's reset term held
    # asserted, which the bench cannot see, since the datapath holds its
    # value while the gate passes idle edges.
    rtl = tops_rtl(tmp_path / "tops")
    source = rtl / "ske_divider.sv"
    text = source.read_text()
    patched = text.replace("start || running || done || !gate_rst_n;", "start || running || done || !1'b0;", 1)
    assert patched != text
    source.write_text(patched)
    status, verdict = run_check(rtl, tmp_path)
    assert status == 1 and verdict.startswith("FAIL") and "divider 0 of 1" in verdict, verdict
