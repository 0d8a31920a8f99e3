#!/usr/bin/env python3
import argparse
import gzip
import math
import re
import sys

BUFFER = "BUFx12_ASAP7_75t_L"
LEAF = "BUFx12_ASAP7_75t_L"
SINK = "SDFHx1_ASAP7_75t_R"
GATE = "ICGx1_ASAP7_75t_R"
CORNERS = ("SS", "TT", "FF")
LIB_FILES = {
    "INVBUF": "asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz",
    "SEQ": "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
}
# branches of an inner level of the tree, and the leaves' slew aim at SS in ps (the tree builder's, from the library)
BRANCHING = 4
LEAF_SLEW = 42.0
# wire of an inner net against the path through it: the stem and the branches to its own loads
BRANCH_WIRE = 2.0
# routing's detour over the Manhattan path, and the SDC's late derate; the insertion is given without the derate, as
# the mean of the early and late arrivals is
DETOUR = 1.10
LATE_DERATE = 1.05


def fail(message):
    print(f"tree_budget: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def cell_block(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"no cell {cell} in the library")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    fail(f"cell {cell} is not closed")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


class Table:
    def __init__(self, block, name):
        match = re.search(name + r" \([^)]*\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);\s*values \((.*?)\);",
                          block, re.S)
        if not match:
            fail(f"no {name} table")
        self.slews = numbers(match.group(1))
        self.loads = numbers(match.group(2))
        values = numbers(match.group(3))
        if len(values) != len(self.slews) * len(self.loads):
            fail(f"{name} table has {len(values)} values")
        self.values = [values[row * len(self.loads):(row + 1) * len(self.loads)] for row in range(len(self.slews))]

    def __call__(self, slew, load):
        def bracket(axis, value):
            for index in range(len(axis) - 2):
                if value < axis[index + 1]:
                    return index
            return len(axis) - 2

        row = bracket(self.slews, slew)
        column = bracket(self.loads, load)
        s0, s1 = self.slews[row], self.slews[row + 1]
        l0, l1 = self.loads[column], self.loads[column + 1]
        u = (slew - s0) / (s1 - s0)
        v = (load - l0) / (l1 - l0)
        top = self.values[row][column] * (1 - v) + self.values[row][column + 1] * v
        bottom = self.values[row + 1][column] * (1 - v) + self.values[row + 1][column + 1] * v
        return top * (1 - u) + bottom * u


class Cell:
    def __init__(self, text, cell, input_pin, output_pin):
        block = cell_block(text, cell)
        pin = re.search(r"pin \(" + input_pin + r"\) \{(.*?)\n\s*\}", block, re.S)
        if not pin:
            fail(f"{cell} has no pin {input_pin}")
        capacitance = re.search(r"\bcapacitance : ([\d.]+)", pin.group(1))
        if not capacitance:
            fail(f"{cell}/{input_pin} has no capacitance")
        self.input_cap = float(capacitance.group(1))
        if output_pin:
            arc = block[block.index(f"pin ({output_pin})"):]
            self.delay = Table(arc, "cell_rise")
            self.slew = Table(arc, "rise_transition")


def layer_rc(path):
    values = {}
    for match in re.finditer(r"set_layer_rc -layer (M\d) -resistance ([\d.eE+-]+) -capacitance ([\d.eE+-]+)",
                             read_text(path)):
        # kohm and fF per um
        values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for layer in ("M4", "M5", "M6", "M7"):
        if layer not in values:
            fail(f"no wire values for {layer} in {path}")
    return values


def placement(path, clock_port):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    dbu = float(units.group(1))
    outline = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    pin = re.search(r"- " + clock_port + r" \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.S)
    if not pin:
        fail(f"no placed pin {clock_port} in {path}")
    origin = (int(pin.group(1)) / dbu, int(pin.group(2)) / dbu)
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    sinks = [(int(x) / dbu, int(y) / dbu) for x, y in
             re.findall(r"- \S+ (?:SDFH|DFFH|DFFASRHQN|ASYNC_DFFH)\S* \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)",
                        components)]
    if len(sinks) < 1000:
        fail(f"only {len(sinks)} registers found in {path}")
    return outline, origin, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("rc_tcl")
    parser.add_argument("lib_dir")
    parser.add_argument("--clock-port", default="dsp_clk")
    parser.add_argument("--sinks", type=int, default=0, help="register count, if not all registers are on the clock")
    arguments = parser.parse_args()

    outline, origin, sinks = placement(arguments.def_file, arguments.clock_port)
    count = arguments.sinks or len(sinks)
    centre = (sum(x for x, _ in sinks) / len(sinks), sum(y for _, y in sinks) / len(sinks))
    farthest = max(sinks, key=lambda point: abs(point[0] - centre[0]) + abs(point[1] - centre[1]))
    trunk = abs(centre[0] - origin[0]) + abs(centre[1] - origin[1])
    spread = abs(farthest[0] - centre[0]) + abs(farthest[1] - centre[1])
    path = (trunk + spread) * DETOUR
    rc = layer_rc(arguments.rc_tcl)
    # the trunk runs on M6 across and M7 up and down
    resistance = (rc["M6"][0] + rc["M7"][0]) / 2
    capacitance = (rc["M6"][1] + rc["M7"][1]) / 2

    print(f"clock pin at ({origin[0]:.1f}, {origin[1]:.1f}) um, {len(sinks)} registers placed, {count} clocked")
    print(f"registers' centre ({centre[0]:.1f}, {centre[1]:.1f}) um, farthest register ({farthest[0]:.1f}, "
          f"{farthest[1]:.1f}) um")
    print(f"path pin to centre {trunk:.1f} um, centre to farthest {spread:.1f} um, with {DETOUR:.2f} detour "
          f"{path:.1f} um")
    print(f"trunk wire on M6 and M7: {resistance * 1000:.1f} ohm/um, {capacitance:.3f} fF/um")

    def views(corner):
        invbuf = read_text(f"{arguments.lib_dir}/{LIB_FILES['INVBUF'].format(corner=corner)}")
        seq = read_text(f"{arguments.lib_dir}/{LIB_FILES['SEQ'].format(corner=corner)}")
        return (Cell(invbuf, BUFFER, "A", "Y"), Cell(invbuf, LEAF, "A", "Y"), Cell(seq, SINK, "CLK", None),
                Cell(seq, GATE, "CLK", "GCLK"))

    def stage(buffer, length, slew_in, load_cap, branch_wire=1.0):
        wire_cap = capacitance * length * branch_wire
        delay = buffer.delay(slew_in, wire_cap + load_cap)
        slew = buffer.slew(slew_in, wire_cap + load_cap)
        delay += resistance * length * (0.38 * wire_cap + 0.69 * load_cap)
        wire_slew = 2.2 * resistance * length * (0.38 * wire_cap + load_cap)
        return delay, math.hypot(slew, wire_slew)

    # the tree's shape at SS: the repeated trunk's stage length with the least delay per um within 60 ps of slew,
    # the registers a leaf drives at the slew aim, and the levels above the leaves
    buffer, leaf, sink, gate = views("SS")
    best = None
    for length in range(20, 401, 10):
        slew = 30.0
        for _ in range(4):
            delay, slew = stage(buffer, length, slew, buffer.input_cap)
        if slew <= 60.0 and (best is None or delay / length < best[1] / best[0]):
            best = (length, delay, slew)
    if best is None:
        fail("no trunk stage meets 60 ps of slew at SS")
    spacing = best[0]
    fanout = 1
    while fanout < 64:
        load = (fanout + 1) * (sink.input_cap + capacitance * 2.0)
        if leaf.slew(best[2], load) > LEAF_SLEW:
            break
        fanout += 1
    leaves = math.ceil(count / fanout)
    levels = math.ceil(math.log(leaves, BRANCHING))
    stages = max(levels, math.ceil(path / spacing))
    length = path / stages
    print(f"trunk stage {spacing} um at SS, {best[1] / spacing:.3f} ps/um, {best[2]:.1f} ps of slew at its end")
    print(f"{fanout} registers a leaf, {leaves} leaves, {levels} levels of {BRANCHING} branches above them, "
          f"{stages} inner stages of {length:.1f} um on the longest path")

    rows = []
    for corner in CORNERS:
        buffer, leaf, sink, gate = views(corner)
        root, slew = stage(buffer, 10.0, 10.0, 2 * buffer.input_cap)
        inner = 0.0
        for _ in range(stages):
            delay, slew = stage(buffer, length, slew, BRANCHING * buffer.input_cap, BRANCH_WIRE)
            inner += delay
        # a datapath clock gate drives the buffer of its own branch beside it, as a stage that the tree builder
        # balances by hanging the gate higher
        gate_stage = stage(gate, 5.0, slew, buffer.input_cap)[0]
        leaf_delay, leaf_slew = stage(leaf, 2.0 * fanout, slew, fanout * sink.input_cap)
        insertion = root + inner + leaf_delay
        rows.append((corner, root, inner, leaf_delay, leaf_slew, insertion, insertion * LATE_DERATE, gate_stage))

    print()
    header = ("corner", "root ps", "inner ps", "leaf ps", "leaf slew ps", "insertion ps", "late ps", "gate ps")
    print("  ".join(f"{column:>12}" for column in header))
    for row in rows:
        print("  ".join([f"{row[0]:>12}"] + [f"{value:>12.1f}" for value in row[1:]]))


if __name__ == "__main__":
    main()
