#!/usr/bin/env python3
"""usage: checks/reset_paths.py NETLIST [--top MODULE] [--liberty FILE ...] [--black-box CELL ...] [--scan-enable PORT]"""

import argparse
import collections
import os
import re

import cell_models
import netlist
import units

CHECK = "reset_paths"
LISTED_GROUPS = 12
LISTED_GATE_GROUPS = 3
INDEX = re.compile(r"\[\d+\]")


class Node:
    def __init__(self, instance, cell, kind):
        self.instance = instance
        self.name = instance.name
        self.cell = cell
        self.kind = kind          # logic, register, gate or block
        self.pins = {}            # pin -> net, None where open


class Design:
    def __init__(self, module, library, black_boxes, scan_enable):
        self.find = aliases(module)
        self.nodes = []
        self.sinks = collections.defaultdict(list)    # net -> [(node, pin)]
        self.drivers = {}                              # net -> node
        self.inputs = set(self.find(bit) for bit in module.port_bits("input"))

        for instance in module.instances:
            if netlist.PHYSICAL_ONLY.match(instance.cell):
                continue
            if instance.cell in black_boxes:
                node = Node(instance, None, "block")
            else:
                cell = library.get(netlist.cell_function(instance.cell)) if netlist.kit_cell(instance.cell) else None
                if cell is None:
                    raise netlist.NetlistError(f"line {instance.line}: unknown cell {instance.cell}")
                node = Node(instance, cell, self.kind(cell, instance))
            for pin, bits in instance.pins.items():
                if node.cell and pin not in node.cell.directions:
                    raise netlist.NetlistError(f"line {instance.line}: {instance.cell} has no pin {pin}")
                if node.cell is None:
                    for bit in bits:
                        if not constant(bit):
                            self.sinks[self.find(bit)].append((node, pin))
                    continue
                if len(bits) > 1:
                    raise netlist.NetlistError(f"line {instance.line}: pin {pin} of {instance.name} takes {len(bits)} bits")
                node.pins[pin] = self.find(bits[0]) if bits else None
                if bits and node.cell.directions[pin] == "input":
                    self.sinks[node.pins[pin]].append((node, pin))
                elif bits and node.cell.directions[pin] == "output":
                    self.drivers[node.pins[pin]] = node
            self.nodes.append(node)

        # CONSTANTS
        # Ties, constants and the scan enable, which is held low.
        self.baseline = {}
        for bit in ("1'b0", "1'b1"):
            self.baseline[self.find(bit)] = int(bit[-1])
        scan = self.find(scan_enable)
        if scan in self.inputs:
            self.baseline[scan] = 0
        start = [node for node in self.nodes if node.kind == "logic"]
        self.propagate(self.baseline, start)

    @staticmethod
    def kind(cell, instance):
        if "out" in cell.gate_pins:
            if not {"clock", "enable"} <= set(cell.gate_pins):
                raise netlist.NetlistError(f"line {instance.line}: clock gate {instance.cell} has no clock or enable pin")
            return "gate"
        if cell.state:
            if not cell.state.data or not cell.state.clock:
                raise netlist.NetlistError(f"line {instance.line}: {instance.cell} has no next state or clock")
            return "register"
        for pin, direction in cell.directions.items():
            if direction == "output" and pin not in cell.functions:
                raise netlist.NetlistError(f"line {instance.line}: {instance.cell} has no function for {pin}")
        return "logic"

    def inputs_of(self, node, values):
        return {pin: values.get(net, net) if net is not None else None for pin, net in node.pins.items()}

    def propagate(self, values, start):
        """Three-valued propagation through logic cells, values holding the known nets."""
        pending = collections.deque(start)
        while pending:
            node = pending.popleft()
            inputs = self.inputs_of(node, values)
            for pin, function in node.cell.functions.items():
                net = node.pins.get(pin)
                if net is None or net in values or node.cell.directions[pin] != "output":
                    continue
                value = function.value(inputs)
                if value is None:
                    continue
                values[net] = value
                pending.extend(sink for sink, _ in self.sinks.get(net, ()) if sink.kind == "logic")
        return values

    def fanout(self, net, through_gates=False):
        """Pins beyond logic that net reaches, and with through_gates also past each clock gate's clock pin."""
        reached = []
        seen = {net}
        pending = [net]
        while pending:
            for node, pin in self.sinks.get(pending.pop(), ()):
                if node.kind == "logic":
                    following = [target for output, target in node.pins.items()
                                 if node.cell.directions[output] == "output"]
                elif through_gates and node.kind == "gate" and pin == node.cell.gate_pins["clock"]:
                    following = [node.pins.get(node.cell.gate_pins["out"])]
                else:
                    reached.append((node, pin))
                    continue
                for target in following:
                    if target is not None and target not in seen:
                        seen.add(target)
                        pending.append(target)
        return reached

    def fanin_ports(self, net):
        """Input ports in the logic cone that drives net."""
        ports = set()
        seen = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            if current in self.inputs:
                ports.add(current)
            node = self.drivers.get(current)
            if node is None or node.kind != "logic":
                continue
            for pin, source in node.pins.items():
                if source is not None and node.cell.directions[pin] == "input" and source not in seen:
                    seen.add(source)
                    pending.append(source)
        return ports


