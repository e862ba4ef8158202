#!/usr/bin/env python3
"""usage: checks/power_breakdown.py LEVEL NETLIST SIGNOFF_DIR PASS_TABLE OUT --commit SHA
       [--macro NETLIST] [--tile-report REPORT_JSON]"""

import argparse
import csv
import json
import sys

import netlist
import units

TILE_COUNT = 8
SUM_TOLERANCE = 1e-4       # of power_mw, instances.tsv against report.json
PASS_TOLERANCE = 0.01      # of power_mw, the timer pass against instances.tsv
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class InputError(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0][:len(columns)] != columns:
        raise InputError(f"{path}: header is not {' '.join(columns)}")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) < len(columns):
            raise InputError(f"{path}:{number}: {len(row)} fields, {len(columns)} expected")
        try:
            values = [float(value) if value else None for value in row[2:len(columns)]]
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read {row!r}")
        table[row[0]] = (row[1], values)
    if not table:
        raise InputError(f"{path}: no instances")
    return table


def read_power_mw(path):
    try:
        with open(path) as handle:
            return float(json.load(handle)["figures"]["power_mw"])
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path}: no figures.power_mw")


def vt_class(cell):
    for suffix in ("SL", "R", "L"):
        if cell.endswith(f"_ASAP7_75t_{suffix}"):
            return suffix
    return None


def breakdown(level, signoff, clock_pass, power_mw):
    """Power in W by class and by unit, and the cross-checks."""
    classes = dict.fromkeys(["clock tree", "register clock pins", "register data", "combinational",
                             "hold buffers", "repair buffers"] + [f"leakage {VT_NAMES[vt]}" for vt in ("L", "R", "SL")], 0.0)
    by_unit = {unit: [0.0, 0.0] for unit in level.units}    # power, cells
    total = 0.0
    for instance, (cell, (internal, switching, leakage, instance_total)) in signoff.items():
        total += instance_total
        if instance not in level.cells:
            if netlist.PHYSICAL_ONLY.match(cell):
                shares = {"other": 1.0}
            elif instance_total == 0.0 and not netlist.kit_cell(cell):
                shares = {"other": 1.0}
            else:
                raise InputError(f"{instance} ({cell}) of instances.tsv is not in the netlist")
            what = "physical"
        else:
            shares = level.shares[instance]
            what = units.kind(instance, cell)
        dynamic = internal + switching
        if leakage:
            vt = vt_class(cell)
            if vt is None:
                raise InputError(f"{instance}: leakage of {cell}, which has no Vt suffix")
            classes[f"leakage {VT_NAMES[vt]}"] += leakage
        if what == "clock":
            classes["clock tree"] += dynamic
        elif what == "register":
            if instance not in clock_pass or clock_pass[instance][1][4] is None:
                raise InputError(f"register {instance} has no clock pin power in the timer pass")
            clock_pins = clock_pass[instance][1][4]
            classes["register clock pins"] += clock_pins
            classes["register data"] += dynamic - clock_pins
        elif units.HOLD.match(instance):
            classes["hold buffers"] += dynamic
        elif units.REPAIR.match(instance):
            classes["repair buffers"] += dynamic
        else:
            classes["combinational"] += dynamic
        for unit, share in shares.items():
            by_unit[unit][0] += share * instance_total
            by_unit[unit][1] += share
    missing = [name for name, cell in level.cells.items()
               if name not in signoff and netlist.kit_cell(cell)]
    if missing:
        raise InputError(f"{len(missing)} cells of the netlist are not in instances.tsv, {missing[0]} first")

    if abs(total * 1e3 - power_mw) > SUM_TOLERANCE * power_mw:
        raise InputError(f"instances.tsv adds up to {total * 1e3:.4f} mW, report.json gives power_mw {power_mw:.4f}")
    pass_total = sum(values[3] for _, values in clock_pass.values())
    return classes, by_unit, total, pass_total


def row(label, watts, reference_mw, extra=""):
    return f"{label:<34}{watts * 1e3:>10.3f}{100 * watts * 1e3 / reference_mw:>8.1f}%{extra}"


