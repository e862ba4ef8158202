#!/usr/bin/env python3
"""Holds each level's placed DEF and flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

# TARGETS
# The start counts every cell of the floorplan, scan flops and spares
# included, taps and endcaps left out, over the core.
TILE_START_LIMIT = 68.0
TILE_SIDE = 69.12
TOP_SIZE = (336.48, 168.24)
START_PENDING_KEY = "tile_start_utilization"
EXCLUDED_FROM_START = re.compile(r"^TAPCELL")
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CHANNEL = 12.0
MARGIN_X = 12.0
MARGIN_Y = 9.0
TILE_TOP_LAYER = 6
TOP_TOP_LAYER = 7
POWER_ONLY_LAYERS = {"M8", "M9"}
CHAINS = 9
TILE_CHAINS = 8
FIRST_STAGE = re.compile(r"_sync\.meta")
SPARE = re.compile(r"^spare_")  # spare flops stay off the chains, inputs tied low
PIN_SIDES = [
    (re.compile(r"smp_"), "west"),
    (re.compile(r"skw_"), "east"),
    (re.compile(r"ring_|scan_|rst_n$|clk$"), "south"),
]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in box.groups()]
        self.declared = {name: int(count) for name, count in re.findall(r"^(\w+) (\d+) ;", text, re.M)
                         if re.search(rf"^END {name}\b", text, re.M)}
        self.read = {}
        self.components = {}
        for match in re.finditer(
                r"^\s*- (\S+) (\S+)(?:[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?[^;]*;",
                section(text, "COMPONENTS"), re.M):
            name, master, x, y, orient = match.groups()
            location = (int(x) / self.units, int(y) / self.units) if x is not None else None
            self.components[unescape(name)] = (master, location, orient)
            self.read["COMPONENTS"] = self.read.get("COMPONENTS", 0) + 1
        self.pins = {}
        pin_blocks = re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]
        self.read["PINS"] = len(pin_blocks)
        for block in pin_blocks:
            name = unescape(block.split()[0])
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block)
            net = re.search(r"\+ NET (\S+)", block)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                "net": unescape(net.group(1)) if net else name,
            }
        self.nets = {}
        self.net_layers = {}
        net_blocks = re.split(r"^\s*- ", section(text, "NETS"), flags=re.M)[1:]
        self.read["NETS"] = len(net_blocks)
        for block in net_blocks:
            name = unescape(block.split()[0])
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])]
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", block))
        self.pin_net = {connection: net for net, connections in self.nets.items() for connection in connections}
        self.special_layers = {}
        self.stripes = {}
        special_blocks = re.split(r"^\s*- ", section(text, "SPECIALNETS"), flags=re.M)[1:]
        self.read["SPECIALNETS"] = len(special_blocks)
        for block in special_blocks:
            name = unescape(block.split()[0])
            self.special_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", block))
            self.stripes[name] = [
                (layer, int(width) / self.units, int(x1) / self.units, int(y1) / self.units,
                 int(x1 if x2 == "*" else x2) / self.units, int(y1 if y2 == "*" else y2) / self.units)
                for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block)]

    def require(self, names):
        for name in names:
            if name not in self.declared:
                raise ValueError(f"no {name} section")
            if self.read.get(name, 0) != self.declared[name]:
                raise ValueError(f"{name} declares {self.declared[name]} entries, {self.read.get(name, 0)} were read")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def tile_settings(paths):
    settings = {}
    for path in paths:
        for name, value in make_settings(path).items():
            settings.setdefault(name, value)
    return settings


def make_settings(path):
    settings = {}
    for name, value in re.findall(r"^(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", Path(path).read_text(), re.M):
        settings.setdefault(name, value)
    return settings


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


# SCAN CHAINS
def trace_chain(design, start_net, end_pin, through):
    """Follows a chain from a net to the output port and returns the scan cells in order.

    through maps a macro's scan input pin to its scan output pin. Scan inputs
    are followed first, then buffers, and inverters, which repair may have put on a chain.
    """
    stack = [(start_net, [])]
    seen = set()
    while stack:
        net, order = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if end_pin in [pin for inst, pin in design.nets.get(net, []) if inst == "PIN"]:
            return order
        steps = []
        for inst, pin in design.nets.get(net, []):
            master = design.components.get(inst, ("",))[0]
            if pin == "SI" and master.startswith("SDFH"):
                steps.append((2, output_net(design, inst, "QN"), order + [inst]))
            elif (inst, pin) in through:
                steps.append((2, output_net(design, inst, through[(inst, pin)]), order + [inst]))
            elif pin == "A" and PASS_THROUGH.match(master):
                steps.append((1, output_net(design, inst, "Y"), order))
        stack.extend((next_net, path) for _, next_net, path in sorted(steps, key=lambda step: step[0]))
    return None


def output_net(design, inst, pin):
    return design.pin_net.get((inst, pin))


def check_chains(design, chain_count, through, errors):
    flops = {name for name, (master, _, _) in design.components.items()
             if master.startswith("SDFH") and not SPARE.match(name)}
    if not flops:
        errors.append("no scan flops")
        return
    chained = set()
    for chain in range(chain_count):
        start = design.pins.get(f"scan_in[{chain}]")
        if start is None:
            errors.append(f"no port scan_in[{chain}]")
            continue
        order = trace_chain(design, start["net"], f"scan_out[{chain}]", through)
        if order is None:
            errors.append(f"scan chain {chain} does not reach scan_out[{chain}]")
            continue
        members = [inst for inst in order if inst in flops]
        if not members:
            errors.append(f"scan chain {chain} holds no scan flop of this level")
            continue
        if FIRST_STAGE.search(order[-1]):
            errors.append(f"scan chain {chain} ends on the synchronizer stage {order[-1]}")
        twice = chained.intersection(members)
        if twice:
            errors.append(f"scan chain {chain} repeats {sorted(twice)[0]}")
        chained.update(members)
    loose = flops - chained
    if loose:
        errors.append(f"{len(loose)} scan flops are on no chain, such as {sorted(loose)[0]}")


# TILE
def check_tile(design, settings, errors):
    if settings.get("TILE_CORE_SIDE") != f"{TILE_SIDE:.2f}":
        errors.append(f"tile side setting is {settings.get('TILE_CORE_SIDE')}, not {TILE_SIDE:.2f}")
    x0, y0, x1, y1 = design.die
    if abs((x1 - x0) - TILE_SIDE) > 1e-6 or abs((y1 - y0) - TILE_SIDE) > 1e-6:
        errors.append(f"tile outline {x1 - x0:.3f} x {y1 - y0:.3f} um is not {TILE_SIDE} x {TILE_SIDE} um")
    for name, pin in design.pins.items():
        number = layer_number(pin["layer"])
        if number is not None and number > TILE_TOP_LAYER:
            errors.append(f"tile pin {name} is on {pin['layer']}, above M{TILE_TOP_LAYER}")
    check_layers(design, TILE_TOP_LAYER, set(), errors)
    check_chains(design, TILE_CHAINS, {}, errors)


def start_utilization(design, sizes):
    """Percent of the die that the floorplan's cells take, taps and endcaps left out."""
    area = 0.0
    for name, (master, _, _) in design.components.items():
        if EXCLUDED_FROM_START.match(master):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        area += width * height
    if not design.components:
        raise ValueError("the floorplan holds no cells")
    x0, y0, x1, y1 = design.die
    return area, 100.0 * area / ((x1 - x0) * (y1 - y0))


