import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "flow" / "check_floorplan.py"

EDGE = 10.0


def write_top(folder, height=50.0, north_orient="FS", smp_edge="west", break_chain=None, extra_flop=None):
    """A top of 10 um tiles: die 100 x 50 um, one scan flop a chain."""
    units = 1000
    width = 4 * EDGE + 60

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
    write_top(tmp_path, height=52.0, north_orient="N", smp_edge="south", break_chain=3)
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


def test_tile_start_other_than_target_fails(tmp_path):
    config = tmp_path / "config.mk"
    config.write_text("TILE_CORE_UTILIZATION ?= 70\n")
    tile = tmp_path / "tile.def"
    tile.write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 69120 69120 ) ;\n"
                    "COMPONENTS 0 ;\nEND COMPONENTS\nPINS 0 ;\nEND PINS\nNETS 0 ;\nEND NETS\n")
    command = [sys.executable, "flow/check_floorplan.py", "--level", "tile", "--tile-def", str(tile),
               "--tile-settings", str(config)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "tile starting utilization is 70, not 71" in result.stdout + result.stderr
