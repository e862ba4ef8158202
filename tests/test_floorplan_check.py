import pathlib
import subprocess
import sys

import pytest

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


STRIP_GRID = {"width": 0.544, "pitch": 10.8, "offset": 2.7, "spacing": 0.672}
STRIP_TILE_PINS = [("rst_n", 5.376, "INPUT"), ("scan_in[0]", 4.32, "INPUT"), ("coef_data[0]", 12.48, "INPUT"),
                   ("stream_valid", 21.504, "INPUT"), ("stream_q[15]", 29.184, "INPUT"), ("clk", 34.56, "INPUT"),
                   ("score_valid", 40.32, "OUTPUT")]


def write_strip(folder, edge=EDGE):
    """A placed strip: tiles in one row, the tiles' own straps on their feed points, the spine's quarters in the band."""
    units = 1000
    width = 8 * edge + 108
    height = edge + 30
    tile_wests = [12 + column * (edge + 12) for column in range(8)]

    def um(value):
        return int(round(value * units))

    components = [f"    - u_tile_{column} ske_tile + FIXED ( {um(x)} {um(21)} ) FS ;" for column, x in enumerate(tile_wests)]
    registers = {"west": 160.0, "east": 480.0, "centre": 330.0}
    for quarter, x in registers.items():
        for offset, name in enumerate(("coef_data\\[0\\]", "rst_n", "score_valid")):
            components.append(f"    - u_spine.{quarter}_{name}$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED "
                              f"( {um(x + offset)} {um(12)} ) N ;")
    components.append(f"    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;")

    pins = {"clk": ("south", 2.0), "rst_n": ("south", 4.0), "scan_en": ("south", 87.0),
            **{f"scan_in[{chain}]": ("south", 80.0 + chain * 0.2) for chain in range(9)},
            **{f"scan_out[{chain}]": ("south", 90.0 + chain * 0.2) for chain in range(9)},
            "ring_clk": ("south", 330.0),
            "ring_in_valid": ("south", 331.5), "smp_valid": ("west", 15.0), "smp_i[0]": ("west", 16.0),
            "skw_valid": ("east", 12.0), "skw_data[0]": ("east", 13.0)}
    pin_lines = []
    for name, (side, offset) in pins.items():
        x, y = {"west": (0, offset), "east": (width, offset), "south": (offset, 0)}[side]
        layer = "M4" if side in ("west", "east") else "M5"
        pin_lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER {layer} ( -12 -42 ) ( 12 42 )\n"
                         f"        + PLACED ( {um(x)} {um(y)} ) N ;")

    # The tiles' own straps on the feed points, and the top grid, cut at the
    # tiles, in the margins, channels, band and north margin.
    special = []
    for order, net in enumerate(("VDD", "VSS")):
        step = order * (STRIP_GRID["width"] + STRIP_GRID["spacing"])
        shapes = []
        for west in tile_wests:
            x = STRIP_GRID["offset"] + step
            while x < edge:
                shapes.append(f"M7 544 + SHAPE STRIPE ( {um(west + x)} {um(22.198)} ) ( {um(west + x)} {um(89.367)} )")
                x += STRIP_GRID["pitch"]
        x = STRIP_GRID["offset"] + step
        while x < width:
            if any(west <= x <= west + edge for west in tile_wests):
                shapes.append(f"M7 544 + SHAPE STRIPE ( {um(x)} {um(0.369)} ) ( {um(x)} {um(17.548)} )")
                shapes.append(f"M7 544 + SHAPE STRIPE ( {um(x)} {um(90.948)} ) ( {um(x)} {um(98.798)} )")
            else:
                shapes.append(f"M7 544 + SHAPE STRIPE ( {um(x)} {um(0.369)} ) ( {um(x)} {um(98.798)} )")
            x += STRIP_GRID["pitch"]
        shapes.append(f"M7 0 + SHAPE STRIPE ( {um(tile_wests[0] + 2.972)} {um(30)} ) via7_8_544_1600_21_7_78_78")
        special.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n      + ROUTED "
                       + "\n      NEW ".join(shapes) + " ;")

    # Scan: chains 0 to 7 through the tiles west to east and one top flop,
    # chain 8 through the last top flop.
    nets = []
    flops = [line.split()[1] for line in components if "SDFHx1" in line]
    for chain in range(9):
        stops = ([(f"u_tile_{column}", f"scan_in[{chain}]", f"scan_out[{chain}]") for column in range(8)]
                 if chain < 8 else [])
        stops.append((flops[chain], "SI", "QN"))
        sources = [("PIN", f"scan_in[{chain}]")] + [(inst, out) for inst, _, out in stops]
        sinks = [(inst, into) for inst, into, _ in stops] + [("PIN", f"scan_out[{chain}]")]
        for index, (source, sink) in enumerate(zip(sources, sinks)):
            name = {0: f"scan_in[{chain}]", len(stops): f"scan_out[{chain}]"}.get(index, f"chain_{chain}_{index}")
            nets.append(f"    - {name} ( {source[0]} {source[1]} ) ( {sink[0]} {sink[1]} ) ;")

    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN corvus_ske ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA ( 0 0 ) ( {um(width)} {um(height)} ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pin_lines)} ;", *pin_lines, "END PINS",
        f"SPECIALNETS {len(special)} ;", *special, "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, "END NETS",
        "END DESIGN", ""])
    (folder / "strip.def").write_text(text)

    lef = [f"MACRO ske_tile\n  CLASS BLOCK ;\n  SIZE {edge} BY {edge} ;"]
    for name, x, direction in STRIP_TILE_PINS:
        lef.append(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n"
                   f"        RECT  {x} {edge - 0.084:.3f} {x + 0.024:.3f} {edge} ;\n    END\n  END {name}")
    lef.append("END ske_tile\n")
    (folder / "ske_tile.lef").write_text("\n".join(lef))
    (folder / "settings.mk").write_text("STRIP_RING_PIN_X = 330.48\n")
    (folder / "grid.tcl").write_text("".join(f"set grid_m7_{name} {value}\n" for name, value in STRIP_GRID.items()))


