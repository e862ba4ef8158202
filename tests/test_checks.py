import json
import os
import pathlib
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
STREAM_FIELDS = ["valid", "first", "last", "i", "q"]
SIMULATOR_TIMEOUT = 600


def run(command, work):
    environment = dict(os.environ, CHECKS_WORK=str(work))
    result = subprocess.run([str(part) for part in command], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=SIMULATOR_TIMEOUT)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL "))]
    assert len(verdicts) == 1, result.stdout + result.stderr
    return result.returncode, verdicts[0]


def assert_pass(command, work):
    status, verdict = run(command, work)
    assert status == 0 and verdict.startswith("PASS"), verdict
    return verdict


def assert_fail(command, work):
    status, verdict = run(command, work)
    assert status != 0 and verdict.startswith("FAIL"), verdict
    return verdict


def module(name, ports, body):
    declarations = "\n".join(f"  {direction} {width}{port};" for direction, width, port in ports)
    names = ", ".join(port for _, _, port in ports)
    return f"module {name} ({names});\n{declarations}\n{body}endmodule\n"


# VT SHARE
def vt_netlist(name, slvt, other, extra=""):
    cells = [f"  INVx1_ASAP7_75t_SL s{k} (.A(a), .Y(y{k}));\n" for k in range(slvt)]
    cells += [f"  INVx1_ASAP7_75t_R r{k} (.A(a), .Y(z{k}));\n" for k in range(other)]
    cells += [f"  TAPCELL_ASAP7_75t_L t{k} ();\n" for k in range(20)]
    cells += [f"  DECAPx1_ASAP7_75t_SL d{k} ();\n" for k in range(20)]
    return module(name, [("input", "", "a")], "".join(cells) + extra)


def vt_top(slvt, other):
    tiles = "".join(f"  ske_tile u_tile_{k} (.a(a));\n" for k in range(8))
    return vt_netlist("corvus_ske", slvt, other, tiles)


def test_vt_share(tmp_path):
    tile = tmp_path / "tile.v"
    top = tmp_path / "top.v"
    command = ["checks/vt_share.py", tile, top]

    tile.write_text(vt_netlist("ske_tile", 27, 73))
    top.write_text(vt_top(0, 100))
    assert "24.0%" in assert_pass(command, tmp_path)

    tile.write_text(vt_netlist("ske_tile", 31, 69))
    top.write_text(vt_top(4, 96))
    assert "28.0%" in assert_pass(command, tmp_path)
    tile.write_text(vt_netlist("ske_tile", 32, 68))
    top.write_text(vt_top(0, 100))
    assert "28.4%" in assert_fail(command, tmp_path)

    top.write_text(vt_top(0, 100).replace("  INVx1_ASAP7_75t_R r0", "  always @(a) r0"))
    assert_fail(command, tmp_path)
    top.unlink()
    assert_fail(command, tmp_path)


# LATENCY
def latency_tile():
    ports = [("input", "", "clk"), ("output", "", "score_valid")]
    body = ""
    for field in STREAM_FIELDS:
        width = "[1:0] " if field in ("i", "q") else ""
        ports.append(("input", width, f"stream_{field}"))
        for bit in ([0, 1] if width else [None]):
            net = f"stream_{field}" + (f"[{bit}]" if bit is not None else "")
            label = f"{field}{bit if bit is not None else ''}"
            body += f"  DFFHQNx1_ASAP7_75t_L r_{label} (.CLK(clk), .D({net}), .QN(q_{label}));\n"
    body += "  AND2x2_ASAP7_75t_R u_score (.A(q_valid), .B(q_i0), .Y(score_valid));\n"
    return module("ske_tile", ports, body)


def latency_top(stages, late_tile=None):
    ports = [("input", "", "clk")]
    body = ""
    buses = {}
    for field in STREAM_FIELDS:
        width = "[1:0] " if field in ("i", "q") else ""
        ports.append(("input", width, f"smp_{field}"))
        bits = [0, 1] if width else [None]
        ends = []
        for bit in bits:
            net = f"smp_{field}" + (f"[{bit}]" if bit is not None else "")
            label = f"{field}{bit if bit is not None else ''}"
            for stage in range(stages):
                body += f"  DFFHQNx1_ASAP7_75t_L p_{label}_{stage} (.CLK(clk), .D({net}), .QN(n_{label}_{stage}));\n"
                net = f"n_{label}_{stage}"
            body += f"  INVx1_ASAP7_75t_R v_{label} (.A({net}), .Y(s_{label}));\n"
            body += f"  DFFHQNx1_ASAP7_75t_L x_{label} (.CLK(clk), .D(s_{label}), .QN(l_{label}));\n"
            ends.append(label)
        buses[field] = ends

    def connection(prefix, field):
        nets = [f"{prefix}_{label}" for label in buses[field]]
        return nets[0] if len(nets) == 1 else "{ " + ", ".join(reversed(nets)) + " }"

    for k in range(8):
        prefix = "l" if k == late_tile else "s"
        pins = ", ".join(f".stream_{field}({connection(prefix, field)})" for field in STREAM_FIELDS)
        body += f"  ske_tile u_tile_{k} (.clk(clk), {pins}, .score_valid(score_{k}));\n"
    return module("corvus_ske", ports, body)


