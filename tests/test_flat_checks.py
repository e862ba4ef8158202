import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
TIMER_TIMEOUT = 300
TILES = 8
FLOP = "DFFHQNx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"

# SMALL DESIGN
# Each tile holds a chain of two flops and a toggling flop that is clocked
# one buffer later, which gives the tile its skew. The top's chain runs from an input flop through all tiles to an
# output flop, so that every tile boundary carries a path. The input flop's
# two buffers hold the path into the first tile, whose flop is clocked later.
TILE_NETLIST = f"""module ske_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_a, clk_b, n1, toggle;
  {BUFFER} ck0 (.A(clk), .Y(clk_a));
  {BUFFER} ck1 (.A(clk_a), .Y(clk_b));
  {FLOP} r0 (.CLK(clk_a), .D(d), .QN(n1));
  {FLOP} r1 (.CLK(clk_a), .D(n1), .QN(q));
  {FLOP} r2 (.CLK(clk_b), .D(toggle), .QN(toggle));
endmodule
"""

SPEF_HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "0"
*PROGRAM "0"
*VERSION "0"
*DESIGN_FLOW "0"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
{ports}
"""

TILE_SPEF = SPEF_HEADER.format(design="ske_tile", ports="clk I\nd I\nq O") + """
*D_NET clk 1.0
*CONN
*P clk I
*I ck0:A I
*CAP
1 clk 0.5
2 ck0:A 0.5
*RES
1 clk ck0:A 20.0
*END

*D_NET clk_a 3.0
*CONN
*I ck0:Y O
*I ck1:A I
*I r0:CLK I
*CAP
1 ck0:Y 1.0
2 ck1:A 1.0
3 r0:CLK 1.0
*RES
1 ck0:Y ck1:A 10.0
2 ck0:Y r0:CLK 30.0
*END
"""

SDC = """create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold {hold} [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk 50 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
"""


def top_netlist():
    tiles = "".join(f"  ske_tile u_tile_{k} (.clk(clk), .d(chain[{k}]), .q(chain[{k + 1}]));\n"
                    for k in range(TILES))
    return f"""module corvus_ske (clk, d, q);
  input clk;
  input d;
  output q;
  wire [{TILES}:0] chain;
  wire [1:0] held;
  {FLOP} r_in (.CLK(clk), .D(d), .QN(held[0]));
  {BUFFER} hold0 (.A(held[0]), .Y(held[1]));
  {BUFFER} hold1 (.A(held[1]), .Y(chain[0]));
{tiles}  {FLOP} r_out (.CLK(clk), .D(chain[{TILES}]), .QN(q));
endmodule
"""


def top_spef():
    loads = "".join(f"*I u_tile_{k}:clk I\n" for k in range(TILES))
    sinks = ["r_in:CLK", "r_out:CLK"] + [f"u_tile_{k}:clk" for k in range(TILES)]
    caps = "".join(f"{k + 2} {sink} 0.5\n" for k, sink in enumerate(sinks))
    resistors = "".join(f"{k + 1} clk {sink} 15.0\n" for k, sink in enumerate(sinks))
    return SPEF_HEADER.format(design="corvus_ske", ports="clk I\nd I\nq O") + f"""
*D_NET clk 6.0
*CONN
*P clk I
*I r_in:CLK I
*I r_out:CLK I
{loads}*CAP
1 clk 1.0
{caps}*RES
{resistors}*END
"""


def design(folder, period=678, hold=8):
    """The small design's files in folder, and the make settings that point at them."""
    (folder / "tile.v").write_text(TILE_NETLIST)
    (folder / "top.v").write_text(top_netlist())
    for corner in ("slow", "fast", "typical"):
        (folder / f"tile.{corner}.spef").write_text(TILE_SPEF)
        (folder / f"top.{corner}.spef").write_text(top_spef())
    for mode in ("func", "shift"):
        (folder / f"{mode}.sdc").write_text(SDC.format(period=period, hold=hold))
    return {
        "FLAT_TILE_NETLIST": folder / "tile.v",
        "FLAT_TILE_SPEF": folder / "tile.CORNER.spef",
        "FLAT_TOP_NETLIST": folder / "top.v",
        "FLAT_TOP_SPEF": folder / "top.CORNER.spef",
        "FLAT_SDC": folder / "MODE.sdc",
        "FLAT_WORK": folder / "work",
    }


def run(target, settings):
    command = ["make", "-s", "--no-print-directory", target]
    command += [f"{name}={value}" for name, value in settings.items()]
    environment = dict(os.environ, NUM_CORES="2")
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True,
                            timeout=TIMER_TIMEOUT)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL ", "clock tree "))]
    return result.returncode, lines, result.stdout + result.stderr


