#!/usr/bin/env python3
"""Mask list of a metal-only ECO: each GDS layer's shapes in two layouts, compared after flattening into the top."""

import argparse
import csv
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from readers import CheckError  # noqa: E402

# interconnect of the reduced ASAP7 stack, from the contact up to the top metal; every other layer is a base layer
INTERCONNECT = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
INSTANCES_LISTED = 200


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path, help="revision A's GDS")
    parser.add_argument("after", type=Path, help="revision B's GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", type=Path, required=True, help="KLayout technology of the reduced stack (.lyt)")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--unchanged", nargs="+", default=[],
                        help="layers that must not change; base stands for every base layer and the cell instances")
    parser.add_argument("--flat", action="store_true", help="flatten and compare every layer whole")
    return parser.parse_args()


def layer_names(tech):
    if not tech.is_file():
        raise CheckError(f"{tech} is missing")
    root = ElementTree.parse(tech).getroot()
    names = {}
    for element in root.iter("layer-map"):
        for entry in re.findall(r"'([^']*)'", element.text or ""):
            name, _, target = entry.partition(":")
            match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", target)
            if not match:
                raise CheckError(f"unread layer map entry in {tech}: {entry}")
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise CheckError(f"{tech} has no layer map")

    # the layer properties name the front-end layers, which the LEF/DEF map leaves out
    properties_file = root.findtext("layer-properties_file")
    if properties_file:
        path = tech.parent / properties_file.strip()
        if not path.is_file():
            raise CheckError(f"{path}, the layer properties of {tech}, is missing")
        for node in ElementTree.parse(path).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").split()
            if not source or not words:
                continue
            if len(words) > 1 and words[-1].lower() in PURPOSES:
                name = " ".join(words[:-1]) + PURPOSES[words[-1].lower()]
            else:
                name = " ".join(words)
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    missing = [name for name in INTERCONNECT if name not in {base_name(value) for value in names.values()}]
    if missing:
        raise CheckError(f"{tech} maps no {', '.join(missing)}")
    return names


def base_name(name):
    return name.split(".")[0]


def read_layout(path, top_name):
    import klayout.db as db

    if not path.is_file():
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read: {str(error).splitlines()[0]}")
    if not layout.top_cells():
        raise CheckError(f"{path} has no top cell")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    if not top.is_top():
        raise CheckError(f"{top_name} is not a top cell in {path}")
    return layout, top


def shapes_under(layout, cell, index, area):
    import klayout.db as db

    if area is None:
        return cell.begin_shapes_rec(index)
    return db.RecursiveShapeIterator(layout, cell, index, area, False)


def flat_region(layout, cell, index, area=None):
    import klayout.db as db

    region = db.Region(shapes_under(layout, cell, index, area))
    region.merged_semantics = False
    return region


def flat_texts(layout, cell, index, area=None):
    import klayout.db as db

    texts = Counter()
    for text in db.Texts(shapes_under(layout, cell, index, area)).each():
        texts[(text.string, text.x, text.y, text.trans.rot)] += 1
    return texts


def layer_counts(layout, top):
    # placements of each cell under the top, parents before children
    called = set(top.called_cells()) | {top.cell_index()}
    placements = Counter({top.cell_index(): 1})
    for parent in layout.each_cell_top_down():
        if parent not in called or not placements[parent]:
            continue
        for instance in layout.cell(parent).each_inst():
            placements[instance.cell_index] += placements[parent] * instance.size()

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(layout.cell(cell).shapes(index).size() * placements[cell] for cell in called)
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


class Differences:
    """Differences of the two layouts cell by cell, from KLayout's hierarchical compare. A difference in the top
    cell marks its area of the layer, and one in a lower cell the whole layer."""

    def __init__(self, before, after, top_name):
        import klayout.db as db

        self.layouts = (before, after)
        self.top_name = top_name
        self.scope = set()
        for layout in self.layouts:
            top = layout.cell(top_name)
            self.scope |= {layout.cell(index).name for index in top.called_cells()} | {top_name}
        self.areas = {}
        self.instances = []
        self.cell = None
        self.layer = None

        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_layer_in_a_only = self.layer_only
        diff.on_layer_in_b_only = self.layer_only
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", self.shape)
            setattr(diff, f"on_{kind}_in_b_only", self.shape)
        diff.on_instance_in_a_only = lambda instance, prop_id: self.instance(0, instance)
        diff.on_instance_in_b_only = lambda instance, prop_id: self.instance(1, instance)
        # the compare reports single shapes and instances only in verbose mode
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextDetails
                 | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)
        diff.compare(before, after, flags)

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def layer_only(self, info):
        self.areas[(info.layer, info.datatype)] = None

    def mark(self, layer, box):
        if box is None:
            self.areas[layer] = None
        elif self.areas.get(layer, []) is not None:
            self.areas.setdefault(layer, []).append(box.enlarged(1, 1))

    def shape(self, shape, prop_id):
        if self.cell in self.scope:
            self.mark(self.layer, shape.bbox() if self.cell == self.top_name else None)

    def instance(self, side, instance):
        if self.cell in self.scope:
            layout = self.layouts[side]
            # the compare passes a temporary, so its transformation is copied
            self.instances.append((side, self.cell, layout.cell(instance.cell_index).name, instance.cplx_trans.dup(),
                                   layout.dbu, instance.cell_index))

    def area(self, layer):
        import klayout.db as db

        if self.areas[layer] is None:
            return None
        region = db.Region()
        for box in self.areas[layer]:
            region.insert(box)
        return region.merged()


