#!/usr/bin/env python3
"""Single stuck-at faults on the cells of a metal-only ECO that a full-scan test cannot detect, since the ECO's new
flops are on no scan chain.

A test is one capture cycle after shift. The inputs and the chained flops' outputs are free, and the outputs and the
values that the chained flops capture are observed. Signals are three-valued: each is a pair of binary decision
diagrams over the free variables, the conditions for 1 and for 0, and is unknown where neither holds. A fault is
untestable when no assignment gives a known difference at an observed point.
"""

import argparse
import csv
import sys
import time
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, compile_function, read_liberty  # noqa: E402

TABLE_COLUMNS = ["instance", "master", "pin", "net", "role", "patch gate"]
CONSTANTS = {"1'b0": 0, "1'b1": 1}
LEAF_LEVEL = 1 << 30

# the new flops' state in each case: unknown, loaded with 0, or free and observed as if they were chained
CASES = ["as_is", "reset_held", "on_chain"]
NEW_FLOP_STATES = {"as_is": "unknown", "reset_held": "zero", "on_chain": "free"}
CASE_TITLES = {
    "as_is": "new flops unknown (as is)",
    "reset_held": "new flops at 0 (reset held low)",
    "on_chain": "new flops as if chained",
}
TESTABLE = "testable"
NOT_CONTROLLABLE = "not controllable"
NOT_OBSERVABLE = "not observable"


class FaultError(Exception):
    pass


# binary decision diagrams

