import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))

import cell_models  # noqa: E402

LIBERTY_DIR = pathlib.Path(cell_models.KIT_LIBERTY)

# The small designs need only these three libraries, which read in a fraction
# of the time of the whole kit.
SMALL_LIBERTY = [LIBERTY_DIR / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
                 LIBERTY_DIR / "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
                 LIBERTY_DIR / "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"]

PORTS = """module corvus_ske (clk, rst_n, scan_en, d, load, start, q, q2);
  input clk, rst_n, scan_en, d, load, start;
  output q, q2;
"""

SYNCHRONIZER = r"""
  TIEHIx1_ASAP7_75t_L u_tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.meta$_DFF_PN0_  (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(meta_n));
  INVx1_ASAP7_75t_R u_meta_inv (.A(meta_n), .Y(meta));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.rst_n$_DFF_PN0_  (.CLK(clk), .D(meta), .RESETN(rst_n), .SETN(one), .QN(sync_n));
  INVx2_ASAP7_75t_SL u_sync_inv (.A(sync_n), .Y(core_rst_n));
"""

CLEARED_DATA = r"""
  AND2x2_ASAP7_75t_R u_clear (.A(d), .B(core_rst_n), .Y(d_clear));
"""

SYNCHRONOUS_RESET = r"""
  DFFHQNx1_ASAP7_75t_L \u_regs.value$_SDFF_PN0_  (.CLK(clk), .D(d_clear), .QN(q));
  SDFHx1_ASAP7_75t_L \u_regs.scanned$_SDFF_PN0_  (.CLK(clk), .D(d_clear), .SE(scan_en), .SI(d), .QN(q2));
  DFFHQNx1_ASAP7_75t_L \u_spine.port_rst_n$_DFF_P_  (.CLK(clk), .D(core_rst_n), .QN(port_rst));
"""

ENABLE_MUX = r"""
  AND2x2_ASAP7_75t_R u_load (.A(load), .B(core_rst_n), .Y(enable));
  INVx1_ASAP7_75t_R u_enable_inv (.A(enable), .Y(hold));
  INVx1_ASAP7_75t_R u_held_inv (.A(held_n), .Y(held));
  AND2x2_ASAP7_75t_R u_take (.A(enable), .B(d), .Y(take));
  AND2x2_ASAP7_75t_R u_keep (.A(hold), .B(held), .Y(keep));
  OR2x2_ASAP7_75t_R u_mux (.A(take), .B(keep), .Y(next));
  DFFHQNx1_ASAP7_75t_L \u_ring_bridge.answer_data[3]$_DFFE_PP_  (.CLK(clk), .D(next), .QN(held_n));
"""

# The gate opens while the reset is asserted. A second gate hangs off the
# first one's clock, behind a buffer.
GATES = r"""
  OR2x2_ASAP7_75t_R u_open (.A(start), .B(sync_n), .Y(gate_enable));
  ICGx1_ASAP7_75t_L \u_search.u_gain_gate.u_icg  (.CLK(clk), .ENA(gate_enable), .SE(scan_en), .GCLK(gated));
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(gated), .Y(gated_buffered));
  ICGx1_ASAP7_75t_L \u_search.u_word_gate.u_icg  (.CLK(gated_buffered), .ENA(load), .SE(scan_en), .GCLK(word_clock));
"""


def behind_gates(data):
    return (f"  DFFHQNx1_ASAP7_75t_L \\u_search.gain_store[0]$_DFFE_PP_  (.CLK(gated_buffered), .D({data}), .QN(q));\n"
            f"  DFFHQNx1_ASAP7_75t_L \\u_search.gain_store[1]$_DFFE_PP_  (.CLK(word_clock), .D({data}), .QN(q2));\n")


def write(folder, *parts):
    path = folder / "corvus_ske.v"
    path.write_text(PORTS + SYNCHRONIZER + "".join(parts) + "endmodule\n")
    return path


def run(netlist, liberty=SMALL_LIBERTY):
    command = ["python3", "checks/reset_paths.py", str(netlist)]
    if liberty:
        command += ["--liberty", *map(str, liberty)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0], result.stdout


def assert_pass(netlist, **options):
    status, verdict, output = run(netlist, **options)
    assert status == 0 and verdict.startswith("PASS reset_paths:"), output
    return verdict, output


def assert_fail(netlist, **options):
    status, verdict, output = run(netlist, **options)
    assert status != 0 and verdict.startswith("FAIL reset_paths:"), output
    return verdict, output


# SYNCHRONOUS USE
def test_synchronous_reset_passes(tmp_path):
    verdict, output = assert_pass(write(tmp_path, CLEARED_DATA, SYNCHRONOUS_RESET), liberty=None)
    assert "3 reset nets, 4 flops and 0 clock gates reached, all cleared" in verdict
    assert "  rst_n asserted at 0: 0 flops" in output
    assert "  u_core_reset_sync.rst_n QN asserted at 1: 3 flops" in output


