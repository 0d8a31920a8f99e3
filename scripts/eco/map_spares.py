#!/usr/bin/env python3
"""Map a patch, synthesized onto the spare cells' kinds, onto the spare cells of a routed DEF.

Each gate goes to the nearest free spare of its kind (or of a kind that serves with some inputs tied) to the pins
that it joins, groups nearest the patch first. Each new register goes to a spare flop within reach of a leaf of its
clock. Each tap takes, of the nets that equal it, the one nearest its readers with no wire on the held layers.
Writes the mapping as a table, the edits as a script for the layout tool, and the nets whose pins change.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, read_liberty  # noqa: E402

COMPONENT_RE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_RE = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LAYER_RE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
VIA_RE = re.compile(r"\b(VIA\d\d)\w*")
TOKEN_RE = re.compile(r"[^\s()]+")
LAYER_NAME_RE = re.compile(r"^[MV]\d+$")
SPARE_RE = re.compile(r"^spare_(\d+)_([a-z0-9_]+?)_(\d+)$")

# A kind that stands in for another, with the pins that it takes; the inputs it leaves keep their base tie (NAND2
# and OAI22 high, the rest low), or are moved to the group's other tie net where the level must change.
SUBSTITUTES = {
    "inv": [("inv2", {"A": ["A"]}, {}), ("nand2", {"A": ["A"]}, {}), ("nor2", {"A": ["A"]}, {}),
            ("xor2", {"A": ["A"]}, {"B": "high"})],
    "nand2": [("aoi22", {"A": ["A1"], "B": ["A2"]}, {}), ("oai22", {"A": ["A1"], "B": ["B1"]}, {"A2": "low", "B2": "low"})],
    "nor2": [("oai22", {"A": ["A1"], "B": ["A2"]}, {}), ("aoi22", {"A": ["A1"], "B": ["B1"]}, {"A2": "high", "B2": "high"})],
    "buf": [("xor2", {"A": ["A"]}, {}), ("buf4", {"A": ["A"]}, {})],
}
KIND_OF_CELL = {
    "NAND2x1_ASAP7_75t_R": "nand2", "NOR2x1_ASAP7_75t_R": "nor2", "INVx1_ASAP7_75t_R": "inv",
    "INVx2_ASAP7_75t_R": "inv2", "AOI22x1_ASAP7_75t_R": "aoi22", "OAI22x1_ASAP7_75t_R": "oai22",
    "XOR2x2_ASAP7_75t_R": "xor2", "AO22x1_ASAP7_75t_R": "ao22", "BUFx2_ASAP7_75t_R": "buf",
}
SUBSTITUTE_PENALTY_UM = 2.0
TIE_MOVE_PENALTY_UM = 6.0
# a group not yet used costs this much more, so that the patch gathers in few groups
NEW_GROUP_PENALTY_UM = 20.0
# a tap's driver of drive strength 1 counts as this much farther, one of strength 4 a quarter of it
WEAK_DRIVER_UM = 24.0


def read_def(path, held_layers, held_vias):
    """Placed cells and each net's pins, and whether a net has wire or a via on the held layers. A via is held by
    its name's prefix (VIA56) or, for one that the DEF defines, by the layers it names."""
    components = {}
    nets = {}
    units = 1000
    section = None
    current = None
    via_layers = {}
    via = None
    held_cuts = {"V" + name[3] for name in held_vias if re.fullmatch(r"VIA\d\d", name)}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("VIAS"):
                section = "vias"
                continue
            if line.startswith("END VIAS"):
                section = None
                continue
            if section == "vias":
                tokens = TOKEN_RE.findall(line)
                if tokens[:1] == ["-"]:
                    via = tokens[1]
                    via_layers[via] = set()
                if via is not None:
                    via_layers[via].update(token for token in tokens if LAYER_NAME_RE.match(token))
                continue
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if section == "components":
                match = COMPONENT_RE.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    current = nets[name] = {"pins": [], "held": False, "layers": set()}
                if current is None:
                    continue
                routing = stripped.find("+ ROUTED")
                text = stripped if routing < 0 else stripped[:routing]
                if not stripped.startswith(("NEW", "+ ROUTED", "+ FIXED")):
                    for instance, pin in PIN_RE.findall(text):
                        if instance != "PIN" or True:
                            current["pins"].append((instance.replace("\\", ""), pin.replace("\\", "")))
                for layer in LAYER_RE.findall(stripped):
                    current["layers"].add(layer)
                    if layer in held_layers:
                        current["held"] = True
                if stripped.startswith(("NEW", "+ ROUTED", "+ FIXED")):
                    for token in TOKEN_RE.findall(stripped):
                        prefix = VIA_RE.match(token)
                        if prefix and prefix.group(1) in held_vias:
                            current["held"] = True
                        elif token in via_layers and via_layers[token] & (set(held_layers) | held_cuts):
                            current["held"] = True
                if stripped.endswith(";"):
                    current = None
    if not components or not nets:
        raise NetlistError(f"{path}: no COMPONENTS or NETS read")
    return components, nets


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=Path, required=True, help="JSON of the derived patch")
    parser.add_argument("--mapped", type=Path, required=True, help="the patch synthesized onto spare kinds")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--held-layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--held-vias", nargs="+", default=["VIA56", "VIA67"])
    parser.add_argument("--clock-leaf", default="clknet_leaf_*_hclk", help="nets that are leaves of the clock")
    parser.add_argument("--leaf-reach-um", type=float, default=20.0)
    parser.add_argument("--port-drive", type=int, default=2, help="drive strength of the cell outside an input port")
    parser.add_argument("--prefix", default="eco_rev_b_")
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--script", type=Path, required=True)
    parser.add_argument("--nets", type=Path, required=True)
    args = parser.parse_args()

    patch = json.loads(args.patch.read_text())
    try:
        library = read_liberty(args.liberty)
        mapped = Netlist(args.mapped)
        components, nets = read_def(args.def_file, set(args.held_layers), set(args.held_vias))
    except (NetlistError, OSError) as error:
        sys.exit(f"map_spares: FAIL cannot run: {error}")

    # spares by group and kind, and each group's tie nets
    spares = {}
    groups = {}
    for name, (master, x, y) in components.items():
        match = SPARE_RE.match(name)
        if not match:
            continue
        group, kind = int(match.group(1)), match.group(2)
        if kind.startswith("tie_"):
            continue
        spares[name] = {"group": group, "kind": kind, "master": master, "at": (x, y)}
        groups.setdefault(group, []).append((x, y))
    group_centre = {group: centroid(points) for group, points in groups.items()}
    tie_net = {}
    for group in groups:
        for level in ("low", "high"):
            net = f"spare_{group}_tie_{level}"
            if net not in nets:
                sys.exit(f"map_spares: FAIL no tie net {net}")
            tie_net[(group, level)] = net
    pin_net = {}
    for net, entry in nets.items():
        for instance, pin in entry["pins"]:
            pin_net[(instance, pin)] = net

    def position(instance):
        if instance == "PIN":
            return None
        if instance not in components:
            sys.exit(f"map_spares: FAIL {instance} is not placed")
        return components[instance][1:]

    def net_points(net):
        return [point for point in (position(instance) for instance, pin in nets[net]["pins"]) if point]

    # roots: the pins that the patch's outputs drive
    ports = patch["ports"]
    outputs = {}
    new_registers = {}
    for port, root in patch["outputs"].items():
        if root["kind"] == "changed register":
            instance = root["old_instance"]
            outputs[port] = {"kind": "register", "instance": instance, "pins": ["D"], "name": root["name"],
                             "old_net": pin_net.get((instance, "D"))}
        elif root["kind"] == "changed output":
            attach = root["attach"]
            outputs[port] = {"kind": "output", "instance": attach["instance"], "pins": attach["pins"],
                             "name": root["name"], "old_net": " ".join(attach["old_nets"])}
        elif root["kind"] == "new register":
            new_registers[root["name"]] = {"d_port": port}
        else:
            sys.exit(f"map_spares: FAIL root of kind {root['kind']}")
    for port, variable in patch["new_registers"].items():
        name = variable.split("/")[0]
        if name not in new_registers:
            sys.exit(f"map_spares: FAIL new register {name} is read but has no next state")
        new_registers[name]["q_port"] = port

    # the mapped patch's gates
    gates = []
    for instance, (cell, pins) in sorted(mapped.instances.items()):
        kind = KIND_OF_CELL.get(cell)
        if kind is None:
            sys.exit(f"map_spares: FAIL {instance} is a {cell}, which no spare is")
        output = next(pin for pin in pins if pin in library[cell]["outputs"])
        gates.append({"instance": instance, "cell": cell, "kind": kind, "pins": pins, "output": output})
    net_name = {}
    for port in mapped.inputs + mapped.outputs:
        net_name[port] = None
    for gate in gates:
        for net in gate["pins"].values():
            if net not in net_name:
                net_name[net] = f"{args.prefix}{net.replace('[', '_').replace(']', '')}"

    # Taps: of the equal nets, the one without wire on the held layers whose pins lie nearest the point given,
    # with a weak driver counted as farther, since the new branch's wire and pin load its transition.
    anchor_points = []
    for output in outputs.values():
        anchor_points.append(position(output["instance"]))
    patch_centre = centroid(anchor_points)

    def drive(net):
        for instance, pin in nets[net]["pins"]:
            if instance == "PIN":
                return args.port_drive
            if pin in ("Y", "QN", "Q"):
                match = re.search(r"x(\d+)", components[instance][0])
                return int(match.group(1)) if match else 1
        return 1

    def choose_tap(name, point):
        best = None
        for candidate in patch["taps"][name]["equivalents"]:
            if candidate not in nets or candidate.startswith("clknet"):
                continue
            points = net_points(candidate)
            reach = min(distance(pin, point) for pin in points) if points else 1e9
            score = (nets[candidate]["held"], reach + WEAK_DRIVER_UM / drive(candidate))
            if best is None or score < best[0]:
                best = (score, candidate)
        if best is None:
            sys.exit(f"map_spares: FAIL no net in the layout for tap {name} ({patch['taps'][name]['net']})")
        return best[1]

    for name in patch["taps"]:
        net_name[name] = choose_tap(name, patch_centre)
    for port, value in patch.get("constants", {}).items():
        net_name[port] = ("tie", "high" if value else "low")

    fixed_points = {}
    for port, output in outputs.items():
        fixed_points.setdefault(port, []).append(position(output["instance"]))
    for name in patch["taps"]:
        fixed_points.setdefault(name, []).extend(net_points(net_name[name])[:8])

    # new registers first, onto spare flops next to a leaf of their clock, near the pins that their cones join;
    # the gates then gather round them
    used = {}
    placed = {}
    leaves = [net for net in nets if re.fullmatch(args.clock_leaf.replace("*", r"\d+"), net)]
    leaf_driver = {}
    for net in leaves:
        for instance, pin in nets[net]["pins"]:
            if instance != "PIN" and components[instance][0].startswith(("BUF", "INV", "ICG")) and pin in ("Y",):
                leaf_driver[net] = components[instance][1:]
    flop_choice = {}
    for register, entry in sorted(new_registers.items()):
        points = [point for port in (entry["d_port"], entry["q_port"]) for gate in gates
                  if port in gate["pins"].values() for net in gate["pins"].values()
                  for point in fixed_points.get(net, [])]
        anchor = centroid(points) or patch_centre
        best = None
        for name, spare in spares.items():
            if not spare["kind"].startswith("sdfh") or name in used:
                continue
            for leaf, driver in leaf_driver.items():
                reach = distance(driver, spare["at"])
                if reach > args.leaf_reach_um:
                    continue
                cost = (nets[leaf]["held"], distance(spare["at"], anchor) + reach)
                if best is None or cost < best[0]:
                    best = (cost, name, leaf, reach)
        if best is None:
            sys.exit(f"map_spares: FAIL no spare flop within {args.leaf_reach_um} um of a leaf for {register}")
        used[best[1]] = register
        flop_choice[register] = best
        net_name[entry["q_port"]] = f"{args.prefix}{register.split('.')[-1]}_q"
        net_name[entry["d_port"]] = f"{args.prefix}{register.split('.')[-1]}_d"
        for port in (entry["d_port"], entry["q_port"]):
            fixed_points.setdefault(port, []).append(spares[best[1]]["at"])

    # gates onto spares, those with most fixed pins first, each at the least cost: its distance to the pins it joins,
    # a little for a kind that stands in, more for a tie moved, and more again for a group not yet used
    def gate_anchor(gate):
        points = []
        for pin, net in gate["pins"].items():
            points.extend(fixed_points.get(net, []))
            for other in gates:
                if other is not gate and other["instance"] in placed and net in other["pins"].values():
                    points.append(spares[placed[other["instance"]]]["at"])
        return centroid(points) or patch_centre

    order = sorted(gates, key=lambda gate: -sum(len(fixed_points.get(net, [])) for net in gate["pins"].values()))
    choice = {}
    for _round in range(3):
        for gate in order:
            anchor = gate_anchor(gate)
            previous = placed.pop(gate["instance"], None)
            if previous:
                del used[previous]
            groups_open = {spares[name]["group"] for name in used}
            options = [(gate["kind"], None, {})] + SUBSTITUTES.get(gate["kind"], [])
            best = None
            for kind, pin_map, ties in options:
                for name, spare in spares.items():
                    if spare["kind"] != kind or name in used:
                        continue
                    cost = distance(spare["at"], anchor)
                    cost += (SUBSTITUTE_PENALTY_UM if pin_map else 0.0) + (TIE_MOVE_PENALTY_UM if ties else 0.0)
                    cost += 0.0 if spare["group"] in groups_open else NEW_GROUP_PENALTY_UM
                    if best is None or cost < best[0]:
                        best = (cost, name, pin_map, ties)
            if best is None:
                sys.exit(f"map_spares: FAIL no free spare for {gate['instance']} ({gate['kind']})")
            used[best[1]] = gate["instance"]
            placed[gate["instance"]] = best[1]
            choice[gate["instance"]] = best

    for port, output in outputs.items():
        net_name[port] = f"{args.prefix}{output['name'].split('.')[-1].replace('[', '_').replace(']', '')}" + \
            ("_d" if output["kind"] == "register" else "")

    # each tap again, now that the spares that read it are known
    for name in patch["taps"]:
        readers = [spares[placed[gate["instance"]]]["at"] for gate in gates if name in gate["pins"].values()]
        if readers:
            net_name[name] = choose_tap(name, centroid(readers))

    # edits
    rows = []
    edits = []
    changed = set()

    def resolve(net, group):
        name = net_name.get(net, net)
        if isinstance(name, tuple):
            return tie_net[(group, name[1])]
        return name

    for gate in gates:
        cost, spare, pin_map, ties = choice[gate["instance"]]
        group = spares[spare]["group"]
        for pin, net in sorted(gate["pins"].items()):
            target = resolve(net, group)
            for spare_pin in (pin_map.get(pin, [pin]) if pin_map else [pin]):
                edits.append(("connect", spare, spare_pin, target))
                rows.append((spare, spares[spare]["master"], spare_pin, target, gate["cell"], gate["instance"]))
        for pin, level in ties.items():
            target = tie_net[(group, level)]
            edits.append(("connect", spare, pin, target))
            rows.append((spare, spares[spare]["master"], pin, target, "tie", gate["instance"]))
    for register, (cost, spare, leaf, reach) in sorted(flop_choice.items()):
        entry = new_registers[register]
        group = spares[spare]["group"]
        for pin, target in (("D", net_name[entry["d_port"]]), ("QN", net_name[entry["q_port"]]), ("CLK", leaf)):
            edits.append(("connect", spare, pin, target))
            rows.append((spare, spares[spare]["master"], pin, target, "register", register))
        rows.append((spare, spares[spare]["master"], "SE SI", tie_net[(group, "low")], "kept tied",
                     f"off the scan chains; leaf {reach:.1f} um away"))
    for port, output in outputs.items():
        for pin in output["pins"]:
            edits.append(("connect", output["instance"], pin, net_name[port]))
            rows.append((output["instance"], components[output["instance"]][0], pin, net_name[port],
                         "root", f"was {pin_net.get((output['instance'], pin))}"))

    # every net that gains or loses a pin
    for kind, instance, pin, target in edits:
        old = pin_net.get((instance, pin))
        if old != target:
            if old:
                changed.add(old)
            changed.add(target)
    new_nets = sorted({target for kind, instance, pin, target in edits if target not in nets})

    with open(args.table, "w") as out:
        out.write("# written by scripts/eco/map_spares.py; one row per pin of a spare or root that changes\n")
        out.write("instance\tmaster\tpin\tnet\trole\tpatch gate\n")
        for row in rows:
            out.write("\t".join(str(item) for item in row) + "\n")
    with open(args.script, "w") as out:
        out.write("# written by scripts/eco/map_spares.py: the ECO's connections, for the layout tool\n")
        out.write("set eco_new_nets {" + " ".join(new_nets) + "}\n")
        out.write("set eco_spares {" + " ".join(sorted(set(spare for _, spare, _, _ in edits
                                                          if spare in spares))) + "}\n")
        out.write("set eco_connections {\n")
        for kind, instance, pin, target in edits:
            out.write(f"  {{{instance} {pin} {target}}}\n")
        out.write("}\n")
    args.nets.write_text("\n".join(sorted(changed)) + "\n")

    # each new net's reach, as half the perimeter of its pins' box
    where = {}
    for kind, instance, pin, target in edits:
        where.setdefault(target, []).append(spares[instance]["at"] if instance in spares else position(instance))
    for net in where:
        if net in nets:
            where[net] += net_points(net)
    spans = sorted(((max(p[0] for p in points) - min(p[0] for p in points)
                     + max(p[1] for p in points) - min(p[1] for p in points)), net)
                   for net, points in where.items() if points)
    held = sorted(net for net in changed if net in nets and nets[net]["held"])
    groups_used = sorted({spares[spare]["group"] for spare in used})
    print(f"gates {len(gates)} on spares of groups {groups_used}; new registers {len(flop_choice)}")
    for register, (cost, spare, leaf, reach) in sorted(flop_choice.items()):
        print(f"  {register}: {spare} on {leaf}, leaf {reach:.1f} um away")
    print(f"nets whose pins change: {len(changed)} ({len(new_nets)} new)")
    print("widest new nets, half perimeter of their pins in um: "
          + ", ".join(f"{net} {span:.1f}" for span, net in reversed(spans[-5:])))
    print(f"of them with wire on {' '.join(args.held_layers)} or their vias: {len(held)} {' '.join(held)}")


if __name__ == "__main__":
    main()
