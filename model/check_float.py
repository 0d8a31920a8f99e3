#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chnl_model as model  # noqa: E402
import gen_cases  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)
    return condition


# slot, bank and word maps

def check_structure():
    bins = [model.bin_of_slot(n) for n in range(model.POINTS)]
    check(sorted(bins) == list(range(model.POINTS)), "slot map: bins of the 780 slots are not a permutation")
    inverse = all(model.slot_of_bin(bins[n]) == n for n in range(model.POINTS))
    check(inverse, "slot map: bin k is not in the slot with r4 = 3k mod 4, r15 = 13k mod 15, r13 = 5k mod 13")

    rng = np.random.default_rng(7)
    vector = rng.normal(size=model.POINTS) + 1j * rng.normal(size=model.POINTS)
    slots = vector.copy()
    for groups, size in ((model.GROUPS4, 4), (model.GROUPS15, 15), (model.GROUPS13, 13)):
        index = np.arange(size)
        slots[groups] = slots[groups] @ np.exp(-2j * np.pi * np.outer(index, index) / size)
    spectrum = np.fft.fft(vector)
    staged = slots[[model.slot_of_bin(k) for k in range(model.POINTS)]]
    relative = np.max(np.abs(staged - spectrum)) / np.max(np.abs(spectrum))
    check(relative < 1e-12, "slot map: staged transform differs from the DFT by %.3g" % relative)

    for size, (real, imag) in ((15, model.C15), (13, model.C13)):
        for j in range(size):
            exact = (4096 * math.cos(2 * math.pi * j / size), -4096 * math.sin(2 * math.pi * j / size))
            for value, constant in zip(exact, (real[j], imag[j])):
                check(abs(abs(value - math.floor(value)) - 0.5) > 1e-6, "constant C%d[%d] lies half way" % (size, j))
                check(constant == round(value), "constant C%d[%d] is not round(%.4f)" % (size, j, value))

    places = set()
    per_bank = np.zeros((2, 8), dtype=int)
    for buffer in range(2):
        for n in range(model.POINTS):
            bank = model.fft_bank(n)
            address = model.fft_address(n, buffer)
            check(address - 128 * buffer < 120, "bank map: slot %d at address %d" % (n, address))
            places.add((bank, address))
            per_bank[buffer, bank] += 1
    check(len(places) == 2 * model.POINTS, "bank map: %d distinct places for 1,560 slots" % len(places))
    check(per_bank.min() >= 96 and per_bank.max() <= 99, "bank map: %d to %d slots a bank" % (per_bank.min(), per_bank.max()))
    for g in range(195):
        banks = [model.fft_bank(g + 195 * i) for i in range(4)]
        check(len(set(banks)) == 4, "bank map: radix-4 group %d uses banks %s" % (g, banks))

    for m in range(40):
        for taps in (3, 4, 5):
            start = model.window_start(m, taps)
            for k in range(0, model.POINTS, 7):
                e = k % 4 * model.frame_quarter(m) % 4
                turn = np.exp(-2j * np.pi * (start * k % model.POINTS) / model.POINTS)
                check(abs(turn - (-1j) ** e) < 1e-9, "phase correction: frame %d bin %d" % (m, k))

    for taps in (3, 4, 5):
        coefs = [int(v) for v in rng.integers(-32768, 32768, size=model.window_length(taps))]
        words = model.encode_coefs(coefs, taps)
        check(len(words) == model.coef_words(taps), "coefficient stream: %d words at T = %d" % (len(words), taps))
        check(model.decode_coefs(words, taps) == coefs, "coefficient stream: round trip at T = %d" % taps)
    used = 0
    for low, width in ((0, 10), (31, 1), (32, 24), (64, 24), (96, 108)):
        used |= ((1 << width) - 1) << low
    for _ in range(200):
        word = int.from_bytes(rng.bytes(32), "little") & used
        check(model.encode_channel(model.decode_channel(word)) == word, "channel word: round trip of %x" % word)

    print("slot map: 780 slots, bins 0..779 each once, inverse residues hold, staged transform against DFT %.1e" % relative)
    print("bank map: 1,560 slots in {:,} distinct places, {}..{} slots a bank, radix-4 groups in four banks"
          .format(len(places), per_bank.min(), per_bank.max()))


# random stimulus

