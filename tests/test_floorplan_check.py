import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "check_floorplan.py"

EDGE = 69.12


def write_top(folder, height=None, north_orient="FS", smp_edge="west", break_chain=None, extra_flop=None):
    """A top of eight tiles at full size, one scan flop a chain."""
    units = 1000
    width = 4 * EDGE + 60
    height = 2 * EDGE + 30 if height is None else height

    def um(value):
        return int(round(value * units))

    components = []
    for column in range(4):
        x = 12 + column * (EDGE + 12)
        components.append(f"    - u_tile_{column} ske_tile + FIXED ( {um(x)} {um(9)} ) N ;")
        components.append(f"    - u_tile_{7 - column} ske_tile + FIXED ( {um(x)} {um(EDGE + 21)} ) {north_orient} ;")
    for chain in range(9):
        components.append(f"    - u_search.flop_{chain} SDFHx1_ASAP7_75t_L + PLACED ( {um(50 + chain)} {um(35)} ) N ;")
    if extra_flop:
        components.append(f"    - {extra_flop} SDFHx1_ASAP7_75t_L + FIXED ( {um(70)} {um(35)} ) N ;")

    pins = {"clk": ("south", 2.0), "rst_n": ("south", 4.0), "ring_in_valid": ("south", 50.0),
            "smp_valid": (smp_edge, 20.0), "skw_valid": ("east", 25.0)}
    for chain in range(9):
        pins[f"scan_in[{chain}]"] = ("south", 30.0 + chain)
        pins[f"scan_out[{chain}]"] = ("south", 40.0 + chain)
    pin_lines = []
    for name, (edge, offset) in pins.items():
        x, y = {"west": (0, offset), "east": (width, offset), "south": (offset, 0), "north": (offset, height)}[edge]
        layer = "M4" if edge in ("west", "east") else "M5"
        pin_lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER {layer} ( -12 -42 ) ( 12 42 )\n"
                         f"        + PLACED ( {um(x)} {um(y)} ) N ;")

    nets = []
    for chain in range(9):
        if chain < 8:
            nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( u_tile_0 scan_in[{chain}] ) + USE SIGNAL ;")
            for tile in range(7):
                nets.append(f"    - link_{chain}_{tile} ( u_tile_{tile} scan_out[{chain}] ) "
                            f"( u_tile_{tile + 1} scan_in[{chain}] ) + USE SIGNAL ;")
            head_net, head = f"head_{chain}", f"( u_tile_7 scan_out[{chain}] )"
        else:
            head_net, head = f"scan_in[{chain}]", f"( PIN scan_in[{chain}] )"
        flop_input = "SE" if chain == break_chain else "SI"
        nets.append(f"    - {head_net} {head} ( u_search.flop_{chain} {flop_input} ) + USE SIGNAL ;")
        nets.append(f"    - scan_out[{chain}] ( u_search.flop_{chain} QN ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")

    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN corvus_ske ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA ( 0 0 ) ( {um(width)} {um(height)} ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pin_lines)} ;", *pin_lines, "END PINS",
        f"NETS {len(nets)} ;", *nets, "END NETS",
        "END DESIGN", ""])
    (folder / "top.def").write_text(text)
    (folder / "ske_tile.lef").write_text(f"MACRO ske_tile\n  CLASS BLOCK ;\n  SIZE {EDGE} BY {EDGE} ;\nEND ske_tile\n")
    (folder / "config.mk").write_text("export MAX_ROUTING_LAYER = M7\n")


def run_check(folder):
    return subprocess.run(
        [sys.executable, str(CHECK), "--level", "top", "--top-def", str(folder / "top.def"),
         "--top-settings", str(folder / "config.mk"), "--tile-lef", str(folder / "ske_tile.lef")],
        capture_output=True, text=True, timeout=60)


def test_good_top_passes(tmp_path):
    write_top(tmp_path)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def test_bad_top_fails(tmp_path):
    write_top(tmp_path, height=170.0, north_orient="N", smp_edge="south", break_chain=3)
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "is not 2:1" in result.stdout
    assert "north row tile u_tile_7 is placed N, not FS" in result.stdout
    assert "top pin smp_valid is on the south edge, not the west edge" in result.stdout
    assert "scan chain 3 does not reach scan_out[3]" in result.stdout


def test_spare_flop_off_the_chains(tmp_path):
    write_top(tmp_path, extra_flop="spare_m0_flop_0")
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    write_top(tmp_path, extra_flop="u_regs.stray_flop")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "1 scan flops are on no chain, such as u_regs.stray_flop" in result.stdout


def test_missing_def_fails(tmp_path):
    write_top(tmp_path)
    (tmp_path / "top.def").unlink()
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "cannot check" in result.stdout


