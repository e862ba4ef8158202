#!/usr/bin/env python3
"""Compares views written again with the released ones: byte equality, and for
Liberty files the largest change of any number in the timing tables."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def numbers(text):
    """The numbers of each 'values' and 'index' statement, in file order."""
    found = []
    for statement in re.finditer(r"\b(values|index_\d)\s*\(\s*(\"[^)]*)\)", text):
        found.append([float(value) for value in NUMBER.findall(statement.group(2))])
    return found


def compare(released, written):
    old = released.read_bytes()
    new = written.read_bytes()
    if old == new:
        return "equal", None
    if written.suffix != ".lib":
        old_lines = old.decode(errors="replace").splitlines()
        new_lines = new.decode(errors="replace").splitlines()
        changed = sum(1 for a, b in zip(old_lines, new_lines) if a != b) + abs(len(old_lines) - len(new_lines))
        return f"differs in {changed} lines", None
    old_tables = numbers(old.decode())
    new_tables = numbers(new.decode())
    if not old_tables or not new_tables:
        raise ValueError(f"no timing tables read in {released if not old_tables else written}")
    if [len(table) for table in old_tables] != [len(table) for table in new_tables]:
        return "differs in its tables' shape", None
    worst = (0.0, 0.0)
    for old_table, new_table in zip(old_tables, new_tables):
        for a, b in zip(old_table, new_table):
            change = abs(a - b)
            relative = change / abs(a) if a else (0.0 if not change else float("inf"))
            worst = max(worst, (change, relative))
    return f"differs, largest change {worst[0]:.4g} ({worst[1]:.2%})", worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", type=Path, help="folder of the released views")
    parser.add_argument("written", type=Path, help="folder of the views written again")
    parser.add_argument("names", nargs="+", help="file names in both folders")
    args = parser.parse_args()

    status = 0
    for name in args.names:
        released, written = args.released / name, args.written / name
        missing = [str(path) for path in (released, written) if not path.is_file() or not path.stat().st_size]
        if missing:
            print(f"FAIL view compare: {name}: no view {' '.join(missing)}")
            status = 1
            continue
        try:
            verdict, _ = compare(released, written)
        except (ValueError, UnicodeDecodeError) as error:
            print(f"FAIL view compare: {name}: {error}")
            status = 1
            continue
        print(f"view compare: {name} {verdict} ({released} against {written})")
    return status


if __name__ == "__main__":
    sys.exit(main())