def prototype(taps, rng):
    length = model.window_length(taps)
    index = np.arange(length) - (length - 1) / 2
    shape = np.sinc(index / model.POINTS) * np.kaiser(length, 7.0)
    shape *= 32767 / np.max(np.abs(shape))
    return np.rint(shape + rng.uniform(-40, 40, size=length)).astype(np.int64).clip(-32768, 32767)


def stimulus(frames, rng, level):
    count = model.HOP * frames
    n = np.arange(count)
    signal = np.zeros(count, dtype=complex)
    for _ in range(6):
        frequency = rng.uniform(0, 1)
        signal += level * rng.uniform(0.2, 1) * np.exp(2j * np.pi * (frequency * n + rng.uniform()))
    signal += level * 0.1 * (rng.normal(size=count) + 1j * rng.normal(size=count))
    real = np.rint(signal.real).astype(int)
    imag = np.rint(signal.imag).astype(int)
    assert np.abs(real).max() < 2048 and np.abs(imag).max() < 2048
    return with_gaps(real, imag, rng)


def full_scale(taps, frames, rng):
    period_real, period_imag = gen_cases.saturating_period(taps, *gen_cases.saturation_target(taps))
    count = model.HOP * frames
    return with_gaps(np.resize(period_real, count), np.resize(period_imag, count), rng)


def with_gaps(real, imag, rng):
    gaps = rng.choice([1, 1, 1, 2, 3], size=len(real))
    return [(int(g), int(i), int(q)) for g, i, q in zip(gaps, real, imag)]


def channel_table(rng):
    words = []
    for _ in range(model.CHANNELS):
        history = [tuple(int(v) for v in rng.integers(-20000, 20000, size=2)) for _ in range(3)]
        channel = model.Channel(enable=True, bin=int(rng.integers(0, 1024)), step=int(rng.integers(0, 4 << 16)),
                                phase=int(rng.integers(0, 2 << 16)), x1=history[0], x2=history[1], x3=history[2])
        words.append(model.encode_channel(channel))
    return words


# error bound from the rounding steps

EXACT4 = (np.array([1.0, 0.0, -1.0, 0.0]), np.array([0.0, -1.0, 0.0, 1.0]))


def exact_constants(size):
    index = np.arange(size)
    return 4096 * np.cos(2 * np.pi * index / size), -4096 * np.sin(2 * np.pi * index / size)


def clip_of(record, name):
    real, imag = record[name]
    rounded_real, rounded_imag = record[name + "_rounded"]
    return np.maximum(np.abs(real - rounded_real), np.abs(imag - rounded_imag)).astype(float)


def pass_bound(bound, real, imag, groups, constants, exact, shift, clip):
    model_real, model_imag = (m.astype(float) for m in model.butterfly_matrix(constants))
    exact_real, exact_imag = model.butterfly_matrix(exact)
    error_real = np.abs(model_real - exact_real)
    error_imag = np.abs(model_imag - exact_imag)
    magnitude_real = np.abs(real[groups]).astype(float)
    magnitude_imag = np.abs(imag[groups]).astype(float)
    propagated = bound[groups] @ (np.abs(exact_real) + np.abs(exact_imag))
    constant = np.maximum(magnitude_real @ error_real + magnitude_imag @ error_imag,
                          magnitude_real @ error_imag + magnitude_imag @ error_real)
    result = np.zeros(model.POINTS)
    result[groups] = (propagated + constant) / 2.0 ** shift + 0.5
    return result + clip


def slot_bounds(record):
    bound = 0.5 + clip_of(record, "fold")
    passes = [("fold", "radix4", model.GROUPS4, model.C4, EXACT4, 2),
              ("radix4", "radix15", model.GROUPS15, model.C15, exact_constants(15), 15),
              ("radix15", "radix13", model.GROUPS13, model.C13, exact_constants(13), 16)]
    for source, name, groups, constants, exact, shift in passes:
        real, imag = record[source]
        bound = pass_bound(bound, real, imag, groups, constants, exact, shift, clip_of(record, name))
    return bound


def negation_clip(raw, e):
    negated = {0: (), 1: (0,), 2: (0, 1), 3: (1,)}[e]
    return 1.0 if any(raw[part] == -131072 for part in negated) else 0.0


def catmull_rom_weights(t):
    return (-0.5 * t + t * t - 0.5 * t ** 3,
            1 - 2.5 * t * t + 1.5 * t ** 3,
            0.5 * t + 2 * t * t - 1.5 * t ** 3,
            -0.5 * t * t + 0.5 * t ** 3)