def test_latency(tmp_path):
    tile = tmp_path / "tile.v"
    top = tmp_path / "top.v"
    command = ["checks/latency.py", top, tile]
    tile.write_text(latency_tile())

    top.write_text(latency_top(3))
    assert "4 stages" in assert_pass(command, tmp_path)
    top.write_text(latency_top(4))
    assert "5 stages" in assert_pass(command, tmp_path)

    top.write_text(latency_top(5))
    assert "6 stages" in assert_fail(command, tmp_path)
    top.write_text(latency_top(3, late_tile=5))
    assert "differ" in assert_fail(command, tmp_path)
    top.write_text(latency_top(3).replace(".stream_last(s_last)", ".stream_last(1'b0)"))
    assert_fail(command, tmp_path)
    top.write_text(latency_top(3).replace("DFFHQNx1_ASAP7_75t_L p_valid_0", "DFFWEIRD_ASAP7_75t_L p_valid_0"))
    assert_fail(command, tmp_path)


# IR SUM
def test_ir_sum(tmp_path):
    tile = tmp_path / "tile.json"
    top = tmp_path / "top.json"
    command = ["checks/ir_sum.py", tile, top]

    tile.write_text(json.dumps({"figures": {"ir_drop_pct": 0.6}}))
    top.write_text(json.dumps({"figures": {"ir_drop_pct.VDD": 1.8, "ir_drop_pct.VSS": 1.2}}))
    assert "3.000%" in assert_pass(command, tmp_path)

    top.write_text(json.dumps({"figures": {"ir_drop_pct.VDD": 1.9, "ir_drop_pct.VSS": 1.2}}))
    assert "3.125%" in assert_fail(command, tmp_path)

    top.write_text(json.dumps({"checks": [{"name": "ir", "items": [
        {"name": "VDD", "figures": {"ir_drop_pct": 1.0}},
        {"name": "VSS", "figures": {"ir_drop_pct": 2.0}}]}]}))
    assert "3.250%" in assert_fail(command, tmp_path)

    top.write_text(json.dumps({"figures": {"power_mw": 40.0}, "checks": {"ir": {"status": "pass", "figures": {
        "ir_drop_pct": 1.7}, "items": [{"name": "VDD", "status": "pass"}]}}}))
    assert "2.875%" in assert_pass(command, tmp_path)

    top.write_text(json.dumps({"figures": {"power_mw": 40.0}, "checks": {"ir": {"status": "fail", "figures": {}}}}))
    assert_fail(command, tmp_path)
    top.write_text(json.dumps({"figures": {"ir_drop_pct": "n/a"}}))
    assert_fail(command, tmp_path)
    top.write_text("{")
    assert_fail(command, tmp_path)
    top.unlink()
    assert_fail(command, tmp_path)


# SCAN SHIFT
def scan_tile(chain_length=3):
    ports = [("input", "", "clk"), ("input", "", "scan_en"), ("input", "[7:0] ", "scan_in"),
             ("output", "[7:0] ", "scan_out"), ("input", "", "d")]
    body = ""
    for k in range(8):
        net = f"scan_in[{k}]"
        for stage in range(chain_length):
            body += (f"  SDFHx1_ASAP7_75t_L f_{k}_{stage} (.CLK(clk), .D(d), .SE(scan_en), "
                     f".SI({net}), .QN(q_{k}_{stage}));\n")
            net = f"q_{k}_{stage}"
            if stage == 0 and k % 2:
                body += f"  INVx1_ASAP7_75t_SL i_{k} (.A({net}), .Y(v_{k}));\n"
                net = f"v_{k}"
        body += f"  BUFx2_ASAP7_75t_R b_{k} (.A({net}), .Y(scan_out[{k}]));\n"
    return module("ske_tile", ports, body)