def aliases(module):
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in module.assigns:
        for target, source in zip(left, right):
            target, source = find(target), find(source)
            if target != source:
                # A constant stays the name of its net.
                if constant(target):
                    target, source = source, target
                parent[target] = source
    return find


def constant(bit):
    return bit.startswith("1'b")


# ASYNCHRONOUS RESET NETS
def asynchronous_pins(node, baseline):
    """Pins of the register's clear and preset that sit on a net that moves."""
    state = node.cell.state
    return sorted(pin for pin in state.pins("clear", "preset")
                  if node.pins.get(pin) is not None and node.pins[pin] not in baseline)


def forced_state(state, inputs):
    """The register's state variables while its clear or preset holds, or None."""
    clear = state.clear.value(inputs) if state.clear else 0
    preset = state.preset.value(inputs) if state.preset else 0
    if clear == 1 and preset == 1:
        return state.both
    if clear == 1 and preset == 0:
        return (0, 1)
    if preset == 1 and clear == 0:
        return (1, 0)
    return None


def reset_nets(design):
    """Every asynchronously asserted net, as net -> (asserted value, label)."""
    nets = {}

    def add(net, value, label):
        if net in nets and nets[net][0] != value:
            raise netlist.NetlistError(f"{label} asserts both high and low")
        nets.setdefault(net, (value, label))

    for node in design.nodes:
        if node.kind != "register" or not asynchronous_pins(node, design.baseline):
            continue
        state = node.cell.state
        for pin in asynchronous_pins(node, design.baseline):
            net = node.pins[pin]
            inputs = design.inputs_of(node, design.baseline)
            active = [value for value in (0, 1) if forced_state(state, {**inputs, pin: value})]
            if len(active) != 1:
                raise netlist.NetlistError(f"cannot tell the asserted level of {pin} of {node.name}")
            variables = forced_state(state, {**inputs, pin: active[0]})
            if None in variables:
                raise netlist.NetlistError(f"{node.name}: clear and preset together leave no known state")
            known = dict(zip(state.variables, variables))
            for output, function in node.cell.functions.items():
                if node.pins.get(output) is not None:
                    value = function.value(known)
                    if value is None:
                        raise netlist.NetlistError(f"{node.name}: {output} is not known under its reset")
                    add(node.pins[output], value, f"{units.register_name(node.name)} {output}")

            # Ports that assert the pin, each at the level that alone drives it active.
            for port in design.fanin_ports(net):
                levels = []
                for value in (0, 1):
                    values = design.propagate({**design.baseline, port: value},
                                              [sink for sink, _ in design.sinks[port] if sink.kind == "logic"])
                    if values.get(net) == active[0]:
                        levels.append(value)
                if len(levels) != 1:
                    raise netlist.NetlistError(f"port {port} reaches {pin} of {node.name} but does not assert it alone")
                add(port, levels[0], port)
    return nets


# JUDGEMENT
def cleared(design, node, values):
    """The register takes a known value at its next edge, or is held by its own clear or preset."""
    state = node.cell.state
    inputs = design.inputs_of(node, values)
    if (state.clear and state.clear.value(inputs) == 1) or (state.preset and state.preset.value(inputs) == 1):
        return True
    return state.data.value(inputs) is not None


class Reach:
    def __init__(self):
        self.flops = set()            # registers reached at their data pins
        self.gates = set()            # clock gates reached at any pin
        self.blocks = set()           # (black box, pin) reached by the reset or a gated clock
        self.uncleared = set()        # registers that take the reset without being cleared
        self.behind = {}              # gate -> uncleared registers behind it


