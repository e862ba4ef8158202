#!/usr/bin/env python3
import re
import sys

grid_file, def_file, toml_file = sys.argv[1:4]

# GRID SETTINGS
settings = {}
with open(grid_file) as grid:
    for line in grid:
        match = re.match(r"\s*set\s+(grid_\w+)\s+([-0-9.]+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))

# TILE STRAPS
# Centre lines of the M6 straps of each supply net, from the routed DEF.
with open(def_file) as layout:
    text = layout.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]

straps = {"VDD": [], "VSS": []}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in straps:
        continue
    for x1, y1, x2, y2 in re.findall(r"M6 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
        y2 = y1 if y2 == "*" else y2
        if y1 != y2:
            continue
        x2 = x1 if x2 == "*" else x2
        straps[net].append((float(x1) / units, float(x2) / units, float(y1) / units))

# CROSSINGS
# The top's VDD strap of each pitch comes first and its VSS strap beside it,
# as in the grid settings. A source sits on each crossing of a top strap with
# a tile strap of the same net.
width = settings["grid_m7_width"]
pitch = settings["grid_m7_pitch"]
lines = []
for order, net in enumerate(("VDD", "VSS")):
    first = settings["grid_m7_offset"] + width / 2 + order * (width + settings["grid_m7_spacing"])
    points = []
    x = first
    while x < die[2]:
        for x_start, x_end, y in straps[net]:
            if min(x_start, x_end) <= x <= max(x_start, x_end):
                points.append((round(x, 3), round(y, 3)))
        x += pitch
    if not points:
        sys.exit(f"no crossing found for {net}")
    entries = ",\n    ".join(f'["M6", {x:.3f}, {y:.3f}]' for x, y in sorted(points))
    lines.append(f"sources.{net} = [\n    {entries},\n]")
    print(f"{net}: {len(points)} sources")

with open(toml_file, "w") as out:
    out.write("# Written by flow/ske_tile/ir_sources.py from flow/common/grid.tcl and the\n")
    out.write(f"# routed tile ({die[2]:.2f} um a side). The top's M7 straps feed the tile only\n")
    out.write("# where they cross its M6 straps.\n")
    out.write("[power]\n")
    out.write("\n".join(lines) + "\n")