def write(path, level, classes, by_unit, total, pass_total, power_mw, tile_mw, commit, signoff_dir, reported_mw):
    if reported_mw == power_mw:
        source = f"matches signoff power_mw {power_mw:.3f} of {signoff_dir}/report.json"
    else:
        source = (f"signoff power_mw {reported_mw:.3f} of {signoff_dir}/report.json counts {TILE_COUNT} tiles of "
                  f"{tile_mw:.3f} mW, and the table matches the rest, {power_mw:.3f} mW of the top's own cells")
    lines = [f"# Generated by make power-breakdown at commit {commit}; {source}",
             "",
             f"{level.name}: power at TT on the workload window with sign-off's activity, in mW",
             "",
             f"{'by class':<34}{'mW':>10}{'share':>9}"]
    for label, watts in classes.items():
        lines.append(row(label, watts, power_mw))
    lines.append(row(f"total ({level.name} cells)", sum(classes.values()), power_mw))
    if tile_mw is not None:
        whole = power_mw + TILE_COUNT * tile_mw
        lines.append(f"{f'{TILE_COUNT} x ske_tile ({tile_mw:.3f} mW each)':<34}{TILE_COUNT * tile_mw:>10.3f}")
        lines.append(f"{'whole block':<34}{whole:>10.3f}")
    lines += ["", f"{'by unit':<34}{'mW':>10}{'share':>9}{'cells':>10}"]
    for unit in level.units:
        watts, cells = by_unit[unit]
        lines.append(row(unit, watts, power_mw, f"{cells:>10.1f}"))
    lines.append(row(f"total ({level.name} cells)", sum(value[0] for value in by_unit.values()), power_mw,
                     f"{sum(value[1] for value in by_unit.values()):>10.1f}"))
    if tile_mw is not None:
        lines.append(f"{f'{TILE_COUNT} x ske_tile':<34}{TILE_COUNT * tile_mw:>10.3f}")
    agreement = 100 * (pass_total / total - 1)
    lines += ["",
              "Registers, clock cells, spares and fill count in their own unit. A logic cell, hold and",
              "repair buffers included, belongs to the units of the registers, clock gates, output",
              "ports or tile pins that its output reaches first through logic, in equal shares, so",
              "cell counts can be fractional. Register clock pins are each register's internal power",
              "from a second timer pass with every other register pin at zero toggles. Repair buffers",
              "are rebuffer, split, load_slew and max_length cells. Share is of the level's power_mw.",
              "",
              f"Timer pass (platform TT libraries, checks/power_pass.tcl): {pass_total * 1e3:.4f} mW against "
              f"{total * 1e3:.4f} mW in instances.tsv ({agreement:+.3f}%)."]
    if abs(agreement) > 100 * PASS_TOLERANCE:
        lines.append(f"WARNING: the timer pass differs from instances.tsv by more than {100 * PASS_TOLERANCE:g}%, "
                     "so the clock pin split is not reliable.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return abs(agreement) <= 100 * PASS_TOLERANCE


def main(arguments):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("signoff_dir")
    parser.add_argument("pass_table")
    parser.add_argument("out")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--tile-report")
    options = parser.parse_args(arguments)
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    try:
        level = units.read_level(options.level, options.netlist, options.macro)
        signoff = read_table(f"{options.signoff_dir}/power/instances.tsv", columns)
        clock_pass = read_table(options.pass_table, columns + ["clock_internal_w"])
        power_mw = reported_mw = read_power_mw(f"{options.signoff_dir}/report.json")
        tile_mw = read_power_mw(options.tile_report) if options.tile_report else None
        # A whole sign-off run counts the tiles in the top's figure, a run of
        # the power check alone does not. The table splits the top's own cells.
        if tile_mw is not None and power_mw > TILE_COUNT * tile_mw:
            power_mw -= TILE_COUNT * tile_mw
        classes, by_unit, total, pass_total = breakdown(level, signoff, clock_pass, power_mw)
    except (InputError, netlist.NetlistError) as error:
        netlist.fail("power breakdown", str(error))
    agreed = write(options.out, level, classes, by_unit, total, pass_total, power_mw, tile_mw,
                   options.commit, options.signoff_dir, reported_mw)
    if not agreed:
        print(f"FAIL power breakdown: {options.out}: timer pass and instances.tsv differ by more than 1%")
        return 1
    print(f"PASS power breakdown: {options.level} {power_mw:.3f} mW by class and unit in {options.out}")
    return 0


if __name__ == "__main__":
    netlist.run("power breakdown", main)
