"""Gate-level netlists and Liberty cell functions, with bit-parallel simulation of the combinational logic."""

import gzip
import random
import re
from pathlib import Path


class NetlistError(Exception):
    pass


# liberty

def _open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
PIN_RE = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
DIRECTION_RE = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
FUNCTION_RE = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
SEQUENTIAL_RE = re.compile(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b")


def read_liberty(paths):
    """Cells by name: inputs, outputs with their function strings, and whether the cell holds state."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with _open_text(path) as handle:
            for line in handle:
                match = CELL_RE.match(line)
                if match and cell is None:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    cell_depth = depth
                elif cell is not None:
                    match = PIN_RE.match(line)
                    if match and pin is None:
                        pin = {"name": match.group(1), "direction": None, "function": None}
                        pin_depth = depth
                    elif pin is not None:
                        direction = DIRECTION_RE.match(line)
                        if direction:
                            pin["direction"] = direction.group(1)
                        function = FUNCTION_RE.match(line)
                        if function:
                            pin["function"] = function.group(1)
                    if SEQUENTIAL_RE.match(line):
                        cell["sequential"] = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "input" and pin["name"] not in cell["inputs"]:
                        cell["inputs"].append(pin["name"])
                    elif pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not cells:
        raise NetlistError("no cell read from the Liberty files")
    return cells


TOKEN_RE = re.compile(r"\s*(\(|\)|!|\*|&|\+|\||\^|'|[A-Za-z_][A-Za-z_0-9]*|[01])")


def compile_function(text, inputs):
    """A Liberty function as a Python expression over the inputs, with ~ taken within MASK."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise NetlistError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
        elif token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            if token not in inputs:
                raise NetlistError(f"function {text!r} names {token}, which is no input")
            value = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def term():
        value = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor_term()})"
        return value

    result = expression()
    if index != len(tokens):
        raise NetlistError(f"cannot read function {text!r}")
    return result


# verilog

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


