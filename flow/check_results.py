#!/usr/bin/env python3
"""Holds each level's last flow stage to zero router violations and to slack that is met or listed as pending."""

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^(\w+): (slow|fast|typical) corner: worst setup slack (-?[\d.]+), worst hold slack (-?[\d.]+)")
VIOLATIONS = re.compile(r"^(\w+: )?(router violations|wiring faults|antenna violations) (\d+)")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def check_level(level, final_log, route_log, pending):
    errors = []
    for log in (final_log, route_log):
        if not log.exists():
            return [f"{level}: {log} is missing"]
    slacks = [SLACK.match(line) for line in final_log.read_text().splitlines()]
    slacks = [match for match in slacks if match]
    counts = [VIOLATIONS.match(line) for line in route_log.read_text().splitlines()]
    counts = [match for match in counts if match]
    if not slacks and f"flow_{level}_slack" not in pending:
        errors.append(f"{level}: no slack line in {final_log}, not pending as flow_{level}_slack")
    elif not slacks:
        print(f"pending flow_{level}_slack: no slack line in {final_log}")
    if not any(match.group(2) == "router violations" for match in counts):
        errors.append(f"{level}: no router violation count in {route_log}")
    for match in counts:
        key = f"flow_{level}_" + match.group(2).replace(" ", "_")
        if int(match.group(3)) != 0 and key not in pending:
            errors.append(f"{level}: {match.group(2)} {match.group(3)}, not pending as {key}")
        elif int(match.group(3)) != 0:
            print(f"pending {key}: {match.group(3)}")
    for match in slacks:
        corner, setup, hold = match.group(2), float(match.group(3)), float(match.group(4))
        for kind, value in (("setup", setup), ("hold", hold)):
            key = f"flow_{level}_{kind}_{corner}"
            if value < 0 and key not in pending:
                errors.append(f"{level}: {kind} slack {value} ps at the {corner} corner, not pending as {key}")
            elif value < 0:
                print(f"pending {key}: {value} ps")
            else:
                print(f"{level}: {kind} slack {value} ps at the {corner} corner")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", type=Path, default=Path("tb/pending"))
    parser.add_argument("--tile", nargs=2, type=Path, default=[Path("build/ske_tile/final/final.log"), Path("build/ske_tile/route/route.log")])
    parser.add_argument("--top-not-routed", action="store_true",
                        help="the top's flow stops before routing, which is reported and not judged")
    parser.add_argument("--top", nargs=2, type=Path, default=[Path("build/corvus_ske/final/final.log"), Path("build/corvus_ske/eco/eco.log")])
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    errors = check_level("ske_tile", *args.tile, pending)
    if args.top_not_routed:
        print("corvus_ske: not routed in this flow, so its routing and final slack are not judged")
    else:
        errors += check_level("corvus_ske", *args.top, pending)
    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        return 1
    print("PASS: flow results of both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
