#!/usr/bin/env python3
"""Splice the routed changed nets of the ECO's scratch session into the DEF of its connections.

Every other line of the base DEF stays as it is, so the held nets keep their wiring exactly. Fails if a changed
net is missing from either file, has two pins or more and is not routed, or if the scratch session routed a net that is not listed.
"""

import argparse
import sys
from pathlib import Path


def net_entries(path):
    """Each regular net's lines, by name without escapes, and the lines around the NETS section."""
    before, entries, order, after = [], {}, [], []
    section = "before"
    current = None
    with open(path) as handle:
        for line in handle:
            if section == "before":
                before.append(line)
                if line.startswith("NETS "):
                    section = "nets"
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = "after"
                    after.append(line)
                    continue
                stripped = line.strip()
                if current is None:
                    if not stripped.startswith("- "):
                        raise SystemExit(f"splice_def: FAIL cannot read {path}: {line.strip()[:80]}")
                    current = stripped.split()[1].replace("\\", "")
                    entries[current] = []
                    order.append(current)
                entries[current].append(line)
                if stripped.endswith(";"):
                    current = None
                continue
            after.append(line)
    if section != "after":
        raise SystemExit(f"splice_def: FAIL {path} has no whole NETS section")
    return before, entries, order, after


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path, help="DEF of the connections, with held nets routed")
    parser.add_argument("routed", type=Path, help="DEF of the scratch session")
    parser.add_argument("changed", type=Path, help="the changed nets, one a line")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    changed = [name for name in args.changed.read_text().split() if name]
    if not changed:
        sys.exit("splice_def: FAIL no changed net listed")
    before, base, order, after = net_entries(args.base)
    _, routed, _, _ = net_entries(args.routed)
    for name in changed:
        if name not in base or name not in routed:
            sys.exit(f"splice_def: FAIL changed net {name} is missing from a DEF")
        text = "".join(routed[name])
        pins = text.split("+ ROUTED")[0].count("(")
        if "ROUTED" not in text and pins > 1:
            sys.exit(f"splice_def: FAIL changed net {name} of {pins} pins is not routed")
    extra = [name for name, lines in routed.items() if name not in changed and "ROUTED" in "".join(lines)]
    if extra:
        sys.exit(f"splice_def: FAIL the scratch session routed nets not listed: {' '.join(extra[:5])}")
    wired = [name for name in changed if "ROUTED" in "".join(base[name])]
    if wired:
        sys.exit(f"splice_def: FAIL changed nets keep wires in the base: {' '.join(wired[:5])}")
    with open(args.out, "w") as out:
        out.writelines(before)
        for name in order:
            out.writelines(routed[name] if name in changed else base[name])
        out.writelines(after)
    print(f"splice_def: {len(changed)} nets routed again, {len(order) - len(changed)} kept")


if __name__ == "__main__":
    main()
