#!/usr/bin/env python3
"""usage: checks/gds_layers.py OLD.gds NEW.gds [--allow LAYER/DATATYPE ...]

Compares two GDS files cell by cell and layer by layer, and lists each layer
whose shapes differ in some cell, with the area that changed. A cell's own
shapes and its placements of other cells are compared, so the hierarchy is
read once. With --allow, a change on any other layer, or a cell placed,
moved or removed, fails: a metal-only change keeps every layer below the
metal and every cell where it was.
"""

import argparse
import collections
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL gds layers: {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def own_region(layout, cell, index):
    region = db.Region(cell.shapes(index))
    region.merge()
    return region


def placements(layout, cell):
    return collections.Counter((layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.size())
                               for instance in cell.each_inst())


def cell_layers(layout, name):
    """Layers of a leaf cell's shapes, or an empty set for a cell that places others."""
    cell = layout.cell(name)
    if cell.child_instances():
        return set()
    return {f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
            for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--allow", nargs="*", default=None)
    arguments = parser.parse_args()

    old, new = read(arguments.old), read(arguments.new)
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(f"database units differ ({old.dbu} and {new.dbu})")
    dbu2 = old.dbu * old.dbu

    layers = {}
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), None)
    old_cells = {cell.name for cell in old.each_cell()}
    new_cells = {cell.name for cell in new.each_cell()}

    allowed = set(arguments.allow) if arguments.allow is not None else None
    changed = collections.defaultdict(lambda: [0.0, 0.0, set(), 0])
    moved = []
    for name in sorted(old_cells | new_cells):
        old_cell = old.cell(name) if name in old_cells else None
        new_cell = new.cell(name) if name in new_cells else None
        if old_cell is None or new_cell is None:
            moved.append(f"cell {name} only in {'the new' if old_cell is None else 'the old'} file")
            continue
        before, after = placements(old, old_cell), placements(new, new_cell)
        difference = collections.Counter()
        for key, count in ((before - after) + (after - before)).items():
            difference[key[0]] += count
        for child, count in sorted(difference.items()):
            child_layers = cell_layers(new if child in new_cells else old, child)
            # a leaf cell of wiring only, such as a via, moves its layers with it
            if child_layers and allowed is not None and child_layers <= allowed:
                for key in child_layers:
                    changed[tuple(int(part) for part in key.split("/"))][2].add(name)
                    changed[tuple(int(part) for part in key.split("/"))][3] += count
            else:
                moved.append(f"{count} placements of {child} in {name} (layers {', '.join(sorted(child_layers)) or 'none'})")
        for key in layers:
            old_index = old.find_layer(*key)
            new_index = new.find_layer(*key)
            before = own_region(old, old_cell, old_index) if old_index is not None else db.Region()
            after = own_region(new, new_cell, new_index) if new_index is not None else db.Region()
            if before.is_empty() and after.is_empty():
                continue
            added = (after - before).area() * dbu2
            removed = (before - after).area() * dbu2
            if added or removed:
                entry = changed[key]
                entry[0] += added
                entry[1] += removed
                entry[2].add(name)

    print(f"gds layers: {len(layers)} layers in {len(old_cells | new_cells)} cells compared, "
          f"{len(changed)} layers changed, {len(moved)} placement changes")
    for (layer, datatype), (added, removed, cells, vias) in sorted(changed.items()):
        print(f"  {layer}/{datatype}: {added:.3f} um2 added, {removed:.3f} um2 removed, "
              f"{vias} via placements changed, in {', '.join(sorted(cells))}")
    for text in moved:
        print(f"  {text}")
    if allowed is not None:
        outside = [f"{layer}/{datatype}" for layer, datatype in sorted(changed) if f"{layer}/{datatype}" not in allowed]
        if outside:
            fail(f"layers outside the allowed set changed: {', '.join(outside)}")
        if moved:
            fail(f"cells were added, removed or moved: {moved[0]}")
        print("PASS gds layers: only allowed layers changed, every cell in place")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL gds layers: crashed, {type(error).__name__}: {error}")
        sys.exit(1)
