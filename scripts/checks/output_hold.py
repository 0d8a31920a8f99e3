#!/usr/bin/env python3
"""Hold slack to every output in each mode at one corner, from the layout flow's own timing reports."""

import argparse
import re
from pathlib import Path

from readers import CheckError, read_text, run_check

HEADER = re.compile(r"^mode\s+corner\s+output\s+hold_ps\s+start$")
ROW = re.compile(r"^(?P<mode>\w+)\s+(?P<corner>\w+)\s+(?P<port>\S+)\s+(?:(?P<slack>-?\d+\.\d+)\s+(?P<start>\S+)"
                 r"|untimed\s+-)$")
END = re.compile(r"^end (\d+) outputs$")


def read_report(path):
    lines = read_text(path).splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise CheckError(f"{path} does not start with the report's header")
    end = END.match(lines[-1]) if len(lines) > 1 else None
    if end is None:
        raise CheckError(f"{path} has no end line, so it may be cut short")
    rows = {}
    modes = set()
    corners = set()
    for number, line in enumerate(lines[1:-1], start=2):
        match = ROW.match(line)
        if match is None:
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
        if match["port"] in rows:
            raise CheckError(f"{path}:{number}: {match['port']} reported twice")
        modes.add(match["mode"])
        corners.add(match["corner"])
        slack = None if match["slack"] is None else float(match["slack"])
        rows[match["port"]] = (slack, match["start"])
    if len(rows) != int(end.group(1)):
        raise CheckError(f"{path} lists {len(rows)} outputs, its end line {end.group(1)}")
    if len(modes) != 1 or len(corners) != 1:
        raise CheckError(f"{path} mixes modes {sorted(modes)} or corners {sorted(corners)}")
    return modes.pop(), corners.pop(), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", type=Path, nargs="+", help="one report a mode, from output_hold.tcl")
    parser.add_argument("--min-ps", type=float, default=5.0)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    def body():
        by_mode = {}
        corners = set()
        for path in args.reports:
            mode, corner, rows = read_report(path)
            if mode in by_mode:
                raise CheckError(f"mode {mode} reported twice")
            by_mode[mode] = rows
            corners.add(corner)
        if sorted(by_mode) != sorted(args.modes):
            raise CheckError(f"reports of modes {sorted(by_mode)}, expected {sorted(args.modes)}")
        if len(corners) != 1:
            raise CheckError(f"reports of corners {sorted(corners)}, expected one")
        ports = set(next(iter(by_mode.values())))
        if any(set(rows) != ports for rows in by_mode.values()):
            raise CheckError("the modes' reports list different outputs")

        never = sorted(port for port in ports if all(rows[port][0] is None for rows in by_mode.values()))
        misses = []
        parts = []
        for mode in args.modes:
            timed = {port: entry for port, entry in by_mode[mode].items() if entry[0] is not None}
            if not timed:
                raise CheckError(f"no output is timed in mode {mode}")
            port, (slack, start) = min(timed.items(), key=lambda item: item[1][0])
            parts.append(f"{mode} {slack:+.1f} ps ({start} to {port}), {len(timed)} timed")
            misses += [f"{mode} {name} {entry[0]:+.1f} ps" for name, entry in sorted(timed.items())
                       if entry[0] < args.min_ps]
        line = f"worst hold to the outputs at {corners.pop()}: {'; '.join(parts)}; limit {args.min_ps:+g} ps"
        if never:
            line += f"; timed in no mode: {len(never)}, first {never[0]}"
        if misses:
            line += f"; under the limit: {len(misses)}, first {misses[0]}"
        return not never and not misses, line

    run_check("output_hold", body)


if __name__ == "__main__":
    main()
