#!/usr/bin/env python3
"""List the nets of a routed DEF that have wire or vias on the held layers."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from map_spares import read_def  # noqa: E402
from netlist import NetlistError  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--held-layers", nargs="+", default=["M6", "M7"])
    parser.add_argument("--held-vias", nargs="+", default=["VIA56", "VIA67"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--chains", type=Path, help="JSON of the gates behind each output, to a depth of four")
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()
    try:
        components, nets = read_def(args.def_file, set(args.held_layers), set(args.held_vias))
    except (NetlistError, OSError) as error:
        sys.exit(f"held_nets: FAIL cannot run: {error}")
    held = sorted(name for name, entry in nets.items() if entry["held"])
    if args.chains:
        pin_net = {}
        for name, entry in nets.items():
            for instance, pin in entry["pins"]:
                pin_net[(instance, pin)] = name
        by_instance = {}
        for (instance, pin), name in pin_net.items():
            by_instance.setdefault(instance, {})[pin] = name
        chains = {}
        for name, entry in nets.items():
            ports = [pin for instance, pin in entry["pins"] if instance == "PIN"]
            if not ports:
                continue
            chain = []
            net = name
            for _ in range(args.depth):
                drivers = [instance for instance, pin in nets[net]["pins"]
                           if instance != "PIN" and pin in ("Y", "QN", "CON", "SN")]
                if len(drivers) != 1:
                    break
                instance = drivers[0]
                pins = dict(by_instance[instance])
                output = next(pin for pin, value in pins.items() if value == net and pin in ("Y", "QN", "CON", "SN"))
                inputs = {pin: value for pin, value in pins.items() if pin != output}
                chain.append({"instance": instance, "cell": components[instance][0], "output": output,
                              "output_net": net, "held": nets[net]["held"], "inputs": inputs,
                              "inputs_held": {pin: nets[value]["held"] for pin, value in inputs.items()}})
                if len(inputs) != 1:
                    break
                net = next(iter(inputs.values()))
            for port in ports:
                chains[port] = chain
        args.chains.write_text(json.dumps(chains, indent=1) + "\n")
    args.out.write_text("\n".join(held) + "\n")
    print(f"held_nets: {len(held)} of {len(nets)} nets have wire on {' '.join(args.held_layers)}")


if __name__ == "__main__":
    main()
