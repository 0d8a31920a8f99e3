#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or a DEF."""

import argparse
from pathlib import Path

from readers import (CheckError, cell_flavor, def_components, def_sections, physical_only, read_netlist,
                     run_check)


def masters_of(path):
    if path.suffix == ".def" or path.name.endswith(".def.gz"):
        return [master for _, master, _ in def_components(def_sections(path), path)]
    return [instance.master for instance in read_netlist(path).instances]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="flat Verilog netlist or DEF")
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()

    def body():
        counts = {}
        for master in masters_of(args.design):
            flavor = cell_flavor(master)
            if flavor is not None and not physical_only(master):
                counts[flavor] = counts.get(flavor, 0) + 1
        total = sum(counts.values())
        if total == 0:
            raise CheckError(f"no ASAP7 standard cell in {args.design}")
        slvt = counts.get("SL", 0)
        share = 100.0 * slvt / total
        mix = ", ".join(f"{flavor} {count:,}" for flavor, count in sorted(counts.items()))
        return share <= args.max_pct, (f"SLVT {share:.1f}% of {total:,} standard cells (limit {args.max_pct:g}%; "
                                       f"{mix}) in {args.design}")

    run_check("slvt_share", body)


if __name__ == "__main__":
    main()
