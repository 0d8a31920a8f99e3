#!/usr/bin/env python3
"""Write the README of a views folder: its files, the pins on each edge and the clock insertion the models assume."""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path


def read(path):
    if not path.is_file():
        sys.exit(f"views_readme: {path} is missing")
    return path.read_text()


def clock_tree_paths(lib_text):
    """{clock: (min, max)} of the rising clock tree path at zero input slew."""
    found = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', lib_text, re.S):
        for kind, values in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*"
                                       r'values\("([^"]*)"\)', body):
            found.setdefault(pin, {})[kind] = float(values.split(",")[0])
    return found


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "diff", "--quiet", "HEAD"]).returncode != 0
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return head + (" with uncommitted changes" if changed else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    top = args.top
    views = args.views

    lines = [f"Hand-off views of {top}, written by make views at commit {commit()}.", ""]

    # files
    files = [
        (f"{top}.lef", "abstract on M1 to M7; its outline is the L given on layer OVERLAP, SIZE is the bounding box"),
        (f"{top}.gds", "layout merged with the standard cells; the SRAMs stay as empty cells"),
        (f"{top}.v", "routed gate netlist"),
        (f"{top}.pins", "pin order along the L's edges"),
        (f"{top}_spares.csv", "spare cell groups for metal-only ECOs: middle of each group in um, cells by type"),
    ]
    files += [(f"{top}_{mode}.sdc", f"constraints of mode {mode}, resolved on this layout") for mode in args.modes]
    for corner in args.corners:
        files += [(f"{top}_{corner}.lib", f"timing model at {corner}, functional mode"),
                  (f"{top}_{corner}.spef", f"parasitics at {corner}"),
                  (f"{top}_{corner}.ports", f"the block's own port-path slack at {corner}, with its reference clocks")]
    files += [("kit/", "the reduced M1 to M7 stack: technology LEF with OVERLAP, RC rules, tracks, layer map"),
              ("kit_command.txt", "the command that wrote kit/")]
    width = max(len(name) for name, _ in files)
    lines.append("Files")
    lines += [f"  {name:<{width}}  {text}" for name, text in files]
    lines.append("")

    # pins on each edge
    counts = {}
    for line in read(views / f"{top}.pins").splitlines():
        words = line.split()
        if words and not line.startswith("#") and words[0] != "edge":
            counts[words[0]] = counts.get(words[0], 0) + 1
    lines.append("Signal pins on each edge, counter-clockwise from the origin")
    lines += [f"  {edge:<17} {count:4d}" for edge, count in counts.items()]
    straps = {}
    net = None
    for line in read(views / f"{top}.lef").splitlines():
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            net = match.group(1)
        elif re.match(r"^\s*USE\s+(POWER|GROUND)", line):
            straps[net] = 0
        elif net is not None and re.match(r"^\s*END\s+" + re.escape(net) + r"\s*$", line):
            net = None
        elif net in straps and line.strip().startswith("RECT"):
            straps[net] += 1
    lines.append("Supply pins, M7 straps under the bumps: "
                 + ", ".join(f"{net} {count}" for net, count in straps.items()))
    spares = list(csv.reader(read(views / f"{top}_spares.csv").splitlines()))
    if len(spares) < 2 or spares[0][:3] != ["group", "x_um", "y_um"]:
        sys.exit(f"views_readme: {top}_spares.csv lists no spare groups")
    kinds = [index for index, name in enumerate(spares[0]) if index >= 5 and name != "used"]
    cells = sum(int(row[index]) for row in spares[1:] for index in kinds)
    used = sum(int(row[spares[0].index("used")]) for row in spares[1:]) if "used" in spares[0] else 0
    if used:
        lines.append(f"Spare cells: {len(spares) - 1} groups, {cells} cells, {used} of them used by a metal-only ECO "
                     f"(listed in {top}_spares_used.csv); the rest have inputs tied and outputs open")
    else:
        lines.append(f"Spare cells: {len(spares) - 1} groups, {cells} cells, inputs tied and outputs open")
    lines.append("")

    # clock insertion
    lines.append("Clock insertion in ps. The models carry the block's clock tree as Liberty clock tree paths (tree min")
    lines.append("and max here, at zero input slew), which a timer adds only to a propagated clock. The port budgets count")
    lines.append("from the reference register's clock pin, so a top that writes the block's port constraints itself adds")
    lines.append("the reference's late arrival to input delays and subtracts its early arrival from output delays (the")
    lines.append("early arrival for input holds, the late one for output holds). All figures are from the same run.")
    lines.append(f"  {'corner':<7}{'clock':<9}{'tree min':>9}{'tree max':>9}{'ref early':>10}{'ref late':>9}"
                 f"{'reg mean':>9}  reference register")
    for corner in args.corners:
        trees = clock_tree_paths(read(views / f"{top}_{corner}.lib"))
        for line in read(views / f"{top}_{corner}.ports").splitlines():
            match = re.match(r"^clock (\S+) reference (\S+) early (\S+) late (\S+) mean (\S+)$", line)
            if not match:
                continue
            clock, reference, early, late, mean = match.groups()
            tree = trees.get(clock)
            if not tree or set(tree) != {"min", "max"}:
                sys.exit(f"views_readme: no clock tree paths of {clock} in {top}_{corner}.lib")
            lines.append(f"  {corner:<7}{clock:<9}{tree['min']:9.1f}{tree['max']:9.1f}{float(early):10.1f}"
                         f"{float(late):9.1f}{float(mean):9.1f}  {reference}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
