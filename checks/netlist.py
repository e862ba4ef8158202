import os
import re
import sys

KIT_STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[()\[\]{},;.#:=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # names in header order
        self.directions = {}      # port name -> input, output or inout
        self.ranges = {}          # net name -> (msb, lsb)
        self.instances = []       # Instance
        self.assigns = []         # (left bits, right bits)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}            # pin name -> list of net bits, most significant first


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unreadable text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            elif kind == "number":
                value = re.sub(r"\s+", "", value)
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        kind, text, line = self.peek()
        if kind == "end" or (value is not None and text != value):
            self.fail(f"expected {value or 'more text'}, found {text!r}")
        self.index += 1
        return text

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def integer(self):
        text = self.take()
        if not text.isdigit():
            self.fail(f"expected a bit index, found {text!r}")
        return int(text)

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            text = self.take()
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1
                if depth == 0:
                    return

    def parse(self):
        modules = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.take())
                    continue
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, text, line = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if text in ("input", "output", "inout"):
                self.take()
                self.declaration(module, text)
                self.take(";")
            elif text in ("wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, None)
                self.take(";")
            elif text == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        self.fail("assignment of unequal widths")
                    module.assigns.append((left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "name":
                module.instances.append(self.instance(module))
            else:
                self.fail(f"unexpected {text!r} in module {module.name}")

    def declaration(self, module, direction):
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if direction:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek()[1] != ",":
                return
            if self.peek(1)[1] in ("input", "output", "inout"):
                self.take(",")
                return
            self.take(",")

    def instance(self, module):
        line = self.peek()[2]
        cell = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group("(", ")")
        instance = Instance(cell, self.take(), line)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    def expression(self, module):
        kind, text, line = self.peek()
        if text == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(text, self.path, line)
        if kind != "name":
            self.fail(f"unexpected {text!r} in a connection")
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        msb = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]


def constant_bits(text, path, line):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise NetlistError(f"{path}:{line}: unknown constant {text}")
    width = int(width) if width else 32
    return [f"1'b{bit}" for bit in format(int(digits, base), f"0{width}b")[-width:]]


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = Parser(tokenize(text, path), path).parse()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def top_module(modules, path):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: expected one top module, found {tops}")
    return modules[tops[0]]


def kit_cell(cell):
    return CELL_SUFFIX.search(cell) is not None


def cell_function(cell):
    """The cell's name without its Vt suffix (DFFHQNx1 for DFFHQNx1_ASAP7_75t_SL)."""
    return CELL_SUFFIX.sub("", cell)


_directions = None


def pin_directions():
    """Pin directions of every kit cell, by function name, from the kit's RVT models."""
    global _directions
    if _directions is not None:
        return _directions
    _directions = {}
    paths = sorted(os.path.join(KIT_STDCELL, name) for name in os.listdir(KIT_STDCELL)
                   if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not paths:
        raise NetlistError(f"no cell models in {KIT_STDCELL}")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(2), re.M):
                for name in names.split(","):
                    pins[name.strip()] = direction
            _directions[cell_function(match.group(1))] = pins
    return _directions


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def run(check, main):
    """Runs a check's main, so that a crash still ends in a FAIL line."""
    try:
        status = main(sys.argv[1:])
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL {check}: crashed, {type(error).__name__}: {error}")
        status = 1
    sys.stdout.flush()
    sys.exit(status)