# FLAT TIMING
def test_flat_timing_passes(tmp_path):
    status, lines, output = run("flat-timing", design(tmp_path))
    assert status == 0, output
    assert [line.split(":")[0] for line in lines] == [
        "PASS flat timing func slow setup", "PASS flat timing func fast hold",
        "PASS flat timing shift slow setup", "PASS flat timing shift fast hold"], output
    assert (tmp_path / "work" / "timing.func.slow.setup.rpt").is_file()
    summary = (tmp_path / "work" / "timing.func.summary.rpt").read_text()
    assert "between levels" in summary and "within a tile" in summary, summary


def test_flat_timing_fails_on_setup(tmp_path):
    settings = design(tmp_path, period=20)
    settings["FLAT_MODES"] = "func"
    status, lines, output = run("flat-timing", settings)
    assert status != 0, output
    assert lines[0].startswith("FAIL flat timing func slow setup: worst slack -"), output
    assert "u_tile_" in lines[0], output


def test_flat_timing_fails_on_hold(tmp_path):
    settings = design(tmp_path, hold=500)
    settings["FLAT_MODES"] = "shift"
    status, lines, output = run("flat-timing", settings)
    assert status != 0, output
    assert lines[0].startswith("PASS flat timing shift slow setup"), output
    assert lines[1].startswith("FAIL flat timing shift fast hold: worst slack -"), output


def test_flat_timing_fails_without_parasitics(tmp_path):
    settings = design(tmp_path)
    settings["FLAT_MODES"] = "func"
    (tmp_path / "tile.fast.spef").unlink()
    status, lines, output = run("flat-timing", settings)
    assert status != 0, output
    assert lines == [lines[0]] and lines[0].startswith("FAIL flat timing func: stopped"), output
    assert "tile.fast.spef" in lines[0], output


def test_flat_timing_fails_when_it_cannot_run(tmp_path):
    settings = design(tmp_path)
    settings["FLAT_MODES"] = "func"
    (tmp_path / "tile.v").write_text(TILE_NETLIST.replace(BUFFER + " ck1", "NOSUCHCELL ck1"))
    status, lines, output = run("flat-timing", settings)
    assert status != 0 and lines[0].startswith("FAIL flat timing func: stopped"), output

    (tmp_path / "top.v").unlink()
    status, lines, output = run("flat-timing", settings)
    assert status != 0 and lines[0].startswith("FAIL flat timing func: stopped"), output


# CLOCK TREE
def test_clock_tree_passes(tmp_path):
    status, lines, output = run("clock-tree", design(tmp_path))
    assert status == 0, output
    assert lines[0].startswith("PASS clock tree typical: insertion "), output
    assert f"{2 + 3 * TILES} flops" in lines[0], output
    assert lines[1].startswith("clock tree slow, not judged: "), output
    table = (tmp_path / "work" / "clock_tree.typical.rpt").read_text().splitlines()
    assert [row.split()[0] for row in table[1:]] == ["top"] + [f"u_tile_{k}" for k in range(TILES)] + ["all"]


def test_clock_tree_fails_over_limits(tmp_path):
    settings = design(tmp_path)
    settings["CLOCK_TREE_CORNERS"] = "typical"
    settings["CLOCK_TILE_SKEW_LIMIT"] = 1
    status, lines, output = run("clock-tree", settings)
    assert status != 0 and lines == [lines[0]], output
    assert lines[0].startswith("FAIL clock tree typical") and "tile skew over 1 ps" in lines[0], output

    settings["CLOCK_TILE_SKEW_LIMIT"] = 60
    settings["CLOCK_INSERTION_LIMIT"] = 1
    status, lines, output = run("clock-tree", settings)
    assert status != 0 and "insertion over 1 ps" in lines[0], output


def test_clock_tree_fails_without_parasitics(tmp_path):
    settings = design(tmp_path)
    (tmp_path / "top.typical.spef").unlink()
    status, lines, output = run("clock-tree", settings)
    assert status != 0, output
    assert lines[0].startswith("FAIL clock tree typical: stopped") and "top.typical.spef" in lines[0], output
    assert lines[1].startswith("clock tree slow, not judged"), output


def test_clock_tree_fails_when_it_cannot_run(tmp_path):
    settings = design(tmp_path)
    settings["CLOCK_TREE_CORNERS"] = "typical"
    (tmp_path / "top.v").write_text(top_netlist().replace("ske_tile u_tile_", "other_tile u_tile_"))
    status, lines, output = run("clock-tree", settings)
    assert status != 0 and lines[0].startswith("FAIL clock tree typical: stopped"), output
