import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "common" / "grade_design.py"


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def design(tmp_path, clocks):
    path = tmp_path / "design.json"
    path.write_text(json.dumps({"top": "corvus_ske", "clocks": clocks, "flow": {"sdc": ["a.sdc"]}}))
    return path


def test_clock_and_constraints_of_the_grade(tmp_path):
    sdc = tmp_path / "grade.sdc"
    sdc.write_text("")
    source = design(tmp_path, [{"port": "clk", "period_ns": 0.625, "target_ns": 0.625},
                               {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}])
    out = tmp_path / "out.json"
    result = run(source, "0.678", out, sdc)
    assert result.returncode == 0, result.stderr
    written = json.loads(out.read_text())
    assert written["clocks"][0] == {"port": "clk", "period_ns": 0.678, "target_ns": 0.678}
    assert written["clocks"][1]["period_ns"] == 5.0
    assert written["flow"]["sdc"] == [str(sdc)]


def test_checked_in_design_files(tmp_path):
    for source, sdc in [("design.json", "constraints/corvus_ske.func.678.sdc"),
                        ("designs/ske_tile.json", "constraints/ske_tile.func.678.sdc")]:
        out = tmp_path / "out.json"
        result = subprocess.run([sys.executable, str(SCRIPT), source, "0.678", str(out), sdc],
                                cwd=ROOT, capture_output=True, text=True)
        assert result.returncode == 0, result.stderr
        original = json.loads((ROOT / source).read_text())
        written = json.loads(out.read_text())
        assert written.pop("clocks") != original.pop("clocks")
        assert written.pop("flow")["sdc"] == [sdc]
        original.pop("flow")
        assert written == original


def test_no_core_clock_fails(tmp_path):
    sdc = tmp_path / "grade.sdc"
    sdc.write_text("")
    source = design(tmp_path, [{"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}])
    result = run(source, "0.678", tmp_path / "out.json", sdc)
    assert result.returncode == 1
    assert "FAIL grade design" in result.stderr


def test_missing_constraints_and_bad_period_fail(tmp_path):
    source = design(tmp_path, [{"port": "clk", "period_ns": 0.625, "target_ns": 0.625}])
    assert run(source, "0.678", tmp_path / "out.json", tmp_path / "none.sdc").returncode == 1
    sdc = tmp_path / "grade.sdc"
    sdc.write_text("")
    assert run(source, "fast", tmp_path / "out.json", sdc).returncode == 1
    assert run(source, "0.678", tmp_path / "out.json").returncode == 2


def test_sources_from_a_patched_copy(tmp_path):
    copy = tmp_path / "source"
    for path in ("rtl/a.sv", "tb/tb.sv", "tests/cases/x.hex", "doc/spec.rst", "model/m.py"):
        (copy / path).parent.mkdir(parents=True, exist_ok=True)
        (copy / path).write_text("")
    sdc = tmp_path / "grade.sdc"
    sdc.write_text("")
    source = tmp_path / "design.json"
    source.write_text(json.dumps({"top": "t", "files": ["rtl/a.sv"], "inc": [],
                                  "clocks": [{"port": "clk", "period_ns": 0.625, "target_ns": 0.625}],
                                  "bench": {"files": ["tb/tb.sv"], "data": ["tests/cases"]},
                                  "spec": "doc/spec.rst", "model": "model/m.py", "flow": {"sdc": ["a.sdc"]}}))
    out = tmp_path / "out.json"
    result = run("--source", copy, source, "0.625", out, sdc)
    assert result.returncode == 0, result.stderr
    written = json.loads(out.read_text())
    assert written["files"] == [str(copy / "rtl/a.sv")]
    assert written["bench"]["files"] == [str(copy / "tb/tb.sv")]
    assert written["bench"]["data"] == [str(copy / "tests/cases")]
    assert written["spec"] == str(copy / "doc/spec.rst") and written["model"] == str(copy / "model/m.py")

    (copy / "tb/tb.sv").unlink()
    result = run("--source", copy, source, "0.625", out, sdc)
    assert result.returncode == 1 and "lacks" in result.stderr and "tb/tb.sv" in result.stderr


def test_defines_reach_the_design(tmp_path):
    sdc = tmp_path / "grade.sdc"
    sdc.write_text("")
    source = design(tmp_path, [{"port": "clk", "period_ns": 0.625, "target_ns": 0.625}])
    out = tmp_path / "out.json"
    result = run("--define", "SKE_ROW_HALVES=1", source, "0.625", out, sdc)
    assert result.returncode == 0, result.stderr
    assert json.loads(out.read_text())["defines"] == {"SKE_ROW_HALVES": "1"}
    assert "SKE_ROW_HALVES=1" in result.stdout


def test_malformed_define_fails(tmp_path):
    sdc = tmp_path / "grade.sdc"
    sdc.write_text("")
    source = design(tmp_path, [{"port": "clk", "period_ns": 0.625, "target_ns": 0.625}])
    result = run("--define", "ROW HALVES", source, "0.625", tmp_path / "out.json", sdc)
    assert result.returncode == 1
    assert "not NAME=VALUE" in result.stderr
