"""Readers of netlists, Liberty, LEF and DEF shared by the design checks."""

import gzip
import re
import sys
import traceback
from pathlib import Path


class CheckError(Exception):
    pass


def run_check(name, body):
    # an input that can't be read is a failure of the check, never a pass
    try:
        passed, line = body()
    except CheckError as error:
        passed, line = False, f"cannot run: {error}"
    except Exception as error:
        traceback.print_exc()
        passed, line = False, f"cannot run: {type(error).__name__}: {error}"
    print(f"{name}: {'PASS' if passed else 'FAIL'} {line}")
    sys.exit(0 if passed else 1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# ASAP7 standard cells end in their threshold flavour
STANDARD_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")


def cell_flavor(master):
    match = STANDARD_CELL.search(master)
    return match.group(1) if match else None


def physical_only(master):
    return PHYSICAL_ONLY.match(master) is not None


# structural Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{},;.:#=])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def verilog_tokens(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "other":
            raise CheckError(f"unexpected character {match.group()!r} in the netlist")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        elif kind == "number":
            value = re.sub(r"\s+", "", value)
        tokens.append((kind, value))
    return tokens


class NetlistParser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise CheckError("the netlist ends early")
        if expected is not None and value != expected:
            raise CheckError(f"expected {expected!r} in the netlist, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def integer(self):
        value = self.take()
        if not value.isdigit():
            raise CheckError(f"expected a number in the netlist, found {value!r}")
        return int(value)

    def bit_range(self):
        self.take("[")
        msb = self.integer()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            value = self.take()
            if value != "module":
                raise CheckError(f"expected a module in the netlist, found {value!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value in DECLARATIONS:
                    self.declaration(module, value, in_header=True)
                    continue
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif value in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise CheckError(f"{value} in module {module.name}: not a structural netlist")
            else:
                self.instance(module)

    def declaration(self, module, kind, in_header=False):
        width = None
        if self.peek()[1] in ("signed", "wire", "reg"):
            self.take()
        if self.peek()[1] == "[":
            width = self.bit_range()
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if in_header:
                    module.ports.append(name)
            following = self.peek()[1]
            if following == "," and in_header and self.peek(1)[1] in DECLARATIONS:
                self.take(",")
                return
            if following == ",":
                self.take(",")
                continue
            if in_header and following == ")":
                return
            self.take(";")
            return

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        while True:
            instance = Instance(self.take(), master)
            if self.peek()[1] == "[":
                raise CheckError(f"instance array {instance.name} in module {module.name}")
            self.take("(")
            position = 0
            while self.peek()[1] != ")":
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                if self.peek()[1] == ".":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                else:
                    pin = f"#{position}"
                    bits = self.expression(module)
                position += 1
                instance.pins[pin] = bits
            self.take(")")
            module.instances.append(instance)
            if self.take() == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind in ("name", "escaped"):
            name = self.take()
            declared = module.ranges.get(name)
            if self.peek()[1] == "[":
                msb, lsb = self.bit_range()
            elif declared is not None:
                msb, lsb = declared
            else:
                return [name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise CheckError(f"unread expression at {value!r} in module {module.name}")


def constant_bits(literal):
    # constants join no net
    match = re.match(r"^(\d*)'", literal)
    width = int(match.group(1)) if match and match.group(1) else 32
    return [None] * width


def read_netlist(path):
    modules = NetlistParser(verilog_tokens(read_text(path))).modules()
    if not modules:
        raise CheckError(f"{path} holds no module")
    instantiated = {instance.master for module in modules.values() for instance in module.instances}
    nested = sorted(instantiated & set(modules))
    if nested:
        raise CheckError(f"{path} is not flat: it instantiates module {nested[0]}")
    # the top is the last module that nothing instantiates
    roots = [name for name in modules if name not in instantiated]
    return modules[roots[-1]]


# Liberty

LIBERTY_TOKEN = re.compile(
    r"\b(?P<group>cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*\"?(?P<argument>[^\")]*)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(?P<direction>\w+)"
    r"|\bclock_gating_integrated_cell\s*:\s*\"?(?P<gating>\w+)")


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.kind = "combinational"


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(read_text(path)):
            group = match.group("group")
            if group == "cell":
                cell = LibertyCell(match.group("argument").strip())
                cells[cell.name] = cell
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = match.group("argument").strip()
            elif group == "ff":
                cell.kind = "flop"
            elif group in ("latch", "statetable") and cell.kind == "combinational":
                cell.kind = "latch"
            elif group == "memory":
                cell.kind = "macro"
            elif match.group("gating"):
                cell.kind = "clock_gate"
            elif match.group("direction") and pin is not None:
                cell.pins.setdefault(re.sub(r"\[.*$", "", pin), match.group("direction"))
    if not cells:
        raise CheckError("no cell in the Liberty files")
    return cells


# LEF

class LefMacro:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = LefMacro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS":
                macro.cell_class = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
    if not macros:
        raise CheckError("no MACRO in the LEF files")
    return macros


def read_lef_layers(path):
    layers = {}
    layer = None
    in_property = False
    in_table = False
    for line in read_text(path).splitlines():
        # text inside a PROPERTY string repeats keywords with other meanings
        quotes = line.count('"')
        if in_property or quotes:
            if quotes % 2:
                in_property = not in_property
            continue
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = {"name": words[1], "spacing_table": []}
            layers[words[1]] = layer
        elif layer is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == layer["name"]:
            layer = None
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table:
            # a row of the parallel-run table; its last column holds the longest run
            if words[0] == "WIDTH":
                values = [float(word) for word in words[1:] if word != ";"]
                layer["spacing_table"].append((values[0], values[-1]))
            if ";" in words:
                in_table = False
        elif words[0] in ("TYPE", "DIRECTION") and len(words) > 1:
            layer[words[0].lower()] = words[1]
        elif words[0] in ("WIDTH", "PITCH", "SPACING") and len(words) > 1 and words[0].lower() not in layer:
            layer[words[0].lower()] = float(words[1])
    return layers


# DEF

def def_sections(path):
    text = read_text(path)
    sections = {}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    sections["units"] = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise CheckError(f"{path} has no DIEAREA")
    sections["die"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    sections["rows"] = re.findall(r"^\s*ROW\s+.*?;", text, re.M)
    sections["tracks"] = re.findall(r"^\s*TRACKS\s+.*?;", text, re.M)
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
        match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        sections[name.lower()] = match.group(2) if match else None
        sections[name.lower() + "_count"] = int(match.group(1)) if match else 0
    return sections


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)|\+\s*(UNPLACED)")


def def_components(sections, path):
    if sections["components"] is None:
        raise CheckError(f"{path} has no COMPONENTS section")
    components = []
    for match in COMPONENT.finditer(sections["components"]):
        placement = PLACEMENT.search(match.group(3))
        status = placement.group(1) or placement.group(5) if placement else "UNPLACED"
        components.append((unescape(match.group(1)), match.group(2), status))
    if len(components) != sections["components_count"]:
        raise CheckError(f"{path} declares {sections['components_count']} components and lists {len(components)}")
    return components


def polygon_area(points):
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return abs(x1 - x0) * abs(y1 - y0)
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2
