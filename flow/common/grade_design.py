#!/usr/bin/env python3
"""usage: grade_design.py [--source DIR] [--define NAME=VALUE ...] DESIGN_JSON PERIOD_NS OUT_JSON SDC [SDC ...]

Writes a design file for another speed grade: the same design with the core
clock (clk) at PERIOD_NS, as period and target, and the grade's functional
constraints as the flow's. With --source, the RTL, bench, bench data,
specification and model are taken from the copy in DIR, as a metal-only
change's patched sources are. Each --define sets a macro of the RTL and the
bench (the strip's SKE_ROW_HALVES=1).
"""
import json
import os
import sys


def main(arguments):
    if len(arguments) < 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    root = None
    defines = {}
    while arguments and arguments[0] in ("--source", "--define"):
        if len(arguments) < 2:
            print(__doc__.strip(), file=sys.stderr)
            return 2
        option, value, arguments = arguments[0], arguments[1], arguments[2:]
        if option == "--source":
            root = value
        elif "=" not in value or not value.split("=", 1)[0].isidentifier():
            print(f"FAIL grade design: define {value!r} is not NAME=VALUE", file=sys.stderr)
            return 1
        else:
            name, setting = value.split("=", 1)
            defines[name] = setting
    if len(arguments) < 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    if root is not None and not os.path.isdir(root):
        print(f"FAIL grade design: no source copy {root}", file=sys.stderr)
        return 1
    source, period, out, *constraints = arguments
    try:
        period_ns = float(period)
    except ValueError:
        print(f"FAIL grade design: period {period!r} is not a number", file=sys.stderr)
        return 1
    if not 0 < period_ns < 100:
        print(f"FAIL grade design: period {period_ns} ns is out of range", file=sys.stderr)
        return 1
    try:
        with open(source) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL grade design: cannot read {source}: {error}", file=sys.stderr)
        return 1

    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == "clk"]
    if len(clocks) != 1:
        print(f"FAIL grade design: {source} has {len(clocks)} clocks on port clk, expected one", file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    missing = [path for path in constraints if not os.path.isfile(path)]
    if missing or not isinstance(design.get("flow"), dict):
        print(f"FAIL grade design: no constraints {' '.join(missing)} or no flow entry in {source}", file=sys.stderr)
        return 1
    design["flow"]["sdc"] = constraints

    # PATCHED SOURCES
    if root is not None:
        bench = design.get("bench") or {}
        lists = [design.get("files"), design.get("inc"), bench.get("files"), bench.get("inc"), bench.get("data")]
        for paths in lists:
            for index, path in enumerate(paths or []):
                paths[index] = os.path.join(root, path)
        for key in ("spec", "model"):
            if design.get(key):
                design[key] = os.path.join(root, design[key])
        missing = [path for paths in lists for path in paths or [] if not os.path.exists(path)]
        missing += [design[key] for key in ("spec", "model") if design.get(key) and not os.path.exists(design[key])]
        if missing or not design.get("files"):
            print(f"FAIL grade design: the source copy lacks {' '.join(missing) or 'every RTL file'}", file=sys.stderr)
            return 1

    # MACROS
    # The design's defines reach the RTL and the bench alike.
    if defines:
        given = design.get("defines") or {}
        if isinstance(given, list):
            given = dict(item.split("=", 1) if "=" in item else (item, "1") for item in given)
        design["defines"] = {**given, **defines}

    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade design: {out} from {source}, clk at {period_ns:.3f} ns" + (f", sources in {root}" if root else "")
          + "".join(f", {name}={value}" for name, value in defines.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
