import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

REGISTER_PATH = """Startpoint: gen_hyp[2].u_hypothesis.qf_even_late[1]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: gen_hyp[2].u_hypothesis.q_lag_diff[16]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

Fanout   Delay    Time   Description
---------------------------------------------------------------
          0.00    0.00   clock clk (rise edge)
        187.41  187.41   clock network delay (propagated)
          0.00  187.41 ^ gen_hyp[2].u_hypothesis.qf_even_late[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1   63.07  250.48 ^ gen_hyp[2].u_hypothesis.qf_even_late[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          0.05  250.53 ^ rebuffer1941/A (BUFx3_ASAP7_75t_SL)
    12   30.55  281.08 ^ rebuffer1941/Y (BUFx3_ASAP7_75t_SL)
          0.44  281.52 ^ _33466_/A (INVx2_ASAP7_75t_SL)
    12  500.00  781.52 v _33466_/Y (INVx2_ASAP7_75t_SL)
          0.25  781.77 v gen_hyp[2].u_hypothesis.q_lag_diff[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                781.77   data arrival time

        625.00  625.00   clock clk (rise edge)
        158.41  783.41   clock network delay (propagated)
        -20.00  763.41   clock uncertainty
         20.63  784.04   clock reconvergence pessimism
                784.04 ^ gen_hyp[2].u_hypothesis.q_lag_diff[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        -17.82  766.22   library setup time
                766.22   data required time
---------------------------------------------------------------
                766.22   data required time
               -781.77   data arrival time
---------------------------------------------------------------
                -15.55   slack (VIOLATED)

"""

PORT_PATH = """Startpoint: smp_first (input port clocked by clk)
Endpoint: u_ingress.truncated$_SDFF_PP0_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

Fanout   Delay    Time   Description
---------------------------------------------------------------
          0.00    0.00   clock clk (rise edge)
        395.82  395.82   clock network delay (propagated)
        305.10  700.92 v input external delay
     1    5.07  705.99 v smp_first (in)
          0.70  706.69 v input3552/A (BUFx3_ASAP7_75t_SL)
     4  248.00  954.69 v input3552/Y (BUFx3_ASAP7_75t_SL)
          0.82  955.51 v u_ingress.truncated$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                955.51   data arrival time

        625.00  625.00   clock clk (rise edge)
        334.34  959.34   clock network delay (propagated)
        -20.00  939.34   clock uncertainty
          0.00  939.34   clock reconvergence pessimism
                939.34 ^ u_ingress.truncated$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        -16.62  922.73   library setup time
                922.73   data required time
---------------------------------------------------------------
                922.73   data required time
               -955.51   data arrival time
---------------------------------------------------------------
                -32.79   slack (VIOLATED)

"""


def run(tmp_path, level, text):
    report = tmp_path / "paths.rpt"
    report.write_text(text)
    out = tmp_path / "table.rst"
    result = subprocess.run([sys.executable, "checks/period_table.py", level, f"{report}:routed", "--out", str(out)],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    return result, out


def test_tile_path_is_classed_and_split(tmp_path):
    result, out = run(tmp_path, "tile", REGISTER_PATH)
    assert result.returncode == 0, result.stdout
    row = [line for line in out.read_text().splitlines() if line.startswith("lag-one terms")]
    assert len(row) == 1
    fields = row[0].split()
    # class (2 words), unit, count, worst, depth, cell, wire, clock, port, setup, uncertainty, fanout
    assert fields[2:13] == ["hyp2", "1", "-15.6", "2", "594", "1", "8", "0", "18", "20", "12"]
    empty = [line.split() for line in out.read_text().splitlines() if line.startswith("FIR products")]
    assert empty == [["FIR", "products", "-", "0", "-"] + ["-"] * 8 + ["none"]]


def test_top_port_path(tmp_path):
    result, out = run(tmp_path, "top", PORT_PATH)
    assert result.returncode == 0, result.stdout
    row = [line for line in out.read_text().splitlines() if line.startswith("port paths")]
    fields = row[0].split()
    assert fields[2:6] == ["ports", "1", "-32.8", "1"]
    assert fields[8] == "61"      # clock: 395.82 - 334.34
    assert fields[9] == "305"     # external input delay


def test_unread_line_fails(tmp_path):
    bad = REGISTER_PATH.replace("        -17.82  766.22   library setup time", "        -17.82  766.22   something new")
    result, _ = run(tmp_path, "tile", bad)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL period table")


def test_missing_slack_fails(tmp_path):
    bad = REGISTER_PATH.replace("                -15.55   slack (VIOLATED)\n", "")
    result, _ = run(tmp_path, "tile", bad)
    assert result.returncode == 1