def pending_rows(path):
    rows = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def check_start(design, sizes, pending, errors, opens):
    area, percent = start_utilization(design, sizes)
    figure = f"tile starts at {percent:.1f}% ({area:.1f} um2 of cells with scan flops and spares)"
    listed = START_PENDING_KEY in pending
    if percent > TILE_START_LIMIT + 1e-9:
        message = f"{figure}, above {TILE_START_LIMIT}%"
        (opens if listed else errors).append(message)
    else:
        print(f"tile start: {figure}, within {TILE_START_LIMIT}%")
        if listed:
            errors.append(f"{figure}, within {TILE_START_LIMIT}%, but {START_PENDING_KEY} is still on the pending list")


# TOP
def check_top(design, settings, tile_size, errors):
    if layer_number(settings.get("MAX_ROUTING_LAYER")) != TOP_TOP_LAYER:
        errors.append(f"top MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M{TOP_TOP_LAYER}")
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    if abs(width - 2 * height) > 1e-6:
        errors.append(f"top outline {width:.3f} x {height:.3f} um is not 2:1")
    if abs(width - TOP_SIZE[0]) > 1e-6 or abs(height - TOP_SIZE[1]) > 1e-6:
        errors.append(f"top outline {width:.3f} x {height:.3f} um is not {TOP_SIZE[0]} x {TOP_SIZE[1]} um")
    edge = tile_size[0]
    if abs(tile_size[0] - tile_size[1]) > 1e-6:
        errors.append(f"tile {tile_size[0]} x {tile_size[1]} um is not square")
    if abs(width - (4 * edge + 3 * CHANNEL + 2 * MARGIN_X)) > 1e-3 or abs(height - (2 * edge + CHANNEL + 2 * MARGIN_Y)) > 1e-3:
        errors.append(f"top outline {width:.3f} x {height:.3f} um is not 4T+60 by 2T+30 for T = {edge}")

    tiles = {}
    for index in range(8):
        component = design.components.get(f"u_tile_{index}")
        if component is None or component[1] is None:
            errors.append(f"u_tile_{index} is missing or not placed")
            continue
        tiles[index] = component
    if len(tiles) < 8:
        return
    south = [tiles[index] for index in range(4)]
    north = [tiles[index] for index in (7, 6, 5, 4)]
    for row_name, row, names, orient in (("south", south, range(4), "N"), ("north", north, (7, 6, 5, 4), "FS")):
        for (master, location, placed_orient), index in zip(row, names):
            if placed_orient != orient:
                errors.append(f"{row_name} row tile u_tile_{index} is placed {placed_orient}, not {orient}")
        for (_, west, _), (_, east, _) in zip(row, row[1:]):
            gap = east[0] - (west[0] + edge)
            if gap <= 0 or gap > CHANNEL + 1e-6:
                errors.append(f"{row_name} row channel of {gap:.3f} um (west to east order, at most {CHANNEL} um)")
        if abs(row[0][1][0] - x0 - MARGIN_X) > 1e-6 or abs(x1 - row[-1][1][0] - edge - MARGIN_X) > 1e-6:
            errors.append(f"{row_name} row margins are not {MARGIN_X} um")
    for (_, below, _), (_, above, _) in zip(south, north):
        if abs(below[0] - above[0]) > 1e-6:
            errors.append("north row tiles do not stand above the south row in snake order")
        spine = above[1] - (below[1] + edge)
        if spine <= 0 or spine > CHANNEL + 1e-6:
            errors.append(f"spine channel of {spine:.3f} um (at most {CHANNEL} um)")
    if abs(south[0][1][1] - y0 - MARGIN_Y) > 1e-6 or abs(y1 - north[0][1][1] - edge - MARGIN_Y) > 1e-6:
        errors.append(f"south and north margins are not {MARGIN_Y} um")

    for name, pin in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        number = layer_number(pin["layer"])
        if number is None or number > TOP_TOP_LAYER:
            errors.append(f"top pin {name} is on {pin['layer']}, not M1 to M{TOP_TOP_LAYER}")
        if pin["location"] is None:
            errors.append(f"top pin {name} is not placed")
            continue
        x, y = pin["location"]
        side = {abs(x - x0): "west", abs(x1 - x): "east", abs(y - y0): "south", abs(y1 - y): "north"}
        found = side[min(side)]
        for pattern, wanted in PIN_SIDES:
            if pattern.match(name) and found != wanted:
                errors.append(f"top pin {name} is on the {found} edge, not the {wanted} edge")
    clock = design.pins.get("clk")
    if clock and clock["location"] and clock["location"][0] - x0 > MARGIN_X:
        errors.append("clk is not at the south-west corner")

    check_layers(design, TOP_TOP_LAYER, POWER_ONLY_LAYERS, errors)
    through = {(f"u_tile_{index}", f"scan_in[{chain}]"): f"scan_out[{chain}]" for index in range(8) for chain in range(TILE_CHAINS)}
    check_chains(design, CHAINS, through, errors)


