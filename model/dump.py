#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chnl_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ("fold", "radix4", "radix15", "radix13")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().splitlines() if line and not line.startswith("//")]


def load(folder, phase):
    parameters = read_hex(os.path.join(folder, "params.hex"))
    taps = parameters[0]
    coefs = model.decode_coefs(read_hex(os.path.join(folder, "coef.hex")), taps)
    channelizer = model.Channelizer(coefs, read_hex(os.path.join(folder, "chan.hex")), taps)
    stimuli = [read_hex(os.path.join(folder, "rx.hex"))]
    if phase == "b":
        stimuli.append(read_hex(os.path.join(folder, "rx_b.hex")))
    samples = [[(v >> 24, model.to_signed(v >> 12, 12), model.to_signed(v, 12)) for v in lines] for lines in stimuli]
    return channelizer, samples


def point(real, imag):
    return "%8d %8d  %05X %05X" % (real, imag, model.to_unsigned(real, 18), model.to_unsigned(imag, 18))


def print_stage(record, name, slots):
    real, imag = record[name]
    rounded_real, rounded_imag = record[name + "_rounded"]
    order = "p" if name == "fold" else "slot"
    print("\n%s (%s order, decimal and 18-bit hex; * marks saturation)" % (name, order))
    print("%5s %3s %3s %3s %5s %8s %8s  %5s %5s" % (order, "r4", "r15", "r13", "bin", "I", "Q", "I", "Q"))
    for n in slots:
        mark = " *" if (real[n], imag[n]) != (rounded_real[n], rounded_imag[n]) else ""
        k = "" if name != "radix13" else model.bin_of_slot(n)
        print("%5d %3d %3d %3d %5s %s%s" % (n, n % 4, n % 15, n % 13, k, point(real[n], imag[n]), mark))


def print_bins(record):
    print("\ncorrected bins and Farrow (enabled channels in order)")
    print("%4s %4s %4s %2s %8s %8s %8s %8s %7s %5s %7s %7s" %
          ("chan", "bin", "slot", "e", "raw I", "raw Q", "z I", "z Q", "phase", "mu", "out I", "out Q"))
    for d in record["channels"]:
        output = ("%7d %7d" % d["output"]) if d["output"] is not None else "%7s %7s" % ("-", "-")
        mu = "-" if d["mu"] is None else "%04X" % d["mu"]
        print("%4d %4d %4d %2d %8d %8d %8d %8d  %06X %5s %s" % (d["channel"], d["bin"], d["slot"], d["e"],
                                                              d["raw"][0], d["raw"][1], d["z"][0], d["z"][1],
                                                              d["phase"], mu, output))
        x3, x2, x1 = d["history"]
        print("%27s history x3 (%d, %d) x2 (%d, %d) x1 (%d, %d)" % ("", x3[0], x3[1], x2[0], x2[1], x1[0], x1[1]))


def main():
    parser = argparse.ArgumentParser(description="Print the model's intermediate values for one frame of a case.")
    parser.add_argument("case", help="case name under tests/cases, or a case folder")
    parser.add_argument("--frame", type=int, help="frame number (default: first processed frame)")
    parser.add_argument("--phase", choices=("a", "b"), default="a", help="stimulus before (a) or after (b) the reset")
    parser.add_argument("--stage", choices=STAGES + ("bins", "all"), default="all")
    parser.add_argument("--slots", default="0:780", help="slot range first:last+1 for the stage tables")
    args = parser.parse_args()

    folder = args.case if os.path.isdir(args.case) else os.path.join(ROOT, "tests", "cases", args.case)
    channelizer, samples = load(folder, args.phase)
    records = {}
    for index, stimulus in enumerate(samples):
        if index:
            channelizer.dsp_reset()
            records = {}
        outputs, frames = channelizer.run(stimulus, trace=lambda record: records.setdefault(record["frame"], record))

    print("frames: " + ", ".join("%d %s (end cycle %d, %d outputs)" % (f["frame"], f["status"], f["end_cycle"],
                                                                        f["outputs"]) for f in frames))
    frame = args.frame if args.frame is not None else min(records, default=None)
    if frame not in records:
        print("frame %s was not processed" % frame)
        return 1
    record = records[frame]
    print("frame %d: window starts at sample %d, q = %d, T = %d" % (frame, record["start"], record["q"],
                                                                    channelizer.taps))
    first, last = (int(v) for v in args.slots.split(":"))
    for name in STAGES:
        if args.stage in (name, "all"):
            print_stage(record, name, range(first, min(last, model.POINTS)))
    if args.stage in ("bins", "all"):
        print_bins(record)
    return 0


if __name__ == "__main__":
    sys.exit(main())
