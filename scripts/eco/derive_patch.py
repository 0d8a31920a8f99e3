#!/usr/bin/env python3
"""Derive a functional patch from synthesis of the patched RTL.

The registers (names match) and outputs whose next-state or output function differs between the routed netlist
and the patched RTL's synthesis are the patch's roots. Each root's fan-in cone in the new netlist is cut where a net
equals, over random patterns, a net of the routed netlist (or its complement), or at a register or input. The gates
between the roots and the cuts are the patch. Writes a JSON description and a Verilog module of the patch.
"""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Model, Netlist, NetlistError, compile_function, read_liberty, register_name, stimulus  # noqa: E402

BUFFER_FUNCTIONS = {"v[0]"}


def verilog_expression(function, names):
    """A Liberty function in Verilog, with its pins replaced by nets."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"[A-Za-z_][A-Za-z_0-9]*", lambda match: names[match.group(0)], text)


def captured(model, nets, instance):
    """The value a flop takes at its clock edge: D, or SI where a scan flop's SE is high."""
    cell, pins = model.netlist.instances[instance]
    data = nets.get(pins.get("D"), 0)
    if "SE" in pins and pins["SE"] is not None:
        enable = nets[pins["SE"]]
        data = (enable & nets.get(pins.get("SI"), 0)) | (~enable & data)
    return data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="outputs that layout adds or rewires, not compared")
    parser.add_argument("--held-nets", type=Path,
                        help="nets that should not be tapped, as the layout has wire of theirs on held layers")
    parser.add_argument("--chains", type=Path, help="gates behind each output in the layout (held_nets.py)")
    parser.add_argument("--width", type=int, default=16384, help="patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--json", type=Path, required=True)
    parser.add_argument("--verilog", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    hold = {}
    for item in args.hold:
        name, value = item.split("=")
        hold[name] = int(value)
    try:
        library = read_liberty(args.liberty)
        old = Model(Netlist(args.old), library, hold)
        new = Model(Netlist(args.new), library, hold)
    except NetlistError as error:
        sys.exit(f"derive_patch: FAIL cannot run: {error}")

    held = set(args.held_nets.read_text().split()) if args.held_nets else set()

    def preference(candidate):
        return (candidate[0] in held, candidate[1])

    variables = set(old.free.values()) | set(new.free.values())
    values, mask = stimulus(variables, args.width, args.seed)
    old_nets = old.simulate(values, mask)
    new_nets = new.simulate(values, mask)
    lines = [f"patterns {args.width}, seed {args.seed}, hold {' '.join(args.hold)}",
             f"old netlist {args.old}: {len(old.netlist.instances)} instances",
             f"new netlist {args.new}: {len(new.netlist.instances)} instances"]

    # roots: changed and new registers, changed outputs
    roots = []
    for name, instance in sorted(new.registers.items()):
        new_value = captured(new, new_nets, instance)
        if name not in old.registers:
            roots.append({"kind": "new register", "name": name, "new_instance": instance,
                          "net": new.netlist.instances[instance][1]["D"]})
            continue
        if captured(old, old_nets, old.registers[name]) != new_value:
            roots.append({"kind": "changed register", "name": name, "new_instance": instance,
                          "old_instance": old.registers[name], "net": new.netlist.instances[instance][1]["D"]})
    removed = sorted(set(old.registers) - set(new.registers))
    for port in new.netlist.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            continue
        if port not in old.netlist.outputs:
            sys.exit(f"derive_patch: FAIL output {port} is new")
        if old_nets.get(port) != new_nets.get(port):
            roots.append({"kind": "changed output", "name": port, "net": new.assign_source.get(port, port)})
    for root in roots:
        lines.append(f"root: {root['kind']} {root['name']}")
    for name in removed:
        if not name.startswith("spare_"):
            lines.append(f"register only in the old netlist: {name}")
    if not roots:
        sys.exit("derive_patch: FAIL no register or output differs")

    # old nets by signature
    by_signature = {}
    for net, value in old_nets.items():
        if value in (0, mask) or net.startswith("1'b"):
            continue
        by_signature.setdefault(value, []).append((net, False))
        by_signature.setdefault(mask ^ value, []).append((net, True))
    old_register_output = {}
    for net, variable in old.free.items():
        old_register_output.setdefault(variable, net)

    # cones, cut at old nets, registers and inputs
    new_drivers = {gate[0]: gate for gate in new.gates}
    gates = {}
    leaves = {}
    root_nets = {root["net"] for root in roots}
    for root in roots:
        stack = [root["net"]]
        while stack:
            net = stack.pop()
            net = new.assign_source.get(net, net)
            if net in gates or net in leaves:
                continue
            value = new_nets[net]
            if net in new.free:
                variable = new.free[net]
                if variable in hold:
                    leaves[net] = {"kind": "constant", "value": hold[variable]}
                elif variable in old_register_output:
                    own = (old_register_output[variable], False)
                    others = [candidate for candidate in by_signature.get(value, []) if candidate != own]
                    candidates = sorted([own] + others, key=preference)
                    leaves[net] = {"kind": "old", "net": candidates[0][0], "inverted": candidates[0][1],
                                   "candidates": candidates, "why": f"free variable {variable}"}
                else:
                    leaves[net] = {"kind": "new register", "variable": variable}
                continue
            if net not in root_nets and value in by_signature:
                candidates = sorted(by_signature[value], key=preference)
                old_net, inverted = candidates[0]
                leaves[net] = {"kind": "old", "net": old_net, "inverted": inverted, "candidates": candidates,
                               "why": "equal signature"}
                continue
            if value in (0, mask) and net not in root_nets:
                leaves[net] = {"kind": "constant", "value": 1 if value else 0}
                continue
            gate = new_drivers.get(net)
            if gate is None:
                sys.exit(f"derive_patch: FAIL {net} has no driver in the new netlist")
            _, inputs, expression, name, cell, pin = gate
            gates[net] = {"instance": name, "cell": cell, "pin": pin,
                          "inputs": dict(zip(new.netlist.instances[name][0] and
                                             [p for p in library[cell]["inputs"]], inputs))}
            stack.extend(source for source in inputs if source is not None)

    # An output's patch joins the layout at the first gate behind the port whose inputs carry no held wire, where
    # buffers and inverters lead to it, and drives all its inputs; the held nets after it keep their pins.
    chains = json.loads(args.chains.read_text()) if args.chains else {}
    for root in roots:
        if root["kind"] != "changed output":
            continue
        chain = chains.get(root["name"])
        if not chain:
            sys.exit(f"derive_patch: FAIL no gates are known behind output {root['name']}")
        inverted = False
        for stage in chain:
            function = library[stage["cell"]]["outputs"][stage["output"]]
            inputs = library[stage["cell"]]["inputs"]
            if set(stage["inputs"]) - set(inputs):
                sys.exit(f"derive_patch: FAIL {stage['instance']} has pins its cell lacks")
            joined = eval(compile_function(function, inputs), {"MASK": 1, "v": [1] * len(inputs)})
            apart = eval(compile_function(function, inputs), {"MASK": 1, "v": [0] * len(inputs)})
            if joined == apart:
                sys.exit(f"derive_patch: FAIL {stage['instance']} is constant with its inputs joined")
            inverted ^= joined == 0
            if not any(stage["inputs_held"].values()):
                root["attach"] = {"instance": stage["instance"], "pins": sorted(stage["inputs"]),
                                  "old_nets": sorted(set(stage["inputs"].values())), "inverted": inverted}
                break
            if len(stage["inputs"]) != 1:
                break
        if "attach" not in root:
            sys.exit(f"derive_patch: FAIL output {root['name']} meets no gate whose inputs carry no held wire")
        lines.append(f"output {root['name']} joins at {root['attach']['instance']} "
                     f"({', '.join(root['attach']['pins'])}), {'inverted' if inverted else 'true'}")

    lines.append(f"patch: {len(gates)} gates, {len(leaves)} leaves")
    for net, gate in sorted(gates.items()):
        lines.append(f"  gate {gate['cell']} {gate['instance']} -> {net} <- "
                     + " ".join(f"{pin}={source}" for pin, source in gate["inputs"].items()))
    for net, leaf in sorted(leaves.items()):
        if leaf["kind"] == "old":
            others = len(leaf["candidates"]) - 1
            lines.append(f"  leaf {net} = {'!' if leaf['inverted'] else ''}{leaf['net']} ({leaf['why']}"
                         + (f", {others} more candidates)" if others else ")"))
        else:
            lines.append(f"  leaf {net} = {leaf}")

    description = {"roots": roots, "gates": gates, "leaves": leaves}
    args.json.write_text(json.dumps(description, indent=1) + "\n")
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # the patch as a module of the new netlist's gates
    names = {}

    def port_name(net):
        return names.setdefault(net, f"n{len(names)}")

    body = []
    for net, gate in sorted(gates.items()):
        connections = [f".{pin}({port_name(source)})" for pin, source in gate["inputs"].items()]
        connections.append(f".{gate['pin']}({port_name(net)})")
        body.append(f"  {gate['cell']} g{len(body)} ({', '.join(connections)});")
    inputs = [port_name(net) for net in sorted(leaves)]
    outputs = [port_name(root["net"]) for root in roots]
    header = [f"// written by scripts/eco/derive_patch.py from {args.new}",
              f"module eco_patch ({', '.join(inputs + outputs)});"]
    header += [f"  input {name};" for name in inputs] + [f"  output {name};" for name in outputs]
    header += [f"  wire {port_name(net)};" for net in sorted(gates) if port_name(net) not in outputs]
    args.verilog.write_text("\n".join(header + body + ["endmodule", ""]))
    # the same patch as expressions over the taps, for synthesis onto the spare cells' kinds; leaves that are
    # new registers or constants keep their own input
    taps = {}
    tap_of = {}
    for net, leaf in sorted(leaves.items()):
        if leaf["kind"] == "old":
            tap_of[net] = taps.setdefault(leaf["net"], f"t{len(taps)}")
    behaviour = [f"// written by scripts/eco/derive_patch.py from {args.new}"]
    tap_inputs = sorted(set(taps.values()), key=lambda name: int(name[1:]))
    other_inputs = [port_name(net) for net, leaf in sorted(leaves.items()) if leaf["kind"] != "old"]
    behaviour.append(f"module eco_patch ({', '.join(tap_inputs + other_inputs + outputs)});")
    behaviour += [f"  input {name};" for name in tap_inputs + other_inputs]
    behaviour += [f"  output {name};" for name in outputs]
    behaviour += [f"  wire {port_name(net)};" for net in sorted(gates) if port_name(net) not in outputs]
    for net, leaf in sorted(leaves.items()):
        if leaf["kind"] == "old":
            behaviour.append(f"  wire {port_name(net)} = {'~' if leaf['inverted'] else ''}{tap_of[net]};")
    inverted_outputs = {root["net"] for root in roots if root.get("attach", {}).get("inverted")}
    for net, gate in sorted(gates.items()):
        function = library[gate["cell"]]["outputs"][gate["pin"]]
        expression = verilog_expression(function, {pin: port_name(source) for pin, source in gate["inputs"].items()})
        if net in inverted_outputs:
            expression = f"~({expression})"
        behaviour.append(f"  assign {port_name(net)} = {expression};")
    args.verilog.with_suffix(".rtl.v").write_text("\n".join(behaviour + ["endmodule", ""]))
    mapping = {port_name(net): net for net in list(leaves) + [root["net"] for root in roots]}
    description["ports"] = mapping
    equivalents = {}
    for net, leaf in leaves.items():
        if leaf["kind"] == "old":
            same = [candidate for candidate, inverted in leaf["candidates"] if inverted == leaf["inverted"]]
            equivalents.setdefault(leaf["net"], same)
    description["taps"] = {name: {"net": net, "equivalents": equivalents[net]} for net, name in taps.items()}
    description["new_registers"] = {port_name(net): leaf["variable"] for net, leaf in leaves.items()
                                    if leaf["kind"] == "new register"}
    description["constants"] = {port_name(net): leaf["value"] for net, leaf in leaves.items()
                                if leaf["kind"] == "constant"}
    description["outputs"] = {port_name(root["net"]): root for root in roots}
    args.json.write_text(json.dumps(description, indent=1) + "\n")


if __name__ == "__main__":
    main()