def check_layers(design, top_layer, power_only, errors):
    for name, layers in design.net_layers.items():
        for layer in layers:
            number = layer_number(layer)
            if number is not None and (number > top_layer or layer in power_only):
                errors.append(f"signal net {name} is routed on {layer}")
                break
    for name, layers in design.special_layers.items():
        if layers & power_only and name not in ("VDD", "VSS"):
            errors.append(f"special net {name} uses the power-only layers")


# STRIP
STRIP_TILES = 8
STRIP_BAND = 21.0  # spine band, south of the row
STRIP_AREA_LIMIT = 66380.0
STRIP_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS")
STRIP_PIN_RULES = [
    ("smp_", re.compile(r"smp_"), "west", True),
    ("skw_", re.compile(r"skw_"), "east", True),
    ("scan_, rst_n and ring_", re.compile(r"scan_|rst_n$|ring_"), "south", False),
]
RING_PIN = re.compile(r"ring_")
RING_PIN_REACH = 5.0
CLOCK_CORNER = 5.0
STRAP_TOLERANCE = 0.002
SPINE_QUARTERS = (("west", range(0, 4)), ("east", range(4, 8)))
SPINE_REACH = 160.0
TILE_INPUTS = re.compile(r"stream_|coef_|rst_n$")


def lef_pins(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.S | re.M)
    if body is None:
        raise ValueError(f"no macro {macro} in {path}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin)
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+(?:MASK \d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin)]
        pins[name] = (direction.group(1) if direction else None, rects)
    return pins


