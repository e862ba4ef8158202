"""usage: period_table.py LEVEL REPORT:LABEL [REPORT:LABEL ...] --out TABLE [--note TEXT] [--below PS]"""
import argparse
import re
import sys

TILE_HYPOTHESIS = re.compile(r"^gen_hyp\[(\d+)\]\.u_hypothesis\.(\w+)")
TILE_FIELDS = [
    ("FIR products", {"tree_sum_even", "tree_carry_even", "low_carry_even",
                      "tree_sum_odd", "tree_carry_odd", "low_carry_odd"}),
    ("FIR recombination", {"qf_even", "qf_odd"}),
    ("square-law terms", {"qf_odd_late", "q_square_diff"}),
    ("lag-one terms", {"q_lag_diff", "qf_step", "qf_last", "qf_even_late"}),
    ("tone sums", {"tone_a", "tone_b"}),
    ("accumulator loops", {"acc_a", "acc_b"}),
    ("coefficient banks", {"taps", "i_delay", "enabled"}),
]
FRONT_SQUARE = re.compile(r"^u_front\.(square_\w+)")
FRONT_LAG = re.compile(r"^u_front\.(lag_\w+|step_\w+)")
FRONT_COEF = re.compile(r"^u_front\.(in_coef_\w+|first_index)")

TOP_UNITS = [
    ("u_search.u_divider.", "divider"),
    ("u_search.", "search"),
    ("u_ingress.", "ingress"),
    ("u_spine.", "spine"),
    ("u_coef_gen.", "coefficient generator"),
    ("u_ring_bridge.", "ring bridge"),
    ("u_ring_node.", "ring bridge"),
    ("u_regs.", "ring bridge"),
    ("u_core_reset_sync.", "reset synchronizers"),
    ("u_bridge_reset_sync.", "reset synchronizers"),
    ("u_ring_reset_sync.", "reset synchronizers"),
]
TILE_CLASSES = [label for label, _ in TILE_FIELDS] + [
    "clock-gate enables", "magnitude", "front", "report", "tile pins", "other"]
TOP_CLASSES = ["ingress", "spine", "search", "divider", "coefficient generator", "ring bridge",
               "reset synchronizers", "clock-gate enables", "port paths", "tile pins", "other"]
TILE_PIN = re.compile(r"^u_tile_\d+/")
ICG_PIN = re.compile(r"/(ENA|SE)$")