def judge(design, net, value, gated):
    values = design.propagate({**design.baseline, net: value},
                              [sink for sink, _ in design.sinks.get(net, ()) if sink.kind == "logic"])
    reach = Reach()
    clocked = set()
    for node, pin in design.fanout(net):
        if node.kind == "register":
            if pin in node.cell.state.pins("data"):
                reach.flops.add(node)
                if not cleared(design, node, values):
                    reach.uncleared.add(node)
            elif pin in node.cell.state.pins("clock"):
                clocked.add(node)
        elif node.kind == "gate":
            reach.gates.add(node)
        else:
            reach.blocks.add((node.name, pin))

    # A register clocked from the reset, directly or through a gate, gains or
    # loses an edge as the reset falls, so it must be cleared as well.
    reach.uncleared |= {node for node in clocked if not cleared(design, node, values)}
    for gate in reach.gates:
        if gate not in gated:
            gated[gate] = design.fanout(gate.pins.get(gate.cell.gate_pins["out"]), through_gates=True)
        behind = set()
        for node, pin in gated[gate]:
            if node.kind == "register" and pin in node.cell.state.pins("clock"):
                if not cleared(design, node, values):
                    behind.add(node)
            elif node.kind == "block":
                reach.blocks.add((node.name, pin))
        if behind:
            reach.behind[gate] = behind
    return reach


# REPORT
def groups(names):
    counts = collections.Counter(INDEX.sub("[*]", units.register_name(name)) for name in names)
    ordered = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    return [f"{name} ({count})" if count > 1 else name for name, count in ordered]


def short_list(items, limit=LISTED_GROUPS):
    if len(items) <= limit:
        return ", ".join(items)
    return ", ".join(items[:limit]) + f" and {len(items) - limit} more"


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def main(arguments):
    parser = argparse.ArgumentParser(usage=__doc__.strip()[7:], add_help=False)
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--black-box", nargs="+", default=["ske_tile"])
    parser.add_argument("--scan-enable", default="scan_en")
    try:
        options = parser.parse_args(arguments)
    except SystemExit:
        netlist.fail(CHECK, __doc__.strip())
    liberty = options.liberty or [os.path.join(cell_models.KIT_LIBERTY, name) for name in cell_models.LIBERTY_FILES]

    try:
        modules = netlist.read(options.netlist)
        if options.top and options.top not in modules:
            raise netlist.NetlistError(f"{options.netlist}: no module {options.top}")
        top = modules[options.top] if options.top else netlist.top_module(modules, options.netlist)
        design = Design(top, cell_models.read_liberty(liberty), set(options.black_box), options.scan_enable)
        resets = reset_nets(design)
    except netlist.NetlistError as error:
        netlist.fail(CHECK, str(error))
    if not resets:
        netlist.fail(CHECK, f"no asynchronously asserted reset in {top.name}")

    # EACH RESET NET
    total = Reach()
    gated = {}
    for net, (value, label) in sorted(resets.items(), key=lambda item: item[1][1]):
        reach = judge(design, net, value, gated)
        behind = set().union(*reach.behind.values())
        summary = (f"  {label} asserted at {value}: {plural(len(reach.flops), 'flop')} and "
                   f"{plural(len(reach.gates), 'clock gate')} reached")
        if reach.uncleared:
            summary += f", {len(reach.uncleared)} of them not cleared"
        if behind:
            summary += (f", {plural(len(behind), 'flop')} not cleared behind "
                        f"{plural(len(reach.behind), 'gate')}")
        if reach.blocks:
            summary += f", {plural(len(reach.blocks), 'black-box pin')} reached"
        print(summary)
        total.flops |= reach.flops
        total.gates |= reach.gates
        total.blocks |= reach.blocks
        total.uncleared |= reach.uncleared
        for gate, nodes in reach.behind.items():
            total.behind.setdefault(gate, set()).update(nodes)

    # VERDICT
    failing = total.uncleared.union(*total.behind.values())
    if not failing and not total.blocks:
        print(f"PASS {CHECK}: {plural(len(resets), 'reset net')}, {plural(len(total.flops), 'flop')} and "
              f"{plural(len(total.gates), 'clock gate')} reached, all cleared")
        return 0
    parts = []
    if total.uncleared:
        parts.append(short_list(groups(node.name for node in total.uncleared)))
    for gate in sorted(total.behind, key=lambda node: node.name):
        nodes = total.behind[gate]
        parts.append(f"behind clock gate {gate.name}: {plural(len(nodes), 'flop')}, "
                     + short_list(groups(node.name for node in nodes), LISTED_GATE_GROUPS))
    if total.blocks:
        pins = sorted(f"{name}.{pin}" for name, pin in total.blocks)
        parts.append(f"black-box pins reached, which cannot be judged: {short_list(pins)}")
    subject = "1 register takes" if len(failing) == 1 else f"{len(failing)} registers take"
    print(f"FAIL {CHECK}: {subject} a reset combinationally without being cleared by it: " + "; ".join(parts))
    return 1


if __name__ == "__main__":
    netlist.run(CHECK, main)
