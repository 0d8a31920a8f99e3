#!/usr/bin/env python3
"""List the spare cell groups of a placed or routed DEF, with their cells by type."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "checks"))
from readers import CheckError, def_sections, physical_only, read_lef_macros  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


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
    except CheckError as error:
        sys.exit(f"spare_cells: {error}")
    if sections["components"] is None:
        sys.exit(f"spare_cells: {args.def_file} has no COMPONENTS section")
    units = sections["units"]
    name_pattern = re.compile(rf"^{re.escape(args.prefix)}(\d+)_(.+)_(\d+)$")

    groups = {}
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
        x_um, y_um = int(x) / units, int(y) / units
        groups.setdefault(int(match.group(1)), []).append((master, x_um, y_um, x_um + lef.width, y_um + lef.height))
    if not groups:
        sys.exit(f"spare_cells: no cell named {args.prefix}* in {args.def_file}")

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
        writer.writerow(["group", "x_um", "y_um", "width_um", "height_um"] + masters)
        for group, x, y, width, height, counts in rows:
            writer.writerow([group, f"{x:.3f}", f"{y:.3f}", f"{width:.3f}", f"{height:.3f}"]
                            + [counts[master] for master in masters])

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
    args.report.write_text("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    main()
