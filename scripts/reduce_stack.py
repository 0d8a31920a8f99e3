#!/usr/bin/env python3
"""Write the ASAP7 platform cut to M7 into a folder that the flow can use as PLATFORM_DIR."""

import argparse
import os
import re
import shutil
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# V9 and Pad sit only on top of M9, so they go with it
REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]
TOP_LAYER = "M7"
TOP_METAL_INDEX = 7

GENERATED = "written by scripts/reduce_stack.py from the installed ASAP7 platform"

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
# the same technology under a name that says what it is, for readers outside the flow
TECH_LEF_M7 = "asap7_tech_m7.lef"
REDUCED = {
    TECH_LEF,
    "setRC.tcl",
    "rcx_patterns.rules",
    "openRoad/make_tracks.tcl",
    "KLayout/asap7.lyt",
    "KLayout/asap7.lyp",
    "drc/asap7.lydrc",
}

# set-up of another flow, which names M8 and M9 and is not read here
SKIPPED = {"openlane"}

# the platform leaves its OVERLAP layer commented out; an abstract needs it to give a rectilinear outline
OVERLAP_LINES = ["#LAYER OVERLAP", "#  TYPE OVERLAP ;", "#END OVERLAP"]


def names_removed_layer(text, ignore_case=False):
    flags = re.IGNORECASE if ignore_case else 0
    pattern = r"(?<![A-Za-z0-9])(" + "|".join(REMOVED) + r")(?![A-Za-z0-9])"
    return re.search(pattern, text, flags) is not None


def reduce_lef(text):
    block_start = re.compile(r"^(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO)\s+([^\s;]+)[^;]*$"
                             r"|^\s*(PROPERTYDEFINITIONS|UNITS)\s*$")
    layer_use = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
    lines = text.splitlines(keepends=True)
    kept = []
    index = 0
    dropped = []
    while index < len(lines):
        match = block_start.match(lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue
        kind, name = match.group(1, 2) if match.group(1) else (match.group(3), match.group(3))
        end = index + 1
        while end < len(lines) and not re.match(r"^\s*END\s+" + re.escape(name) + r"\s*$", lines[end]):
            end += 1
        if end == len(lines):
            raise SystemExit(f"reduce_stack: no END for {kind} {name} in the technology LEF")
        block = lines[index:end + 1]
        used = {m.group(1) for m in map(layer_use.match, block) if m}
        if (kind == "LAYER" and name in REMOVED) or used & set(REMOVED):
            dropped.append(f"{kind} {name}")
        else:
            kept.extend(block)
        index = end + 1
    return "".join(kept), dropped


def reduce_set_rc(text):
    kept = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)", line)
        if match and match.group(2) in REMOVED:
            continue
        kept.append(line)
    return "".join(kept)


def reduce_tracks(text):
    kept = []
    for line in text.splitlines(keepends=True):
        match = re.match(r"^\s*make_tracks\s+(\S+)", line)
        if match and match.group(1) in REMOVED:
            continue
        kept.append(line)
    return "".join(kept)


def reduce_rcx(text):
    # OpenRCX names metals by their routing index, M1 being 1 and M7 being 7
    chunks = [[]]
    for line in text.splitlines(keepends=True):
        if line.startswith("Metal ") or line.startswith("END DensityModel"):
            chunks.append([])
        chunks[-1].append(line)
    out = []
    for chunk in chunks:
        first = chunk[0] if chunk else ""
        if not first.startswith("Metal "):
            out.extend(re.sub(r"^LayerCount \d+", f"LayerCount {TOP_METAL_INDEX}", line) for line in chunk)
            continue
        header = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$", first)
        table = re.match(r"^Metal (\d+) (?:RESOVER|OVER|UNDER|DIAGUNDER) (\d+)(?: UNDER (\d+))?\s*$", first)
        if header:
            metal, kind = int(header.group(1)), header.group(2)
            if metal > TOP_METAL_INDEX:
                continue
            if metal == TOP_METAL_INDEX and kind in ("UNDER", "DIAGUNDER"):
                # nothing lies above the top metal, so these tables are left empty
                out.extend([first, "WIDTH Table 0 entries: \n", "\n"])
                continue
            if metal == TOP_METAL_INDEX and kind == "OVERUNDER":
                continue
            out.extend(chunk)
        elif table:
            metals = [int(n) for n in table.groups() if n is not None]
            if max(metals) <= TOP_METAL_INDEX:
                out.extend(chunk)
        else:
            raise SystemExit(f"reduce_stack: unread line in the RC rules: {first.strip()}")
    return "".join(out)


