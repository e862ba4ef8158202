import re
from collections import defaultdict

import netlist

CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv)")
HOLD = re.compile(r"^hold\d")
REPAIR = re.compile(r"^(rebuffer|split|load_slew|max_length)\d")
SPARE = re.compile(r"^spare_")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
INNER_INDEX = re.compile(r"\[\d+\]")

# TILE UNITS
TILE_COEFFICIENTS = re.compile(
    r"^(gen_hyp\[\d+\]\.u_hypothesis\.(taps|i_delay|enabled)"
    r"|u_front\.(in_coef_data|in_coef_index|in_coef_valid|first_index))$")
HYPOTHESIS = re.compile(r"^gen_hyp\[(\d+)\]\.u_hypothesis\.(\w+)$")
FILTER = {"tree_sum_even", "tree_carry_even", "low_carry_even", "tree_sum_odd", "tree_carry_odd", "low_carry_odd",
          "qf_even", "qf_odd"}
ACCUMULATOR = re.compile(r"^(square_\w+|qf_last|qf_even_late|qf_odd_late|qf_step|q_square_diff|q_lag_diff|tone_\w+|acc_\w+)$")

TILE_UNITS = (["front"] + [f"hyp{h} {part}" for h in range(5) for part in ("FIR", "accumulators")]
              + ["magnitude", "report", "coefficient registers", "clock gates", "clock tree", "other"])

# TOP UNITS
TOP_PREFIXES = [
    ("u_search.u_divider.", "divider"),
    ("u_search.", "search"),
    ("u_ingress.", "ingress"),
    ("u_spine.", "spine"),
    ("u_coef_gen.", "coefficient generator"),
    ("u_regs.", "registers"),
    ("u_ring_node.", "ring"),
    ("u_ring_bridge.", "ring"),
    ("u_core_reset_sync.", "reset synchronizers"),
    ("u_bridge_reset_sync.", "reset synchronizers"),
    ("u_ring_reset_sync.", "reset synchronizers"),
]
TOP_PORTS = [
    ("smp_ready", "ingress"),
    ("skw_", "search"),
    ("ring_out_", "ring"),
]
TOP_UNITS = ["ingress", "spine", "search", "divider", "coefficient generator", "registers", "ring",
             "reset synchronizers", "clock tree", "other"]


def register_name(instance):
    """The register's RTL name, without the suffix that synthesis appends."""
    return instance.split("$", 1)[0]


def group_name(instance):
    """The register's name without its bit index, generate indices as [*]."""
    return INNER_INDEX.sub("[*]", BIT_INDEX.sub("", register_name(instance)))


def tile_register_unit(instance):
    name = BIT_INDEX.sub("", register_name(instance))
    if TILE_COEFFICIENTS.match(name):
        return "coefficient registers"
    match = HYPOTHESIS.match(name)
    if match:
        hypothesis, field = match.groups()
        if field in FILTER:
            return f"hyp{hypothesis} FIR"
        if ACCUMULATOR.match(field):
            return f"hyp{hypothesis} accumulators"
        return "other"
    for prefix, unit in (("u_front.", "front"), ("u_magnitude.", "magnitude"), ("u_report.", "report")):
        if name.startswith(prefix):
            return unit
    return "other"


def top_register_unit(instance):
    for prefix, unit in TOP_PREFIXES:
        if instance.startswith(prefix):
            return unit
    return "other"


class Level:
    """Cells of one level's netlist with the unit shares of each."""

    def __init__(self, name, cells, units, clock_gate_unit, register_unit, port_unit, macro_unit):
        self.name = name
        self.cells = cells                  # instance -> cell
        self.units = units                  # table order
        self.clock_gate_unit = clock_gate_unit
        self.register_unit = register_unit
        self.port_unit = port_unit
        self.macro_unit = macro_unit
        self.shares = {}                    # instance -> {unit: share}
        self.reached = {}                   # instance -> endpoints of its cone


def kind(instance, cell):
    """register, clock, macro, spare, physical or logic."""
    function = netlist.cell_function(cell)
    if not netlist.kit_cell(cell):
        return "macro"
    if netlist.PHYSICAL_ONLY.match(function):
        return "physical"
    if SPARE.match(instance) or function.startswith("TIE"):
        return "spare"
    if netlist.CLOCK_GATE.match(function) or CLOCK_TREE.match(instance):
        return "clock"
    if netlist.REGISTER.match(function):
        return "register"
    return "logic"


