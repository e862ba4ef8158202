#!/usr/bin/env python3
"""usage: timing_compare.py FLOW_REPORT SIGNOFF_SPEF_REPORT SIGNOFF_FACTS --out TABLE --count N [--commit SHA]"""

import argparse
import re
import statistics
import sys

START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
PIN = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
LABELLED = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock reconvergence pessimism|library setup time)\s*$")
ARRIVAL = re.compile(r"^\s+(-?\d+\.\d+)\s+data arrival time\s*$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack\s+\((MET|VIOLATED)\)")
CLOCK_PIN = re.compile(r"/(CLK|CK|GCLK)$")


class InputError(Exception):
    pass


def read_report(path):
    """{endpoint pin: {slack, launch, data, capture, margin}} in ps, from a full_clock_expanded report."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    paths = {}
    current = None
    for line in lines:
        if START.match(line):
            current = {"clock_pins": [], "margin": 0.0}
            continue
        if current is None:
            continue
        match = END.match(line)
        if match:
            current["end"] = match.group(1)
            continue
        match = PIN.match(line)
        if match and CLOCK_PIN.search(match.group(3)):
            current["clock_pins"].append(float(match.group(2)))
            continue
        match = LABELLED.match(line)
        if match:
            current["margin"] += float(match.group(1))
            continue
        match = ARRIVAL.match(line)
        if match and "arrival" not in current:
            current["arrival"] = float(match.group(1))
            continue
        match = SLACK.match(line)
        if match:
            if "end" not in current or "arrival" not in current or len(current["clock_pins"]) < 2:
                raise InputError(f"{path}: a path to {current.get('end', '?')} lacks its clock pins or arrival")
            launch = current["clock_pins"][0]
            capture = current["clock_pins"][-1]
            paths[current["end"]] = {
                "slack": float(match.group(1)),
                "launch": launch,
                "data": current["arrival"] - launch,
                "capture": capture,
                "margin": current["margin"],
            }
            current = None
    if not paths:
        raise InputError(f"{path}: no paths")
    return paths


def read_facts(path):
    """Sign-off's setup slack of each endpoint pin, in ps."""
    slacks = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] == ["slack", "max", "setup"]:
                    if len(fields) < 6:
                        raise InputError(f"{path}: short slack row {line.strip()!r}")
                    slacks[fields[5]] = 1000.0 * float(fields[4])
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except ValueError:
        raise InputError(f"{path}: cannot read a slack")
    if not slacks:
        raise InputError(f"{path}: no setup slacks")
    return slacks


def endpoint_pin(name, facts):
    """The report names a register; the facts name its data pin."""
    if name in facts:
        return name
    return name + "/D" if name + "/D" in facts else None


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def main(arguments):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("flow")
    parser.add_argument("signoff_spef")
    parser.add_argument("facts")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--commit", default="")
    options = parser.parse_args(arguments)
    try:
        own = read_report(options.flow)
        other = read_report(options.signoff_spef)
        facts = read_facts(options.facts)
        ends = sorted(own, key=lambda name: own[name]["slack"])[:options.count]
        rows = []
        differences = []
        residuals = []
        for name in ends:
            pin = endpoint_pin(name, facts)
            if pin is None:
                raise InputError(f"sign-off has no setup slack for {name}")
            if name not in other:
                raise InputError(f"the run with sign-off's parasitics has no path to {name}")
            a, b = own[name], other[name]
            difference = facts[pin] - a["slack"]
            differences.append(difference)
            residuals.append(facts[pin] - b["slack"])
            rows.append([name.replace("$_DFF_P_", "").replace("$_SDFF_PP0_", ""),
                         f"{facts[pin]:.1f}", f"{a['slack']:.1f}", f"{b['slack']:.1f}", f"{difference:+.1f}", f"{facts[pin] - b['slack']:+.1f}",
                         f"{b['launch'] - a['launch']:+.1f}", f"{b['data'] - a['data']:+.1f}",
                         f"{b['capture'] + b['margin'] - a['capture'] - a['margin']:+.1f}"])
    except InputError as error:
        print(f"FAIL timing compare: {error}")
        return 1
    header = ["endpoint", "sign-off", "router", "router, sign-off RC", "difference", "left with sign-off RC",
              "launch clock", "data", "capture clock"]
    lines = [f"Tile setup slack at SS in ps, router and sign-off{' at ' + options.commit if options.commit else ''}",
             "=" * 72, "",
             f"The {len(ends)} worst endpoints of the router's own timing (router), the router's timer with",
             "sign-off's parasitics (router, sign-off RC) and sign-off's slack of the same endpoint. The",
             "difference is sign-off less router, and what is left of it with sign-off's parasitics follows; the last three columns split the change from the router's",
             "parasitics to sign-off's into launch clock, data path and capture clock with its margins.",
             ""] + rst_table(header, rows) + [
             "", f"Sign-off reads {statistics.mean(differences):+.1f} ps on average ({min(differences):+.1f} to "
             f"{max(differences):+.1f} ps) against the router, and {statistics.mean(residuals):+.1f} ps "
             f"({min(residuals):+.1f} to {max(residuals):+.1f} ps) against the router's timer with its parasitics.", ""]
    open(options.out, "w").write("\n".join(lines))
    print(f"timing compare: sign-off {statistics.mean(differences):+.1f} ps on average against the router "
          f"({min(differences):+.1f} to {max(differences):+.1f}) over {len(ends)} endpoints")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
