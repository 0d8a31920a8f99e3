#!/usr/bin/env python3
"""Fail if a platform folder still names a layer above M7."""

import argparse
import re
import sys
from pathlib import Path

REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]
TOP_METAL_INDEX = 7

# GDS layers of the removed layers in the ASAP7 layer map
REMOVED_GDS = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}

TECH_LEFS = ["lef/asap7_tech_1x_201209.lef", "asap7_tech_m7.lef"]
REQUIRED = TECH_LEFS + [
    "setRC.tcl",
    "rcx_patterns.rules",
    "openRoad/make_tracks.tcl",
    "KLayout/asap7.lyt",
    "KLayout/asap7.lyp",
    "drc/asap7.lydrc",
]
BINARY_SUFFIXES = {".gz", ".gds", ".oas", ".db"}

NAME = re.compile(r"(?<![A-Za-z0-9])(" + "|".join(REMOVED) + r")(?![A-Za-z0-9])", re.IGNORECASE)
GDS_SOURCE = re.compile(r"(?<![0-9.])(\d+)\s*/\s*\d+(?:@\d+)?")


def scan_names(path, text, findings):
    for number, line in enumerate(text.splitlines(), 1):
        match = NAME.search(line)
        if match:
            findings.append(f"{path}:{number}: names {match.group(1)}: {line.strip()[:100]}")


def scan_gds_numbers(path, text, findings):
    for number, line in enumerate(text.splitlines(), 1):
        if not re.search(r"<source>|<layer-map>|<symbols>", line):
            continue
        for match in GDS_SOURCE.finditer(line):
            layer = int(match.group(1))
            if layer in REMOVED_GDS:
                findings.append(f"{path}:{number}: GDS layer {layer} ({REMOVED_GDS[layer]}): {match.group(0)}")


def check_rcx(path, text, findings):
    known = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [\d. ]+"
                       r"|DensityModel \d+|END DensityModel \d+|END DIST|DIST count \d+ width [\d.e-]+"
                       r"|WIDTH Table \d+ entries:[\d. e-]*|[-\d. e+]+)\s*$")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        metal = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)((?: (?:OVER |UNDER )?\d+)*)\s*$", line)
        if metal:
            indexes = [int(metal.group(1))] + [int(n) for n in re.findall(r"\d+", metal.group(3))]
            if max(indexes) > TOP_METAL_INDEX:
                findings.append(f"{path}:{number}: metal {max(indexes)} above M{TOP_METAL_INDEX}: {line.strip()}")
            continue
        count = re.match(r"^LayerCount (\d+)", line)
        if count and int(count.group(1)) > TOP_METAL_INDEX:
            findings.append(f"{path}:{number}: {line.strip()}")
        if not known.match(line):
            findings.append(f"{path}:{number}: unread line: {line.strip()[:100]}")


def check_tech_lef(path, text, findings):
    routing = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", text, re.M)
    expected = [f"M{index}" for index in range(1, TOP_METAL_INDEX + 1)]
    if routing != expected:
        findings.append(f"{path}: routing layers are {' '.join(routing) or 'none'}, not {' '.join(expected)}")
    return set(re.findall(r"^LAYER\s+(\S+)\s*$", text, re.M))


def check_layer_uses(path, text, layers, findings):
    for number, line in enumerate(text.splitlines(), 1):
        use = re.match(r"^\s*(?:make_tracks|set_layer_rc\s+-(?:layer|via))\s+(\S+)", line)
        if use and use.group(1) not in layers:
            findings.append(f"{path}:{number}: {use.group(1)} is no layer of the technology LEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit", type=Path, nargs="?", default=Path("build/kit"))
    args = parser.parse_args()

    kit = args.kit
    findings = []
    for relative in REQUIRED:
        if not (kit / relative).is_file():
            findings.append(f"{kit / relative}: missing")
    if not any((kit / "lef").glob("*.lef")):
        findings.append(f"{kit / 'lef'}: no LEF files")

    scanned = 0
    for path in sorted(p for p in kit.rglob("*") if p.is_file()):
        if path.suffix in BINARY_SUFFIXES:
            continue
        try:
            text = path.read_text()
        except (UnicodeDecodeError, OSError) as error:
            findings.append(f"{path}: not read ({error})")
            continue
        scanned += 1
        scan_names(path, text, findings)
        if path.suffix in (".lyt", ".lyp"):
            scan_gds_numbers(path, text, findings)

    layers = set()
    for relative in TECH_LEFS:
        if (kit / relative).is_file():
            layers |= check_tech_lef(kit / relative, (kit / relative).read_text(), findings)
    for relative in ("setRC.tcl", "openRoad/make_tracks.tcl"):
        if layers and (kit / relative).is_file():
            check_layer_uses(kit / relative, (kit / relative).read_text(), layers, findings)
    rules = kit / "rcx_patterns.rules"
    if rules.is_file():
        check_rcx(rules, rules.read_text(), findings)

    for finding in findings:
        print(finding)
    if scanned == 0:
        print(f"check_stack: FAIL: no text files under {kit}")
        sys.exit(1)
    if findings:
        print(f"check_stack: FAIL: {len(findings)} findings in {scanned} files under {kit}")
        sys.exit(1)
    print(f"check_stack: PASS: {scanned} files under {kit} name no layer above M{TOP_METAL_INDEX}")


if __name__ == "__main__":
    main()