def layer_map_entries(text):
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        raise SystemExit("reduce_stack: no LEF/DEF layer map in the KLayout technology")
    entries = re.findall(r"'([^']*)'", match.group(1))
    return match, entries


def removed_gds_layers(lyt_text):
    _, entries = layer_map_entries(lyt_text)
    numbers = set()
    for entry in entries:
        name, _, target = entry.partition(":")
        base = name.strip().split(".")[0]
        if base in REMOVED:
            numbers.add(int(target.strip().split("/")[0]))
    return numbers


def reduce_lyt(text, tech_lef):
    match, entries = layer_map_entries(text)
    kept = [e for e in entries if e.split(":")[0].strip().split(".")[0] not in REMOVED]
    layer_map = "layer_map(" + ";".join(f"'{e}'" for e in kept) + ")"
    text = text[:match.start(1) - len("layer_map(")] + layer_map + text[match.end(1) + 1:]
    kept_lines = []
    for line in text.splitlines(keepends=True):
        if re.search(r"<(connection|symbols)>", line) and names_removed_layer(line):
            continue
        kept_lines.append(line)
    text = "".join(kept_lines)
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{tech_lef.parent.parent / 'KLayout'}/</base-path>", text)
    text = re.sub(r"<lef-files>.*?</lef-files>", f"<lef-files>{tech_lef}</lef-files>", text)
    return text


def reduce_lyp(text, numbers):
    root = ElementTree.fromstring(text)
    dropped = 0
    for parent in list(root.iter()):
        for child in list(parent):
            if child.tag != "properties":
                continue
            name = child.findtext("name") or ""
            source = child.findtext("source") or ""
            layer = re.match(r"^(\d+)/", source)
            if names_removed_layer(name) or (layer and int(layer.group(1)) in numbers):
                parent.remove(child)
                dropped += 1
    body = ElementTree.tostring(root, encoding="unicode")
    return '<?xml version="1.0" encoding="utf-8"?>\n' + body + "\n", dropped


def reduce_drc(text):
    symbols = "|".join(name.lower() for name in REMOVED)
    kept = []
    for line in text.splitlines(keepends=True):
        if line.lstrip().startswith("all_drawing"):
            line = re.sub(r"\s*:(" + symbols + r"),", "", line)
        elif names_removed_layer(line, ignore_case=True):
            continue
        kept.append(line)
    return "".join(kept)


def keep_overlap_layer(text):
    lines = text.splitlines(keepends=True)
    stripped = [line.rstrip() for line in lines]
    for index in range(len(lines) - 2):
        if stripped[index:index + 3] == OVERLAP_LINES:
            lines[index:index + 3] = [line[1:] + "\n" for line in OVERLAP_LINES]
            return "".join(lines)
    raise SystemExit("reduce_stack: the technology LEF has no commented OVERLAP layer to keep")


def link_tree(platform, out):
    for source in sorted(platform.rglob("*")):
        relative = source.relative_to(platform)
        if source.is_dir() or relative.as_posix() in REDUCED or relative.parts[0] in SKIPPED:
            continue
        target = out / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        target.symlink_to(source)


def check_cell_lefs(platform):
    found = []
    for lef in sorted((platform / "lef").glob("*.lef")):
        if lef.name == Path(TECH_LEF).name:
            continue
        for number, line in enumerate(lef.read_text().splitlines(), 1):
            match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if match and match.group(1) in REMOVED:
                found.append(f"{lef.name}:{number}: {line.strip()}")
    return found


