#!/usr/bin/env python3
"""Copy a block abstract with its notch closed: the outline and every obstruction become the bounding box."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: close_notch.py ABSTRACT.lef OUT.lef")
    text = open(sys.argv[1]).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"close_notch: no SIZE in {sys.argv[1]}")
    box = f"     RECT  0.000 0.000 {float(size.group(1)):.3f} {float(size.group(2)):.3f} ;"
    lines = []
    in_obstructions = False
    closed = 0
    for line in text.splitlines():
        if re.match(r"^\s*OBS\s*$", line):
            in_obstructions = True
        elif in_obstructions and re.match(r"^\s*END\s*$", line):
            in_obstructions = False
        elif in_obstructions and re.match(r"^\s*LAYER\s+\S+\s*;", line):
            lines.extend([line, box])
            closed += 1
            continue
        elif in_obstructions and re.match(r"^\s*RECT\s", line):
            continue
        lines.append(line)
    if closed == 0:
        sys.exit(f"close_notch: no obstructions in {sys.argv[1]}")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print(f"close_notch: {closed} obstruction layers and the outline closed over the bounding box")


if __name__ == "__main__":
    main()