def write_tile(folder, side=EDGE, setting=EDGE, start=60.0, pending=""):
    """A placed tile with one scan flop a chain, and its floorplan with cells for the given start."""
    units = 1000

    def um(value):
        return int(round(value * units))

    flops = [f"    - u_front.flop_{chain} SDFHx1_ASAP7_75t_L + PLACED ( {um(5 + chain)} {um(5)} ) N ;"
             for chain in range(8)]
    pins = []
    nets = []
    for chain in range(8):
        for name, x in ((f"scan_in[{chain}]", 10 + chain), (f"scan_out[{chain}]", 30 + chain)):
            pins.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                        f"      + PORT\n        + LAYER M5 ( -12 -42 ) ( 12 42 )\n"
                        f"        + PLACED ( {um(x)} {um(side)} ) N ;")
        nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( u_front.flop_{chain} SI ) + USE SIGNAL ;")
        nets.append(f"    - scan_out[{chain}] ( u_front.flop_{chain} QN ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")

    def design(components, with_pins):
        return "\n".join([
            "VERSION 5.8 ;", "DESIGN ske_tile ;", f"UNITS DISTANCE MICRONS {units} ;",
            f"DIEAREA ( 0 0 ) ( {um(side)} {um(side)} ) ;",
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            f"PINS {len(pins) if with_pins else 0} ;", *(pins if with_pins else []), "END PINS",
            f"NETS {len(nets) if with_pins else 0} ;", *(nets if with_pins else []), "END NETS",
            "END DESIGN", ""])

    (folder / "placed.def").write_text(design(flops, True))
    # The floorplan: the flops, a block of logic that sets the start, and taps, which do not count.
    logic = start / 100.0 * side * side - 8 * 0.3
    components = [line.replace(" + PLACED", "").split(" ) N")[0].rsplit(" (", 1)[0] + " ;" for line in flops]
    components += ["    - u_logic LOGIC_BLOCK ;", "    - TAP_0 TAPCELL_ASAP7_75t_L ;", "    - TAP_1 TAPCELL_ASAP7_75t_L ;"]
    (folder / "floorplan.def").write_text(design(components, False))
    (folder / "cells.lef").write_text(
        "MACRO SDFHx1_ASAP7_75t_L\n  SIZE 1.0 BY 0.3 ;\nEND SDFHx1_ASAP7_75t_L\n"
        f"MACRO LOGIC_BLOCK\n  SIZE 1.0 BY {logic:.4f} ;\nEND LOGIC_BLOCK\n"
        "MACRO TAPCELL_ASAP7_75t_L\n  SIZE 100.0 BY 10.0 ;\nEND TAPCELL_ASAP7_75t_L\n")
    (folder / "config.mk").write_text(f"TILE_CORE_SIDE ?= {setting:.2f}\n")
    (folder / "pending").write_text("*\n" + pending)


def run_tile(folder):
    command = [sys.executable, str(CHECK), "--level", "tile", "--tile-def", str(folder / "placed.def"),
               "--tile-floorplan-def", str(folder / "floorplan.def"), "--tile-settings", str(folder / "config.mk"),
               "--cell-lef", str(folder / "cells.lef"), "--pending", str(folder / "pending")]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_good_tile_passes(tmp_path):
    write_tile(tmp_path, start=67.99)
    result = run_tile(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "tile starts at 68.0%" in result.stdout
    assert "PASS" in result.stdout


def test_tile_start_above_limit_fails(tmp_path):
    write_tile(tmp_path, start=68.1)
    result = run_tile(tmp_path)
    assert result.returncode == 1
    assert "tile starts at 68.1% (3253.5 um2 of cells with scan flops and spares), above 68.0%" in result.stdout


def test_listed_start_miss_is_open(tmp_path):
    write_tile(tmp_path, start=70.0, pending="tile_start_utilization 70.0% against 68%\n")
    result = run_tile(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "OPEN: tile: tile starts at 70.0%" in result.stdout
    write_tile(tmp_path, start=67.0, pending="tile_start_utilization 70.0% against 68%\n")
    result = run_tile(tmp_path)
    assert result.returncode == 1
    assert "still on the pending list" in result.stdout


def test_smaller_tile_fails(tmp_path):
    write_tile(tmp_path, side=66.96, setting=66.96, start=67.0)
    result = run_tile(tmp_path)
    assert result.returncode == 1
    assert "tile side setting is 66.96, not 69.12" in result.stdout
    assert "tile outline 66.960 x 66.960 um is not 69.12 x 69.12 um" in result.stdout


def test_top_other_than_locked_outline_fails(tmp_path):
    global EDGE
    saved = EDGE
    EDGE = 66.96
    try:
        write_top(tmp_path)
    finally:
        EDGE = saved
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "top outline 327.840 x 163.920 um is not 336.48 x 168.24 um" in result.stdout