# floating-point channelizer

class Reference:
    def __init__(self, coefs, words, samples, taps):
        self.taps = taps
        self.coefs = np.array(coefs, dtype=float)
        self.signal = np.array([complex(s[1], s[2]) for s in samples])
        index = np.arange(model.window_length(taps))
        bins = np.arange(model.POINTS)
        self.dft = np.exp(-2j * np.pi * (np.outer(index, bins) % model.POINTS) / model.POINTS)
        self.state = []
        for word in words:
            channel = model.decode_channel(word)
            history = [complex(*point) for point in (channel.x3, channel.x2, channel.x1)]
            self.state.append({"enable": channel.enable, "step": channel.step, "phase": channel.phase,
                               "history": history, "bounds": [0.0, 0.0, 0.0]})

    def bins(self, frame):
        start = model.HOP * (frame + 1) - model.window_length(self.taps)
        weighted = self.coefs * self.signal[start:start + model.window_length(self.taps)]
        spectrum = weighted @ self.dft / 2.0 ** 20
        turn = np.exp(-2j * np.pi * (start * np.arange(model.POINTS) % model.POINTS) / model.POINTS)
        return spectrum, spectrum * turn


class Tally:
    def __init__(self):
        self.outputs = 0
        self.worst_bound = 0.0
        self.bound_sum = 0.0
        self.worst_error = 0.0
        self.error_squares = 0.0
        self.worst_ratio = 0.0
        self.worst_slot_error = 0.0
        self.worst_slot_bound = 0.0
        self.saturations = 0
        self.broken = 0


def compare(label, coefs, words, samples, taps, c15):
    channelizer = model.Channelizer(coefs, words, taps, c15=c15)
    reference = Reference(coefs, words, samples, taps)
    tally = Tally()

    def on_frame(record):
        bound = slot_bounds(record)
        for name in ("fold", "radix4", "radix15", "radix13"):
            tally.saturations += int(np.count_nonzero(clip_of(record, name)))
        spectrum, exact = reference.bins(record["frame"])
        slot_order = [model.slot_of_bin(k) for k in range(model.POINTS)]
        real, imag = record["radix13"]
        slot_error = np.maximum(np.abs(real[slot_order] - spectrum.real), np.abs(imag[slot_order] - spectrum.imag))
        over = int(np.count_nonzero(slot_error > bound[slot_order] + 1e-6))
        tally.worst_slot_error = max(tally.worst_slot_error, float(slot_error.max()))
        tally.worst_slot_bound = max(tally.worst_slot_bound, float(bound.max()))
        if over:
            tally.broken += over
            if tally.broken == over:
                print("  %s frame %d: %d FFT slots above their bound (error up to %.3f)"
                      % (label, record["frame"], over, slot_error.max()))
        enabled = [number for number, state in enumerate(reference.state) if state["enable"]]
        check([detail["channel"] for detail in record["channels"]] == enabled,
              "%s frame %d: channels taken" % (label, record["frame"]))
        for detail in record["channels"]:
            state = reference.state[detail["channel"]]
            z_bound = bound[detail["slot"]] + negation_clip(detail["raw"], detail["e"])
            z_exact = exact[detail["bin"]]
            z_error = max(abs(detail["z"][0] - z_exact.real), abs(detail["z"][1] - z_exact.imag))
            if not z_error <= z_bound + 1e-6:
                tally.broken += 1
                if tally.broken <= 5:
                    print("  %s frame %d channel %d bin %d: error %.3f above bound %.3f"
                          % (label, record["frame"], detail["channel"], detail["bin"], z_error, z_bound))
            history = state["history"]
            history_bounds = state["bounds"]
            produced = state["phase"] >> 16 == 0
            if not check(produced == (detail["output"] is not None), "%s frame %d channel %d: output presence"
                         % (label, record["frame"], detail["channel"])):
                produced = False
            if produced:
                t = (state["phase"] & 0xFFFF) / 65536.0
                weights = catmull_rom_weights(t)
                points = history + [z_exact]
                exact_output = sum(w * p for w, p in zip(weights, points)) / 4
                input_bound = sum(abs(w) * b for w, b in zip(weights, history_bounds + [z_bound]))
                clip = max(abs(u - o) for u, o in zip(detail["unsaturated"], detail["output"]))
                out_bound = (2 * input_bound + 0.5 * (1 + t + t * t)) / 8 + 0.5 + clip
                error = max(abs(detail["output"][0] - exact_output.real), abs(detail["output"][1] - exact_output.imag))
                tally.outputs += 1
                tally.saturations += int(clip > 0)
                tally.worst_bound = max(tally.worst_bound, out_bound)
                tally.bound_sum += out_bound
                tally.worst_error = max(tally.worst_error, error)
                tally.error_squares += error * error
                tally.worst_ratio = max(tally.worst_ratio, error / out_bound)
                if not error <= out_bound + 1e-6:
                    tally.broken += 1
                    if tally.broken <= 5:
                        print("  %s frame %d channel %d: output error %.3f LSB above bound %.3f LSB"
                              % (label, record["frame"], detail["channel"], error, out_bound))
                state["phase"] += max(state["step"], model.UNIT_STEP) - model.UNIT_STEP
            else:
                state["phase"] -= model.UNIT_STEP
            state["history"] = history[1:] + [z_exact]
            state["bounds"] = history_bounds[1:] + [z_bound]

    outputs, frames = channelizer.run(samples, trace=on_frame)
    check(len(outputs) == tally.outputs, "%s: %d outputs, %d compared" % (label, len(outputs), tally.outputs))
    return tally, frames