def cell_layers(layout, cell_index, cache):
    if cell_index not in cache:
        cell = layout.cell(cell_index)
        layers = set()
        for index in layout.layer_indexes():
            iterator = cell.begin_shapes_rec(index)
            if not iterator.at_end():
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
        cache[cell_index] = layers
    return cache[cell_index]


def describe(key, names):
    return names.get(key, f"{key[0]}/{key[1]}")


def main():
    args = parse_args()
    for path in (args.report, args.csv):
        path.unlink(missing_ok=True)
    try:
        passed, line = compare(args)
    except CheckError as error:
        passed, line = False, f"cannot run: {error}"
    except Exception as error:
        traceback.print_exc()
        passed, line = False, f"cannot run: {type(error).__name__}: {error}"
    if passed is None:
        print(f"eco_masks: {line}")
        sys.exit(0)
    print(f"eco_masks: {'PASS' if passed else 'FAIL'} {line}")
    sys.exit(0 if passed else 1)


def compare(args):
    start = time.monotonic()
    names = layer_names(args.map)
    for path in (args.before, args.after):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    # revision B first, as it is the likelier to be refused
    after, after_top = read_layout(args.after, args.top)
    after_counts = layer_counts(after, after_top)
    if not after_counts:
        raise CheckError(f"{args.after} has no shapes under {args.top}")
    before, before_top = read_layout(args.before, args.top)
    before_counts = layer_counts(before, before_top)
    if not before_counts:
        raise CheckError(f"{args.before} has no shapes under {args.top}")
    if before.dbu != after.dbu:
        raise CheckError(f"database units differ: {before.dbu} um in {args.before}, {after.dbu} um in {args.after}")
    counts = (before_counts, after_counts)
    keys = sorted(set(counts[0]) | set(counts[1]))
    read_seconds = time.monotonic() - start

    def layer_class(key):
        return "metal" if base_name(describe(key, names)) in INTERCONNECT else "base"

    known = {base_name(name) for name in names.values()} | {base_name(describe(key, names)) for key in keys}
    unknown = [name for name in args.unchanged if name != "base" and name not in known]
    if unknown:
        raise CheckError(f"no layer named {', '.join(unknown)} in {args.map} or the layouts")
    held = {key for key in keys if base_name(describe(key, names)) in args.unchanged
            or ("base" in args.unchanged and layer_class(key) == "base")}

    differences = Differences(before, after, args.top)

    # cell instances, each counted as a base change unless its cell holds interconnect alone
    layers_cache = ({}, {})
    instances = []
    for side, parent, child, trans, dbu, cell_index in differences.instances:
        layers = cell_layers(differences.layouts[side], cell_index, layers_cache[side])
        kind = "metal" if layers and all(layer_class(key) == "metal" for key in layers) else "base"
        layer_list = " ".join(sorted({base_name(describe(key, names)) for key in layers})) or "no shapes"
        instances.append((side, parent, child, trans, dbu, kind, layers, layer_list))
    instances.sort(key=lambda entry: (entry[2], entry[0], entry[3].disp.x, entry[3].disp.y))

    # A layer that the hierarchical compare finds identical is identical when flattened, and one that differs only
    # in the top cell differs only where the top's own shapes or instances differ, so it is flattened there alone.
    for side, parent, child, trans, dbu, kind, layers, layer_list in instances:
        box = differences.layouts[side].cell(child).bbox().transformed(trans) if parent == args.top else None
        for key in layers:
            differences.mark(key, box)
    flattened = keys if args.flat else [key for key in keys if key in differences.areas]
    differing = {}
    local = 0
    for key in flattened:
        area = None if args.flat else differences.area(key)
        local += area is not None
        regions, texts = [], []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(None)
                texts.append(Counter())
            else:
                regions.append(flat_region(layout, top, index, area))
                texts.append(flat_texts(layout, top, index, area))
        if regions[0] is None or regions[1] is None:
            polygons = sum(region.count() for region in regions if region is not None)
        else:
            polygons = regions[0].not_in(regions[1]).count() + regions[1].not_in(regions[0]).count()
        differing[key] = polygons + sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    compare_seconds = time.monotonic() - start - read_seconds

    rows = []
    for key in keys:
        before_count, after_count = counts[0].get(key, 0), counts[1].get(key, 0)
        differ = differing.get(key, 0)
        changed = differ > 0 or before_count != after_count
        rows.append((key, describe(key, names), layer_class(key), before_count, after_count, differ,
                     "changed" if changed else "unchanged"))
    changed_masks = []
    for row in rows:
        if row[6] == "changed" and base_name(row[1]) not in changed_masks:
            changed_masks.append(base_name(row[1]))
    base_instances = [entry for entry in instances if entry[5] == "base"]

    failures = []
    for row in rows:
        if row[0] in held and row[6] == "changed":
            failures.append(f"{row[1]} ({row[5]:,} {'shape' if row[5] == 1 else 'shapes'})")
    held_names = set(args.unchanged)
    instance_failures = [entry for entry in instances
                         if (entry[5] == "base" and "base" in held_names)
                         or any(base_name(describe(key, names)) in held_names for key in entry[6])]
    if instance_failures:
        count = len(instance_failures)
        failures.append(f"{count:,} cell {'instance' if count == 1 else 'instances'}")

    total = time.monotonic() - start
    lines = [f"mask list of {args.top}: {args.before} (A) against {args.after} (B)",
             f"layer names from {args.map}, shapes counted after flattening into {args.top}, texts included", ""]
    lines.append(f"{'layer':<12} {'gds':>7} {'class':<6} {'shapes_a':>10} {'shapes_b':>10} {'differ':>8}  verdict")
    for key, name, kind, before_count, after_count, differ, verdict in rows:
        mark = " (held)" if key in held else ""
        lines.append(f"{name:<12} {key[0]:>3}/{key[1]:<3} {kind:<6} {before_count:>10,} {after_count:>10,} "
                     f"{differ:>8,}  {verdict}{mark}")

    lines += ["", f"cell instances under {args.top}: {sum(1 for e in instances if e[0] == 0):,} only in A, "
              f"{sum(1 for e in instances if e[0] == 1):,} only in B, {len(base_instances):,} of them base changes"]
    by_cell = Counter((entry[2], entry[0]) for entry in instances)
    for cell in sorted({entry[2] for entry in instances}):
        lines.append(f"  {cell:<40} {by_cell[(cell, 0)]:>6,} only in A {by_cell[(cell, 1)]:>6,} only in B")
    for side, parent, child, trans, dbu, kind, layers, layer_list in instances[:INSTANCES_LISTED]:
        lines.append(f"  only in {'AB'[side]}: {child} in {parent} at ({trans.disp.x * dbu:.3f}, "
                     f"{trans.disp.y * dbu:.3f}) {str(trans).split()[0]}, {kind} ({layer_list})")
    if len(instances) > INSTANCES_LISTED:
        lines.append(f"  and {len(instances) - INSTANCES_LISTED:,} more")

    lines += ["", f"changed masks: {' '.join(changed_masks) if changed_masks else 'none'}"]
    if args.unchanged:
        lines.append(f"held unchanged: {' '.join(args.unchanged)}")
    lines.append(f"{len(rows)} layers, {len(flattened)} flattened and compared shape by shape ({local} of them "
                 f"around their differences alone), the others identical cell by cell; read and counted in "
                 f"{read_seconds:.1f} s, compared in {compare_seconds:.1f} s, {total:.1f} s in all")

    for path in (args.report, args.csv):
        path.parent.mkdir(parents=True, exist_ok=True)
    with args.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "gds_layer", "gds_datatype", "class", "shapes_a", "shapes_b", "differ", "verdict"])
        for key, name, kind, before_count, after_count, differ, verdict in rows:
            writer.writerow([name, key[0], key[1], kind, before_count, after_count, differ, verdict])
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    summary = (f"{len(rows)} layers, changed: {' '.join(changed_masks) if changed_masks else 'none'}; "
               f"{len(instances):,} cell instances differ, {len(base_instances):,} of them base; {total:.0f} s")
    if not args.unchanged:
        return None, summary
    if failures:
        return False, f"changed on the unchanged list: {', '.join(failures)}; {summary}"
    return True, f"unchanged: {' '.join(args.unchanged)}; {summary}"


if __name__ == "__main__":
    main()