def grid_settings(path):
    settings = {name: float(value)
                for name, value in re.findall(r"^\s*set\s+(grid_\w+)\s+([-0-9.]+)\s*$", Path(path).read_text(), re.M)}
    for name in ("grid_m7_width", "grid_m7_pitch", "grid_m7_offset", "grid_m7_spacing"):
        if name not in settings:
            raise ValueError(f"no {name} in {path}")
    return settings


def place_point(point, size, origin, orient):
    """Moves a point of a macro into the die, as DEF places the macro."""
    x, y = point
    width, height = size
    local = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}
    if orient not in local:
        raise ValueError(f"unknown orientation {orient}")
    return origin[0] + local[orient][0], origin[1] + local[orient][1]


def check_strip(design, tile_lef, settings, grid, errors):
    design.require(STRIP_SECTIONS)
    size = lef_sizes([tile_lef]).get("ske_tile")
    if size is None:
        raise ValueError(f"no ske_tile in {tile_lef}")
    pins = lef_pins(tile_lef, "ske_tile")
    if "STRIP_RING_PIN_X" not in settings:
        raise ValueError("no STRIP_RING_PIN_X in the strip's settings")
    ring_x = float(settings["STRIP_RING_PIN_X"])

    check_strip_die(design, size, errors)
    tiles = check_strip_tiles(design, size[0], errors)
    check_strip_pins(design, ring_x, errors)
    if tiles:
        check_tile_straps(design, tiles, size, grid, errors)
        check_spine(design, tiles, size, pins, errors)

    # SCAN AND LAYERS
    design.require(("NETS",))
    check_layers(design, TOP_TOP_LAYER, POWER_ONLY_LAYERS, errors)
    through = {(f"u_tile_{index}", f"scan_in[{chain}]"): f"scan_out[{chain}]"
               for index in range(8) for chain in range(TILE_CHAINS)}
    check_chains(design, CHAINS, through, errors)
    orders = {chain: trace_chain(design, design.pins[f"scan_in[{chain}]"]["net"], f"scan_out[{chain}]", through)
              for chain in range(CHAINS) if f"scan_in[{chain}]" in design.pins}
    errors.extend(strip_chain_order_errors(orders))
    print(f"strip scan chains: {sum(order is not None for order in orders.values())} of {CHAINS} traced, chains 0 to "
          f"{TILE_CHAINS - 1} through u_tile_0 to u_tile_7 in row order, chain {TILE_CHAINS} through no tile")