def test_scan_enable_is_held_low(tmp_path):
    # With the scan input on a port that moves, the scan flop's next state
    # is no longer known under the reset.
    netlist = write(tmp_path, CLEARED_DATA, SYNCHRONOUS_RESET.replace(".SE(scan_en)", ".SE(start)"))
    verdict, _ = assert_fail(netlist)
    assert "1 register takes a reset" in verdict and "u_regs.scanned" in verdict


# ENABLE FROM THE RESET
def test_enable_from_reset_fails(tmp_path):
    verdict, output = assert_fail(write(tmp_path, ENABLE_MUX))
    assert "1 register takes a reset combinationally without being cleared by it: u_ring_bridge.answer_data[*]" in verdict
    assert "u_core_reset_sync.rst_n QN asserted at 1: 1 flop and 0 clock gates reached, 1 of them not cleared" in output


# CLOCK GATES
def test_gate_with_uncleared_flops_fails(tmp_path):
    verdict, output = assert_fail(write(tmp_path, GATES, behind_gates("d")))
    assert "2 registers take a reset" in verdict
    assert "behind clock gate u_search.u_gain_gate.u_icg: 2 flops, u_search.gain_store[*] (2)" in verdict
    assert "2 flops not cleared behind 1 gate" in output


def test_gate_with_cleared_flops_passes(tmp_path):
    verdict, _ = assert_pass(write(tmp_path, GATES, CLEARED_DATA, behind_gates("d_clear")))
    assert "3 flops and 1 clock gate reached, all cleared" in verdict


# WHAT CANNOT BE JUDGED
def test_black_box_pin_fails(tmp_path):
    tile = "  ske_tile u_tile_0 (.clk(clk), .rst_n(core_rst_n), .stream_valid(d));\n"
    verdict, _ = assert_fail(write(tmp_path, CLEARED_DATA, SYNCHRONOUS_RESET, tile))
    assert "black-box pins reached, which cannot be judged: u_tile_0.rst_n" in verdict
    netlist = write(tmp_path, CLEARED_DATA, SYNCHRONOUS_RESET, tile.replace("core_rst_n", "port_rst"))
    assert_pass(netlist)


def test_bad_input_fails(tmp_path):
    assert_fail(tmp_path / "missing.v")
    assert_fail(write(tmp_path, ENABLE_MUX.replace("OR2x2_ASAP7_75t_R", "OR2x9_ASAP7_75t_R")))
    assert_fail(write(tmp_path, ENABLE_MUX.replace("OR2x2_ASAP7_75t_R u_mux", "OR2 u_mux")))
    assert_fail(write(tmp_path, ENABLE_MUX.replace(".Y(next)", ".Z(next)")))
    assert_fail(write(tmp_path, "  always @(posedge clk) q <= d;\n"))
    assert_fail(write(tmp_path, CLEARED_DATA, SYNCHRONOUS_RESET), liberty=[tmp_path / "missing.lib"])

    # Without an asynchronous clear there is nothing to check, which is
    # taken as a wrong netlist rather than a pass.
    path = tmp_path / "corvus_ske.v"
    path.write_text(PORTS + "  DFFHQNx1_ASAP7_75t_L u_plain (.CLK(clk), .D(d), .QN(q));\nendmodule\n")
    verdict, _ = assert_fail(path)
    assert "no asynchronously asserted reset" in verdict


# CELL FUNCTIONS
def test_liberty_functions(tmp_path):
    liberty = tmp_path / "cells.lib"
    liberty.write_text("""library (tiny) {
  /* one-line groups and every operator */
  cell (XMUXx1_ASAP7_75t_R) {
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (S) { direction : input ; }
    pin (Y) { direction : output ; function : "(A S') + (B & S)" ; }
    pin (Z) { direction : output ; function : "A ^ !B" ; }
  }
  cell (DFFRx1_ASAP7_75t_R) {
    pin (D) { direction : input ; }
    pin (CLK) { direction : input ; }
    pin (RN) { direction : input ; }
    pin (Q) { direction : output ; function : "IQ" ; }
    ff (IQ, IQN) { next_state : "D" ; clocked_on : "CLK" ; clear : "!RN" ; }
  }
}
""")
    cells = cell_models.read_liberty([str(liberty)])
    mux = cells["XMUXx1"].functions["Y"]
    assert mux.value({"A": 1, "B": 1, "S": "s"}) == 1
    assert mux.value({"A": 0, "B": 1, "S": "s"}) is None
    # A net on two pins counts once, so A ^ !B of one net is always 1.
    assert mux.value({"A": "n", "B": "n", "S": "s"}) is None
    assert cells["XMUXx1"].functions["Z"].value({"A": "n", "B": "n"}) == 1
    assert cells["XMUXx1"].functions["Z"].value({"A": "n", "B": "m"}) is None
    flop = cells["DFFRx1"].state
    assert (flop.kind, flop.variables, flop.data.text, flop.clear.text) == ("ff", ("IQ", "IQN"), "D", "!RN")
    assert flop.clear.value({"RN": 0}) == 1 and flop.preset is None