POINT = re.compile(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
PORT_POINT = re.compile(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((in|out)\)\s*$")
VALUE = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.+?)\s*$")
CLOCK_PIN = re.compile(r"^\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
TIME_ONLY = re.compile(r"^\s+(-?\d+\.\d+)\s+(.+?)\s*$")


class ReportError(Exception):
    pass


def register(name):
    """Instance name of a pin or register without its synthesis suffix."""
    return name.split("$", 1)[0].split("/", 1)[0]


def tile_class(start, end, end_pin):
    if end_pin is None:
        return "pins", "tile pins"
    if start is None:
        return "pins", "tile pins"
    if ICG_PIN.search(end_pin):
        match = TILE_HYPOTHESIS.match(end)
        return (f"hyp{match.group(1)}" if match else end.split(".")[0]), "clock-gate enables"
    match = TILE_HYPOTHESIS.match(end)
    if match:
        unit, field = f"hyp{match.group(1)}", match.group(2)
        for label, fields in TILE_FIELDS:
            if field in fields:
                return unit, label
        return unit, "other"
    if end.startswith("u_magnitude."):
        return "magnitude", "magnitude"
    if end.startswith("u_report."):
        return "report", "report"
    if FRONT_SQUARE.match(end):
        return "front", "square-law terms"
    if FRONT_LAG.match(end):
        return "front", "lag-one terms"
    if FRONT_COEF.match(end):
        return "front", "coefficient banks"
    if end.startswith("u_front."):
        return "front", "front"
    return "other", "other"


def top_unit(name):
    for prefix, unit in TOP_UNITS:
        if name.startswith(prefix):
            return unit
    return "other"


def top_class(start, end, start_pin, end_pin):
    if start is None or end_pin is None:
        return "ports", "port paths"
    if (start_pin and TILE_PIN.match(start_pin)) or TILE_PIN.match(end_pin):
        return "tiles", "tile pins"
    if ICG_PIN.search(end_pin):
        return top_unit(end), "clock-gate enables"
    unit = top_unit(end)
    return unit, unit


def parse(path):
    """Yields one dict a path of the report."""
    with open(path) as handle:
        text = handle.read()
    blocks = [b for b in re.split(r"\n(?=Startpoint: )", text) if b.startswith("Startpoint: ")]
    if "Startpoint" in text and not blocks:
        raise ReportError(f"{path}: no path could be read")
    for number, block in enumerate(blocks, 1):
        yield parse_path(block, f"{path} path {number}")


def parse_path(block, where):
    lines = block.splitlines()
    head = {}
    for line in lines:
        for key in ("Startpoint", "Endpoint"):
            if line.startswith(key + ": "):
                head[key] = line.split(": ", 1)[1].split()[0]
    if set(head) != {"Startpoint", "Endpoint"}:
        raise ReportError(f"{where}: no start or end point")
    try:
        table = lines.index("-" * 63)
    except ValueError:
        raise ReportError(f"{where}: no path table")
    path = dict(start_name=head["Startpoint"], end_name=head["Endpoint"], cell=0.0, wire=0.0,
                depth=0, fanout=0, port=0.0, launch=0.0, capture=0.0, crpr=0.0,
                uncertainty=0.0, setup=0.0, slack=None, start_pin=None, end_pin=None,
                external_out=0.0)
    section = "launch"
    data_started = False
    last_output_cell = None
    for line in lines[table + 1:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        if line.strip().endswith("data arrival time") and section == "launch":
            section = "capture"
            continue
        if section == "capture" and line.strip().endswith("data required time"):
            section = "end"
            continue
        if section == "end":
            match = TIME_ONLY.match(line)
            if match and match.group(2).startswith("slack"):
                path["slack"] = float(match.group(1))
            elif match and match.group(2) in ("data required time", "data arrival time"):
                pass
            else:
                raise ReportError(f"{where}: cannot read '{line.strip()}'")
            continue
        port = PORT_POINT.match(line)
        point = POINT.match(line)
        value = VALUE.match(line)
        if section == "launch":
            if value and value.group(3).startswith("clock ") and value.group(3).endswith("(rise edge)"):
                continue
            if value and value.group(3).startswith("clock network delay"):
                path["launch"] = float(value.group(1))
                continue
            if value and value.group(3) == "input external delay":
                path["port"] += float(value.group(1))
                continue
            if port:
                data_started = True
                path["wire"] += float(port.group(2)) if port.group(1) is None else 0.0
                if port.group(1) is not None:
                    path["cell"] += float(port.group(2))
                path["start_pin"] = port.group(4)
                last_output_cell = port.group(4)
                continue
            if point:
                pin, incr, fanout = point.group(4), float(point.group(2)), point.group(1)
                if not data_started:
                    data_started = True
                    path["start_pin"] = pin
                    if fanout is None:
                        continue
                if fanout is not None:
                    path["cell"] += incr
                    path["fanout"] = max(path["fanout"], int(fanout))
                    if last_output_cell is not None:
                        path["depth"] += 1
                    last_output_cell = pin
                else:
                    path["wire"] += incr
                path["end_pin"] = pin
                continue
            raise ReportError(f"{where}: cannot read '{line.strip()}'")
        if section == "capture":
            if value:
                label = value.group(3)
                amount = float(value.group(1))
                if label.startswith("clock ") and label.endswith("(rise edge)"):
                    continue
                if label.startswith("clock network delay"):
                    path["capture"] = amount
                    continue
                if label == "clock uncertainty":
                    path["uncertainty"] = -amount
                    continue
                if label == "clock reconvergence pessimism":
                    path["crpr"] = amount
                    continue
                if label == "library setup time":
                    path["setup"] = -amount
                    continue
                if label == "output external delay":
                    path["external_out"] = -amount
                    continue
                raise ReportError(f"{where}: cannot read '{line.strip()}'")
            if CLOCK_PIN.match(line):
                continue
            raise ReportError(f"{where}: cannot read '{line.strip()}'")
    if path["slack"] is None:
        raise ReportError(f"{where}: no slack")
    end_pin = path["end_pin"]
    path["end_is_port"] = end_pin is not None and "/" not in end_pin
    path["start_is_port"] = path["start_pin"] is not None and "/" not in path["start_pin"]
    path["clock"] = path["launch"] - path["capture"] - path["crpr"]
    path["port"] += path["external_out"]
    return path


def classify(level, path):
    start = None if path["start_is_port"] else register(path["start_name"])
    end_pin = None if path["end_is_port"] else path["end_pin"]
    end = register(path["end_name"])
    if level == "tile":
        return tile_class(start, end, end_pin)
    return top_class(start, end, path["start_pin"], end_pin)


def table(level, reports):
    rows = {}
    totals = {}
    for label, report in reports:
        count = 0
        for path in parse(report):
            count += 1
            unit, kind = classify(level, path)
            key = (kind, unit)
            row = rows.setdefault(key, {})
            entry = row.get(label)
            if entry is None:
                row[label] = entry = dict(count=0, worst=path)
            entry["count"] += 1
            if path["slack"] < entry["worst"]["slack"]:
                entry["worst"] = path
        totals[label] = count
    return rows, totals


def write(level, reports, rows, totals, out, note="", below=0.0):
    labels = [label for label, _ in reports]
    header = ["class", "unit"]
    for label in labels:
        header += [f"{label} n", f"{label} worst"]
    header += ["depth", "cell", "wire", "clock", "port", "setup", "unc.", "fanout", "worst path (last report)"]
    body = []
    last = labels[-1]

    def order(key):
        worst = [rows[key][label]["worst"]["slack"] for label in labels if label in rows[key]]
        return min(worst)

    for key in sorted(rows, key=order):
        kind, unit = key
        line = [kind, unit]
        for label in labels:
            entry = rows[key].get(label)
            line += [str(entry["count"]) if entry else "0",
                     f"{entry['worst']['slack']:.1f}" if entry else "-"]
        entry = rows[key].get(last) or rows[key][labels[0]]
        worst = entry["worst"]
        line += [str(worst["depth"]), f"{worst['cell']:.0f}", f"{worst['wire']:.0f}", f"{worst['clock']:.0f}",
                 f"{worst['port']:.0f}", f"{worst['setup']:.0f}", f"{worst['uncertainty']:.0f}",
                 str(worst["fanout"]), f"{worst['start_name']} -> {worst['end_name']}"]
        body.append(line)
    seen = {kind for kind, _ in rows}
    for kind in (TILE_CLASSES if level == "tile" else TOP_CLASSES):
        if kind not in seen:
            body.append([kind, "-"] + ["0", "-"] * len(labels) + ["-"] * 8 + ["none"])
    widths = [max(len(h), *(len(r[i]) for r in body)) if body else len(h) for i, h in enumerate(header)]

    def rule(char):
        return " ".join(char * w for w in widths)

    with open(out, "w") as handle:
        if below:
            handle.write(f"Setup endpoints of the {level} below {below:g} ps of slack by class and unit, "
                         "slow corner, mode func\n")
        else:
            handle.write(f"Failing setup endpoints of the {level} by class and unit, slow corner, mode func\n")
        handle.write("(generated by make period-table: checks/period_paths.tcl and checks/period_table.py)\n")
        if note:
            handle.write(note + "\n")
        handle.write("\n")
        handle.write("Times in ps. depth, cell, wire, clock, port, setup, unc. and fanout are those of the\n"
                     "worst path of the class in the last report: cells after the launching register,\n"
                     "cell and wire delay, launch less capture clock latency less pessimism credit,\n"
                     "external port delay, library setup time, uncertainty, largest fanout.\n\n")
        for label in labels:
            handle.write(f"{label}: {totals[label]} {'endpoints below the bound' if below else 'failing endpoints'}\n")
        handle.write("\n")
        handle.write(rule("=") + "\n")
        handle.write(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip() + "\n")
        handle.write(rule("=") + "\n")
        for line in body:
            handle.write(" ".join(c.ljust(w) for c, w in zip(line, widths)).rstrip() + "\n")
        handle.write(rule("=") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("reports", nargs="+", help="REPORT:LABEL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", default="")
    parser.add_argument("--below", type=float, default=0.0, help="the reports' slack bound in ps")
    args = parser.parse_args()
    reports = []
    for item in args.reports:
        report, _, label = item.partition(":")
        reports.append((label or report, report))
    try:
        rows, totals = table(args.level, reports)
    except (OSError, ReportError) as error:
        print(f"FAIL period table: {error}")
        return 1
    write(args.level, reports, rows, totals, args.out, args.note, args.below)
    kind = f"endpoints below {args.below:g} ps" if args.below else "failing endpoints"
    print(f"period table {args.level}: " + ", ".join(f"{label} {totals[label]} {kind}"
                                                     for label, _ in reports) + f", {len(rows)} classes, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