def strip_chain_order_errors(orders):
    """Chains 0 to 7 pass the tiles west to east, and chain 8 passes none."""
    errors = []
    for chain, order in sorted(orders.items()):
        if order is None:
            continue
        tiles = [inst for inst in order if re.fullmatch(r"u_tile_\d", inst)]
        wanted = [f"u_tile_{index}" for index in range(8)] if chain < TILE_CHAINS else []
        if tiles != wanted:
            errors.append(f"scan chain {chain} passes {' '.join(tiles) or 'no tile'}, not {' '.join(wanted) or 'no tile'}")
    return errors


def check_strip_die(design, size, errors):
    edge = size[0]
    if abs(size[0] - size[1]) > 1e-6:
        errors.append(f"tile {size[0]} x {size[1]} um is not square")
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    area = width * height
    wanted = (STRIP_TILES * edge + (STRIP_TILES - 1) * CHANNEL + 2 * MARGIN_X, edge + STRIP_BAND + MARGIN_Y)
    print(f"strip die: {width:.3f} x {height:.3f} um for T = {edge} (8T+108 by T+30 is {wanted[0]:.3f} x "
          f"{wanted[1]:.3f}), {area:.1f} um2 of at most {STRIP_AREA_LIMIT:.0f}")
    if abs(width - wanted[0]) > 1e-3 or abs(height - wanted[1]) > 1e-3:
        errors.append(f"die {width:.3f} x {height:.3f} um is not 8T+108 by T+30 "
                      f"({wanted[0]:.3f} x {wanted[1]:.3f} um for T = {edge})")
    if area > STRIP_AREA_LIMIT:
        errors.append(f"die area {area:.1f} um2 is above {STRIP_AREA_LIMIT:.0f} um2")


def check_strip_tiles(design, edge, errors):
    tiles = {}
    for index in range(STRIP_TILES):
        component = design.components.get(f"u_tile_{index}")
        if component is None or component[1] is None:
            errors.append(f"u_tile_{index} is missing or not placed")
            continue
        tiles[index] = component
    if len(tiles) < STRIP_TILES:
        return None

    for index, (master, _, orient) in tiles.items():
        if master != "ske_tile":
            errors.append(f"u_tile_{index} is a {master}, not a ske_tile")
        if orient != "FS":
            errors.append(f"u_tile_{index} is placed {orient}, not FS (MX)")

    x0, y0, x1, y1 = design.die
    wests = [tiles[index][1][0] for index in range(STRIP_TILES)]
    souths = [tiles[index][1][1] for index in range(STRIP_TILES)]
    channels = [east - west - edge for west, east in zip(wests, wests[1:])]
    west_margin = wests[0] - x0
    east_margin = x1 - wests[-1] - edge
    band = min(souths) - y0
    north_margin = y1 - max(souths) - edge
    print(f"strip tiles: u_tile_0 to u_tile_7 placed {', '.join(sorted({orient for _, _, orient in tiles.values()}))}, "
          f"south edges at {min(souths):.3f} to {max(souths):.3f} um, band {band:.3f}, north margin "
          f"{north_margin:.3f}, west and east margins {west_margin:.3f} and {east_margin:.3f}, "
          f"channels {min(channels):.3f} to {max(channels):.3f} um")

    if max(souths) - min(souths) > 1e-6:
        errors.append(f"tiles are not in one row (south edges at {min(souths):.3f} to {max(souths):.3f} um)")
    if abs(band - STRIP_BAND) > 1e-6:
        errors.append(f"spine band is {band:.3f} um, not {STRIP_BAND} um")
    if abs(north_margin - MARGIN_Y) > 1e-6:
        errors.append(f"north margin is {north_margin:.3f} um, not {MARGIN_Y} um")
    if abs(west_margin - MARGIN_X) > 1e-6 or abs(east_margin - MARGIN_X) > 1e-6:
        errors.append(f"west and east margins are {west_margin:.3f} and {east_margin:.3f} um, not {MARGIN_X} um")
    for index, channel in enumerate(channels):
        if channel < 0:
            errors.append(f"u_tile_{index + 1} is not east of u_tile_{index}")
        elif abs(channel - CHANNEL) > 1e-6:
            errors.append(f"channel between u_tile_{index} and u_tile_{index + 1} is {channel:.3f} um, not {CHANNEL} um")
    return tiles


