#!/usr/bin/env python3
"""Distances of the strip's interfaces in a placed or final DEF, for the run record."""

import argparse
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from check_floorplan import Def, lef_pins, lef_sizes, place_point  # noqa: E402

GROUPS = {
    "ingress": ("u_ingress.",),
    "spine centre": ("u_spine.centre_", "u_spine.port_"),
    "west quarter": ("u_spine.west_",),
    "east quarter": ("u_spine.east_",),
    "controller": ("u_search.", "u_coef_gen."),
    "skew word": ("u_search.skw_",),
    "register file": ("u_regs.",),
}
FEEDS = {"west quarter": range(0, 4), "east quarter": range(4, 8)}
TILE_INPUTS = ("stream_", "coef_", "rst_n")


def registers(design, prefixes, exclude=()):
    found = [location for name, (master, location, _) in design.components.items()
             if location and master.startswith(("SDFH", "DFF", "ICG")) and name.startswith(prefixes)
             and not name.startswith(exclude)]
    if not found:
        raise ValueError(f"no placed registers match {' '.join(prefixes)}")
    return found


def centre(points):
    return statistics.fmean(x for x, _ in points), statistics.fmean(y for _, y in points)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tile-lef", default="build/ske_tile/metal_eco/abstract/ske_tile.lef")
    args = parser.parse_args()

    design = Def(args.def_file)
    size = lef_sizes([args.tile_lef])["ske_tile"]
    pins = lef_pins(args.tile_lef, "ske_tile")
    tiles = {int(name.split("_")[-1]): (location, orient)
             for name, (master, location, orient) in design.components.items() if master == "ske_tile"}
    if len(tiles) != 8:
        raise SystemExit(f"FAIL distances: {len(tiles)} tiles in {args.def_file}")

    groups = {label: registers(design, prefixes, ("u_search.skw_",) if label == "controller" else ())
              for label, prefixes in GROUPS.items()}
    centres = {label: centre(points) for label, points in groups.items()}

    def tile_points(index, prefixes):
        location, orient = tiles[index]
        return [place_point(((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                             (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2), size, location, orient)
                for name, (direction, rects) in pins.items() if name.startswith(prefixes) and rects]

    rows = [
        ("ingress to spine centre", manhattan(centres["ingress"], centres["spine centre"])),
        ("spine centre to west quarter", manhattan(centres["spine centre"], centres["west quarter"])),
        ("spine centre to east quarter", manhattan(centres["spine centre"], centres["east quarter"])),
    ]
    for quarter, fed in FEEDS.items():
        reach = max(manhattan(point, target) for point in groups[quarter]
                    for index in fed for target in tile_points(index, TILE_INPUTS))
        rows.append((f"{quarter} to the farthest input pin of its tiles", reach))
    rows += [
        ("controller to ingress", manhattan(centres["controller"], centres["ingress"])),
        ("controller to skew word registers", manhattan(centres["controller"], centres["skew word"])),
        ("controller to spine centre", manhattan(centres["controller"], centres["spine centre"])),
        ("register file to ring pins", None),
    ]
    ring = [pin["location"] for name, pin in design.pins.items() if name.startswith("ring_") and pin["location"]]
    rows[-1] = ("register file to ring pins", manhattan(centres["register file"], centre(ring)))
    clock = design.pins["clk"]["location"]
    rows.append(("clock pin to the farthest tile clock pin",
                 max(manhattan(clock, point) for index in tiles for point in tile_points(index, ("clk",)))))

    print(f"Interface distances of {args.def_file}, Manhattan, between register centres of gravity")
    print("(quarter reaches from every quarter register)")
    for label, distance in rows:
        print(f"{label:50s} {distance:7.1f} um")
    for label, (x, y) in centres.items():
        print(f"{label + ' centre':50s} ({x:.1f}, {y:.1f}) um, {len(groups[label])} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