def edit(path, old, new):
    text = path.read_text()
    assert old in text, old
    path.write_text(text.replace(old, new))


def run_strip(folder):
    command = [sys.executable, str(CHECK), "--level", "strip", "--strip-def", str(folder / "strip.def"),
               "--strip-tile-lef", str(folder / "ske_tile.lef"), "--strip-settings", str(folder / "settings.mk"),
               "--grid-settings", str(folder / "grid.tcl")]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_good_strip_passes(tmp_path):
    write_strip(tmp_path)
    result = run_strip(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "strip die: 660.960 x 99.120 um for T = 69.12" in result.stdout
    assert "worst offset 0.000 um" in result.stdout
    assert "west 3 registers to 4 input pins of tiles 0 to 3, worst 153.7 um" in result.stdout
    assert "PASS: floorplan targets of strip" in result.stdout


def test_strip_die_fails(tmp_path):
    write_strip(tmp_path)
    edit(tmp_path / "strip.def", "DIEAREA ( 0 0 ) ( 660960 99120 )", "DIEAREA ( 0 0 ) ( 660960 100120 )")
    result = run_strip(tmp_path)
    assert result.returncode == 1
    assert "die 660.960 x 100.120 um is not 8T+108 by T+30 (660.960 x 99.120 um for T = 69.12)" in result.stdout

    write_strip(tmp_path, edge=70.0)
    result = run_strip(tmp_path)
    assert result.returncode == 1
    assert "FAIL: strip: die area 66800.0 um2 is above 66380 um2" in result.stdout


def test_strip_tile_row_fails(tmp_path):
    write_strip(tmp_path)
    edit(tmp_path / "strip.def", "u_tile_2 ske_tile + FIXED ( 174240", "u_tile_2 ske_tile + FIXED ( 255360")
    edit(tmp_path / "strip.def", "u_tile_3 ske_tile + FIXED ( 255360", "u_tile_3 ske_tile + FIXED ( 174240")
    edit(tmp_path / "strip.def", "( 498720 21000 ) FS", "( 498720 21000 ) N")
    result = run_strip(tmp_path)
    assert result.returncode == 1
    assert "u_tile_3 is not east of u_tile_2" in result.stdout
    assert "u_tile_6 is placed N, not FS (MX)" in result.stdout


def test_strip_band_and_margins_fail(tmp_path):
    write_strip(tmp_path)
    text = (tmp_path / "strip.def").read_text()
    for column in range(8):
        x = 12000 + column * 81120
        text = text.replace(f"( {x} 21000 ) FS", f"( {x + 1000} {22000 if column != 5 else 22500} ) FS")
    (tmp_path / "strip.def").write_text(text)
    result = run_strip(tmp_path)
    assert result.returncode == 1
    assert "tiles are not in one row (south edges at 22.000 to 22.500 um)" in result.stdout
    assert "spine band is 22.000 um, not 21.0 um" in result.stdout
    assert "north margin is 7.500 um, not 9.0 um" in result.stdout
    assert "west and east margins are 13.000 and 11.000 um, not 12.0 um" in result.stdout


def test_strip_channel_fails(tmp_path):
    write_strip(tmp_path)
    edit(tmp_path / "strip.def", "u_tile_7 ske_tile + FIXED ( 579840", "u_tile_7 ske_tile + FIXED ( 578840")
    result = run_strip(tmp_path)
    assert result.returncode == 1
    assert "channel between u_tile_6 and u_tile_7 is 11.000 um, not 12.0 um" in result.stdout


def test_strip_pins_fail(tmp_path):
    write_strip(tmp_path)
    strip = tmp_path / "strip.def"
    edit(strip, "+ PLACED ( 0 15000 )", "+ PLACED ( 0 30000 )")
    edit(strip, "+ PLACED ( 4000 0 )", "+ PLACED ( 4000 99120 )")
    edit(strip, "+ PLACED ( 2000 0 )", "+ PLACED ( 20000 0 )")
    edit(strip, "+ PLACED ( 331500 0 )", "+ PLACED ( 340000 0 )")
    result = run_strip(tmp_path)
    assert result.returncode == 1
    assert "1 of 2 smp_ pins are outside the band (y 0 to 21.0 um), such as smp_valid at y = 30.000 um" in result.stdout
    assert "1 of 22 scan_, rst_n and ring_ pins are off the south edge, such as rst_n on the north edge" in result.stdout
    assert "clk is not at the south-west corner (south edge, 20.000 um from the west end)" in result.stdout
    assert "1 of 2 ring pins lie more than 5.0 um from STRIP_RING_PIN_X = 330.48, such as ring_in_valid" in result.stdout


def test_strip_tile_straps_fail(tmp_path):
    write_strip(tmp_path)
    strip = tmp_path / "strip.def"
    # Tile 2's first VDD strap half a width east, tile 3's first one a micron
    # east, off its feed point, and one VSS strap of tile 5 gone.
    edit(strip, "( 176940 22198 ) ( 176940 89367 )", "( 177212 22198 ) ( 177212 89367 )")
    edit(strip, "( 258060 22198 ) ( 258060 89367 )", "( 259060 22198 ) ( 259060 89367 )")
    edit(strip, "\n      NEW M7 544 + SHAPE STRIPE ( 421516 22198 ) ( 421516 89367 )", "")
    result = run_strip(tmp_path)
    assert result.returncode == 1
    assert ("u_tile_2 VDD M7 straps lie up to 0.272 um off the offset of the grid settings "
            "(first strap at 2.972 um from the tile's own west edge, setting 2.700 um)") in result.stdout
    assert "u_tile_2 VDD: " not in result.stdout
    assert "u_tile_3 VDD: 1 feed points of the tile's drop analysis lie off its M7 straps" in result.stdout
    assert "u_tile_5 has 6 VSS M7 straps, the grid settings give 7" in result.stdout
    assert "u_tile_5 VSS: 1 feed points of the tile's drop analysis lie off its M7 straps" in result.stdout
    assert result.stdout.count("FAIL") == 5


def test_strip_spine_fails(tmp_path):
    write_strip(tmp_path)
    strip = tmp_path / "strip.def"
    edit(strip, "u_spine.west_rst_n$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 161000 12000 )",
         "u_spine.west_rst_n$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 200000 12000 )")
    edit(strip, "u_spine.east_score_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 482000 12000 ) N ;",
         "u_spine.east_score_valid$_DFF_P_ SDFHx1_ASAP7_75t_L ;")
    result = run_strip(tmp_path)
    assert result.returncode == 1
    assert ("1 of 3 west quarter registers lie more than 160 um from an input pin of tiles 0 to 3, "
            "worst 191.7 um (u_spine.west_rst_n$_DFF_P_ to u_tile_0/rst_n)") in result.stdout
    assert "1 of 3 east quarter registers are not placed, such as u_spine.east_score_valid$_DFF_P_" in result.stdout


@pytest.mark.parametrize("damage, message", [
    ("missing", "No such file"),
    ("END SPECIALNETS", "no SPECIALNETS section"),
    ("u_tile_4 ske_tile + FIXED ( 336480 21000 ) FS ;", "COMPONENTS declares 18 entries, 17 were read"),
    ("MACRO ske_tile", "no ske_tile in"),
])
def test_unreadable_strip_fails(tmp_path, damage, message):
    write_strip(tmp_path)
    if damage == "missing":
        (tmp_path / "strip.def").unlink()
    elif damage.startswith("MACRO"):
        edit(tmp_path / "ske_tile.lef", damage, "MACRO other_tile")
    else:
        edit(tmp_path / "strip.def", damage, damage.replace(";", "").replace("END SPECIALNETS", "END"))
    result = run_strip(tmp_path)
    assert result.returncode == 1
    assert "FAIL: cannot check" in result.stdout
    assert message in result.stdout


def test_strip_chain_order():
    import importlib.util
    spec = importlib.util.spec_from_file_location("check_floorplan", ROOT / "flow" / "check_floorplan.py")
    check = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(check)
    row = [f"u_tile_{index}" for index in range(8)]
    good = {chain: ["a", *row, "b"] for chain in range(8)}
    good[8] = ["ring_a", "ring_b"]
    assert check.strip_chain_order_errors(good) == []
    bad = dict(good)
    bad[3] = ["a", *row[:5], row[6], row[5], row[7]]
    bad[8] = ["u_tile_0"]
    errors = check.strip_chain_order_errors(bad)
    assert len(errors) == 2
    assert errors[0].startswith("scan chain 3 passes u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_6 u_tile_5")
    assert errors[1] == "scan chain 8 passes u_tile_0, not no tile"
