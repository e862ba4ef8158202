import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

REPORT = """Startpoint: a_reg$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: b_reg$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

  Delay    Time   Description
---------------------------------------------------------
   0.00    0.00   clock clk (rise edge)
  {launch}  {launch} ^ a_reg$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  80.00  {arrival} v a_reg$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         {arrival}   data arrival time

 625.00  625.00   clock clk (rise edge)
 150.00  775.00 ^ b_reg$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
 -20.00  755.00   clock uncertainty
  20.00  775.00   clock reconvergence pessimism
 -16.00  759.00   library setup time
         759.00   data required time
---------------------------------------------------------
         {slack}   slack (MET)
"""


def write_report(path, launch, arrival):
    path.write_text(REPORT.format(launch=f"{launch:.2f}", arrival=f"{arrival:.2f}", slack=f"{759.0 - arrival:.2f}"))


def run_compare(folder, facts):
    write_report(folder / "flow.rpt", 150.0, 745.0)
    write_report(folder / "other.rpt", 150.0, 741.0)
    (folder / "sta.tsv").write_text(facts)
    return subprocess.run([sys.executable, str(ROOT / "checks" / "timing_compare.py"), str(folder / "flow.rpt"),
                           str(folder / "other.rpt"), str(folder / "sta.tsv"), "--out", str(folder / "table.rst"),
                           "--count", "1"], capture_output=True, text=True, timeout=60)


def test_timing_compare_reads_both(tmp_path):
    result = run_compare(tmp_path, "slack\tmax\tsetup\t0\t0.0185\tb_reg$_DFF_P_/D\ta_reg$_DFF_P_/QN\n")
    assert result.returncode == 0, result.stdout
    table = (tmp_path / "table.rst").read_text()
    assert "b_reg" in table and "18.5" in table and "14.0" in table and "+4.5" in table and "-4.0" in table


def test_timing_compare_fails_without_signoff_slack(tmp_path):
    result = run_compare(tmp_path, "slack\tmax\tsetup\t0\t0.0185\tother_reg/D\tx/QN\n")
    assert result.returncode == 1
    assert "sign-off has no setup slack for b_reg$_DFF_P_" in result.stdout


NETLIST = """module ske_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  INVx2_ASAP7_75t_L u_inv (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_L {name} (.CLK(clk), .D(n1), .QN(q));
endmodule
"""

LEF = """MACRO INVx2_ASAP7_75t_L
  SIZE 0.162 BY 0.27 ;
END INVx2_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_L
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_L
{scan}"""


def run_area(folder, scan_twin=True):
    (folder / "tile.v").write_text(NETLIST.format(name="\\u_front.in_valid$_DFF_P_ "))
    scan = "MACRO SDFHx1_ASAP7_75t_L\n  SIZE 1.404 BY 0.27 ;\nEND SDFHx1_ASAP7_75t_L\n" if scan_twin else ""
    (folder / "cells.lef").write_text(LEF.format(scan=scan))
    return subprocess.run([sys.executable, str(ROOT / "checks" / "area_table.py"), str(folder / "table.rst"),
                           "--stage", "synthesis", str(folder / "tile.v"), "--lef", str(folder / "cells.lef")],
                          capture_output=True, text=True, timeout=60)


def test_area_table_counts_flops_as_scan_twins(tmp_path):
    result = run_area(tmp_path)
    assert result.returncode == 0, result.stdout
    table = (tmp_path / "table.rst").read_text()
    assert "0.4" in table and "0.3" in table
    assert "u_front.in_valid" in table
    assert "synthesis: 0.4 um2" in result.stdout


def test_area_table_fails_without_cell_size(tmp_path):
    result = run_area(tmp_path, scan_twin=False)
    assert result.returncode == 1
    assert "no LEF size for SDFHx1_ASAP7_75t_L" in result.stdout