class Diagrams:
    """Reduced ordered diagrams, each named by its node number, with 0 and 1 the constants."""

    def __init__(self):
        self.nodes = [(LEAF_LEVEL, 0, 0), (LEAF_LEVEL, 1, 1)]
        self.unique = {}
        self.computed = {}

    def variable(self, level):
        return self.make(level, 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def apply(self, operator, left, right):
        if operator == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operator == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        else:
            if left == 0:
                return right
            if right == 0:
                return left
            if left == right:
                return 0
        if left > right:
            left, right = right, left
        key = (operator, left, right)
        result = self.computed.get(key)
        if result is None:
            level = min(self.nodes[left][0], self.nodes[right][0])
            left_low, left_high = self.cofactors(left, level)
            right_low, right_high = self.cofactors(right, level)
            result = self.make(level, self.apply(operator, left_low, right_low),
                               self.apply(operator, left_high, right_high))
            self.computed[key] = result
        return result

    def cofactors(self, node, level):
        node_level, low, high = self.nodes[node]
        if node_level == level:
            return low, high
        return node, node


DIAGRAMS = Diagrams()


def conjunction(left, right):
    return DIAGRAMS.apply("and", left, right)


def disjunction(left, right):
    return DIAGRAMS.apply("or", left, right)


class Value:
    """A three-valued signal: the condition under which it is 1 and the one under which it is 0."""

    __slots__ = ("one", "zero")

    def __init__(self, one, zero):
        self.one = one
        self.zero = zero

    @classmethod
    def constant(cls, bit):
        return cls(1, 0) if bit else cls(0, 1)

    @classmethod
    def free(cls, level):
        node = DIAGRAMS.variable(level)
        return cls(node, DIAGRAMS.apply("xor", node, 1))

    def __invert__(self):
        return Value(self.zero, self.one)

    def __and__(self, other):
        other = lift(other)
        return Value(conjunction(self.one, other.one), disjunction(self.zero, other.zero))

    def __or__(self, other):
        other = lift(other)
        return Value(disjunction(self.one, other.one), conjunction(self.zero, other.zero))

    def __xor__(self, other):
        other = lift(other)
        return Value(disjunction(conjunction(self.one, other.zero), conjunction(self.zero, other.one)),
                     disjunction(conjunction(self.one, other.one), conjunction(self.zero, other.zero)))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


UNKNOWN = Value(0, 0)


def lift(value):
    return value if isinstance(value, Value) else Value.constant(value)


def difference(good, bad):
    """The condition under which two values are known and differ."""
    return disjunction(conjunction(good.one, bad.zero), conjunction(good.zero, bad.one))


# mapping table

def read_table(path):
    """Spare cells (instance to master), new flops and moved root pins, each row checked against the netlist later."""
    if not path.is_file():
        raise FaultError(f"{path} is missing")
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise FaultError(f"{path} cannot be read: {error}")
    rows = []
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != TABLE_COLUMNS:
                raise FaultError(f"{path} line {number}: header is not {' / '.join(TABLE_COLUMNS)}")
            header = fields
            continue
        if len(fields) != len(TABLE_COLUMNS) or not all(field.strip() for field in fields[:5]):
            raise FaultError(f"{path} line {number} cannot be read: {line[:80]!r}")
        rows.append(dict(zip(TABLE_COLUMNS, fields), line=number))
    if header is None:
        raise FaultError(f"{path} has no header")
    spares = {}
    roots = []
    flops = []
    for row in rows:
        if row["role"] == "root":
            roots.append(row)
            continue
        if spares.setdefault(row["instance"], row["master"]) != row["master"]:
            raise FaultError(f"{path} line {row['line']}: {row['instance']} is given two masters")
        if row["role"] == "register" and row["instance"] not in flops:
            flops.append(row["instance"])
    if not flops:
        raise FaultError(f"{path} names no new flop (role register)")
    return rows, spares, roots, flops


# netlist

class Circuit:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.alias = dict(netlist.assigns)
        self.outputs = {self.resolve(net) for net in netlist.outputs}
        self.inputs = set(netlist.inputs)
        self.driver = {}
        self.loads = {}
        self.code = {}
        for name, (cell, pins) in netlist.instances.items():
            entry = library.get(cell)
            if entry is None:
                raise FaultError(f"cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if not net:
                    continue
                net = self.resolve(net)
                base = pin.split("[")[0]
                if base in entry["outputs"]:
                    self.driver[net] = (name, pin)
                elif base in entry["inputs"]:
                    self.loads.setdefault(net, []).append((name, pin))
            if self.is_gate(name):
                for pin, function in entry["outputs"].items():
                    if (cell, pin) not in self.code:
                        expression = compile_function(function, entry["inputs"])
                        self.code[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        net = self.netlist.instances[name][1].get(pin)
        return self.resolve(net) if net else None

    def entry(self, name):
        return self.library[self.cell(name)]

    def is_gate(self, name):
        entry = self.entry(name)
        return not entry["sequential"] and all(function is not None for function in entry["outputs"].values())

    def is_flop(self, name):
        pins = self.netlist.instances[name][1]
        return self.entry(name)["sequential"] and "CLK" in pins and "D" in pins

    def tied(self, net):
        if net is None or net in CONSTANTS:
            return True
        driver = self.driver.get(net)
        return driver is not None and self.is_gate(driver[0]) and not self.entry(driver[0])["inputs"]

    def chained(self, name):
        pins = self.netlist.instances[name][1]
        if not self.is_flop(name) or "SE" not in pins or "SI" not in pins:
            return False
        return not (self.tied(self.pin_net(name, "SE")) or self.tied(self.pin_net(name, "SI")))

    def pins(self, name):
        """Every input and output pin of an instance's cell, in the Liberty's order."""
        entry = self.entry(name)
        return [(pin, "input") for pin in entry["inputs"]] + [(pin, "output") for pin in entry["outputs"]]

    def gate_outputs(self, name):
        return [(pin, self.pin_net(name, pin)) for pin in self.entry(name)["outputs"]]

    def evaluate(self, name, read, stuck_pin=None, stuck=None):
        """A gate's outputs, with one input pin stuck where asked."""
        entry = self.entry(name)
        inputs = []
        for pin in entry["inputs"]:
            if pin == stuck_pin:
                inputs.append(Value.constant(stuck))
            else:
                inputs.append(read(self.pin_net(name, pin)))
        # the compiled functions negate as MASK ^ x, so they run on Values with MASK as the constant 1
        scope = {"MASK": Value.constant(1), "v": inputs}
        results = {}
        for pin, net in self.gate_outputs(name):
            if net is not None:
                results[net] = lift(eval(self.code[(self.cell(name), pin)], scope))
        return results

    def reach(self, nets):
        """Gates in the fan-out of some nets, and the pins of other cells and the outputs where it ends."""
        gates = set()
        ends = set()
        ports = set()
        stack = list(nets)
        seen = set(stack)
        while stack:
            net = stack.pop()
            if net in self.outputs:
                ports.add(net)
            for name, pin in self.loads.get(net, []):
                if not self.is_gate(name):
                    ends.add((name, pin))
                    continue
                gates.add(name)
                for _, output in self.gate_outputs(name):
                    if output and output not in seen:
                        seen.add(output)
                        stack.append(output)
        return gates, ends, ports


def flop_output(function, state):
    if function == "IQ":
        return state
    if function == "IQN":
        return ~state
    raise FaultError(f"flop output function {function!r} is not read")


# fault analysis

class Analysis:
    def __init__(self, circuit, sites, new_flops, reset):
        self.circuit = circuit
        self.sites = sites
        self.new_flops = new_flops
        self.reset = reset
        self.levels = {}
        self.build_cone()

    def build_cone(self):
        circuit = self.circuit
        starts = set()
        for name, pin, direction in self.sites:
            net = circuit.pin_net(name, pin)
            if direction == "output" and net:
                starts.add(net)
            elif circuit.is_gate(name):
                starts.update(net for _, net in circuit.gate_outputs(name) if net)
        fanout, ends, ports = circuit.reach(starts)
        ends |= {(name, pin) for name, pin, direction in self.sites
                 if direction == "input" and not circuit.is_gate(name)}

        # a chained flop is observed through the value it captures; every other end is lost
        observed = {name for name, _ in ends if circuit.chained(name)}
        self.observed_flops = sorted(observed | set(self.new_flops))
        self.observed_ports = sorted(ports)
        self.lost_ends = sorted((name, pin) for name, pin in ends
                                if name not in observed and name not in self.new_flops)

        # fan-in of everything that the faults' values meet, to the free and unknown sources
        needed = [circuit.pin_net(name, pin) for name, pin, _ in self.sites if pin != "CLK"]
        for name in fanout:
            needed += [circuit.pin_net(name, pin) for pin in circuit.entry(name)["inputs"]]
        for name in self.observed_flops:
            needed += [circuit.pin_net(name, pin) for pin in ("D", "SE", "SI")]
        needed += self.observed_ports
        self.gates = []
        self.sources = []
        seen = set()
        placed = set()
        for start in needed:
            if start is None or start in seen:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                driver = circuit.driver.get(net)
                if expanded:
                    if driver[0] not in placed:
                        placed.add(driver[0])
                        self.gates.append(driver[0])
                    continue
                if net in seen:
                    continue
                seen.add(net)
                if driver is None or not circuit.is_gate(driver[0]):
                    self.sources.append(net)
                    continue
                stack.append((net, True))
                for pin in circuit.entry(driver[0])["inputs"]:
                    source = circuit.pin_net(driver[0], pin)
                    if source and source not in seen:
                        stack.append((source, False))

    def level(self, key):
        if key not in self.levels:
            self.levels[key] = len(self.levels)
        return self.levels[key]

    def source_kind(self, net):
        """What drives a source (constant, port, chained flop, new flop, unknown or undriven), and its name."""
        circuit = self.circuit
        if net in CONSTANTS:
            return "constant", net
        driver = circuit.driver.get(net)
        if driver is None:
            return ("port", net) if net in circuit.inputs else ("undriven", net)
        name = driver[0]
        if name in self.new_flops:
            return "new flop", name
        if circuit.chained(name):
            return "chained flop", name
        return "unknown", name

    def source_values(self, holds, new_flops, free=True):
        """Each source's value and each flop's state, with the new flops unknown, zero or free. Without free, every
        source that would be free is unknown."""
        circuit = self.circuit
        values = {None: UNKNOWN}
        states = {}
        for net in self.sources:
            kind, name = self.source_kind(net)
            if kind == "constant":
                values[net] = Value.constant(CONSTANTS[net])
            elif kind == "port":
                if name in holds:
                    values[net] = Value.constant(holds[name])
                else:
                    values[net] = Value.free(self.level(("port", name))) if free else UNKNOWN
            elif kind in ("chained flop", "new flop"):
                if name not in states:
                    state = new_flops if kind == "new flop" else "free"
                    if state == "zero":
                        states[name] = Value.constant(0)
                    elif state == "free" and free:
                        states[name] = Value.free(self.level(("flop", name)))
                    else:
                        states[name] = UNKNOWN
                pin = circuit.driver[net][1]
                values[net] = flop_output(circuit.entry(name)["outputs"][pin], states[name])
            else:
                values[net] = UNKNOWN
        for name in self.observed_flops:
            if name not in states:
                states[name] = Value.free(self.level(("flop", name))) if free else UNKNOWN
        return values, states

    def simulate(self, sources):
        values = dict(sources)
        for name in self.gates:
            values.update(self.circuit.evaluate(name, values.__getitem__))
        return values

    def captured(self, name, read, states, fault):
        """The value a flop takes at the capture edge; a stuck clock pin leaves it holding its state."""
        def pin_value(pin):
            if fault and fault[0] == name and fault[1] == pin:
                return Value.constant(fault[2])
            return read(self.circuit.pin_net(name, pin))

        if fault and fault[0] == name and fault[1] == "CLK":
            return states[name]
        data = pin_value("D")
        if "SE" in self.circuit.netlist.instances[name][1]:
            enable = pin_value("SE")
            data = (enable & pin_value("SI")) | (~enable & data)
        return data

    def faulty(self, good, fault):
        name, pin, stuck = fault
        circuit = self.circuit
        changed = {}

        def read(net):
            return changed[net] if net in changed else good[net]

        outputs = circuit.entry(name)["outputs"]
        if pin in outputs:
            net = circuit.pin_net(name, pin)
            if net is not None:
                changed[net] = Value.constant(stuck)
        for gate in self.gates:
            if gate == name and pin not in outputs:
                changed.update(circuit.evaluate(gate, read, pin, stuck))
                continue
            inputs = [circuit.pin_net(gate, input_pin) for input_pin in circuit.entry(gate)["inputs"]]
            if any(net in changed for net in inputs):
                results = circuit.evaluate(gate, read)
                if gate == name:
                    results.pop(circuit.pin_net(name, pin), None)
                changed.update(results)
        return read

    def run(self, case, holds):
        sources, states = self.source_values(holds, NEW_FLOP_STATES[case])
        good = self.simulate(sources)
        observed_flops = [name for name in self.observed_flops
                          if name not in self.new_flops or case == "on_chain"]
        good_captured = {name: self.captured(name, good.__getitem__, states, None) for name in observed_flops}
        verdicts = {}
        for name, pin, direction in self.sites:
            for stuck in (0, 1):
                fault = (name, pin, stuck)
                read = self.faulty(good, fault)
                detected = 0
                for port in self.observed_ports:
                    detected = disjunction(detected, difference(good[port], read(port)))
                for flop in observed_flops:
                    detected = disjunction(detected, difference(good_captured[flop],
                                                                self.captured(flop, read, states, fault)))
                if detected != 0:
                    verdicts[fault] = TESTABLE
                    continue
                excited = True
                if pin != "CLK":
                    site = good[self.circuit.pin_net(name, pin)]
                    excited = (site.one if stuck == 0 else site.zero) != 0
                verdicts[fault] = NOT_OBSERVABLE if excited else NOT_CONTROLLABLE
        return verdicts

    def reset_loads(self, shift, faults):
        """What each new flop loads in the last shift cycle with the reset held low and every other source unknown,
        and the faults after which some new flop may load anything but 0."""
        holds = dict(shift)
        holds[self.reset] = 0
        sources, states = self.source_values(holds, "unknown", free=False)
        values = self.simulate(sources)
        loads = {}
        for name in self.new_flops:
            value = self.captured(name, values.__getitem__, states, None)
            loads[name] = 1 if value.one == 1 else 0 if value.zero == 1 else None
        changed = set()
        for fault in faults:
            read = self.faulty(values, fault)
            if any(self.captured(name, read, states, fault).zero != 1 for name in self.new_flops):
                changed.add(fault)
        return loads, changed


def reset_ends(circuit, reset):
    """The pins where the reset's combinational fan-out ends, other than flops' data inputs."""
    _, ends, ports = circuit.reach([reset])
    other = sorted(f"{name}/{pin}" for name, pin in ends if not (circuit.is_flop(name) and pin == "D"))
    data = sum(1 for name, pin in ends if circuit.is_flop(name) and pin == "D")
    return data, other + sorted(ports)


# checks against the netlist

def check_table(circuit, rows, spares, roots, flops):
    instances = circuit.netlist.instances
    for name in flops:
        if name not in instances:
            raise FaultError(f"new flop {name} is not in the netlist")
        if not circuit.is_flop(name):
            raise FaultError(f"new flop {name} is a {circuit.cell(name)}, which is no flop")
        if circuit.chained(name):
            raise FaultError(f"new flop {name} is on a scan chain: its SE or SI is not tied")
    for name, master in spares.items():
        if name not in instances:
            raise FaultError(f"spare {name} is not in the netlist")
        if circuit.cell(name) != master:
            raise FaultError(f"spare {name} is a {circuit.cell(name)} in the netlist, not a {master}")
    for row in rows:
        name = row["instance"]
        if name not in instances:
            raise FaultError(f"{name} (table line {row['line']}) is not in the netlist")
        for pin in row["pin"].split():
            net = circuit.pin_net(name, pin)
            if net != circuit.resolve(row["net"]):
                raise FaultError(f"{name}/{pin} is on {net} in the netlist, not on {row['net']} as the table has it")


def fault_sites(circuit, spares, roots):
    sites = []
    for name in spares:
        sites += [(name, pin, direction) for pin, direction in circuit.pins(name)]
    for row in roots:
        for pin in row["pin"].split():
            direction = "output" if pin in circuit.entry(row["instance"])["outputs"] else "input"
            if (row["instance"], pin, direction) not in sites:
                sites.append((row["instance"], pin, direction))
    return sites


# report

def describe(bit):
    return "an unknown value" if bit is None else str(bit)


def parse_holds(items):
    holds = {}
    for item in items:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise FaultError(f"hold {item!r} is not NAME=0 or NAME=1")
        holds[name] = int(value)
    return holds


def write_outputs(args, circuit, analysis, sites, faults, roots, flops, verdicts, loads, load_changes, reset_reach,
                  seconds):
    directions = {(name, pin): direction for name, pin, direction in sites}
    root_names = {row["instance"] for row in roots}

    def kind(name):
        if name in flops:
            return "new flop"
        return "root" if name in root_names else "spare gate"

    untestable = {case: [fault for fault in faults if verdicts[case][fault] != TESTABLE] for case in CASES}
    redundant = set(untestable["on_chain"])

    def count(case, why=None, lost=None):
        return sum(1 for fault in untestable[case] if (why is None or verdicts[case][fault] == why)
                   and (lost is None or (fault not in redundant) == lost))

    sources = {analysis.source_kind(net) for net in analysis.sources}
    chained_sources = sum(1 for source_kind, _ in sources if source_kind == "chained flop")
    port_sources = sum(1 for source_kind, _ in sources if source_kind == "port")
    unknown = sorted(name for source_kind, name in sources if source_kind in ("unknown", "undriven"))
    observed_flops = [name for name in analysis.observed_flops if name not in flops]
    members = {name_kind: sorted({name for name, _, _ in sites if kind(name) == name_kind})
               for name_kind in ("spare gate", "new flop", "root")}

    reset_data, reset_other = reset_reach
    reach = f"and also {' '.join(reset_other)}" if reset_other else "which the chained flops ignore in shift"
    uncredited = sum(1 for fault in untestable["reset_held"] if fault in load_changes)
    reset_text = (
        f"reset held low: with {args.reset} = 0 in the last shift cycle ({' '.join(args.shift)}) and every other "
        f"source unknown, the new flops load {', '.join(f'{describe(loads[name])} ({name})' for name in flops)}. "
        f"{args.reset} reaches {reset_data} flop data inputs, {reach}. In the capture cycle {args.reset} is free "
        "again and the new flops hold 0 in the good and the faulty circuit alike, so a fault that would change what "
        f"they load is not credited. {uncredited} of the faults untestable in this case are such faults (marked "
        "load in the list), and the case's count is an upper bound.")

    lines = [
        "# written by scripts/eco/scan_faults.py",
        f"stuck-at faults of the ECO's cells that a full-scan test cannot detect: {args.netlist}",
        f"mapping {args.table}: {len(members['spare gate'])} spare gates, {len(flops)} new flops "
        f"({' '.join(flops)}), {len(root_names)} roots with {sum(len(row['pin'].split()) for row in roots)} "
        "moved pins",
        f"capture: one cycle after shift with {' '.join(args.capture)}; inputs and chained flops free, outputs and "
        "chained flops' captured values observed",
        f"cone: {len(analysis.gates)} gates from {port_sources} inputs and {chained_sources} chained flops; "
        f"observed at the outputs {' '.join(analysis.observed_ports) or '(none)'} and the chained flops "
        f"{' '.join(observed_flops) or '(none)'}",
        f"other unknown sources in the cone: {' '.join(unknown) or 'none'}; fault effects lost at other cells: "
        f"{' '.join(f'{name}/{pin}' for name, pin in analysis.lost_ends) or 'none'}",
        "",
        reset_text,
        "",
        f"{'case':40} {'sites':>5} {'faults':>6} {'untestable':>10} {'not controllable':>16} {'not observable':>14}",
    ]
    for case in CASES:
        lines.append(f"{CASE_TITLES[case]:40} {len(sites):5} {len(faults):6} {len(untestable[case]):10} "
                     f"{count(case, NOT_CONTROLLABLE):16} {count(case, NOT_OBSERVABLE):14}")
    lines += ["", f"{'untestable':40} {'as is':>10} {'reset held':>10}",
              f"{'also with the new flops chained':40} {count('as_is', lost=False):10} "
              f"{count('reset_held', lost=False):10}",
              f"{'lost to the new flops, not controllable':40} {count('as_is', NOT_CONTROLLABLE, True):10} "
              f"{count('reset_held', NOT_CONTROLLABLE, True):10}",
              f"{'lost to the new flops, not observable':40} {count('as_is', NOT_OBSERVABLE, True):10} "
              f"{count('reset_held', NOT_OBSERVABLE, True):10}",
              "", f"{'cells':40} {'sites':>5} {'as is':>10} {'reset held':>10} {'as if chained':>13}"]
    for name_kind, names in members.items():
        lines.append(f"{f'{name_kind}s ({len(names)})':40} "
                     f"{sum(1 for site in sites if site[0] in names):5} "
                     + " ".join(f"{sum(1 for fault in untestable[case] if fault[0] in names):{width}}"
                                for case, width in zip(CASES, (10, 10, 13))))
    lines += ["", f"{'untestable fault':38} {'master':20} {'kind':10} {'as is':16} {'reset held':21} "
                  f"{'as if chained'}"]
    for fault in faults:
        if fault in untestable["as_is"] or fault in untestable["reset_held"]:
            name, pin, stuck = fault
            reset_held = verdicts["reset_held"][fault]
            if reset_held != TESTABLE and fault in load_changes:
                reset_held += ", load"
            lines.append(f"{f'{name}/{pin} stuck-at-{stuck}':38} {circuit.cell(name):20} {kind(name):10} "
                         f"{verdicts['as_is'][fault]:16} {reset_held:21} {verdicts['on_chain'][fault]}")
    lines.append(f"\nrun time {seconds:.1f} s")
    args.report.write_text("\n".join(lines) + "\n")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "master", "kind", "pin", "direction", "stuck_at"] + CASES + ["changes_reset_load"])
        for fault in faults:
            name, pin, stuck = fault
            writer.writerow([name, circuit.cell(name), kind(name), pin, directions[(name, pin)], stuck]
                            + [verdicts[case][fault] for case in CASES] + ["yes" if fault in load_changes else "no"])
    return untestable, count("as_is", lost=False)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="routed netlist with the ECO")
    parser.add_argument("--table", type=Path, required=True, help="the ECO's mapping onto spares (spare_map.tsv)")
    parser.add_argument("--liberty", nargs="+", type=Path, required=True)
    parser.add_argument("--capture", nargs="+", default=["scan_en=0", "test_mode=1"])
    parser.add_argument("--shift", nargs="+", default=["scan_en=1", "test_mode=1"])
    parser.add_argument("--reset", default="hresetn", help="active-low reset that loads the new flops with 0")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    return parser.parse_args()


