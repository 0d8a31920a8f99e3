#!/usr/bin/env python3
"""Write a copy of a placed DEF without one spare cell group, its cells and its tie nets, for the floorplan check."""

import argparse
import re
import sys
from pathlib import Path


def drop_entries(text, section, doomed):
    """Remove the entries of a DEF section whose name matches, and correct its count."""
    match = re.search(rf"^(\s*{section}\s+)(\d+)(\s*;\n)(.*?)(^\s*END\s+{section}\b)", text, re.M | re.S)
    if not match:
        sys.exit(f"spare_group_removed: no {section} section")
    entries = re.split(r"(?m)^(?=\s*-\s)", match.group(4))
    kept = [entry for entry in entries if not doomed(entry)]
    removed = len(entries) - len(kept)
    count = int(match.group(2)) - removed
    body = match.group(1) + str(count) + match.group(3) + "".join(kept) + match.group(5)
    return text[:match.start()] + body + text[match.end():], removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in", type=Path)
    parser.add_argument("def_out", type=Path)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--group", type=int, default=40)
    args = parser.parse_args()

    text = args.def_in.read_text()
    group = re.compile(rf"^\s*-\s+\\?{re.escape(args.prefix)}{args.group}_\S+")
    text, cells = drop_entries(text, "COMPONENTS", group.match)
    text, nets = drop_entries(text, "NETS", group.match)
    if cells == 0 or nets == 0:
        sys.exit(f"spare_group_removed: {args.def_in} has no spare group {args.group}")
    if re.search(rf"\(\s*\\?{re.escape(args.prefix)}{args.group}_", text):
        sys.exit(f"spare_group_removed: another net still reaches a cell of group {args.group}")
    args.def_out.parent.mkdir(parents=True, exist_ok=True)
    args.def_out.write_text(text)
    print(f"spare_group_removed: group {args.group} taken out of {args.def_in} ({cells} cells, {nets} nets) "
          f"into {args.def_out}")


if __name__ == "__main__":
    main()
