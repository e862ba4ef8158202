import json
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
PATCH = ROOT / "eco" / "valid_mode.patch"
DESIGN_FILES = ["design.json", "designs/ske_tile.json"]
MAX_RUNS = 12


def named_tests(entry):
    names = [word[len("+test="):] for word in entry.split() if word.startswith("+test=")]
    return names[0].split(",") if len(names) == 1 else []


def seed_of(entry):
    seeds = [word for word in entry.split() if word.startswith("+seed=")]
    return seeds[0] if seeds else "+seed=1"


def run_list_problems(frozen, patched):
    # valid_mode has a run of its own, which takes the place of a frozen run
    # whose test keeps another run; every other run stays as it is
    problems = []
    if len(patched) > MAX_RUNS:
        problems.append(f"{len(patched)} runs, at most {MAX_RUNS}")
    shared = [entry for entry in patched if len(named_tests(entry)) != 1]
    if shared:
        problems.append(f"runs that name more or less than one test: {shared}")
    own = [index for index, entry in enumerate(patched) if named_tests(entry) == ["valid_mode"]]
    if len(own) != 1 or any("valid_mode" in named_tests(entry) for entry in shared):
        problems.append("valid_mode has no run of its own")
        return problems
    if len(patched) != len(frozen):
        problems.append(f"{len(patched)} runs against {len(frozen)} frozen ones")
        return problems
    replaced = frozen[own[0]]
    others = patched[:own[0]] + patched[own[0] + 1:]
    if others != frozen[:own[0]] + frozen[own[0] + 1:]:
        problems.append(f"runs other than valid_mode's changed: {others}")
    if not any(named_tests(entry) == named_tests(replaced) for entry in others):
        problems.append(f"{replaced} was the last run of its test")
    if seed_of(patched[own[0]]) != seed_of(replaced):
        problems.append(f"valid_mode's run does not keep the seed of {replaced}")
    if not any(named_tests(entry) == ["stream"] for entry in patched):
        problems.append("stream has no run of its own")
    return problems


@pytest.fixture(scope="module")
def patched(tmp_path_factory):
    copy = tmp_path_factory.mktemp("patched")
    for name in re.findall(r"^diff --git a/(\S+) b/", PATCH.read_text(), re.MULTILINE):
        if (ROOT / name).exists():
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / name, copy / name)
    result = subprocess.run(["patch", "-s", "-p1", "-F0", "--no-backup-if-mismatch", "-d", str(copy), "-i", str(PATCH)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return copy


def plusargs(path):
    return json.loads(path.read_text())["bench"]["plusargs"]


@pytest.mark.parametrize("name", DESIGN_FILES)
def test_valid_mode_has_a_run_of_its_own(patched, name):
    runs = plusargs(patched / name)
    assert run_list_problems(plusargs(ROOT / name), runs) == []
    assert "+test=valid_mode +seed=5" in runs and "+test=stream" in runs


def test_both_levels_list_the_same_runs(patched):
    assert plusargs(patched / "design.json") == plusargs(patched / "designs/ske_tile.json")


def test_bench_takes_the_test(patched):
    bench = (patched / "tb" / "corvus_ske_tb.sv").read_text()
    assert re.search(r'^\s*"valid_mode":\s*test_valid_mode\(\);', bench, re.MULTILINE)


def test_shared_and_dropped_runs_are_refused():
    frozen = plusargs(ROOT / "design.json")
    shared = [entry if entry != "+test=stream +seed=5" else "+test=stream,valid_mode +seed=5" for entry in frozen]
    assert any("valid_mode has no run of its own" in problem for problem in run_list_problems(frozen, shared))
    last_stall = [entry if entry != "+test=stall" else "+test=valid_mode" for entry in frozen]
    assert any("last run of its test" in problem for problem in run_list_problems(frozen, last_stall))
    thirteen = frozen + ["+test=valid_mode +seed=5"]
    assert any("at most 12" in problem for problem in run_list_problems(frozen, thirteen))
    moved = [entry if entry != "+test=stream +seed=5" else "+test=valid_mode +seed=5" for entry in frozen]
    moved[0] = "+test=workload +seed=9"
    assert any("changed" in problem for problem in run_list_problems(frozen, moved))
