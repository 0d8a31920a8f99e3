#!/usr/bin/env python3
"""FFT memory reads: from each bank's rd_out through the 8:1 selection, combinational only, into flip-flops."""

import argparse
import re
from pathlib import Path

from readers import CheckError, read_liberty, read_netlist, run_check


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - position}]", bit) for position, bit in enumerate(bits)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="flat Verilog netlist")
    parser.add_argument("liberty", type=Path, nargs="+")
    parser.add_argument("--bank-master", default="fakeram_256x64")
    parser.add_argument("--unit", default="u_fft_mem")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--max-depth", type=int, default=6)
    args = parser.parse_args()

    def body():
        cells = read_liberty(args.liberty)
        top = read_netlist(args.netlist)

        nets = Nets()
        for left, right in top.assigns:
            if len(left) != len(right):
                raise CheckError(f"an assignment of {len(right)} bits to {len(left)} in {top.name}")
            for a, b in zip(left, right):
                if a is not None and b is not None:
                    nets.join(a, b)

        loads = {}
        outputs = {}
        banks = []
        for instance in top.instances:
            cell = cells.get(instance.master)
            if cell is None:
                raise CheckError(f"{instance.name} is a {instance.master}, which no Liberty file given defines")
            for pin, bits in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise CheckError(f"{instance.master} has no pin {pin} ({instance.name})")
                for pin_bit, bit in pin_bits(pin, bits):
                    if bit is None:
                        continue
                    net = nets.find(bit)
                    if direction == "output":
                        outputs.setdefault(instance.name, []).append((pin_bit, net))
                    else:
                        loads.setdefault(net, []).append((instance, cell, pin))
            path = re.split(r"[./]", instance.name)
            if instance.master == args.bank_master and args.unit in path:
                banks.append(instance)
        for port, direction in top.directions.items():
            if direction != "input":
                bits = [f"{port}[{i}]" for i in range(min(top.ranges[port]), max(top.ranges[port]) + 1)] \
                    if port in top.ranges else [port]
                for bit in bits:
                    loads.setdefault(nets.find(bit), []).append((None, None, port))

        if len(banks) != args.banks:
            raise CheckError(f"{len(banks)} {args.bank_master} instances under {args.unit}, not {args.banks}")

        faults = []
        registers = {}
        deepest = 0
        read_bits = unread_bits = 0
        for bank in sorted(banks, key=lambda instance: instance.name):
            bank_read = 0
            for pin_bit, start in outputs.get(bank.name, []):
                if not pin_bit.startswith("rd_out"):
                    continue
                if not loads.get(start):
                    unread_bits += 1
                    continue
                bank_read += 1
                # walk forward; the longest path to each net is kept, so a net is visited again only deeper
                depth_of = {start: 0}
                pending = [start]
                while pending:
                    net = pending.pop()
                    depth = depth_of[net]
                    for instance, cell, pin in loads.get(net, []):
                        where = f"{bank.name}/{pin_bit}"
                        if instance is None:
                            faults.append(f"{where} reaches the port {pin}")
                        elif cell.kind == "flop" and pin == "D":
                            registers.setdefault(instance.name, set()).add(bank.name)
                            deepest = max(deepest, depth)
                        elif cell.kind != "combinational":
                            faults.append(f"{where} reaches {pin} of the {cell.kind.replace('_', ' ')} {instance.name}")
                        elif depth + 1 > args.max_depth:
                            faults.append(f"{where} is still unregistered after {args.max_depth} cells at {instance.name}")
                            deepest = max(deepest, depth + 1)
                        else:
                            for _, next_net in outputs.get(instance.name, []):
                                if depth_of.get(next_net, -1) < depth + 1:
                                    depth_of[next_net] = depth + 1
                                    pending.append(next_net)
            if bank_read == 0:
                faults.append(f"no rd_out bit of {bank.name} is read")
            read_bits += bank_read

        # the selection sits in front of the register, so every read register sees all banks
        partial = sorted(name for name, sources in registers.items() if len(sources) != len(banks))
        if partial:
            faults.append(f"{len(partial)} read registers see fewer than {len(banks)} banks, "
                          f"{partial[0]} only {len(registers[partial[0]])}")
        plural = "" if len(registers) == 1 else "s"
        summary = (f"{read_bits:,} rd_out bits of {len(banks)} banks into {len(registers):,} register{plural}, "
                   f"at most {deepest} cells deep (limit {args.max_depth}); {unread_bits:,} bits unread")
        if faults:
            unique = list(dict.fromkeys(faults))
            more = f" and {len(unique) - 3} more" if len(unique) > 3 else ""
            return False, f"{'; '.join(unique[:3])}{more}; {summary}"
        return True, summary

    run_check("fft_read_rule", body)


if __name__ == "__main__":
    main()