def stack_layers(tech_text):
    routing = []
    cuts = []
    for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)\s*;", tech_text, re.M):
        (routing if kind == "ROUTING" else cuts).append(name)
    if not routing or routing[-1] != TOP_LAYER:
        raise SystemExit(f"reduce_stack: the reduced stack ends on {routing[-1:] or 'nothing'}, not {TOP_LAYER}")
    return routing, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--platform", type=Path, default=default_platform)
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    parser.add_argument("--overlap-layer", action="store_true",
                        help="keep the OVERLAP layer, which a block abstract with an L outline needs")
    parser.add_argument("--reduced-only", action="store_true",
                        help="write only the rewritten files, without links to the rest of the platform")
    args = parser.parse_args()

    platform = args.platform.resolve()
    out = args.out.absolute()
    if not (platform / TECH_LEF).is_file():
        sys.exit(f"reduce_stack: no technology LEF under {platform}")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # cell and macro views
    cell_hits = check_cell_lefs(platform)
    if cell_hits:
        sys.exit("reduce_stack: cell or macro LEFs use removed layers, which this script does not cut:\n"
                 + "\n".join(cell_hits))
    if not args.reduced_only:
        link_tree(platform, out)

    # technology LEF
    tech_text, dropped = reduce_lef((platform / TECH_LEF).read_text())
    if args.overlap_layer:
        tech_text = keep_overlap_layer(tech_text)
    tech_lef = out / TECH_LEF
    tech_lef.parent.mkdir(parents=True, exist_ok=True)
    tech_lef.write_text(f"# {GENERATED}\n" + tech_text)
    (out / TECH_LEF_M7).write_text(f"# {GENERATED}\n" + tech_text)
    print(f"technology LEF: dropped {', '.join(dropped)}")

    # parasitics
    (out / "setRC.tcl").write_text(f"# {GENERATED}\n" + reduce_set_rc((platform / "setRC.tcl").read_text()))
    (out / "rcx_patterns.rules").write_text(reduce_rcx((platform / "rcx_patterns.rules").read_text()))

    # routing tracks
    tracks = out / "openRoad" / "make_tracks.tcl"
    tracks.parent.mkdir(parents=True, exist_ok=True)
    tracks.write_text(f"# {GENERATED}\n" + reduce_tracks((platform / "openRoad/make_tracks.tcl").read_text()))

    # layout views and rule deck
    lyt_text = (platform / "KLayout/asap7.lyt").read_text()
    numbers = removed_gds_layers(lyt_text)
    (out / "KLayout").mkdir(parents=True, exist_ok=True)
    (out / "KLayout/asap7.lyt").write_text(reduce_lyt(lyt_text, tech_lef))
    lyp_text, lyp_dropped = reduce_lyp((platform / "KLayout/asap7.lyp").read_text(), numbers)
    (out / "KLayout/asap7.lyp").write_text(lyp_text)
    print(f"layer properties: dropped {lyp_dropped} entries on GDS layers {sorted(numbers)}")
    (out / "drc").mkdir(parents=True, exist_ok=True)
    (out / "drc/asap7.lydrc").write_text(reduce_drc((platform / "drc/asap7.lydrc").read_text()))

    # layer lists
    routing, cuts = stack_layers(tech_text)
    (out / "stack.mk").write_text(
        f"# {GENERATED}\n"
        f"STACK_ROUTING_LAYERS = {' '.join(routing)}\n"
        f"STACK_CUT_LAYERS = {' '.join(cuts)}\n"
        f"STACK_TOP_LAYER = {TOP_LAYER}\n")
    print(f"routing layers: {' '.join(routing)}")
    print(f"cut layers: {' '.join(cuts)}")
    print(f"kit written to {out}")


if __name__ == "__main__":
    main()
