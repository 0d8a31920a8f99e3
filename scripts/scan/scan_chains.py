#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from every scan output back to a scan input."""

import argparse
import re
import sys
from pathlib import Path

FLAVOR = re.compile(r"_75t_(?:L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:reg|wire)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
LATCHES = ("DLL", "DHL")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def model_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in strip_comments(Path(path).read_text(errors="replace")).splitlines():
            words = line.split()
            if words[:1] == ["module"] and len(words) > 1:
                module = re.match(r"\w+", words[1]).group(0)
                outputs.setdefault(module, set())
            elif words[:1] == ["endmodule"]:
                module = None
            elif module and "output" in words:
                tail = re.sub(r"\[[^\]]*\]", " ", line.split("output", 1)[1])
                for word in re.split(r"[,;)\s]+", tail):
                    if word and word not in ("reg", "wire", "logic"):
                        outputs[module].add(word)
    if not outputs:
        raise NetlistError("no module in the cell models")
    return outputs


def model_name(master):
    return FLAVOR.sub("_75t_R", master)


def bits(names, high, low):
    if high is None:
        return list(names)
    step = -1 if int(high) >= int(low) else 1
    return [f"{name}[{index}]" for name in names for index in range(int(high), int(low) + step, step)]


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"{path} is missing")
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        text = strip_comments(self.path.read_text(errors="replace"))
        body = text.split("endmodule")[0]
        for statement in body.split(";")[1:]:
            self.read_statement(statement)
        if not self.instances:
            raise NetlistError(f"{path} holds no instance")

    def read_statement(self, statement):
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            expanded = bits([name.strip() for name in names.split(",") if name.strip()], high, low)
            if kind == "input":
                self.inputs.update(expanded)
            elif kind == "output":
                self.outputs.update(expanded)
            return
        words = statement.split()
        if not words or words[0] in ("wire", "assign", "supply0", "supply1"):
            if words[:1] == ["assign"]:
                raise NetlistError(f"{self.path}: assign statements are not read: {statement.strip()[:80]}")
            return
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{self.path}: unread statement: {' '.join(words)[:80]}")
        master, name, connections = instance.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        self.instances.append(Instance(master, name.strip(), pins))


class Chains:
    def __init__(self, netlist, outputs, scan_in, scan_out, off_chain=None):
        self.netlist = netlist
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.drivers = {}
        self.scan_flops = []
        self.scan_names = set()
        for instance in netlist.instances:
            cell = model_name(instance.master)
            if cell not in outputs and not instance.pins:
                continue
            if cell not in outputs:
                raise NetlistError(f"no model of {instance.master} ({instance.name})")
            if "SI" in instance.pins and "SE" in instance.pins:
                self.scan_flops.append(instance)
                self.scan_names.add(instance.name)
            for pin in outputs[cell] & set(instance.pins):
                net = instance.pins[pin]
                if not net.startswith("{"):
                    self.drivers[net] = (instance, pin)

        # a flop clocked from a tie cell never shifts, as the spare flops of the base layers
        self.tied_flops = [flop for flop in self.scan_flops if self.tied(flop.pins.get("CLK"))]
        tied_names = {flop.name for flop in self.tied_flops}

        # a flop that a metal-only ECO clocks keeps its scan pins tied, so it stays off the chains by design
        self.off_chain = []
        for name in off_chain or []:
            flop = next((flop for flop in self.scan_flops if flop.name.lstrip("\\") == name), None)
            if flop is None:
                raise NetlistError(f"no scan flop {name} to leave off the chains")
            if not (self.tied(flop.pins.get("SE")) and self.tied(flop.pins.get("SI"))):
                raise NetlistError(f"{name} is left off the chains but its SE or SI is not tied")
            self.off_chain.append(flop)
            tied_names.add(flop.name)
        self.scan_flops = [flop for flop in self.scan_flops if flop.name not in tied_names]
        self.scan_names -= tied_names

    def tied(self, net):
        driver = self.drivers.get(net)
        return driver is not None and model_name(driver[0].master).startswith("TIE")

    def trace(self, chain):
        net = f"{self.scan_out}[{chain}]"
        if net not in self.netlist.outputs:
            raise NetlistError(f"no output port {net}")
        flops = []
        latches = []
        inversions = 0
        seen = set()
        while net not in self.netlist.inputs:
            if net in seen:
                raise NetlistError(f"chain {chain} loops at net {net}")
            seen.add(net)
            if net not in self.drivers:
                raise NetlistError(f"chain {chain}: net {net} has no driver")
            instance, pin = self.drivers[net]
            master = model_name(instance.master)
            if instance.name in self.scan_names and pin in ("QN", "Q"):
                flops.append(instance)
                inversions += pin == "QN"
                net = instance.pins["SI"]
            elif master.startswith(LATCHES):
                latches.append(instance)
                net = instance.pins["D"]
            elif master.startswith(BUFFERS):
                net = instance.pins["A"]
            elif master.startswith(INVERTERS):
                inversions += 1
                net = instance.pins["A"]
            else:
                raise NetlistError(f"chain {chain} passes through {instance.master} {instance.name} (pin {pin})")
        flops.reverse()
        return {"chain": chain, "source": net, "flops": flops, "latches": len(latches), "inverted": inversions % 2}


