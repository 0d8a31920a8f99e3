#!/usr/bin/env python3
"""No shape on the layers removed from the stack, in GDS files and in LEF abstracts."""

import argparse
import re
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from readers import CheckError, read_text, run_check

REMOVED = ["M8", "M9", "V7", "V8"]


def layer_map(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    numbers = {}
    for element in ElementTree.parse(path).getroot().iter("layer-map"):
        for entry in re.findall(r"'([^']*)'", element.text or ""):
            name, _, target = entry.partition(":")
            match = re.match(r"\s*(\d+)\s*/", target)
            if not match:
                raise CheckError(f"unread layer map entry in {path}: {entry}")
            numbers.setdefault(name.strip().split(".")[0], set()).add(int(match.group(1)))
    if not numbers:
        raise CheckError(f"{path} has no LEF/DEF layer map")
    return numbers


def gds_shapes(path, removed_numbers):
    import klayout.db as db

    if not path.is_file():
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    found = {}
    total = 0
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        total += count
        if number in removed_numbers and count:
            found[removed_numbers[number]] = found.get(removed_numbers[number], 0) + count
    return found, total


def lef_layer_uses(path):
    found = {}
    for line in read_text(path).splitlines():
        for name in re.findall(r"\bLAYER\s+([^\s;]+)", line.split("#")[0]):
            if name in REMOVED:
                found[name] = found.get(name, 0) + 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform-map", type=Path, required=True, help="the installed platform's KLayout technology")
    parser.add_argument("--reduced-map", type=Path, required=True, help="the reduced stack's KLayout technology")
    parser.add_argument("--gds", type=Path, action="append", default=[])
    parser.add_argument("--lef", type=Path, action="append", default=[])
    args = parser.parse_args()

    def body():
        if not args.gds and not args.lef:
            raise CheckError("no GDS or LEF given")
        installed = layer_map(args.platform_map)
        reduced = layer_map(args.reduced_map)
        removed_numbers = {}
        for name in REMOVED:
            if name not in installed:
                raise CheckError(f"{args.platform_map} maps no {name}")
            if name in reduced:
                raise CheckError(f"the reduced map {args.reduced_map} still holds {name}")
            for number in installed[name]:
                removed_numbers[number] = name
        # the GDS layers can only be told apart if the reduced stack reuses none of the removed numbers
        for name, numbers in reduced.items():
            if numbers & set(removed_numbers):
                raise CheckError(f"{name} of the reduced map shares a GDS layer with a removed layer")

        findings = []
        total = 0
        for path in args.gds:
            found, count = gds_shapes(path, removed_numbers)
            total += count
            findings.extend(f"{count:,} {'shape' if count == 1 else 'shapes'} on {name} in {path.name}"
                            for name, count in sorted(found.items()))
        for path in args.lef:
            found = lef_layer_uses(path)
            findings.extend(f"{count} {'use' if count == 1 else 'uses'} of {name} in {path.name}"
                            for name, count in sorted(found.items()))
        numbers = ", ".join(f"{name} {'/'.join(str(n) for n in sorted(installed[name]))}" for name in REMOVED)
        scope = f"{len(args.gds)} GDS ({total:,} shapes) and {len(args.lef)} LEF (GDS layers {numbers})"
        if findings:
            return False, f"{'; '.join(findings)}; in {scope}"
        return True, f"no shape on M8, M9, V7 or V8 in {scope}"

    run_check("stack_shapes", body)


if __name__ == "__main__":
    main()
