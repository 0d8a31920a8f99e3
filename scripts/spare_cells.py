#!/usr/bin/env python3
"""List the spare cell groups of a placed or routed DEF, with their cells by type and the spares in use."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "checks"))
from readers import CheckError, def_sections, physical_only, read_lef_macros, read_text  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
# a net's connections stand before its first option or its end
NET = re.compile(r"^[ \t]*-[ \t]+(\S+)([^+;]*)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef_pins(paths):
    """Signal pins of each LEF macro, with their direction."""
    pins = {}
    macro = pin = None
    for path in paths:
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                pins[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[macro][pin] = None
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                pins[macro][pin] = words[1]
            elif pin is not None and words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                del pins[macro][pin]
                pin = None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return pins


def net_pins(nets_section, count, path, wanted):
    """The net on each pin of the wanted instances, and the instances on each of those nets."""
    nets = 0
    pins = {}
    members = {}
    for match in NET.finditer(nets_section):
        nets += 1
        net = unescape(match.group(1))
        connections = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(match.group(2))]
        for instance, pin in connections:
            if instance not in wanted:
                continue
            if pins.setdefault((instance, pin), net) != net:
                sys.exit(f"spare_cells: {instance} {pin} is on {pins[(instance, pin)]} and {net} in {path}")
            members[net] = {instance for instance, _ in connections}
    if nets != count:
        sys.exit(f"spare_cells: {path} declares {count} nets and lists {nets}")
    return pins, members


def spare_use(spares, lef_pins, pins, members, prefix, path):
    """Each spare's pins with their nets, and whether the spare is used. A gate is used when an input is off its
    group's tie nets or its output is on a net, and a tie cell when its net reaches a cell outside its group's
    spares."""
    missing = []
    uses = {}
    for instance, (group, kind, master) in sorted(spares.items()):
        if master not in lef_pins:
            sys.exit(f"spare_cells: no LEF pins for {master}, the master of {instance}")
        ties = {f"{prefix}{group}_tie_low", f"{prefix}{group}_tie_high"}
        connected = []
        used = False
        for pin, direction in sorted(lef_pins[master].items()):
            net = pins.get((instance, pin))
            if net is not None:
                connected.append(f"{pin}={net}")
            if direction == "INPUT" or kind.startswith("tie_"):
                if net is None:
                    missing.append(f"{instance} {pin}")
                elif direction == "INPUT":
                    used |= net not in ties
                else:
                    used |= net != f"{prefix}{group}_{kind}" or any(
                        spares.get(other, (None,))[0] != group for other in members[net])
            elif net is not None:
                used = True
        uses[instance] = (used, connected)
    if missing:
        sys.exit(f"spare_cells: {len(missing)} spare {'pin is' if len(missing) == 1 else 'pins are'} not in the NETS "
                 f"section of {path}: "
                 f"{', '.join(missing[:10])}{' ...' if len(missing) > 10 else ''}")
    return uses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("lefs", type=Path, nargs="+", help="cell and macro LEFs")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    args = parser.parse_args()

    try:
        sections = def_sections(args.def_file)
        macros = read_lef_macros(args.lefs)
        lef_pins = read_lef_pins(args.lefs)
    except CheckError as error:
        sys.exit(f"spare_cells: {error}")
    if sections["components"] is None:
        sys.exit(f"spare_cells: {args.def_file} has no COMPONENTS section")
    units = sections["units"]
    name_pattern = re.compile(rf"^{re.escape(args.prefix)}(\d+)_(.+)_(\d+)$")

    groups = {}
    spares = {}
    cell_area = 0.0
    for name, master, x, y in COMPONENT.findall(sections["components"]):
        name = name.lstrip("\\")
        lef = macros.get(master)
        if lef is None:
            sys.exit(f"spare_cells: {name} is a {master}, which no LEF given defines")
        if not lef.cell_class.startswith("BLOCK") and not physical_only(master):
            cell_area += lef.width * lef.height
        match = name_pattern.match(name)
        if not match:
            continue
        spares[unescape(name)] = (int(match.group(1)), match.group(2), master)
        x_um, y_um = int(x) / units, int(y) / units
        groups.setdefault(int(match.group(1)), []).append((master, x_um, y_um, x_um + lef.width, y_um + lef.height))
    if not groups:
        sys.exit(f"spare_cells: no cell named {args.prefix}* in {args.def_file}")

    if sections["nets"] is None:
        sys.exit(f"spare_cells: {args.def_file} has no NETS section")
    pins, members = net_pins(sections["nets"], sections["nets_count"], args.def_file, spares)
    uses = spare_use(spares, lef_pins, pins, members, args.prefix, args.def_file)
    used = sorted((instance for instance in uses if uses[instance][0]),
                  key=lambda instance: (spares[instance][0], instance))
    used_in_group = {group: sum(1 for instance in used if spares[instance][0] == group) for group in groups}

    masters = sorted({cell[0] for cells in groups.values() for cell in cells})
    totals = {master: 0 for master in masters}
    rows = []
    for group in sorted(groups):
        cells = groups[group]
        left = min(cell[1] for cell in cells)
        bottom = min(cell[2] for cell in cells)
        right = max(cell[3] for cell in cells)
        top = max(cell[4] for cell in cells)
        counts = {master: 0 for master in masters}
        for cell in cells:
            counts[cell[0]] += 1
            totals[cell[0]] += 1
        rows.append((group, (left + right) / 2, (bottom + top) / 2, right - left, top - bottom, counts))

    with args.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "x_um", "y_um", "width_um", "height_um"] + masters + ["used"])
        for group, x, y, width, height, counts in rows:
            writer.writerow([group, f"{x:.3f}", f"{y:.3f}", f"{width:.3f}", f"{height:.3f}"]
                            + [counts[master] for master in masters] + [used_in_group[group]])
    used_csv = args.csv.with_name(args.csv.stem + "_used.csv")
    with used_csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "kind", "group", "master", "nets"])
        for instance in used:
            group, kind, master = spares[instance]
            writer.writerow([instance, kind, group, master, " ".join(uses[instance][1])])

    spare_area = sum(count * macros[master].width * macros[master].height for master, count in totals.items())
    lines = [f"spare cell groups in {args.def_file}, positions in um at the middle of each group's cells", ""]
    lines.append(f"{'group':>5} {'x_um':>9} {'y_um':>9} {'w_um':>6} {'h_um':>6} {'cells':>5}")
    for group, x, y, width, height, counts in rows:
        lines.append(f"{group:5d} {x:9.3f} {y:9.3f} {width:6.2f} {height:6.2f} {sum(counts.values()):5d}")
    lines += ["", f"{'cell':<24} {'count':>6} {'area_um2':>9}"]
    for master in masters:
        area = totals[master] * macros[master].width * macros[master].height
        lines.append(f"{master:<24} {totals[master]:6d} {area:9.2f}")
    lines.append(f"{'total':<24} {sum(totals.values()):6d} {spare_area:9.2f}")
    lines += ["", f"{len(rows)} groups, {spare_area:.1f} um2 of spares, {100 * spare_area / cell_area:.2f}% of "
              f"{cell_area:.1f} um2 of standard cells"]
    summary = lines[-1]

    lines += ["", f"spares used: {len(used)} of {len(spares)}. A gate is used when an input is off its group's tie "
              "nets or its output is on a net, a tie cell when its net reaches a cell outside its group's spares."]
    if used:
        lines += ["", f"{'instance':<24} {'kind':<9} {'group':>5}  nets"]
        for instance in used:
            group, kind, master = spares[instance]
            lines.append(f"{instance:<24} {kind:<9} {group:5d}  {' '.join(uses[instance][1])}")
    lines += ["", f"{'kind':<9} {'cell':<24} {'placed':>6} {'used':>5} {'left':>5}"]
    kinds = {}
    for instance, (group, kind, master) in spares.items():
        entry = kinds.setdefault(kind, [master, 0, 0])
        entry[1] += 1
        entry[2] += uses[instance][0]
    for kind in sorted(kinds, key=lambda kind: (kinds[kind][0], kind)):
        master, placed, taken = kinds[kind]
        lines.append(f"{kind:<9} {master:<24} {placed:6d} {taken:5d} {placed - taken:5d}")
    args.report.write_text("\n".join(lines) + "\n")
    print(summary)
    print(f"{len(used)} spares used, {len(spares) - len(used)} left")


if __name__ == "__main__":
    main()
