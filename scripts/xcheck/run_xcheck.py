#!/usr/bin/env python3
"""Simulate the RTL in four states through both resets and traffic, and fail on an unknown control output."""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

TESTBENCH = Path(__file__).resolve().parent / "xcheck_tb.sv"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, required=True, help="design.json")
    parser.add_argument("--models", type=Path, nargs="+", required=True, help="SRAM and clock gate models")
    parser.add_argument("--case", type=Path, required=True, help="folder with coef.hex and chan.hex")
    parser.add_argument("--cycles", type=int, default=12000)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design's FILE")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--command", required=True, help="simulation that reads OUT/files.f")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    log_path = args.out / "simulation.log"
    for stale in (args.out / "files.f", log_path):
        stale.unlink(missing_ok=True)

    try:
        sources = [Path(name) for name in json.loads(args.design.read_text())["files"]]
    except (OSError, ValueError, KeyError) as error:
        print(f"xcheck: FAIL cannot run: {args.design}: {error}")
        sys.exit(2)
    replacements = {}
    for item in args.replace:
        original, _, copy = item.partition("=")
        if Path(original) not in sources or not Path(copy).is_file():
            print(f"xcheck: FAIL cannot run: {original} is not a source of {args.design}, or {copy} is missing")
            sys.exit(2)
        replacements[Path(original)] = Path(copy)
        print(f"xcheck: {original} is replaced by {copy}")
    missing = [path for path in args.models + sources + [args.case / "coef.hex", args.case / "chan.hex"]
               if not path.is_file()]
    if missing:
        print(f"xcheck: FAIL cannot run: {missing[0]} is missing")
        sys.exit(2)

    files = args.models + [replacements.get(path, path) for path in sources] + [TESTBENCH]
    lines = [str(path.resolve()) for path in files]
    lines += [f"+case={args.case.resolve()}", f"+cycles={args.cycles}"]
    (args.out / "files.f").write_text("\n".join(lines) + "\n")

    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(args.command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.monotonic() - start
    output = log_path.read_text(errors="replace").splitlines()
    for line in output:
        if line.startswith(("read ", "XCHECK ")):
            print(line)

    findings = []
    if status is None:
        findings.append(f"the simulation timed out after {args.timeout} s")
    elif status != 0 or not any(line.startswith("XCHECK PASS") for line in output) \
            or any("XCHECK FAIL" in line for line in output):
        reason = next((line.strip() for line in output if line.startswith("XCHECK FAIL")),
                    next((line.strip() for line in reversed(output) if line.strip()), "no output"))
        findings.append(f"the simulation ended with status {status}: {reason}")
    for finding in findings:
        print(f"xcheck: FAIL {finding}")
    print(f"xcheck: {'FAIL' if findings else 'PASS'} {args.cycles} dsp cycles of the RTL in {args.design}, "
          f"simulation {seconds:.0f} s, log {log_path}")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
