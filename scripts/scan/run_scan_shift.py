#!/usr/bin/env python3
"""Shift patterns through the scan chains of a netlist in simulation and compare them with the traced chains."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_chains import Chains, Netlist, NetlistError, describe, model_outputs, plusargs, structure_findings

TESTBENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
CHAINS = 8


def flavor_models(cell_models, out):
    # the kit models its cells at RVT only, so the LVT and SLVT names get renamed copies
    sources = sorted(cell_models.glob("asap7sc7p5t_*.v"))
    if not sources:
        raise NetlistError(f"no cell models in {cell_models}")
    out.mkdir(parents=True, exist_ok=True)
    copies = []
    for flavor in ("L", "SL"):
        for source in sources:
            text = source.read_text(errors="replace")
            text = re.sub(r"_75t_R\b", f"_75t_{flavor}", text)
            text = text.replace("altos_", f"altos_{flavor.lower()}vt_")
            copy = out / f"{source.stem}_{flavor}VT.v"
            copy.write_text(text)
            copies.append(copy)
    return sources + [cell_models / "empty.v"] + copies


def simulate(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, log_path.read_text(errors="replace").splitlines()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--cell-models", type=Path, required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-models", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--command", required=True, help="simulation that reads OUT/files.f and OUT/chains.f")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--off-chain", nargs="*", default=[],
                        help="scan flops that an ECO clocks with their scan pins tied, off the chains by design")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for stale in ("files.f", "chains.f", "simulation.log"):
        (args.out / stale).unlink(missing_ok=True)

    # chains as the netlist connects them
    start = time.monotonic()
    try:
        models = flavor_models(args.cell_models, args.out / "models")
        netlist = Netlist(args.netlist)
        chains = Chains(netlist, model_outputs(models + args.macro_models), "scan_in", "scan_out", args.off_chain)
        traced = [chains.trace(chain) for chain in range(CHAINS)]
    except (NetlistError, OSError) as error:
        print(f"scan_shift: FAIL cannot run: {error}")
        sys.exit(2)
    for chain in traced:
        print(describe(chain))
    if chains.off_chain:
        print(f"off the chains with SE and SI tied: {', '.join(flop.name for flop in chains.off_chain)}")
    findings = structure_findings(chains, traced, "scan_in")
    traced_seconds = time.monotonic() - start

    (args.out / "chains.f").write_text(plusargs(chains, traced))
    files = models + args.macro_models + [args.netlist, TESTBENCH]
    (args.out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in files))

    # the testbench finds the delay and polarity of every chain and prints one line each
    start = time.monotonic()
    status, lines = simulate(args.command, args.out / "simulation.log", args.timeout)
    simulated_seconds = time.monotonic() - start
    for line in lines:
        if line.startswith(("chain ", "SCAN ")):
            print(line)
    if status is None:
        findings.append(f"the simulation timed out after {args.timeout} s")
    elif status != 0 or not any(line.startswith("SCAN PASS") for line in lines) \
            or any("SCAN FAIL" in line for line in lines):
        reason = next((line.strip() for line in lines if line.startswith("SCAN FAIL")),
                    next((line.strip() for line in reversed(lines) if line.strip()), "no output"))
        findings.append(f"the simulation ended with status {status}: {reason}")

    lengths = [len(chain["flops"]) for chain in traced]
    for finding in findings:
        print(f"scan_shift: FAIL {finding}")
    print(f"scan_shift: {'FAIL' if findings else 'PASS'} {CHAINS} chains of {min(lengths)} to {max(lengths)} flops "
          f"in {args.netlist}, trace {traced_seconds:.0f} s, simulation {simulated_seconds:.0f} s, "
          f"log {args.out / 'simulation.log'}")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