def main():
    parser = argparse.ArgumentParser(description="Fixed-point model against the floating-point channelizer.")
    parser.add_argument("--frames", type=int, default=10, help="processed frames a data set, about")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad-constant", type=int, default=0, metavar="OFFSET",
                        help="add OFFSET to the real part of C15[1] in the model (shows the check failing)")
    args = parser.parse_args()

    check_structure()

    c15 = None
    if args.bad_constant:
        c15 = (model.C15[0].copy(), model.C15[1].copy())
        c15[0][1] += args.bad_constant
        print("model runs with C15[1] = (%d, %d), off by %d" % (c15[0][1], c15[1][1], args.bad_constant))

    rng = np.random.default_rng(args.seed)
    total = Tally()
    for taps in (3, 4, 5):
        frames = model.first_eligible(taps) + args.frames
        length = model.window_length(taps)
        data_sets = [("prototype", prototype(taps, rng), stimulus(frames, rng, 300)),
                     ("random taps", rng.integers(-32768, 32768, size=length), stimulus(frames, rng, 250)),
                     ("full scale", np.full(length, 32767), full_scale(taps, frames, rng))]
        for kind, coefs, samples in data_sets:
            label = "T=%d %s" % (taps, kind)
            tally, info = compare(label, [int(c) for c in coefs], channel_table(rng), samples, taps, c15)
            processed = sum(1 for f in info if f["status"] == "processed")
            print("%-22s %2d frames, %4d outputs, %5d saturations, bound max %.2f LSB (mean %.2f), "
                  "error max %.3f LSB (rms %.3f); FFT slots: bound max %.2f, error max %.3f"
                  % (label, processed, tally.outputs, tally.saturations, tally.worst_bound,
                     tally.bound_sum / max(tally.outputs, 1), tally.worst_error,
                     math.sqrt(tally.error_squares / max(tally.outputs, 1)), tally.worst_slot_bound,
                     tally.worst_slot_error))
            check(tally.outputs > 0, "%s: no output compared" % label)
            check(tally.broken == 0, "%s: %d values above their bound" % (label, tally.broken))
            if kind == "full scale":
                check(tally.saturations > 0, "%s: no saturation reached" % label)
                continue
            check(tally.saturations == 0, "%s: %d saturations at moderate level" % (label, tally.saturations))
            total.outputs += tally.outputs
            total.bound_sum += tally.bound_sum
            total.error_squares += tally.error_squares
            total.worst_bound = max(total.worst_bound, tally.worst_bound)
            total.worst_error = max(total.worst_error, tally.worst_error)
            total.worst_ratio = max(total.worst_ratio, tally.worst_ratio)

    print("bound: at most %.2f output LSB (mean %.2f) without saturation, derived per output from the rounding steps"
          % (total.worst_bound, total.bound_sum / max(total.outputs, 1)))
    print("measured: %.3f output LSB max, %.3f rms, over %d outputs; worst error/bound %.3f"
          % (total.worst_error, math.sqrt(total.error_squares / max(total.outputs, 1)), total.outputs,
             total.worst_ratio))
    if failures:
        print("model-check: FAIL (%d)" % len(failures))
        return 1
    print("model-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
