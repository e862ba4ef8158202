#!/usr/bin/env python3
"""usage: checks/ir_sum.py [REPORT.json ...]  (default: the tile's and the top's sign-off reports)"""

import json
import math
import re
import sys

REPORTS = ["build/signoff/ske_tile/report.json", "build/signoff/corvus_ske/report.json"]
FIGURE = "ir_drop_pct"
POWER_SCALE = 1.25
LIMIT_PCT = 3.0
WORST = "worst net"

# Per-net figures may be keyed ir_drop_pct.VDD, ir_drop_pct_VDD, ir_drop_pct:VDD,
# ir_drop_pct[VDD] or VDD.ir_drop_pct.
NET_KEY = re.compile(rf"^(?:{FIGURE}[._:/\[](?P<after>[^\]]+)\]?|(?P<before>[^.]+)[./]{FIGURE})$")


class ReportError(Exception):
    pass


def number(value, where):
    if isinstance(value, dict) and "value" in value:
        value = value["value"]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ReportError(f"{where} is not a number: {value!r}")
    return float(value)


def figure_table(figures, path, found):
    if not isinstance(figures, dict):
        raise ReportError(f"{path}: figures is not a table")
    for key, value in figures.items():
        if key == FIGURE:
            if isinstance(value, dict) and "value" not in value:
                for net, drop in value.items():
                    found[net] = number(drop, f"{path}: {FIGURE} of {net}")
            else:
                found.setdefault(WORST, number(value, f"{path}: {FIGURE}"))
            continue
        match = NET_KEY.match(key)
        if match:
            net = match.group("after") or match.group("before")
            found[net] = number(value, f"{path}: {key}")


def drops(report, path):
    """Drop in percent of the supply, by net; WORST where the report has one figure only."""
    found = {}
    figure_table(report.get("figures", {}), path, found)

    # The ir check holds its own figures and one item a net.
    checks = report.get("checks", {})
    if isinstance(checks, dict):
        check = checks.get("ir")
    else:
        check = next((entry for entry in checks if isinstance(entry, dict) and entry.get("name") == "ir"), None)
    if isinstance(check, dict):
        figure_table(check.get("figures", {}), path, found)
        for item in check.get("items", []) or []:
            if not isinstance(item, dict) or "name" not in item:
                continue
            item_figures = item.get("figures", item)
            if isinstance(item_figures, dict) and FIGURE in item_figures:
                found[str(item["name"])] = number(item_figures[FIGURE], f"{path}: {FIGURE} of {item['name']}")

    if not found:
        raise ReportError(f"{path}: no {FIGURE} figure")
    if len(found) > 1:
        found.pop(WORST, None)
    return found


def main(arguments):
    paths = arguments or REPORTS
    levels = []
    try:
        for path in paths:
            try:
                with open(path) as handle:
                    report = json.load(handle)
            except OSError as error:
                raise ReportError(f"cannot read {path}: {error.strerror}")
            except json.JSONDecodeError as error:
                raise ReportError(f"{path} is not JSON: {error}")
            if not isinstance(report, dict):
                raise ReportError(f"{path} holds no report")
            levels.append((path, drops(report, path)))
    except ReportError as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    # A level that gives only its worst net stands for every rail.
    nets = sorted({net for _, found in levels for net in found if net != WORST}) or [WORST]
    worst_total = 0.0
    failed = False
    for net in nets:
        parts = [found.get(net, found.get(WORST)) for _, found in levels]
        if any(part is None for part in parts):
            missing = [path for (path, _), part in zip(levels, parts) if part is None]
            print(f"FAIL ir_sum: no {FIGURE} of {net} in {', '.join(missing)}")
            return 1
        total = POWER_SCALE * sum(parts)
        worst_total = max(worst_total, total)
        failed |= total > LIMIT_PCT
        terms = " + ".join(f"{part:.3f}" for part in parts)
        print(f"  {net}: {POWER_SCALE:g} x ({terms}) = {total:.3f}%")

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} ir_sum: worst rail {worst_total:.3f}% of the supply at {POWER_SCALE:g} times the workload power "
          f"over {len(levels)} levels, limit {LIMIT_PCT:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
    except Exception as error:
        print(f"FAIL ir_sum: crashed, {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
