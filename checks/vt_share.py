#!/usr/bin/env python3
"""usage: checks/vt_share.py TILE_NETLIST TOP_NETLIST [LIMIT_PCT]"""

import sys

import netlist

TILE_COUNT = 8
LIMIT_PCT = 28.0


def count_cells(path):
    module = netlist.top_module(netlist.read(path), path)
    slvt = 0
    total = 0
    for instance in module.instances:
        if not netlist.kit_cell(instance.cell) or netlist.PHYSICAL_ONLY.match(instance.cell):
            continue
        total += 1
        if instance.cell.endswith("_SL"):
            slvt += 1
    if total == 0:
        raise netlist.NetlistError(f"{path}: no standard cells")
    return module, slvt, total


def main(arguments):
    if len(arguments) not in (2, 3):
        netlist.fail("vt_share", __doc__.strip())
    limit = float(arguments[2]) if len(arguments) == 3 else LIMIT_PCT
    try:
        tile, tile_slvt, tile_total = count_cells(arguments[0])
        top, top_slvt, top_total = count_cells(arguments[1])
    except netlist.NetlistError as error:
        netlist.fail("vt_share", str(error))

    # The top must hold the tile as a black box, or its cells would count twice.
    tiles = [instance for instance in top.instances if instance.cell == tile.name]
    if len(tiles) != TILE_COUNT:
        netlist.fail("vt_share", f"{arguments[1]} has {len(tiles)} instances of {tile.name}, not {TILE_COUNT}")

    slvt = TILE_COUNT * tile_slvt + top_slvt
    total = TILE_COUNT * tile_total + top_total
    share = 100.0 * slvt / total
    print(f"  {tile.name}: {tile_slvt} of {tile_total} cells SLVT, {100.0 * tile_slvt / tile_total:.1f}%")
    print(f"  {top.name}: {top_slvt} of {top_total} cells SLVT, {100.0 * top_slvt / top_total:.1f}%")
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} vt_share: {share:.1f}% SLVT ({slvt} of {total} cells, tile counted {TILE_COUNT} times), limit {limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    netlist.run("vt_share", main)
