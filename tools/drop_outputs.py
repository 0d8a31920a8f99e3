#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_outputs: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_outputs: {port} is no port of {source}")
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_outputs: {port} is no output of {source}")
        names.remove(port)
    ports_text = ",\n    ".join(names)
    text = text[:header.start(1)] + ports_text + text[header.end(1):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