def scan_top():
    ports = [("input", "", "clk"), ("input", "", "ring_clk"), ("input", "", "scan_en"),
             ("input", "[8:0] ", "scan_in"), ("output", "[8:0] ", "scan_out")]
    body = "  wire [7:0] head;\n"
    for k in range(8):
        body += f"  SDFHx1_ASAP7_75t_L h_{k} (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[{k}]), .QN(head[{k}]));\n"
    previous = "head"
    for tile in range(8):
        body += f"  wire [7:0] link_{tile};\n"
        body += (f"  ske_tile u_tile_{tile} (.clk(clk), .scan_en(scan_en), .scan_in({previous}), "
                 f".scan_out(link_{tile}), .d(1'b1));\n")
        previous = f"link_{tile}"
    body += f"  assign scan_out[7:0] = {previous};\n"
    body += "  SDFHx2_ASAP7_75t_SL r_0 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(ring_0));\n"
    body += "  SDFHx1_ASAP7_75t_R r_1 (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(ring_0), .QN(scan_out[8]));\n"
    return module("corvus_ske", ports, body)


def test_scan_shift_tile(tmp_path):
    tile = tmp_path / "tile.v"
    command = ["checks/scan_shift.sh", tile]

    tile.write_text(scan_tile())
    assert "8 chains of ske_tile, 24 flops" in assert_pass(command, tmp_path)

    # Two scan inputs swapped inside chain 2
    text = scan_tile()
    text = text.replace(".SI(q_2_0)", ".SI(TEMP)").replace(".SI(q_2_1)", ".SI(q_2_0)").replace(".SI(TEMP)", ".SI(q_2_1)")
    tile.write_text(text)
    assert_fail(command, tmp_path)

    # Chains 3 and 4 crossed
    tile.write_text(scan_tile().replace(".SI(q_3_1)", ".SI(TEMP)").replace(".SI(q_4_1)", ".SI(q_3_1)")
                    .replace(".SI(TEMP)", ".SI(q_4_1)"))
    assert_fail(command, tmp_path)

    # One flop of chain 5 out of shift, which only the simulation sees
    tile.write_text(scan_tile().replace(".SE(scan_en), .SI(q_5_1)", ".SE(1'b0), .SI(q_5_1)"))
    assert "1 of 8 chains wrong" in assert_fail(command, tmp_path)

    # An inverter that the chain's count does not account for
    tile.write_text(scan_tile().replace("INVx1_ASAP7_75t_SL i_1 ", "BUFx2_ASAP7_75t_SL i_1 "))
    assert_pass(command, tmp_path)
    tile.write_text(scan_tile().replace(".SI(q_6_1), .QN(q_6_2)", ".SI(n_6), .QN(q_6_2)")
                    .replace("  BUFx2_ASAP7_75t_R b_6", "  INVx1_ASAP7_75t_R w_6 (.A(q_6_1), .Y(n_6));\n  BUFx2_ASAP7_75t_R b_6"))
    assert_pass(command, tmp_path)

    # A spare flop off the chains passes; the same flop under another name does not
    spare = "  SDFHx1_ASAP7_75t_L NAME (.CLK(low), .D(low), .SE(low), .SI(low), .QN());\n  TIELOx1_ASAP7_75t_L spare_tie_a (.L(low));\n"
    tile.write_text(scan_tile().replace("endmodule", spare.replace("NAME", "spare_a_flop_0") + "endmodule"))
    assert_pass(command, tmp_path)
    tile.write_text(scan_tile().replace("endmodule", spare.replace("NAME", "extra_flop_0") + "endmodule"))
    assert "flops on no chain" in assert_fail(command, tmp_path)

    tile.unlink()
    assert_fail(command, tmp_path)


def test_scan_shift_top(tmp_path):
    tile = tmp_path / "tile.v"
    top = tmp_path / "top.v"
    command = ["checks/scan_shift.sh", top, tile]
    tile.write_text(scan_tile(2))
    top.write_text(scan_top())
    assert "9 chains of corvus_ske, 138 flops" in assert_pass(command, tmp_path)

    top.write_text(scan_top().replace(".scan_in(link_3)", ".scan_in({ link_3[7:2], link_3[0], link_3[1] })"))
    assert_fail(command, tmp_path)
    top.write_text(scan_top().replace(".SE(scan_en), .SI(ring_0)", ".SE(1'b0), .SI(ring_0)"))
    assert_fail(command, tmp_path)


