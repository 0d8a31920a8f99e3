#!/usr/bin/env python3
"""Share of the routing tracks of M3 to M7 that the power straps take over the core."""

import argparse
import bisect
import re
from pathlib import Path

from readers import CheckError, def_sections, read_lef_layers, run_check

LAYERS = ["M3", "M4", "M5", "M6", "M7"]
NOT_STRAPS = {"FOLLOWPIN", "DRCFILL", "FILLWIRE", "FILLWIREOPC"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def core_extent(rows):
    if not rows:
        raise CheckError("the DEF has no ROW")
    boxes = []
    for row in rows:
        match = re.match(r"\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"(?:\s+STEP\s+(\d+)\s+(\d+))?)?", row)
        if not match:
            raise CheckError(f"unread row: {row.strip()}")
        x, y = int(match.group(1)), int(match.group(2))
        columns, lines = int(match.group(3) or 1), int(match.group(4) or 1)
        step_x, step_y = int(match.group(5) or 0), int(match.group(6) or 0)
        boxes.extend((x, y + line * step_y, x + columns * step_x) for line in range(lines))
    heights = sorted({y for _, y, _ in boxes})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if row_height == 0:
        raise CheckError("the core's height can't be told from a single row")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[1] for b in boxes) + row_height)


def read_tracks(lines):
    tracks = {}
    for line in lines:
        match = re.match(r"\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+(?:MASK\s+\d+\s+(?:SAMEMASK\s+)?)?"
                         r"LAYER\s+([^;]+);", line)
        if not match:
            raise CheckError(f"unread tracks: {line.strip()}")
        axis, start, count, step = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        for layer in match.group(5).split():
            tracks.setdefault((layer, axis), set()).update(start + i * step for i in range(count))
    return tracks


def special_wires(section):
    # each wire as (net, layer, shape, width, points); vias are left out
    wires = []
    statements = 0
    for statement in section.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] != "-":
            raise CheckError(f"unread special net: {statement.strip()[:80]}")
        net = tokens[1]
        statements += 1
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                if token == "SHIELD":
                    index += 1
                layer, width = tokens[index + 1], int(tokens[index + 2])
                index += 3
                shape = ""
                while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    if tokens[index + 1] == "SHAPE":
                        shape = tokens[index + 2]
                    index += 3
                points = []
                while index < len(tokens) and tokens[index] == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    last = points[-1] if points else (None, None)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = end + 1
                if len(points) >= 2:
                    wires.append((net, layer, shape, width, points))
                continue
            if token == "RECT" and tokens[index - 1] == "+":
                layer = tokens[index + 1]
                values = [int(t) for t in tokens[index + 2:index + 10] if t not in "()"]
                x0, y0, x1, y1 = values[:4]
                vertical = abs(y1 - y0) >= abs(x1 - x0)
                width = abs(x1 - x0) if vertical else abs(y1 - y0)
                middle = (x0 + x1) // 2 if vertical else (y0 + y1) // 2
                points = [(middle, y0), (middle, y1)] if vertical else [(x0, middle), (x1, middle)]
                wires.append((net, layer, "RECT", width, points))
                index += 8
                continue
            if token == "POLYGON" and tokens[index - 1] == "+":
                raise CheckError(f"a polygon in the special net {net} is not read")
            index += 1
    return wires, statements


def spacing_for(layer, width_um):
    spacing = layer.get("spacing")
    if spacing is None:
        raise CheckError(f"{layer['name']} has no SPACING in the technology LEF")
    for threshold, value in layer["spacing_table"]:
        if width_um > threshold:
            spacing = max(spacing, value)
    return spacing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("tech_lef", type=Path)
    parser.add_argument("--max-pct", type=float, default=25.0)
    args = parser.parse_args()

    def body():
        sections = def_sections(args.def_file)
        if sections["specialnets"] is None:
            raise CheckError(f"{args.def_file} has no SPECIALNETS section")
        units = sections["units"]
        layers = read_lef_layers(args.tech_lef)
        x_low, y_low, x_high, y_high = core_extent(sections["rows"])
        tracks = read_tracks(sections["tracks"])
        wires, statements = special_wires(sections["specialnets"])
        if statements != sections["specialnets_count"]:
            raise CheckError(f"{args.def_file} declares {sections['specialnets_count']} special nets and lists {statements}")

        figures = []
        passed = True
        for name in LAYERS:
            layer = layers.get(name)
            if layer is None or "direction" not in layer or "width" not in layer:
                raise CheckError(f"{name} has no direction or width in {args.tech_lef}")
            vertical = layer["direction"] == "VERTICAL"
            # vertical tracks are the X lines of the DEF
            axis = "X" if vertical else "Y"
            if (name, axis) not in tracks:
                raise CheckError(f"{args.def_file} has no {axis} tracks on {name}")
            across_low, across_high = (x_low, x_high) if vertical else (y_low, y_high)
            along_low, along_high = (y_low, y_high) if vertical else (x_low, x_high)
            lines = sorted(t for t in tracks[(name, axis)] if across_low <= t <= across_high)
            taken = set()
            straps = 0
            for _, layer_name, shape, width, points in wires:
                if layer_name != name or shape in NOT_STRAPS:
                    continue
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    along = (ya, yb) if vertical else (xa, xb)
                    if (xa != xb if vertical else ya != yb) or along[0] == along[1]:
                        continue
                    if max(along) <= along_low or min(along) >= along_high:
                        continue
                    straps += 1
                    centre = xa if vertical else ya
                    # a track is taken where a minimum-width wire on it would break spacing to the strap
                    reach = width / 2 + (spacing_for(layer, width / units) + layer["width"] / 2) * units
                    first = bisect.bisect_right(lines, centre - reach)
                    last = bisect.bisect_left(lines, centre + reach)
                    taken.update(range(first, last))
            share = 100.0 * len(taken) / len(lines) if lines else 100.0
            passed = passed and share <= args.max_pct
            figures.append(f"{name} {share:.1f}% ({len(taken):,} of {len(lines):,}, {straps} straps)")
        return passed, f"tracks taken by straps over the core: {', '.join(figures)}; limit {args.max_pct:g}% a layer"

    run_check("strap_share", body)


if __name__ == "__main__":
    main()
