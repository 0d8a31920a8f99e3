#!/usr/bin/env python3
"""Utilization of the L-shaped die and the count of placed standard cells, from a DEF."""

import argparse
from pathlib import Path

from readers import CheckError, def_components, def_sections, polygon_area, read_lef_macros, run_check

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("lefs", type=Path, nargs="+", help="cell and macro LEFs")
    # 46% is the floorplan's target; see README.rst for the band
    parser.add_argument("--min-pct", type=float, default=44.0)
    parser.add_argument("--max-pct", type=float, default=52.0)
    # the planned placed count of the architecture's size table, and the margin that sign-off allows synthesis
    parser.add_argument("--planned-cells", type=int, default=105000)
    parser.add_argument("--ceiling-factor", type=float, default=1.5)
    args = parser.parse_args()

    def body():
        ceiling = int(args.planned_cells * args.ceiling_factor)

        sections = def_sections(args.def_file)
        units = sections["units"]
        die = sections["die"]
        if len(die) != 6:
            raise CheckError(f"the die of {args.def_file} has {len(die)} corners, not the six of an L")
        l_area = polygon_area(die) / units ** 2

        macros = read_lef_macros(args.lefs)
        cell_area = macro_area = 0.0
        placed = unplaced = 0
        for name, master, status in def_components(sections, args.def_file):
            lef = macros.get(master)
            if lef is None:
                raise CheckError(f"{name} is a {master}, which no LEF given defines")
            area = lef.width * lef.height
            if lef.cell_class.startswith("BLOCK"):
                macro_area += area
            elif not lef.cell_class.startswith(PHYSICAL_CLASSES):
                cell_area += area
                if status in ("PLACED", "FIXED"):
                    placed += 1
                else:
                    unplaced += 1

        utilization = 100.0 * (cell_area + macro_area) / l_area
        passed = args.min_pct <= utilization <= args.max_pct and placed <= ceiling
        line = (f"L utilization {utilization:.1f}% (band {args.min_pct:g}% to {args.max_pct:g}%; cells {cell_area:,.1f} um2"
                f" + macros {macro_area:,.0f} um2 over the L's {l_area:,.0f} um2); {placed:,} placed standard cells"
                f" against {args.planned_cells:,} planned, ceiling {ceiling:,}")
        if unplaced:
            line += f", {unplaced:,} not placed"
        return passed, line

    run_check("l_utilization", body)


if __name__ == "__main__":
    main()