# RESET FROM X
def test_reset_x(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    command = ["checks/reset_x.sh", rtl]
    assert_pass(command, tmp_path)

    # smp_ready without its reset
    ingress = rtl / "ske_ingress.sv"
    text = ingress.read_text()
    patched = text.replace("      smp_ready     <= 1'b0;\n      window_open   <= 1'b0;", "      window_open   <= 1'b0;", 1)
    assert patched != text
    ingress.write_text(patched)
    assert "core outputs unknown" in assert_fail(command, tmp_path)

    shutil.rmtree(rtl)
    assert_fail(command, tmp_path)


# CLOCK GATES
def mutated_rtl(folder, name, old, new):
    shutil.copytree(ROOT / "rtl", folder)
    source = folder / name
    text = source.read_text()
    patched = text.replace(old, new, 1)
    assert patched != text
    source.write_text(patched)
    return folder


def test_clock_gates(tmp_path):
    command = ["checks/clock_gates.sh"]
    assert "48 of 48 gates open in reset and 0 while idle" in assert_pass(command, tmp_path)

    # Hypothesis gates open out of reset instead of in it
    rtl = mutated_rtl(tmp_path / "hypothesis_reset", "ske_hypothesis.sv", "|| coef_write || !rst_n;", "|| coef_write || rst_n;")
    assert "8 of 48 gates open in reset and 40 while idle" in assert_fail(command + [rtl], tmp_path)

    # Magnitude gates without the reset term
    rtl = mutated_rtl(tmp_path / "magnitude_reset", "ske_magnitude.sv", "start || busy || !rst_n;", "start || busy;")
    assert "40 of 48 gates open in reset" in assert_fail(command + [rtl], tmp_path)

    # Hypothesis gates that ignore the enable bit
    rtl = mutated_rtl(tmp_path / "hypothesis_enable", "ske_hypothesis.sv", "(pipe_busy && enabled)", "pipe_busy")
    assert "8 of 8 disabled" in assert_fail(command + [rtl], tmp_path)

    assert_fail(command + [tmp_path / "missing"], tmp_path)


# IR MAPS
def ir_csv(path, rows):
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"] + rows
    path.write_text("\n".join(lines) + "\n")


def test_ir_map(tmp_path):
    good = tmp_path / "good"
    good.mkdir()
    ir_csv(good / "VDD.voltage.csv", ["a,VDD,M1,1.0,1.0,0.695", "b,VDD,M1,3.0,2.0,0.690"])
    ir_csv(good / "VSS.voltage.csv", ["a,VSS,M1,1.0,1.0,0.004", "b,VSS,M1,3.0,2.0,0.001"])
    result = subprocess.run(["python3", "checks/ir_map.py", str(good), str(tmp_path / "map")],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "VDD worst 10.00 mV" in result.stdout and "VSS worst 4.00 mV" in result.stdout
    for rail in ("VDD", "VSS"):
        assert (tmp_path / f"map_{rail}.png").read_bytes().startswith(b"\x89PNG")

    # A line that cannot be read, and a rail that is missing, fail.
    bad = tmp_path / "bad"
    bad.mkdir()
    ir_csv(bad / "VDD.voltage.csv", ["a,VDD,M1,1.0,1.0,not-a-number"])
    ir_csv(bad / "VSS.voltage.csv", ["a,VSS,M1,1.0,1.0,0.004"])
    result = subprocess.run(["python3", "checks/ir_map.py", str(bad), str(tmp_path / "bad_map")],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0 and "FAIL ir_map" in result.stdout
    (bad / "VDD.voltage.csv").unlink()
    result = subprocess.run(["python3", "checks/ir_map.py", str(bad), str(tmp_path / "bad_map")],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0 and "is missing" in result.stdout


# SHARED INPUTS
def shared_netlist(extra=""):
    ports = [("input", "", "clk"), ("input", "", "a"), ("input", "", "b"), ("input", "", "c"), ("input", "", "d")]
    body = (
        "  wire n, m, x, y, s, co;\n"
        "  assign m = n;\n"
        "  INVx1_ASAP7_75t_R inv (.A(a), .Y(n));\n"
        "  AO221x1_ASAP7_75t_SL fold (.A1(n), .A2(b), .B1(n), .B2(c), .C(d), .Y(x));\n"
        "  AO22x1_ASAP7_75t_R alias (.A1(n), .A2(b), .B1(m), .B2(c), .Y(y));\n"
        "  FAx1_ASAP7_75t_L adder (.A(x), .B(b), .CI(c), .CON(co), .SN(s));\n"
        "  AO32x1_ASAP7_75t_L tied (.A1(a), .A2(1'b1), .A3(1'b1), .B1(b), .B2(c), .Y());\n"
        "  DFFHQNx1_ASAP7_75t_L \\u_hypothesis.acc_a[0]$_DFF_P_  (.CLK(clk), .D(x), .QN());\n"
        "  DFFHQNx1_ASAP7_75t_L \\u_hypothesis.tone_a[0]$_DFF_P_  (.CLK(clk), .D(co), .QN());\n"
        "  DFFHQNx1_ASAP7_75t_L u_other (.CLK(clk), .D(y), .QN());\n"
    )
    return module("ske_tile", ports, body + extra)


def shared_run(netlist, *options):
    return subprocess.run(["python3", "checks/shared_inputs.py", str(netlist), *map(str, options)],
                          cwd=ROOT, capture_output=True, text=True)


def test_shared_inputs(tmp_path):
    netlist = tmp_path / "tile.v"
    netlist.write_text(shared_netlist())
    result = shared_run(netlist, "--cone", r"u_hypothesis\.acc_a\[", "--match", "alias", "--list")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "shared inputs: 2 of 8 cells" in result.stdout
    assert "AO221x1_ASAP7_75t_SL  A1+B1 1" in result.stdout
    assert "AO22x1_ASAP7_75t_R  A1+B1 1" in result.stdout
    assert "matching alias: 1 of 1 cells" in result.stdout
    assert "fan-in of u_hypothesis\\.acc_a\\[: 1 of 2 cells, 1 AO221x1_ASAP7_75t_SL" in result.stdout
    assert "  fold AO221x1_ASAP7_75t_SL A1+B1" in result.stdout

    liberty = tmp_path / "cells.lib"
    liberty.write_text("library (tiny) {\n" + "".join(
        f"  cell ({cell}) {{\n" + "".join(f"    pin ({pin}) {{ direction : {direction} ; }}\n" for pin, direction in pins)
        + "  }\n" for cell, pins in [
            ("INVx1_ASAP7_75t_R", [("A", "input"), ("Y", "output")]),
            ("AO221x1_ASAP7_75t_SL", [("A1", "input"), ("A2", "input"), ("B1", "input"), ("B2", "input"), ("C", "input"), ("Y", "output")]),
            ("AO22x1_ASAP7_75t_R", [("A1", "input"), ("A2", "input"), ("B1", "input"), ("B2", "input"), ("Y", "output")]),
            ("FAx1_ASAP7_75t_L", [("A", "input"), ("B", "input"), ("CI", "input"), ("CON", "output"), ("SN", "output")]),
            ("AO32x1_ASAP7_75t_L", [("A1", "input"), ("A2", "input"), ("A3", "input"), ("B1", "input"), ("B2", "input"), ("Y", "output")]),
            ("DFFHQNx1_ASAP7_75t_L", [("CLK", "input"), ("D", "input"), ("QN", "output")])]) + "}\n")
    result = shared_run(netlist, "--liberty", liberty)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "shared inputs: 2 of 8 cells" in result.stdout

    # A netlist that cannot be read, or whose cells have no known pins, gives
    # no count.
    for bad in [shared_netlist("  always @(a) x = b;\n"),
                shared_netlist("  AO99x1_ASAP7_75t_R odd (.A(a), .Y());\n"),
                shared_netlist("  INVx1_ASAP7_75t_R wrong (.Z(a), .Y());\n"),
                module("ske_tile", [("input", "", "a")], "")]:
        netlist.write_text(bad)
        result = shared_run(netlist)
        assert result.returncode != 0 and "FAIL shared_inputs" in result.stdout, result.stdout
        assert "shared inputs:" not in result.stdout

    netlist.write_text(shared_netlist())
    result = shared_run(netlist, "--cone", "no_such_register")
    assert result.returncode != 0 and "no register matches" in result.stdout
    liberty.write_text("library (tiny) {\n  cell (INVx1_ASAP7_75t_R) {\n    pin (A) { capacitance : 1 ; }\n  }\n}\n")
    result = shared_run(netlist, "--liberty", liberty)
    assert result.returncode != 0 and "has no direction" in result.stdout
    result = shared_run(tmp_path / "missing.v")
    assert result.returncode != 0 and "FAIL shared_inputs" in result.stdout
