#!/usr/bin/env python3
"""usage: checks/cell_models.py OUT_DIR  (writes OUT_DIR/cells.f, the kit's cell models for every Vt)"""

import gzip
import os
import re
import sys

import netlist

MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.M | re.S)

# LIBERTY FUNCTIONS
# The LVT and SLVT libraries hold the same functions under their own names,
# and cells are looked up by function name, so one Vt is enough.
KIT_LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBERTY_FILES = ["asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
                 "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
                 "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"]
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}"]*?)\s*;')
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'*&+|^()]))")
GATE_ROLES = {"clock_gate_clock_pin": "clock", "clock_gate_enable_pin": "enable",
              "clock_gate_test_pin": "test", "clock_gate_out_pin": "out"}
CLEAR_PRESET = {"L": 0, "H": 1}


class Function:
    """A Boolean function of a cell, kept as its truth table over its names."""

    def __init__(self, text):
        self.text = text
        self.tokens = [(name or constant or operator) for name, constant, operator
                       in FUNCTION_TOKEN.findall(text)]
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"cannot read function {text!r}")
        self.position = 0
        tree = self.either()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")
        self.names = sorted(set(token for token in self.tokens if re.match(r"[A-Za-z_]", token)))
        self.table = 0
        for index in range(1 << len(self.names)):
            values = {name: index >> bit & 1 for bit, name in enumerate(self.names)}
            if evaluate(tree, values):
                self.table |= 1 << index

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def either(self):
        terms = [self.both()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.both())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def both(self):
        factors = [self.differ()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            factors.append(self.differ())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def differ(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.position += 1
            operands.append(self.unary())
        return ("xor", operands) if len(operands) > 1 else operands[0]

    def unary(self):
        token = self.peek()
        if token == "!":
            self.position += 1
            return ("not", [self.unary()])
        if token == "(":
            self.position += 1
            node = self.either()
            if self.peek() != ")":
                raise ValueError(f"cannot read function {self.text!r}")
            self.position += 1
        elif token in ("0", "1"):
            self.position += 1
            node = ("constant", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            self.position += 1
            node = ("name", token)
        else:
            raise ValueError(f"cannot read function {self.text!r}")
        while self.peek() == "'":
            self.position += 1
            node = ("not", [node])
        return node

    def value(self, inputs):
        """0 or 1 where the known inputs fix the function, None otherwise.

        inputs maps a name to 0, 1 or any other key for an unknown value.
        Names with equal keys move together, so a net on two pins counts
        once. A name that is missing is unknown on its own.
        """
        index = 0
        groups = {}
        for bit, name in enumerate(self.names):
            key = inputs.get(name, ("open", name))
            if key is None:
                key = ("open", name)
            if isinstance(key, int):
                index |= key << bit
            else:
                groups[key] = groups.get(key, 0) | 1 << bit
        masks = list(groups.values())
        seen = set()
        for choice in range(1 << len(masks)):
            point = index
            for place, mask in enumerate(masks):
                if choice >> place & 1:
                    point |= mask
            seen.add(self.table >> point & 1)
            if len(seen) == 2:
                return None
        return seen.pop()


def evaluate(tree, values):
    kind, operands = tree
    if kind == "name":
        return values[operands]
    if kind == "constant":
        return operands
    results = [evaluate(operand, values) for operand in operands]
    if kind == "not":
        return 1 - results[0]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) & 1


class State:
    """The ff or latch group of a sequential cell."""

    def __init__(self, kind, variables):
        self.kind = kind
        self.variables = variables        # (state, inverted state)
        self.data = None                  # next_state or data_in
        self.clock = None                 # clocked_on or enable
        self.clear = None
        self.preset = None
        self.both = (None, None)          # clear_preset_var1 and var2

    def pins(self, *parts):
        return {name for part in parts if getattr(self, part) for name in getattr(self, part).names}


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}      # pin name -> input, output or internal
        self.functions = {}       # output pin -> Function
        self.gate_pins = {}       # clock, enable, test, out -> pin of an integrated clock gate
        self.state = None


_functions = {}


def function(text):
    if text not in _functions:
        _functions[text] = Function(text)
    return _functions[text]


def read_liberty(paths):
    """Cells of Liberty files by function name (DFFHQNx1 for DFFHQNx1_ASAP7_75t_R)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise netlist.NetlistError(f"cannot read {path}: {error.strerror or error}")
        before = len(cells)
        try:
            read_liberty_text(LIBERTY_COMMENT.sub("", text), cells)
        except ValueError as error:
            raise netlist.NetlistError(f"{path}: {error}")
        if len(cells) == before:
            raise netlist.NetlistError(f"{path}: no cell")
    return cells


def read_liberty_text(text, cells):
    groups = []               # (kind, arguments) of each open group
    cell = pin = state = None
    for line in text.split("\n"):
        line = line.strip()
        # Table rows are most of the text and carry nothing here.
        if not line or line[0] == '"' or not ("{" in line or "}" in line or ":" in line):
            continue
        for match in LIBERTY_ITEM.finditer(line):
            kind, arguments, attribute, value = match.groups()
            if kind:
                names = [part.strip().strip('"') for part in arguments.split(",")]
                groups.append((kind, names))
                if kind == "cell" and len(groups) == 2:
                    cell = LibertyCell(names[0])
                    cells[netlist.cell_function(names[0])] = cell
                elif cell and len(groups) == 3 and kind == "pin":
                    pin = names[0]
                elif cell and len(groups) == 3 and kind in ("ff", "latch"):
                    state = cell.state = State(kind, tuple(names))
                elif cell and len(groups) == 3 and kind in ("bus", "bundle", "ff_bank", "latch_bank"):
                    raise ValueError(f"{cell.name} has a {kind}, which is not read")
            elif attribute is None:
                if not groups:
                    raise ValueError("unbalanced braces")
                groups.pop()
                if len(groups) == 2:
                    pin = state = None
                elif len(groups) == 1:
                    cell = None
            elif cell:
                value = value.strip('"').strip()
                if pin and len(groups) == 3:
                    if attribute == "direction":
                        cell.directions[pin] = value
                    elif attribute in ("function", "state_function"):
                        cell.functions[pin] = function(value)
                    elif attribute in GATE_ROLES and value == "true":
                        cell.gate_pins[GATE_ROLES[attribute]] = pin
                elif state and len(groups) == 3:
                    if attribute in ("next_state", "data_in"):
                        state.data = function(value)
                    elif attribute in ("clocked_on", "enable"):
                        state.clock = function(value)
                    elif attribute in ("clear", "preset"):
                        setattr(state, attribute, function(value))
                    elif attribute == "clear_preset_var1":
                        state.both = (CLEAR_PRESET.get(value), state.both[1])
                    elif attribute == "clear_preset_var2":
                        state.both = (state.both[0], CLEAR_PRESET.get(value))
    if groups:
        raise ValueError("unbalanced braces")


# MODEL COPIES
def main(arguments):
    if len(arguments) != 1:
        netlist.fail("cell_models", __doc__.strip())
    out_dir = os.path.abspath(arguments[0])
    os.makedirs(out_dir, exist_ok=True)
    sources = [os.path.join(netlist.KIT_STDCELL, name) for name in MODEL_FILES]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        netlist.fail("cell_models", f"no cell model {missing[0]}")

    # The kit models its RVT cells only. The LVT and SLVT cells have the same
    # functions, so each gets a copy under its own names, without the
    # primitives that the RVT file already defines.
    listed = list(sources)
    for vt in ("L", "SL"):
        path = os.path.join(out_dir, f"asap7_cells_{vt}.v")
        with open(path, "w") as out:
            out.write(f"// Generated by checks/cell_models.py from the kit's RVT models, renamed to _{vt}.\n")
            for source in sources:
                with open(source) as handle:
                    text = PRIMITIVE.sub("", handle.read())
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
                out.write("\n")
        listed.append(path)

    with open(os.path.join(out_dir, "cells.f"), "w") as out:
        out.write("\n".join(listed) + "\n")
    return 0


if __name__ == "__main__":
    netlist.run("cell_models", main)