def analyse(args):
    start = time.monotonic()
    capture = parse_holds(args.capture)
    shift = parse_holds(args.shift)
    rows, spares, roots, flops = read_table(args.table)
    for path in [args.netlist] + args.liberty:
        if not path.is_file():
            raise FaultError(f"{path} is missing")
    circuit = Circuit(Netlist(args.netlist), read_liberty(args.liberty))
    check_table(circuit, rows, spares, roots, flops)
    for port in list(capture) + list(shift) + [args.reset]:
        if port not in circuit.inputs:
            raise FaultError(f"{port} is no input of the netlist")

    sites = fault_sites(circuit, spares, roots)
    analysis = Analysis(circuit, sites, flops, args.reset)
    capture_values = analysis.simulate(analysis.source_values(capture, "unknown")[0])
    for name in analysis.observed_flops:
        if name not in flops and capture_values[circuit.pin_net(name, "SE")].zero != 1:
            raise FaultError(f"SE of {name} is not low at capture with {' '.join(args.capture)}")

    # the reset case stands only if the reset loads 0 into every new flop and leaves the chains alone
    faults = [(name, pin, stuck) for name, pin, _ in sites for stuck in (0, 1)]
    loads, load_changes = analysis.reset_loads(shift, faults)
    reset_data, reset_other = reset_ends(circuit, args.reset)
    problems = [f"{name} loads {describe(value)}" for name, value in loads.items() if value != 0]
    if reset_other:
        problems.append(f"{args.reset} also reaches {' '.join(reset_other[:5])}")

    verdicts = {case: analysis.run(case, capture) for case in CASES}
    untestable, redundant = write_outputs(args, circuit, analysis, sites, faults, roots, flops, verdicts, loads,
                                          load_changes, (reset_data, reset_other), time.monotonic() - start)
    line = (f"{len(sites)} sites, {len(faults)} faults; untestable {len(untestable['as_is'])} as is "
            f"({redundant} also with the new flops chained), {len(untestable['reset_held'])} with "
            f"{args.reset} held low in the last shift cycle; report {args.report}")
    if problems:
        return False, f"the reset case does not hold: {'; '.join(problems)}; {line}"
    return True, line


def main():
    args = parse_args()
    for path in (args.report, args.csv):
        path.unlink(missing_ok=True)
    try:
        passed, line = analyse(args)
    except (FaultError, NetlistError, OSError) as error:
        passed, line = False, f"cannot run: {error}"
    except Exception as error:
        traceback.print_exc()
        passed, line = False, f"cannot run: {type(error).__name__}: {error}"
    print(f"scan_faults: {'PASS' if passed else 'FAIL'} {line}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
