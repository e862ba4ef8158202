import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "eco" / "layout_digest.py"


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def gds(stamp, name=b"TOP\x00", end=True):
    dates = struct.pack(">12H", *([2026, 12, 24, 17, stamp, 0] * 2))
    data = record(0x0002, struct.pack(">H", 600)) + record(0x0102, dates) + record(0x0206, b"LIB\x00")
    data += record(0x0502, dates) + record(0x0606, name) + record(0x0700)
    return data + (record(0x0400) if end else b"")


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def test_timestamps_do_not_count(tmp_path):
    first, second, other = tmp_path / "a.gds", tmp_path / "b.gds", tmp_path / "c.gds"
    first.write_bytes(gds(1))
    second.write_bytes(gds(2))
    other.write_bytes(gds(1, name=b"TIP\x00"))
    digests = [run(path).stdout.split()[0] for path in (first, second, other)]
    assert digests[0] == digests[1] != digests[2]


def test_check_fails_on_a_changed_layout(tmp_path):
    layout, listing = tmp_path / "a.gds", tmp_path / "digests"
    layout.write_bytes(gds(1))
    listing.write_text(run(layout).stdout)
    result = run("--check", listing)
    assert result.returncode == 0 and "PASS layout digest: 1 files" in result.stdout
    layout.write_bytes(gds(1, name=b"TIP\x00"))
    result = run("--check", listing)
    assert result.returncode == 1 and "FAIL layout digest: 1 of 1 files differ" in result.stdout


def test_unreadable_layouts_fail(tmp_path):
    layout, listing = tmp_path / "a.gds", tmp_path / "digests"
    layout.write_bytes(gds(1, end=False))
    assert "no ENDLIB record" in run(layout).stdout
    listing.write_text("# nothing\n")
    assert run("--check", listing).returncode == 1
    listing.write_text(f"0123  {tmp_path / 'missing.def'}\n")
    result = run("--check", listing)
    assert result.returncode == 1 and "FAIL layout digest" in result.stdout