IDENT = r"(?:\\\S+\s|[A-Za-z_][A-Za-z_0-9$]*)"
DECL_RE = re.compile(r"^\s*(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INST_RE = re.compile(rf"^\s*({IDENT})\s*({IDENT})\s*\((.*)\)\s*$", re.S)
PIN_CONN_RE = re.compile(rf"\.({IDENT})\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN_RE = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)
CONSTANT_RE = re.compile(r"^\d*'b([01])$")


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self._read()

    def _bits(self, text):
        """The bit names of a connection: a net, a bus bit, a whole bus or a concatenation."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for part in _split_concat(text[1:-1]):
                bits.extend(self._bits(part))
            return bits
        constant = CONSTANT_RE.match(text)
        if constant:
            return ["1'b" + constant.group(1)]
        name = clean(text)
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def _read(self):
        text = self.path.read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1: text.rindex("endmodule")]
        self.buses = {}
        statements = _split_statements(body)
        for statement in statements:
            declaration = DECL_RE.match(statement)
            if declaration and declaration.group(1) in ("input", "output", "wire", "inout"):
                kind = declaration.group(1)
                names = [clean(part) for part in declaration.group(5).split(",") if part.strip()]
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        self.buses[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                    elif kind == "inout":
                        raise NetlistError(f"{self.path}: inout port {name}")
        for statement in statements:
            if DECL_RE.match(statement):
                continue
            assign = ASSIGN_RE.match(statement)
            if assign:
                left = self._bits(assign.group(1))
                right = self._bits(assign.group(2))
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths: {statement.strip()[:80]}")
                self.assigns.extend(zip(left, right))
                continue
            instance = INST_RE.match(statement)
            if not instance:
                raise NetlistError(f"{self.path}: cannot read {statement.strip()[:80]!r}")
            cell, name, connections = clean(instance.group(1)), clean(instance.group(2)), instance.group(3)
            pins = {}
            for pin, net in PIN_CONN_RE.findall(connections):
                bits = self._bits(net)
                if len(bits) > 1:
                    for position, bit in enumerate(bits):
                        pins[f"{clean(pin)}[{len(bits) - 1 - position}]"] = bit
                    pins[clean(pin)] = None
                else:
                    pins[clean(pin)] = bits[0] if bits else None
            self.instances[name] = (cell, pins)


def _split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        raise NetlistError("text after the last statement")
    return [statement for statement in statements if statement.strip()]


def _split_concat(text):
    parts = []
    depth = 0
    current = []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return parts


# simulation

def register_name(instance):
    """A register's RTL name: the instance name without the suffix that synthesis gives the flop's kind."""
    return instance.split("$", 1)[0]


class Model:
    """Combinational view of a netlist: every sequential cell's outputs and every input are free variables."""

    def __init__(self, netlist, library, hold=None):
        self.netlist = netlist
        self.hold = hold or {}
        self.driver = {}
        self.free = {}
        self.gates = []
        self.registers = {}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            entry = library.get(cell)
            if entry is None:
                raise NetlistError(f"{netlist.path}: cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if net and pin in entry["inputs"]:
                    self.loads.setdefault(net, []).append((name, pin))
            if entry["sequential"] or any(function is None for function in entry["outputs"].values()):
                output_pins = [pin for pin in pins if pin in entry["outputs"]
                               or pin.split("[")[0] in entry["outputs"]]
                for pin in output_pins:
                    net = pins.get(pin)
                    if net:
                        self.free[net] = f"{register_name(name)}/{pin}" if "CLK" in pins else f"{name}/{pin}"
                        self.driver[net] = (name, pin)
                if "CLK" in pins and "D" in pins:
                    self.registers[register_name(name)] = name
                continue
            for pin, function in entry["outputs"].items():
                net = pins.get(pin)
                if not net:
                    continue
                inputs = [pins.get(input_pin) for input_pin in entry["inputs"]]
                expression = compile_function(function, entry["inputs"])
                self.gates.append((net, inputs, expression, name, cell, pin))
                self.driver[net] = (name, pin)
        for net in netlist.inputs:
            self.free[net] = net
        self.assign_source = {}
        for left, right in netlist.assigns:
            self.assign_source[left] = right
        self._order()

    def _order(self):
        by_net = {gate[0]: gate for gate in self.gates}
        ordered = []
        state = {}
        for gate in self.gates:
            stack = [(gate, 0)]
            while stack:
                current, stage = stack.pop()
                net = current[0]
                if state.get(net) == 2:
                    continue
                if stage == 0:
                    if state.get(net) == 1:
                        raise NetlistError(f"{self.netlist.path}: combinational loop through {net}")
                    state[net] = 1
                    stack.append((current, 1))
                    for source in current[1]:
                        source = self.assign_source.get(source, source)
                        if source in by_net and state.get(source) != 2:
                            stack.append((by_net[source], 0))
                else:
                    state[net] = 2
                    ordered.append(current)
        self.gates = ordered

    def simulate(self, values, mask):
        """Values of every net, given the free variables' values by their names."""
        nets = {"1'b1": mask, "1'b0": 0}
        for net, variable in self.free.items():
            if variable in self.hold:
                nets[net] = mask if self.hold[variable] else 0
            else:
                nets[net] = values[variable]
        for left, right in self.netlist.assigns:
            if right in nets:
                nets[left] = nets[right]
        scope = {"MASK": mask}
        for net, inputs, expression, name, cell, pin in self.gates:
            v = []
            for source in inputs:
                source = self.assign_source.get(source, source)
                if source is None:
                    v.append(0)
                elif source in nets:
                    v.append(nets[source])
                else:
                    raise NetlistError(f"{self.netlist.path}: {name} reads {source}, which nothing drives")
            scope["v"] = v
            nets[net] = eval(expression, scope)
        for left, right in self.netlist.assigns:
            if right in nets:
                nets[left] = nets[right]
        return nets


def stimulus(variables, width, seed):
    """Random values with a bias that each bus takes as a whole for each pattern: uniform, mostly low or mostly
    high, so that wide decodes (an address compare, a state) are met often enough to tell their nets apart."""
    generator = random.Random(seed)
    mask = (1 << width) - 1

    def bits(probability_steps):
        value = generator.getrandbits(width)
        for _ in range(probability_steps):
            value &= generator.getrandbits(width)
        return value

    modes = {}
    values = {}
    for variable in sorted(variables):
        bus = re.sub(r"\[\d+\]", "", variable)
        if bus not in modes:
            choice = generator.getrandbits(width)
            other = generator.getrandbits(width)
            modes[bus] = (choice & other, choice & ~other & mask)
        low_mode, high_mode = modes[bus]
        uniform = generator.getrandbits(width)
        low = bits(3)
        high = mask ^ bits(3)
        uniform_mode = mask & ~(low_mode | high_mode)
        values[variable] = (uniform & uniform_mode) | (low & low_mode) | (high & high_mode)
    return values, mask