def read_level(level, path, macro_paths=()):
    """Reads a final netlist and gives each cell its units (see assign)."""
    modules = netlist.read(path)
    module = netlist.top_module(modules, path)
    directions = netlist.pin_directions()
    macro_pins = {}
    for macro_path in macro_paths:
        macro = netlist.top_module(netlist.read(macro_path), macro_path)
        macro_pins[macro.name] = dict(macro.directions)

    if level == "ske_tile":
        units = Level(level, {}, TILE_UNITS, "clock gates", tile_register_unit,
                      lambda port: "report" if port.startswith("score_") else "other", None)
    elif level == "corvus_ske":
        def port_unit(port):
            for prefix, unit in TOP_PORTS:
                if port.startswith(prefix):
                    return unit
            return "other"
        units = Level(level, {}, TOP_UNITS, "clock tree", top_register_unit, port_unit, "spine")
    else:
        raise netlist.NetlistError(f"unknown level {level}")

    loads = defaultdict(list)     # net -> [(instance, pin)] or [("port", name)]
    outputs = {}                  # instance -> [net]
    kinds = {}
    for instance in module.instances:
        units.cells[instance.name] = instance.cell
        kinds[instance.name] = kind(instance.name, instance.cell)
        if kinds[instance.name] == "macro":
            pins = macro_pins.get(instance.cell)
            if pins is None:
                raise netlist.NetlistError(f"{path}: {instance.name} is a {instance.cell}, whose netlist was not given")
        else:
            pins = directions.get(netlist.cell_function(instance.cell))
            if pins is None and netlist.PHYSICAL_ONLY.match(netlist.cell_function(instance.cell)):
                pins = {}
            if pins is None:
                raise netlist.NetlistError(f"{path}:{instance.line}: unknown cell {instance.cell}")
        driven = []
        for pin, nets in instance.pins.items():
            direction = pins.get(pin)
            if direction is None:
                raise netlist.NetlistError(f"{path}:{instance.line}: {instance.cell} has no pin {pin}")
            for net in nets:
                if direction == "output":
                    driven.append(net)
                else:
                    loads[net].append((instance.name, pin))
        outputs[instance.name] = driven
    aliases = {}
    for left, right in module.assigns:
        for target, source in zip(left, right):
            aliases[source] = target
    for port in module.port_bits("output"):
        loads[port].append(("port", port))
    for source, target in aliases.items():
        loads[source].extend(loads.get(target, []))

    units.kinds = kinds
    units.loads = loads
    units.outputs = outputs
    units.drivers = {net: (name, pin) for name, pins in inputs_of(module, directions, macro_pins, "output")
                     for pin, net in pins}
    for port in module.port_bits("input"):
        units.drivers[port] = ("port", port)
    units.inputs = {name: pins for name, pins in inputs_of(module, directions, macro_pins, "input")}
    assign(units, kinds, loads, outputs)
    return units


def inputs_of(module, directions, macro_pins, wanted):
    """(instance, [(pin, net)]) for the pins of one direction of every instance."""
    for instance in module.instances:
        pins = macro_pins.get(instance.cell) if not netlist.kit_cell(instance.cell) \
            else directions.get(netlist.cell_function(instance.cell), {})
        yield instance.name, [(pin, net) for pin, nets in instance.pins.items()
                              if pins.get(pin) == wanted for net in nets]


def endpoint(units, kinds, load):
    """The unit of a cone's end, or None where the cone goes on."""
    name, pin = load
    if name == "port":
        return units.port_unit(pin)
    what = kinds[name]
    if what == "register":
        return units.register_unit(name)
    if what == "clock":
        return units.clock_gate_unit if netlist.CLOCK_GATE.match(units.cells[name]) else "clock tree"
    if what == "macro":
        return units.macro_unit
    if what in ("spare", "physical"):
        return "other"
    return None


def assign(units, kinds, loads, outputs):
    """Registers, clock cells, spares and fill belong to their own unit. A logic
    cell belongs to the units of the registers, clock gates, ports or tile pins
    that its output reaches first through logic, in equal shares."""
    memo = {}
    for name, what in kinds.items():
        if what == "register":
            units.shares[name] = {units.register_unit(name): 1.0}
        elif what == "clock":
            units.shares[name] = {"clock tree": 1.0} if CLOCK_TREE.match(name) else {units.clock_gate_unit: 1.0}
        elif what in ("spare", "physical", "macro"):
            units.shares[name] = {"other": 1.0}

    # Depth first without recursion, since buffer chains and carry chains are long.
    for start, what in kinds.items():
        if what != "logic" or start in memo:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            followers = [load for net in outputs[name] for load in loads.get(net, [])]
            if not expanded:
                if name in open_cells:
                    continue
                open_cells.add(name)
                stack.append((name, True))
                for load in followers:
                    if load[0] != "port" and kinds[load[0]] == "logic" and load[0] not in memo \
                            and load[0] not in open_cells:
                        stack.append((load[0], False))
                continue
            reached = set()
            for load in followers:
                unit = endpoint(units, kinds, load)
                if unit is not None:
                    reached.add(unit)
                else:
                    reached |= memo.get(load[0], set())
            memo[name] = frozenset(reached)
    for name, reached in memo.items():
        reached = reached or {"other"}
        units.shares[name] = {unit: 1.0 / len(reached) for unit in reached}
        units.reached[name] = reached