def check_strip_pins(design, ring_x, errors):
    x0, y0, x1, y1 = design.die
    placed = {}
    for name, pin in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if pin["location"] is None:
            errors.append(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        distances = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
        placed[name] = (x, y, min(distances, key=distances.get))

    figures = []
    for label, pattern, wanted, in_band in STRIP_PIN_RULES:
        group = {name: place for name, place in placed.items() if pattern.match(name)}
        if not group:
            errors.append(f"no {label} pins")
            continue
        off_edge = sorted(name for name, (_, _, side) in group.items() if side != wanted)
        if off_edge:
            name = off_edge[0]
            errors.append(f"{len(off_edge)} of {len(group)} {label} pins are off the {wanted} edge, "
                          f"such as {name} on the {group[name][2]} edge")
        heights = [y - y0 for _, y, _ in group.values()]
        if in_band:
            outside = sorted(name for name, (_, y, _) in group.items() if not 0 <= y - y0 <= STRIP_BAND)
            if outside:
                name = outside[0]
                errors.append(f"{len(outside)} of {len(group)} {label} pins are outside the band (y 0 to "
                              f"{STRIP_BAND} um), such as {name} at y = {group[name][1] - y0:.3f} um")
            figures.append(f"{len(group)} {label} on the {wanted} edge at y {min(heights):.3f} to {max(heights):.3f} um")
        else:
            figures.append(f"{len(group)} {label} on the {wanted} edge")
    print(f"strip pin sides: {'; '.join(figures)}")

    ring = {name: x for name, (x, _, _) in placed.items() if RING_PIN.match(name)}
    if not ring:
        errors.append("no ring_ pins")
    else:
        worst = max(ring, key=lambda name: abs(ring[name] - ring_x))
        print(f"strip ring pins: {len(ring)} at x {min(ring.values()):.3f} to {max(ring.values()):.3f} um, "
              f"at most {abs(ring[worst] - ring_x):.3f} um from STRIP_RING_PIN_X = {ring_x} (limit {RING_PIN_REACH} um)")
        if abs(ring[worst] - ring_x) > RING_PIN_REACH:
            far = [name for name, x in ring.items() if abs(x - ring_x) > RING_PIN_REACH]
            errors.append(f"{len(far)} of {len(ring)} ring pins lie more than {RING_PIN_REACH} um from "
                          f"STRIP_RING_PIN_X = {ring_x}, such as {worst} at x = {ring[worst]:.3f} um")

    clock = placed.get("clk")
    if clock is None:
        errors.append("no placed clk pin")
        return
    x, y, side = clock
    print(f"strip clock pin: clk on the {side} edge, {x - x0:.3f} um from the west end (at most {CLOCK_CORNER} um)")
    if side != "south" or x - x0 > CLOCK_CORNER:
        errors.append(f"clk is not at the south-west corner ({side} edge, {x - x0:.3f} um from the west end)")


def check_tile_straps(design, tiles, size, grid, errors):
    # Each tile's own M7 straps stand where the grid settings put them from
    # the tile's west edge: the VDD strap of each pitch centred at the offset,
    # its VSS strap one width and one spacing further east. The tile's drop
    # analysis (flow/ske_tile/ir_sources.py) reads the same settings and feeds
    # each strap half a width east of that centre, on the strap's east edge,
    # so its feed points must lie on the straps.
    width = grid["grid_m7_width"]
    pitch = grid["grid_m7_pitch"]
    centres = {}
    feeds = {}
    for order, net in enumerate(("VDD", "VSS")):
        x = grid["grid_m7_offset"] + order * (width + grid["grid_m7_spacing"])
        centres[net] = []
        while x < size[0]:
            centres[net].append(x)
            x += pitch
        feeds[net] = [x + width / 2 for x in centres[net] if x + width / 2 < size[0]]

    shifts = {}
    counts = set()
    for index, (_, origin, orient) in sorted(tiles.items()):
        if orient not in ("N", "S", "FN", "FS"):
            errors.append(f"u_tile_{index} straps not checked: placed {orient}")
            continue
        west, south = origin
        mirrored = orient in ("S", "FN")
        for net in ("VDD", "VSS"):
            straps = sorted(
                (size[0] - (x - west)) if mirrored else x - west
                for layer, _, x, y_start, x_end, y_end in design.stripes.get(net, [])
                if layer == "M7" and x == x_end and west < x < west + size[0]
                and south - 1e-6 <= min(y_start, y_end) and max(y_start, y_end) <= south + size[1] + 1e-6)
            counts.add(len(straps))
            if len(straps) != len(centres[net]):
                errors.append(f"u_tile_{index} has {len(straps)} {net} M7 straps, the grid settings give "
                              f"{len(centres[net])}")
                if not straps:
                    continue
            shift = max(min(abs(strap - centre) for centre in centres[net]) for strap in straps)
            shifts[f"u_tile_{index} {net}"] = shift
            if shift > STRAP_TOLERANCE:
                errors.append(f"u_tile_{index} {net} M7 straps lie up to {shift:.3f} um off the offset of the "
                              f"grid settings (first strap at {straps[0]:.3f} um from the tile's own west edge, "
                              f"setting {centres[net][0]:.3f} um)")
            off_strap = [feed for feed in feeds[net]
                         if min(abs(strap - feed) for strap in straps) > width / 2 + STRAP_TOLERANCE]
            if off_strap:
                errors.append(f"u_tile_{index} {net}: {len(off_strap)} feed points of the tile's drop analysis "
                              f"lie off its M7 straps, the first at {off_strap[0]:.3f} um from the tile's west edge")
    worst = max(shifts, key=shifts.get) if shifts else None
    print(f"strip tile straps: {', '.join(str(count) for count in sorted(counts))} M7 straps a net on each tile, "
          f"centred at VDD {centres['VDD'][0]:.3f} and VSS {centres['VSS'][0]:.3f} um + n x {pitch} from the "
          f"tile's west edge, worst offset " + (f"{shifts[worst]:.3f} um ({worst})" if worst else "not measured")
          + f", at most {STRAP_TOLERANCE} um; the drop analysis feeds {width / 2:.3f} um east of each centre")


def check_spine(design, tiles, size, pins, errors):
    inputs = {}
    for name, (direction, rects) in pins.items():
        if TILE_INPUTS.match(name) and direction == "INPUT" and rects:
            inputs[name] = ((min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2,
                            (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2)
    if not inputs:
        errors.append("the tile LEF has no stream_, coef_ or rst_n input pins")
        return

    # Registers are taken at their placement origin, a flop being about a micron across.
    figures = []
    for quarter, fed in SPINE_QUARTERS:
        prefix = f"u_spine.{quarter}_"
        registers = {name: location for name, (_, location, _) in design.components.items() if name.startswith(prefix)}
        if not registers:
            errors.append(f"no {quarter} quarter registers ({prefix}*)")
            continue
        unplaced = sorted(name for name, location in registers.items() if location is None)
        if unplaced:
            errors.append(f"{len(unplaced)} of {len(registers)} {quarter} quarter registers are not placed, "
                          f"such as {unplaced[0]}")
            continue
        targets = [(f"u_tile_{index}/{name}", place_point(centre, size, tiles[index][1], tiles[index][2]))
                   for index in fed for name, centre in inputs.items()]
        reaches = {}
        for register, (x, y) in registers.items():
            reaches[register] = max((abs(x - pin_x) + abs(y - pin_y), target) for target, (pin_x, pin_y) in targets)
        register = max(reaches, key=lambda name: reaches[name][0])
        distance, target = reaches[register]
        figures.append(f"{quarter} {len(registers)} registers to {len(inputs)} input pins of tiles {fed[0]} to "
                       f"{fed[-1]}, worst {distance:.1f} um ({register} to {target})")
        far = [name for name, (reach, _) in reaches.items() if reach > SPINE_REACH]
        if far:
            errors.append(f"{len(far)} of {len(registers)} {quarter} quarter registers lie more than {SPINE_REACH:.0f} um "
                          f"from an input pin of tiles {fed[0]} to {fed[-1]}, worst {distance:.1f} um "
                          f"({register} to {target})")
    if figures:
        print(f"strip spine: {'; '.join(figures)} (at most {SPINE_REACH:.0f} um, Manhattan)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", default="build/ske_tile/place/ske_tile.def")
    parser.add_argument("--tile-floorplan-def", default="build/ske_tile/floorplan/ske_tile.def")
    parser.add_argument("--tile-settings", nargs="+", default=["flow/ske_tile/config.mk", "flow/ske_tile/rules.mk"])
    parser.add_argument("--cell-lef", nargs="+", default=[os.path.join(KIT_LEF, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                                                          for vt in ("L", "R", "SL")])
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--top-def", default="build/corvus_ske/place/3_place.def")
    parser.add_argument("--top-settings", default="flow/corvus_ske/config.mk")
    parser.add_argument("--tile-lef", default="build/ske_tile/abstract/ske_tile.lef")
    parser.add_argument("--strip-def", default="build/corvus_ske_strip/place/3_place.def")
    parser.add_argument("--strip-tile-lef", default="build/ske_tile/metal_eco/abstract/ske_tile.lef")
    parser.add_argument("--strip-settings", default="flow/corvus_ske_strip/settings.mk")
    parser.add_argument("--grid-settings", default="flow/common/grid.tcl")
    parser.add_argument("--level", choices=("tile", "top", "both", "strip"), default="both")
    args = parser.parse_args()

    errors = []
    opens = []
    try:
        if args.level in ("tile", "both"):
            tile_errors = []
            tile_opens = []
            check_tile(Def(args.tile_def), tile_settings(args.tile_settings), tile_errors)
            check_start(Def(args.tile_floorplan_def), lef_sizes(args.cell_lef), pending_rows(args.pending),
                        tile_errors, tile_opens)
            errors += [f"tile: {error}" for error in tile_errors]
            opens += [f"tile: {item}" for item in tile_opens]
        if args.level in ("top", "both"):
            size = lef_sizes([args.tile_lef]).get("ske_tile")
            if size is None:
                raise FileNotFoundError(f"no ske_tile in {args.tile_lef}")
            top_errors = []
            check_top(Def(args.top_def), make_settings(args.top_settings), size, top_errors)
            errors += [f"top: {error}" for error in top_errors]
        if args.level == "strip":
            strip_errors = []
            check_strip(Def(args.strip_def), args.strip_tile_lef, make_settings(args.strip_settings),
                        grid_settings(args.grid_settings), strip_errors)
            errors += [f"strip: {error}" for error in strip_errors]
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL: cannot check: {error}")
        return 1

    for error in errors:
        print(f"FAIL: {error}")
    for item in opens:
        print(f"OPEN: {item} ({START_PENDING_KEY} on the pending list)")
    if errors:
        return 1
    targets = "floorplan targets" if args.level == "strip" else "floorplan and scan targets"
    if opens:
        print(f"OPEN: {targets} of {args.level} met but for the pending items above")
    else:
        print(f"PASS: {targets} of {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
