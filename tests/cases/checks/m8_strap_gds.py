#!/usr/bin/env python3
"""Write a small GDS with an M7 strap that climbs through V7 to an M8 strap, for the stack_shapes check."""

import sys
from pathlib import Path

import klayout.db as db

# GDS numbers of the installed ASAP7 layer map
M7 = (70, 0)
V7 = (75, 0)
M8 = (80, 0)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("m8_case")
    top.shapes(layout.layer(*M7)).insert(db.Box(0, 0, 544, 20000))
    top.shapes(layout.layer(*V7)).insert(db.Box(200, 9800, 344, 10200))
    top.shapes(layout.layer(*M8)).insert(db.Box(0, 9712, 20000, 10288))
    output = Path(sys.argv[1])
    output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(output))


if __name__ == "__main__":
    main()
