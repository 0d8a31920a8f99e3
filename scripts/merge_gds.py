"""Stream a routed DEF to GDS with the cells' own layout, on the reduced stack's layer map."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell, the DEF's design")
    parser.add_argument("--tech", required=True, help="KLayout technology of the reduced stack (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS libraries of the standard cells")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout (regular expression)")
    parser.add_argument("--platform-tech", required=True, help="KLayout technology of the full stack")
    parser.add_argument("--forbidden-layers", nargs="+", required=True, help="layers that must carry no shape")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def layer_map_of(tech_file):
    """Layer name to GDS layer number, from the LEF/DEF reader's map of a technology."""
    numbers = {}
    for node in ElementTree.parse(tech_file).getroot().iter("layer-map"):
        for name, layer in re.findall(r"'([\w.]+)\s*:\s*(\d+)/\d+'", node.text or ""):
            numbers.setdefault(name.split(".")[0], set()).add(int(layer))
    return numbers


def main():
    args = parse_args()
    errors = []

    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    # routing, pins and vias from the DEF; the cells come as their LEF abstracts
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"ERROR: no cell {args.top} in {args.def_file}")

    # abstracts give way to the cells' layout; via cells stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"{cell.name} has no layout and stays empty")
        else:
            errors.append(f"{cell.name} has no layout in {' '.join(args.gds)}")

    # the reduced stack: no shape on a removed layer, and vias on every cut layer that the DEF uses
    platform_layers = layer_map_of(args.platform_tech)
    forbidden = set()
    for name in args.forbidden_layers:
        if name not in platform_layers:
            errors.append(f"layer {name} is not in {args.platform_tech}")
        else:
            forbidden |= platform_layers[name]
    shapes_by_layer = {}
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        count = sum(1 for _ in merged_top.begin_shapes_rec(index))
        shapes_by_layer[(info.layer, info.datatype)] = count
        if info.layer in forbidden and count > 0:
            errors.append(f"{count} shapes on layer {info.layer}/{info.datatype}, which the reduced stack has not")
    reduced_layers = layer_map_of(args.tech)
    for cut in ("V1", "V2", "V3", "V4", "V5", "V6"):
        if not any(shapes_by_layer.get((number, 0), 0) for number in reduced_layers.get(cut, ())):
            errors.append(f"no shape on {cut}: the DEF's vias were not found")

    for (layer, datatype), count in sorted(shapes_by_layer.items()):
        print(f"layer {layer}/{datatype}: {count} shapes")
    if errors:
        for error in errors:
            print(f"ERROR: {error}")
        sys.exit(1)

    partial = args.out + ".partial"
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    merged.write(partial, save_options)
    os.replace(partial, args.out)
    print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
