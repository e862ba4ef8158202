#!/usr/bin/env python3
"""usage: checks/area_table.py OUT --stage LABEL NETLIST [--stage LABEL NETLIST ...] --lef LEF ... [--commit SHA]"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import netlist
import units

# CELL CLASSES
# In the order of the table. A flop counts as its scan twin: the plain flop's
# area under registers and the difference under scan muxes, so that the
# synthesized netlist gives the area that enters placement.
CLASSES = ["registers", "scan muxes", "clock gates", "adder cells", "AND-OR gates", "simple gates",
           "buffers and inverters", "clock tree", "spares", "other"]
ADDER = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
AND_OR = re.compile(r"^(A2O|AO|OA|AOI|OAI)")
SIMPLE = re.compile(r"^(NAND|NOR|AND|OR)\d")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
SCAN_FLOP = re.compile(r"^SDFHx(\d)_ASAP7_75t_(\w+)$")


class InputError(Exception):
    pass


def lef_areas(paths):
    areas = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            areas[name] = float(width) * float(height)
    if not areas:
        raise InputError("no cell sizes in the LEF files")
    return areas


def cell_area(areas, cell):
    if cell not in areas:
        raise InputError(f"no LEF size for {cell}")
    return areas[cell]


def split_flop(areas, cell):
    """(register area, scan mux area) of a flop counted as its scan twin."""
    plain = PLAIN_FLOP.match(cell)
    if plain:
        drive, vt = plain.groups()
        twin = cell_area(areas, f"SDFHx{drive}_ASAP7_75t_{vt}")
        return cell_area(areas, cell), twin - cell_area(areas, cell)
    scan = SCAN_FLOP.match(cell)
    if scan:
        drive, vt = scan.groups()
        own = cell_area(areas, f"DFFHQNx{drive}_ASAP7_75t_{vt}")
        return own, cell_area(areas, cell) - own
    return cell_area(areas, cell), 0.0


def cell_class(kind, instance, cell):
    function = netlist.cell_function(cell)
    if kind == "spare":
        return "spares"
    if kind == "clock":
        return "clock gates" if netlist.CLOCK_GATE.match(function) else "clock tree"
    for pattern, name in ((ADDER, "adder cells"), (AND_OR, "AND-OR gates"), (SIMPLE, "simple gates"),
                          (BUFFER, "buffers and inverters")):
        if pattern.match(function):
            return name
    return "other"


def tabulate(level, areas):
    """{unit: {class: area}}, {register group: [flops, area]} and the tap and endcap area."""
    by_unit = {unit: defaultdict(float) for unit in level.units}
    groups = defaultdict(lambda: [0, 0.0])
    physical = 0.0
    for instance, cell in level.cells.items():
        kind = level.kinds[instance]
        if kind == "physical":
            physical += cell_area(areas, cell)
            continue
        if kind == "register":
            register, scan = split_flop(areas, cell)
            parts = {"registers": register, "scan muxes": scan}
            if units.SPARE.match(instance):
                parts = {"spares": register + scan}
            else:
                group = groups[units.group_name(instance)]
                group[0] += 1
                group[1] += register + scan
        else:
            parts = {cell_class(kind, instance, cell): cell_area(areas, cell)}
        for unit, share in level.shares[instance].items():
            for name, area in parts.items():
                by_unit[unit][name] += share * area
    return by_unit, groups, physical


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def write(path, stages, commit, core_area):
    lines = [f"Tile cell area by unit and cell class (um2){' at ' + commit if commit else ''}",
             "=" * 60, ""]
    for label, (by_unit, groups, physical) in stages:
        total = sum(sum(row.values()) for row in by_unit.values())
        lines += [label, "-" * len(label), ""]
        header = ["unit"] + CLASSES + ["total", "share"]
        rows = []
        for unit, row in by_unit.items():
            unit_total = sum(row.values())
            if unit_total == 0:
                continue
            rows.append([unit] + [f"{row[name]:.1f}" for name in CLASSES]
                        + [f"{unit_total:.1f}", f"{100 * unit_total / total:.1f}%"])
        sums = {name: sum(row[name] for row in by_unit.values()) for name in CLASSES}
        rows.append(["total"] + [f"{sums[name]:.1f}" for name in CLASSES] + [f"{total:.1f}", "100.0%"])
        lines += rst_table(header, rows)
        start = f"Cells {total:.1f} um2 without taps and endcaps ({physical:.1f} um2)"
        if core_area:
            start += f", {100 * total / core_area:.1f}% of the {core_area:.1f} um2 core"
        lines += ["", start + ".", ""]
        header = ["register group", "flops", "area"]
        rows = [[name, str(count), f"{area:.1f}"]
                for name, (count, area) in sorted(groups.items(), key=lambda item: -item[1][1])]
        lines += rst_table(header, rows) + [""]
    Path(path).write_text("\n".join(lines))


def main(arguments):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("out")
    parser.add_argument("--stage", nargs=2, action="append", metavar=("LABEL", "NETLIST"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core", type=float, default=0.0, help="core area in um2")
    parser.add_argument("--commit", default="")
    options = parser.parse_args(arguments)
    try:
        areas = lef_areas(options.lef)
        stages = []
        for label, path in options.stage:
            level = units.read_level("ske_tile", path)
            stages.append((label, tabulate(level, areas)))
    except (InputError, netlist.NetlistError, OSError) as error:
        print(f"FAIL area table: {error}")
        return 1
    write(options.out, stages, options.commit, options.core)
    for label, (by_unit, _, physical) in stages:
        total = sum(sum(row.values()) for row in by_unit.values())
        print(f"area table: {label}: {total:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
