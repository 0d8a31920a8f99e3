#!/usr/bin/env python3
"""Join the dsp_clk tree reports of tree_correlation.tcl, estimated against routed, at each corner.

Usage: tree_correlation.py ESTIMATED_SS ROUTED_SS ESTIMATED_FF ROUTED_FF

For each depth of the tree, over the cells found in both layouts: their count, the mean late arrival at their
inputs in each, the mean cell delay and the mean wire delay to them (input arrival less the driving cell's output
arrival), the mean load of the net each drives and, on the routed side, the routed length by layer and the vias
per net. Then the registers' mean arrival in each, all registers counted, and the difference. Exits 1 on an
unreadable or empty report.
"""
import sys
from collections import defaultdict


def read(path):
    rows = {}
    header = None
    source = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                source = line[2:]
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f"{path}: unparsed line: {line}")
            row = dict(zip(header, fields))
            rows[row["name"]] = row
    if not rows or header is None:
        sys.exit(f"{path}: no rows")
    return source, rows


def mean(values):
    return sum(values) / len(values) if values else float("nan")




def table(estimated_path, routed_path, corner):
    est_source, est = read(estimated_path)
    rt_source, rt = read(routed_path)
    lines = [f"{corner}: estimated = {est_source}; routed = {rt_source}"]
    lines.append(f"{'depth':>5} {'cells':>6} {'in_est':>8} {'in_rt':>8} {'diff':>7} {'cell_est':>8} {'cell_rt':>8} "
                 f"{'load_est':>8} {'load_rt':>8} {'hpwl':>7} {'routed_um':>9} {'vias':>5}  layers")
    by_depth = defaultdict(list)
    for name, row in est.items():
        if row["kind"] == "cell" and name in rt:
            by_depth[int(row["depth"])].append(name)
    for depth in sorted(by_depth):
        names = by_depth[depth]
        in_est = mean([float(est[n]["in_ps"]) for n in names])
        in_rt = mean([float(rt[n]["in_ps"]) for n in names])
        cell_est = mean([float(est[n]["out_ps"]) - float(est[n]["in_ps"]) for n in names])
        cell_rt = mean([float(rt[n]["out_ps"]) - float(rt[n]["in_ps"]) for n in names])
        load_est = mean([float(est[n]["load_ff"]) for n in names])
        load_rt = mean([float(rt[n]["load_ff"]) for n in names])
        hpwl = mean([float(rt[n]["hpwl_um"]) for n in names])
        layers = defaultdict(float)
        vias = 0
        for n in names:
            for item in filter(None, rt[n]["routed"].split(",")):
                key, value = item.split("=")
                if key == "via":
                    vias += int(value)
                else:
                    layers[key] += float(value)
        total = sum(layers.values())
        share = " ".join(f"{k}:{100 * v / total:.0f}%" for k, v in sorted(layers.items())) if total else "-"
        lines.append(f"{depth:>5} {len(names):>6} {in_est:>8.1f} {in_rt:>8.1f} {in_rt - in_est:>7.1f} {cell_est:>8.1f} "
                     f"{cell_rt:>8.1f} {load_est:>8.2f} {load_rt:>8.2f} {hpwl:>7.1f} {total / len(names):>9.1f} "
                     f"{vias / len(names):>5.1f}  {share}")
    sinks_est = [float(r["in_ps"]) for r in est.values() if r["kind"] == "sink"]
    sinks_rt = [float(r["in_ps"]) for r in rt.values() if r["kind"] == "sink"]
    if not sinks_est or not sinks_rt:
        sys.exit("no register clock pins in a report")
    lines.append(f"registers: {len(sinks_est)} estimated, mean {mean(sinks_est):.1f} ps; {len(sinks_rt)} routed, "
                 f"mean {mean(sinks_rt):.1f} ps; routed less estimated {mean(sinks_rt) - mean(sinks_est):+.1f} ps")
    return lines


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    out = table(sys.argv[1], sys.argv[2], "SS") + [""] + table(sys.argv[3], sys.argv[4], "FF")
    print("\n".join(out))


if __name__ == "__main__":
    main()
