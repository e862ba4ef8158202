import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = ROOT / "flow/common/platform.mk"
LISTS = ["SLOW_LIB_FILES", "FAST_LIB_FILES", "LEF_FILES", "GDS_FILES", "FILL_CELLS", "LIB_FILES"]

# A make that prints the word count of each list, at its own level and in a
# make called from it, as make signoff calls the tile's sign-off.
PROBE = """include {platform}
show:
\t@echo {fields}
nested:
\t@$(MAKE) --no-print-directory -f {probe} show
"""


def counts(tmp_path, platform, target):
    probe = tmp_path / "probe.mk"
    fields = " ".join(f"$(words $({name}))" for name in LISTS)
    probe.write_text(PROBE.format(platform=platform, fields=fields, probe=probe))
    result = subprocess.run(["make", "--no-print-directory", "-f", str(probe), target],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    words = result.stdout.split()
    assert len(words) == len(LISTS), result.stdout
    return dict(zip(LISTS, map(int, words)))


def test_lists_equal_in_nested_make(tmp_path):
    top = counts(tmp_path, PLATFORM, "show")
    assert top["SLOW_LIB_FILES"] > 0 and top["FAST_LIB_FILES"] > 0
    assert counts(tmp_path, PLATFORM, "nested") == top


def test_probe_sees_lists_appended_twice(tmp_path):
    # Without the clearing of the inherited lists, the platform appends the
    # other Vts' files a second time in the called make.
    text = PLATFORM.read_text()
    clearing = [line for line in text.splitlines() if "undefine" in line]
    assert len(clearing) == 1
    broken = tmp_path / "platform.mk"
    broken.write_text(text.replace(clearing[0], ""))
    top = counts(tmp_path, broken, "show")
    nested = counts(tmp_path, broken, "nested")
    assert nested["SLOW_LIB_FILES"] > top["SLOW_LIB_FILES"]
