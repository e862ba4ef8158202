#!/usr/bin/env python3
"""usage: checks/shared_inputs.py NETLIST [--liberty FILE ...] [--match REGEX] [--cone REGEX] [--cone-pins PINS] [--list]"""

import argparse
import collections
import gzip
import re

import netlist


class Library:
    def __init__(self):
        self.directions = {}      # cell -> {pin: direction}
        self.sequential = set()

    def known(self, cell):
        return cell in self.directions

    def outputs(self, cell):
        return {pin for pin, direction in self.directions[cell].items() if direction == "output"}


def kit_library():
    library = Library()
    for function, pins in netlist.pin_directions().items():
        library.directions[function] = pins
        if "CLK" in pins:
            library.sequential.add(function)
    return library


def liberty_library(paths):
    library = Library()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise netlist.NetlistError(f"cannot read {path}: {error}")
        cells = 0
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
            body = group_body(text, match.end(), path)
            pins = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body, re.M):
                pin_body = group_body(body, pin.end(), path)
                direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;", pin_body, re.M)
                if not direction:
                    raise netlist.NetlistError(f"{path}: pin {pin.group(1)} of {match.group(1)} has no direction")
                pins[pin.group(1)] = direction.group(1)
                if re.search(r"^\s*clock\s*:\s*true\s*;", pin_body, re.M):
                    library.sequential.add(match.group(1))
            if re.search(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(", body, re.M):
                library.sequential.add(match.group(1))
            library.directions[match.group(1)] = pins
            cells += 1
        if not cells:
            raise netlist.NetlistError(f"{path}: no cell")
    return library


def group_body(text, start, path):
    depth = 1
    position = start
    while depth:
        brace = text.find("{", position), text.find("}", position)
        if brace[1] < 0:
            raise netlist.NetlistError(f"{path}: group opened at character {start} is never closed")
        if 0 <= brace[0] < brace[1]:
            depth += 1
            position = brace[0] + 1
        else:
            depth -= 1
            position = brace[1] + 1
    return text[start:position - 1]


def aliases(module):
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in module.assigns:
        for a, b in zip(left, right):
            parent[find(a)] = find(b)
    return find


def constant(bit):
    return bit.startswith("1'b")


def shared_pins(instance, inputs, find):
    pins_by_net = collections.defaultdict(list)
    for pin in inputs:
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            continue
        if not constant(bits[0]):
            pins_by_net[find(bits[0])].append(pin)
    return [sorted(pins) for pins in pins_by_net.values() if len(pins) > 1]


def main(arguments):
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[0][7:], add_help=False)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", default=[], help="pin directions from these files, not the kit's models")
    parser.add_argument("--match", help="also count the cells whose instance name matches")
    parser.add_argument("--cone", help="also count the cells in the fan-in of the registers whose name matches")
    parser.add_argument("--cone-pins", default="D", help="register pins where the fan-in starts, comma separated")
    parser.add_argument("--list", action="store_true", help="list the cells, those counted by --match or --cone if given")
    try:
        options = parser.parse_args(arguments)
    except SystemExit:
        netlist.fail("shared_inputs", __doc__.strip().splitlines()[0])

    try:
        library = liberty_library(options.liberty) if options.liberty else kit_library()
        modules = netlist.read(options.netlist)
    except netlist.NetlistError as error:
        netlist.fail("shared_inputs", str(error))
    name_key = (lambda cell: cell) if options.liberty else netlist.cell_function
    match = re.compile(options.match) if options.match else None
    cone_pattern = re.compile(options.cone) if options.cone else None
    cone_pins = set(options.cone_pins.split(","))

    cells = 0
    matched = 0
    skipped = collections.Counter()
    found = []                    # (module, instance, groups of pins)
    in_cone = set()
    for module in modules.values():
        find = aliases(module)
        drivers = {}
        leaves = []
        for instance in module.instances:
            if netlist.PHYSICAL_ONLY.match(instance.cell):
                continue
            # Blocks are passed over: modules of the same file, and with the
            # kit's models any cell outside the kit (the tile in the top).
            if instance.cell in modules or not (options.liberty or netlist.kit_cell(instance.cell)):
                skipped[instance.cell] += 1
                continue
            cell = name_key(instance.cell)
            if not library.known(cell):
                netlist.fail("shared_inputs", f"{options.netlist}:{instance.line}: no pin directions for {instance.cell}")
            outputs = library.outputs(cell)
            unknown = set(instance.pins) - set(library.directions[cell])
            if unknown:
                netlist.fail("shared_inputs", f"{options.netlist}:{instance.line}: {instance.cell} has no pin {sorted(unknown)[0]}")
            inputs = [pin for pin in instance.pins if pin not in outputs]
            for pin in outputs:
                for bit in instance.pins.get(pin, []):
                    drivers[find(bit)] = instance
            leaves.append((instance, cell, inputs))
            cells += 1
            if match and match.search(instance.name):
                matched += 1
            groups = shared_pins(instance, inputs, find)
            if groups:
                found.append((module, instance, groups))

        # FAN-IN OF THE NAMED REGISTERS
        if cone_pattern:
            by_name = {instance.name: (instance, cell, inputs) for instance, cell, inputs in leaves}
            starts = [instance for instance, _, _ in leaves if cone_pattern.search(instance.name)]
            pending = [find(bit) for instance in starts for pin in cone_pins for bit in instance.pins.get(pin, [])]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = drivers.get(net)
                if driver is None or (module.name, driver.name) in in_cone:
                    continue
                _, cell, inputs = by_name[driver.name]
                if cell in library.sequential:
                    continue
                in_cone.add((module.name, driver.name))
                pending += [find(bit) for pin in inputs for bit in driver.pins[pin]]
            if not starts:
                netlist.fail("shared_inputs", f"{options.netlist}: no register matches {options.cone!r}")

    if not cells:
        netlist.fail("shared_inputs", f"{options.netlist}: no standard cells")

    # REPORT
    by_type = collections.Counter()
    by_pins = collections.Counter()
    for module, instance, groups in found:
        by_type[instance.cell] += 1
        by_pins[(instance.cell, " ".join("+".join(pins) for pins in groups))] += 1
    if options.list:
        for module, instance, groups in found:
            inside = cone_pattern and (module.name, instance.name) in in_cone
            named = match and match.search(instance.name)
            if (cone_pattern or match) and not (inside or named):
                continue
            print(f"  {instance.name} {instance.cell} " + " ".join("+".join(pins) for pins in groups))
    for cell, count in sorted(by_type.items(), key=lambda item: (-item[1], item[0])):
        patterns = sorted(((pins, n) for (kind, pins), n in by_pins.items() if kind == cell), key=lambda item: -item[1])
        print(f"  {count:6d}  {cell}  " + ", ".join(f"{pins} {n}" for pins, n in patterns))
    for cell, count in sorted(skipped.items()):
        print(f"  skipped {count} instances of {cell}")
    print(f"shared inputs: {len(found)} of {cells} cells carry one net on two or more inputs, "
          f"{len(by_type)} cell types")
    if match:
        named = [instance for _, instance, _ in found if match.search(instance.name)]
        print(f"shared inputs matching {options.match}: {len(named)} of {matched} cells")
    if cone_pattern:
        inside = [instance for module, instance, _ in found if (module.name, instance.name) in in_cone]
        types = collections.Counter(instance.cell for instance in inside)
        print(f"shared inputs in the fan-in of {options.cone}: {len(inside)} of {len(in_cone)} cells, "
              + ", ".join(f"{count} {cell}" for cell, count in types.most_common()))
    return 0


if __name__ == "__main__":
    netlist.run("shared_inputs", main)
