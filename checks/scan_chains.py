#!/usr/bin/env python3
"""usage: checks/scan_chains.py OUT_FILE NETLIST [NETLIST ...]  (the first netlist holds the design's top)"""

import collections
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
RESET_SYNC_FLOP = re.compile(r"^DFFASR")
SPARE = re.compile(r"^spare_")  # off the chains by design, inputs tied low


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.sinks = {}
        self.chains = {}      # (module, chain) -> (flops, inversions, end port bit)
        self.visited = collections.defaultdict(set)

    def module_sinks(self, module):
        if module.name not in self.sinks:
            sinks = collections.defaultdict(list)
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    for index, bit in enumerate(reversed(bits)):
                        sinks[bit].append((instance, pin, index))
            for left, right in module.assigns:
                for target, source in zip(left, right):
                    sinks[source].append((None, target, 0))
            self.sinks[module.name] = sinks
        return self.sinks[module.name]

    def next_stage(self, module, bit, inversions):
        """The one scan input that bit reaches through buffers and inverters."""
        sinks = self.module_sinks(module)
        outputs = {bit for bit in module.port_bits("output") if bit.split("[")[0] == "scan_out"}
        found = []
        stack = [(bit, inversions)]
        seen = {bit}
        while stack:
            current, parity = stack.pop()
            if current in outputs:
                found.append(("port", current, parity))
            for instance, pin, index in sinks.get(current, ()):
                if instance is None:
                    if pin not in seen:
                        seen.add(pin)
                        stack.append((pin, parity))
                    continue
                function = netlist.cell_function(instance.cell)
                if instance.cell in self.modules and pin == "scan_in":
                    found.append(("block", (instance, index), parity))
                elif SCAN_FLOP.match(function) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif (BUFFER.match(function) or INVERTER.match(function)) and pin == "A":
                    step = 1 if INVERTER.match(function) else 0
                    for target in instance.pins.get("Y", []):
                        if target not in seen:
                            seen.add(target)
                            stack.append((target, parity + step))
        if len(found) != 1:
            places = ", ".join(f"{kind} {describe(item)}" for kind, item, _ in found)
            raise ChainError(f"{module.name}: net {bit} reaches {len(found)} scan inputs or outputs{': ' + places if places else ''}")
        return found[0]

    def trace(self, module, chain):
        key = (module.name, chain)
        if key in self.chains:
            return self.chains[key]
        start = f"scan_in[{chain}]" if "scan_in" in module.ranges else "scan_in"
        flops = 0
        inversions = 0
        bit = start
        while True:
            kind, item, inversions = self.next_stage(module, bit, inversions)
            if kind == "port":
                bit = item
                break
            if kind == "flop":
                if item.name in self.visited[module.name]:
                    raise ChainError(f"{module.name}: chain {chain} returns to {item.name}")
                self.visited[module.name].add(item.name)
                flops += 1
                inversions += 1
                outputs = item.pins.get("QN", [])
                if len(outputs) != 1:
                    raise ChainError(f"{module.name}: {item.name} drives no net")
                bit = outputs[0]
            else:
                instance, index = item
                inner = self.modules[instance.cell]
                inner_flops, inner_inversions, inner_end = self.trace(inner, index)
                if inner_end != f"scan_out[{index}]":
                    raise ChainError(f"{inner.name}: chain {index} ends at {inner_end}")
                flops += inner_flops
                inversions += inner_inversions
                bit = list(reversed(instance.pins.get("scan_out", [])))[index]
        expected = f"scan_out[{chain}]"
        if bit != expected:
            raise ChainError(f"{module.name}: chain {chain} from {start} ends at {bit}, not {expected}")
        self.chains[key] = (flops, inversions % 2, bit)
        return self.chains[key]

    def unchained(self, module):
        """Scan flops off every chain, and plain flops that should have been scanned."""
        left = []
        for instance in module.instances:
            if SPARE.match(instance.name):
                continue
            function = netlist.cell_function(instance.cell)
            if SCAN_FLOP.match(function) and instance.name not in self.visited[module.name]:
                left.append(instance.name)
            elif PLAIN_FLOP.match(function) and not RESET_SYNC_FLOP.match(function):
                left.append(instance.name)
        return left


def describe(item):
    if isinstance(item, tuple):
        return f"{item[0].name}.scan_in[{item[1]}]"
    return item if isinstance(item, str) else item.name


def main(arguments):
    if len(arguments) < 2:
        netlist.fail("scan_shift", __doc__.strip())
    out_file, paths = arguments[0], arguments[1:]
    try:
        modules = {}
        for path in paths:
            modules.update(netlist.read(path))
        top = netlist.top_module(netlist.read(paths[0]), paths[0])
        top = modules[top.name]
        if "scan_in" not in top.ranges:
            raise ChainError(f"{top.name} has no scan_in bus")
        msb, lsb = top.ranges["scan_in"]
        tracer = Tracer(modules)
        rows = []
        for chain in range(min(msb, lsb), max(msb, lsb) + 1):
            flops, parity, _ = tracer.trace(top, chain)
            if flops == 0:
                raise ChainError(f"{top.name}: chain {chain} holds no flop")
            rows.append((chain, flops, parity))
        for module in [top] + [modules[name] for name in {i.cell for i in top.instances if i.cell in modules}]:
            left = tracer.unchained(module)
            if left:
                raise ChainError(f"{module.name}: {len(left)} flops on no chain, {left[0]} first")
    except (netlist.NetlistError, ChainError) as error:
        netlist.fail("scan_shift", str(error))

    with open(out_file, "w") as out:
        for chain, flops, parity in rows:
            out.write(f"{chain} {flops} {parity}\n")
    print(f"{top.name}: " + ", ".join(f"chain {chain} {flops} flops" for chain, flops, _ in rows))
    return 0


if __name__ == "__main__":
    netlist.run("scan_shift", main)
