#!/usr/bin/env python3
"""usage: checks/spares.py LEVEL DEF LIMIT_UM MINIMUM [--lef FILE ...] [--list CSV]"""

import argparse
import collections
import math
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s*(.*)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SPARE = re.compile(r"^spare_([^_]+)_")
TIE = re.compile(r"^spare_tie_")
TIE_NET = re.compile(r"^spare_low_")


class SpareError(Exception):
    pass


def fail(message):
    print(f"FAIL spares: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not sizes:
        raise SpareError("no cell sizes in the LEF files")
    return sizes


def read_components(path):
    units = None
    components = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise SpareError(f"{path}: no UNITS line")
    units = int(match.group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SpareError(f"{path}: no COMPONENTS section")
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise SpareError(f"{path}: unparsed component '{statement[:80]}'")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if not place:
            raise SpareError(f"{path}: {name} is not placed")
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        components.append((name.replace("\\", ""), master, x, y, place.group(4)))
    if len(components) != int(section.group(1)):
        raise SpareError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def read_used(path, names):
    """Spares with a pin on a net other than their cluster's tie net: taken by a change."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SpareError(f"{path}: no NETS section")
    used = set()
    count = 0
    for statement in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        count += 1
        net = match.group(1).replace("\\", "")
        if TIE_NET.match(net):
            continue
        for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            instance = instance.replace("\\", "")
            if instance in names:
                used.add(instance)
    if count != int(section.group(1)):
        raise SpareError(f"{path}: {count} nets read, {section.group(1)} declared")
    return used


def distance_to_box(x, y, box):
    low_x, low_y, high_x, high_y = box
    dx = max(low_x - x, 0.0, x - high_x)
    dy = max(low_y - y, 0.0, y - high_y)
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip())
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("limit", type=float)
    parser.add_argument("minimum", type=int)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        components = read_components(arguments.def_file)
    except (OSError, SpareError) as error:
        fail(str(error))

    # SPARES AND LOGIC
    spares = []
    logic = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"{name}: no LEF size of {master}")
        width, height = sizes[master]
        if TIE.match(name):
            continue
        if SPARE.match(name):
            spares.append((name, master, x, y, orient))
        elif KIT_CELL.search(master) and not PHYSICAL_ONLY.match(master):
            logic.append((name, x + width / 2, y + height / 2))
    if not spares:
        fail(f"{arguments.level}: no spare cells in {arguments.def_file}")
    try:
        used = read_used(arguments.def_file, {name for name, _, _, _, _ in spares})
    except (OSError, SpareError) as error:
        fail(str(error))
    if not logic:
        fail(f"{arguments.level}: no logic cells in {arguments.def_file}")

    # FREE CLUSTERS
    # A used spare carries logic, so it counts with the logic cells, and its
    # cluster's outline shrinks to the spares that are still free.
    clusters = collections.defaultdict(list)
    for name, master, x, y, _ in spares:
        width, height = sizes[master]
        if name in used:
            logic.append((name, x + width / 2, y + height / 2))
        else:
            clusters[SPARE.match(name).group(1)].append((x, y, x + width, y + height))
    boxes = {label: (min(b[0] for b in cells), min(b[1] for b in cells),
                     max(b[2] for b in cells), max(b[3] for b in cells))
             for label, cells in clusters.items()}
    free = len(spares) - len(used)

    # DISTANCE
    worst, worst_cell, worst_cluster = math.inf, None, None
    if boxes:
        worst = -1.0
        for name, x, y in logic:
            nearest, label = min((distance_to_box(x, y, box), label) for label, box in boxes.items())
            if nearest > worst:
                worst, worst_cell, worst_cluster = nearest, name, label

    if arguments.list:
        with open(arguments.list, "w") as out:
            out.write("# generated by checks/spares.py from the final DEF\n")
            out.write("name,master,x_um,y_um,orient,used\n")
            for name, master, x, y, orient in sorted(spares):
                out.write(f"{name},{master},{x:.3f},{y:.3f},{orient},{'yes' if name in used else 'no'}\n")

    by_master = collections.Counter(master for _, master, _, _, _ in spares)
    used_by_master = collections.Counter(master for name, master, _, _, _ in spares if name in used)
    print(f"{arguments.level}: {len(spares)} spare cells, {len(boxes)} clusters with free spares, "
          f"{len(logic)} logic cells, worst distance {worst:.2f} um ({worst_cell} to cluster {worst_cluster})")
    print(f"{arguments.level}: " + ", ".join(f"{count} {master}" for master, count in sorted(by_master.items())))
    print(f"{arguments.level}: {len(used)} used, {free} free")
    for master, count in sorted(by_master.items()):
        print(f"{arguments.level}:   {master} used {used_by_master[master]} free {count - used_by_master[master]}")
    status = 0
    if free < arguments.minimum:
        print(f"FAIL spares {arguments.level}: {free} free spare cells ({len(used)} of {len(spares)} used), "
              f"fewer than {arguments.minimum}")
        status = 1
    if not boxes:
        print(f"FAIL spares {arguments.level}: no cluster has a free spare")
        status = 1
    elif worst > arguments.limit:
        print(f"FAIL spares {arguments.level}: {worst_cell} lies {worst:.2f} um from the nearest cluster with a free spare, "
              f"over {arguments.limit} um")
        status = 1
    if status == 0:
        print(f"PASS spares {arguments.level}: {free} free spares of {len(spares)} (at least {arguments.minimum}), "
              f"worst distance to a cluster with a free spare {worst:.2f} um (at most {arguments.limit} um)")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL spares: crashed, {type(error).__name__}: {error}")
        sys.exit(1)