def structure_findings(chains, traced, scan_in):
    findings = []
    for chain in traced:
        if chain["source"] != f"{scan_in}[{chain['chain']}]":
            findings.append(f"chain {chain['chain']} starts at {chain['source']}")

    # every scan flop sits on exactly one chain
    owners = {}
    for chain in traced:
        for flop in chain["flops"]:
            owners.setdefault(flop.name, []).append(chain["chain"])
    shared = sorted(name for name, chain_list in owners.items() if len(chain_list) > 1)
    missing = sorted(flop.name for flop in chains.scan_flops if flop.name not in owners)
    if shared:
        findings.append(f"scan flops on more than one chain: {len(shared)}, first {shared[0]}")
    if missing:
        findings.append(f"scan flops on no chain: {len(missing)}, first {missing[0]}")

    lengths = [len(chain["flops"]) for chain in traced]
    if max(lengths) - min(lengths) > 1:
        findings.append(f"chains hold {min(lengths)} to {max(lengths)} flops, not balanced within one")
    return findings


def plusargs(chains, traced):
    lines = [f"+chains={len(traced)}", f"+scan_flops={len(chains.scan_flops)}"]
    for chain in traced:
        lines.append(f"+length_{chain['chain']}={len(chain['flops'])}")
        lines.append(f"+inverted_{chain['chain']}={chain['inverted']}")
    return "\n".join(lines) + "\n"


def describe(chain):
    return (f"chain {chain['chain']}: {len(chain['flops'])} flops from {chain['source']}, "
            f"lockup latches {chain['latches']}, {'inverted' if chain['inverted'] else 'plain'} at the scan output")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--models", type=Path, nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--plusargs", type=Path, help="expected lengths and polarities for the testbench")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        chains = Chains(netlist, model_outputs(args.models), args.scan_in, args.scan_out)
        traced = [chains.trace(chain) for chain in range(args.chains)]
    except (NetlistError, OSError) as error:
        print(f"scan_chains: FAIL cannot run: {error}")
        sys.exit(2)

    for chain in traced:
        print(describe(chain))
    if args.plusargs:
        args.plusargs.write_text(plusargs(chains, traced))
    findings = structure_findings(chains, traced, args.scan_in)
    lengths = [len(chain["flops"]) for chain in traced]
    for finding in findings:
        print(f"scan_chains: FAIL {finding}")
    print(f"scan_chains: {'FAIL' if findings else 'PASS'} {args.chains} chains of {min(lengths)} to {max(lengths)} "
          f"flops, {len(chains.scan_flops)} scan flops and {len(chains.tied_flops)} flops with a tied clock in "
          f"{args.netlist}")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
