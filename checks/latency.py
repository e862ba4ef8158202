#!/usr/bin/env python3
"""usage: checks/latency.py TOP_NETLIST TILE_NETLIST [LIMIT_CYCLES]"""

import collections
import re
import sys

import netlist

LIMIT_CYCLES = 5
TILE_NAMES = [f"u_tile_{k}" for k in range(8)]
# Each field of a beat, from its port to the tile pin that carries it.
FIELDS = {"smp_valid": "stream_valid", "smp_first": "stream_first", "smp_last": "stream_last",
          "smp_i": "stream_i", "smp_q": "stream_q"}
STREAM_PINS = re.compile(r"^stream_")

# Clock, scan and asynchronous pins carry no sample data.
IGNORED_PINS = {"CLK", "SE", "SI", "RESETN", "SETN"}


class Graph:
    """Net bits joined by combinational arcs (weight 0) and register arcs (weight 1)."""

    def __init__(self, module, black_box=None):
        self.arcs = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)    # net bit -> (instance, pin, bit)
        self.registers = set()
        directions = netlist.pin_directions()
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.arcs[source].append((target, 0))

        for instance in module.instances:
            if black_box is not None and instance.cell == black_box:
                for pin, bits in instance.pins.items():
                    for index, bit in enumerate(reversed(bits)):
                        self.sinks[bit].append((instance.name, pin, index))
                continue
            if netlist.PHYSICAL_ONLY.match(instance.cell):
                continue
            if not netlist.kit_cell(instance.cell):
                raise netlist.NetlistError(f"line {instance.line}: {instance.cell} is neither a kit cell nor {black_box}")
            function = netlist.cell_function(instance.cell)
            if function not in directions:
                raise netlist.NetlistError(f"line {instance.line}: no model of {instance.cell}")
            pins = directions[function]
            if netlist.CLOCK_GATE.match(function):
                continue
            weight = 1 if netlist.REGISTER.match(function) else 0
            outputs = [bit for pin, bits in instance.pins.items() if pins.get(pin) == "output" for bit in bits]
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise netlist.NetlistError(f"line {instance.line}: {instance.cell} has no pin {pin}")
                if pins[pin] != "input" or pin in IGNORED_PINS:
                    continue
                for bit in bits:
                    if weight:
                        self.registers.add(instance.name)
                        self.sinks[bit].append((instance.name, pin, 0))
                    for output in outputs:
                        self.arcs[bit].append((output, weight))

    def stages(self, start):
        """Fewest register stages from start to every net bit it reaches."""
        distance = {start: 0}
        queue = collections.deque([start])
        while queue:
            bit = queue.popleft()
            for target, weight in self.arcs.get(bit, ()):
                candidate = distance[bit] + weight
                if candidate < distance.get(target, candidate + 1):
                    distance[target] = candidate
                    if weight:
                        queue.append(target)
                    else:
                        queue.appendleft(target)
        return distance


def tile_first_registers(tile):
    """Stream pin bits of the tile that reach a register through logic alone."""
    graph = Graph(tile)
    reaching = set()
    for port in tile.ports:
        if not STREAM_PINS.match(port) or tile.directions.get(port) != "input":
            continue
        for index, bit in enumerate(reversed(tile.bits(port))):
            seen = {bit}
            stack = [bit]
            while stack:
                current = stack.pop()
                if any(name in graph.registers for name, _, _ in graph.sinks.get(current, ())):
                    reaching.add((port, index))
                    break
                for target, weight in graph.arcs.get(current, ()):
                    if weight == 0 and target not in seen:
                        seen.add(target)
                        stack.append(target)
    return reaching


def main(arguments):
    if len(arguments) not in (2, 3):
        netlist.fail("latency", __doc__.strip())
    limit = int(arguments[2]) if len(arguments) == 3 else LIMIT_CYCLES
    try:
        top = netlist.top_module(netlist.read(arguments[0]), arguments[0])
        tile = netlist.top_module(netlist.read(arguments[1]), arguments[1])
        graph = Graph(top, black_box=tile.name)
        registered_pins = tile_first_registers(tile)
    except netlist.NetlistError as error:
        netlist.fail("latency", str(error))
    if not registered_pins:
        netlist.fail("latency", f"no stream pin of {tile.name} reaches a register")

    # STAGES PER TILE
    # For each port bit and each bit of its field at a tile, the fewest
    # register stages, plus the tile's own first register. A marker also
    # steers the beats after it (smp_last closes the window), which is not
    # the latency of a beat, so other fields' pins are not counted.
    counts = {name: set() for name in TILE_NAMES}
    reached = {name: set() for name in TILE_NAMES}
    for source in top.port_bits("input"):
        field = source.split("[")[0]
        if field not in FIELDS:
            continue
        for bit, stages in graph.stages(source).items():
            for instance, pin, index in graph.sinks.get(bit, ()):
                if instance in counts and pin == FIELDS[field] and (pin, index) in registered_pins:
                    counts[instance].add(stages + 1)
                    reached[instance].add(pin)

    for name in TILE_NAMES:
        missing = sorted(set(FIELDS.values()) - reached[name])
        if missing:
            netlist.fail("latency", f"no path from the sample port to the first registers behind {name} {', '.join(missing)}")
    for name in TILE_NAMES:
        low, high = min(counts[name]), max(counts[name])
        print(f"  {name}: {low} register stages" if low == high else f"  {name}: {low} to {high} register stages")

    worst = max(max(found) for found in counts.values())
    alike = len({tuple(sorted(found)) for found in counts.values()}) == 1
    figure = f"sample port to tile first register {worst} stages, limit {limit}"
    if worst > limit or not alike:
        print(f"FAIL latency: {figure}" + ("" if alike else ", and the tiles differ"))
        return 1
    print(f"PASS latency: {figure}, all {len(TILE_NAMES)} tiles alike")
    return 0


if __name__ == "__main__":
    netlist.run("latency", main)
