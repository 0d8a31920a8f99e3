#!/usr/bin/env python3
"""Cycle model of the FFT engine: bank schedule, lane controls and arithmetic.

Exits with status 1 when a bank is asked for two accesses in one cycle, when a write carries
the wrong point, or when the engine's arithmetic differs from the direct sums of the specification.
"""

import argparse
import math
import sys

import numpy as np

SLOTS = 780
LATENCY = 28
READ_DELAY = 3
# registers from the operands to the MAC result
MAC_STAGES = 3
ENTRIES = 5

PASSES = {
    15: {
        "sets": list(range(12, -1, -1)),
        "write_order": [0, 1, 2, 3, 12, 13, 6, 7, 8, 9, 10, 11, 4, 5, 14],
        "compute_order": [0, 1, 2, 3, 6, 7, 4, 5],
        "shift": 15,
        # output index: (entry, cycles after the result appears); others leave from the result registers
        "buffer": {0: (1, 0), 1: (2, 1), 2: (2, 1), 12: (2, 1), 13: (1, 1), 6: (2, 1), 8: (2, 1), 9: (1, 1),
                   11: (2, 1), 4: (1, 1), 5: (2, 1), 14: (0, 1)},
    },
    13: {
        "sets": [4, 1, 6, 3, 0, 5, 2, 7, 12, 9, 14, 11, 8, 13, 10],
        "write_order": list(range(13)),
        "compute_order": [0, 3, 1, 2, 4, 5, 6],
        "shift": 16,
        "buffer": {0: (4, 0), 1: (2, 1), 2: (4, 1), 3: (3, 1), 4: (4, 1), 8: (4, 1), 9: (3, 1), 10: (0, 1),
                   11: (2, 1), 12: (1, 1)},
    },
}

SLOT_OF = {(s % 4, s % 15, s % 13): s for s in range(SLOTS)}


def constants(n):
    table = []
    for j in range(n):
        angle = 2 * math.pi * j / n
        table.append((math.floor(4096 * math.cos(angle) + 0.5), -math.floor(4096 * math.sin(angle) + 0.5)))
    return table


def bank(slot):
    return (slot % 4 + slot % 15 + slot % 13) % 8


def address(slot, buf):
    return 128 * buf + 2 * (15 * (slot % 4) + slot % 15) + (1 if slot % 13 >= 8 else 0)


def group_slot(n, set_value, lane, index):
    if n == 15:
        return SLOT_OF[(lane, index, set_value)]
    return SLOT_OF[(lane, set_value, index)]


def rnd(v, s):
    return (v + (1 << (s - 1))) >> s


def sat18(v):
    return max(-(1 << 17), min((1 << 17) - 1, v))


# arithmetic

def radix4(points):
    out = list(points)
    for g in range(195):
        slots = {(g + 195 * r) % 4: g + 195 * r for r in range(4)}
        for b in range(4):
            re = 0
            im = 0
            for a in range(4):
                x, y = points[slots[a]]
                # times (-j)^(ab)
                for _ in range((a * b) % 4):
                    x, y = y, -x
                re += x
                im += y
            out[slots[b]] = (sat18(rnd(re, 2)), sat18(rnd(im, 2)))
    return out


def direct_pass(points, n):
    table = constants(n)
    shift = PASSES[n]["shift"]
    out = list(points)
    for set_value in range(15 if n == 13 else 13):
        for lane in range(4):
            slots = [group_slot(n, set_value, lane, a) for a in range(n)]
            for b in range(n):
                re = 0
                im = 0
                for a in range(n):
                    cr, ci = table[(a * b) % n]
                    x, y = points[slots[a]]
                    re += x * cr - y * ci
                    im += x * ci + y * cr
                out[slots[b]] = (sat18(rnd(re, shift)), sat18(rnd(im, shift)))
    return out


def engine_group(v, n):
    """Pair sums and differences, then A and B for each output pair, as the lanes compute them."""
    table = constants(n)
    shift = PASSES[n]["shift"]
    half = (n - 1) // 2
    s = {a: (v[a][0] + v[n - a][0], v[a][1] + v[n - a][1]) for a in range(1, half + 1)}
    d = {a: (v[a][0] - v[n - a][0], v[a][1] - v[n - a][1]) for a in range(1, half + 1)}
    out = [None] * n
    for k in range(half + 1):
        a_re = 4096 * v[0][0] + (1 << (shift - 1))
        a_im = 4096 * v[0][1] + (1 << (shift - 1))
        b_re = 0
        b_im = 0
        for a in range(1, half + 1):
            cr, ci = table[(a * k) % n]
            a_re += s[a][0] * cr
            a_im += s[a][1] * cr
            b_re -= d[a][1] * ci
            b_im += d[a][0] * ci
        out[k] = (sat18((a_re + b_re) >> shift), sat18((a_im + b_im) >> shift))
        if k:
            out[n - k] = (sat18((a_re - b_re) >> shift), sat18((a_im - b_im) >> shift))
    return out


def engine_pass(points, n):
    out = list(points)
    for set_value in PASSES[n]["sets"]:
        for lane in range(4):
            slots = [group_slot(n, set_value, lane, a) for a in range(n)]
            result = engine_group([points[s] for s in slots], n)
            for b in range(n):
                out[slots[b]] = result[b]
    return out


# bank schedule, in cycles from the first read request of a pass

def pass_requests(n, latency, write_order=None, sets=None):
    sets = PASSES[n]["sets"] if sets is None else sets
    order = PASSES[n]["write_order"] if write_order is None else write_order
    requests = {}
    for number, set_value in enumerate(sets):
        for i in range(n):
            for lane in range(4):
                read_slot = group_slot(n, set_value, lane, i)
                write_slot = group_slot(n, set_value, lane, order[i])
                requests.setdefault(number * n + i, []).append(("read", read_slot, bank(read_slot)))
                requests.setdefault(number * n + i + latency, []).append(("write", write_slot, bank(write_slot)))
    return requests


def conflicts(requests):
    return sum(1 for reqs in requests.values() if len({r[2] for r in reqs}) != len(reqs))


# lane controls, by position in the group period; position 0 is the first compute cycle

def items(n):
    seq = []
    for k in PASSES[n]["compute_order"]:
        seq.append((k, "A"))
        if k:
            seq.append((k, "B"))
    return seq


def item_starts(n):
    starts = {}
    for position, (k, phase) in enumerate(items(n)):
        if phase == "A":
            starts[k] = position
    return starts


def collect_slot(n, a):
    """Slots 0 to 5 feed the six multipliers, slot 6 the fixed one (pair 5 of the radix-15 pass)."""
    if n == 15:
        return {1: 0, 2: 1, 3: 2, 4: 3, 6: 4, 7: 5, 5: 6}[a]
    return a - 1


def control_table(n):
    half = (n - 1) // 2
    seq = items(n)
    starts = item_starts(n)
    buffer = PASSES[n]["buffer"]
    table = []
    for c in range(n):
        row = {}
        i = (c + 1) % n
        if i == 0:
            row["collect"] = ("v0", 0)
        elif i <= half:
            row["collect"] = ("raw", collect_slot(n, i))
        else:
            row["collect"] = ("pair", collect_slot(n, n - i))
        row["transfer"] = c == n - 1
        row["swap"] = c < n - 1 and seq[c + 1][1] != seq[c][1]
        row["item"] = seq[c]
        row["capture"] = seq[(c - MAC_STAGES) % n][1] == "A"
        row["butterfly"] = None
        if seq[(c - MAC_STAGES) % n][1] == "B":
            row["butterfly"] = "pair"
        if seq[(c - MAC_STAGES - 1) % n][0] == 0:
            row["butterfly"] = "zero"
        row["store_sum"] = None
        row["store_diff"] = None
        for index, (entry, delay) in buffer.items():
            k = index if index <= half else n - index
            if (starts[k] + MAC_STAGES + 2 + delay) % n == c:
                row["store_sum" if index <= half else "store_diff"] = entry
        index = PASSES[n]["write_order"][(c - (LATENCY - n - READ_DELAY - 2)) % n]
        if index in buffer:
            row["out"] = ("entry", buffer[index][0])
        else:
            row["out"] = ("sum", None) if index <= half else ("diff", None)
        table.append(row)
    return table


def lane_model(n):
    """Runs the lane controls on tokens (group, index) and returns the points written, in order."""
    half = (n - 1) // 2
    groups = len(PASSES[n]["sets"])
    order = PASSES[n]["write_order"]
    table = control_table(n)
    first_item = n + READ_DELAY + 1
    collect = {}
    compute = {}
    stage = [None] * MAC_STAGES
    a_register = None
    sum_register = None
    diff_register = None
    entries = [None] * ENTRIES
    out_register = None
    written = []
    for cycle in range(groups * n + LATENCY + n):
        row = table[(cycle - first_item) % n]
        if LATENCY <= cycle < LATENCY + groups * n:
            written.append(out_register)

        data_group, data_index = divmod(cycle - READ_DELAY, n)
        point = (data_group, data_index) if 0 <= data_group < groups else None
        kind, place = row["collect"]
        collect_next = dict(collect)
        if kind == "v0":
            collect_next["v0"] = point
        elif kind == "raw":
            collect_next[place] = point
        else:
            raw = collect.get(place)
            collect_next[place] = (raw, point) if raw and point and raw[0] == point[0] else None
        compute_next = dict(collect) if row["transfer"] else compute

        group = compute["v0"][0] if compute.get("v0") else None
        complete = group is not None and all(
            compute.get(collect_slot(n, a)) and compute[collect_slot(n, a)][0][0] == group
            for a in range(1, half + 1))
        k, phase = row["item"]
        stage_next = [(group, k, phase) if complete else None] + stage[:-1]

        a_next = stage[-1] if row["capture"] else a_register
        sum_next, diff_next = sum_register, diff_register
        if row["butterfly"] == "pair":
            matched = a_register and stage[-1] and a_register[:2] == stage[-1][:2]
            sum_next = (a_register[0], a_register[1]) if matched else None
            diff_next = (a_register[0], n - a_register[1]) if matched else None
        elif row["butterfly"] == "zero":
            sum_next = (a_register[0], 0) if a_register and a_register[1] == 0 else None

        entries_next = list(entries)
        if row["store_sum"] is not None:
            entries_next[row["store_sum"]] = sum_register
        if row["store_diff"] is not None:
            entries_next[row["store_diff"]] = diff_register
        source, entry = row["out"]
        out_next = entries[entry] if source == "entry" else sum_register if source == "sum" else diff_register

        collect, compute, stage = collect_next, compute_next, stage_next
        a_register, sum_register, diff_register = a_next, sum_next, diff_next
        entries, out_register = entries_next, out_next
    expected = [(group, order[position]) for group in range(groups) for position in range(n)]
    return written, expected


def print_table():
    for n in (15, 13):
        print(f"radix-{n} lane controls by position")
        for c, row in enumerate(control_table(n)):
            print(f"  {c:2d} {row}")


def check_schedule(latency):
    failures = 0
    print("bank schedule")
    for n in (15, 13):
        requests = pass_requests(n, latency)
        found = conflicts(requests)
        print(f"  radix-{n}: sets {PASSES[n]['sets']}, write order {PASSES[n]['write_order']}, "
              f"latency {latency}: {found} cycles with a bank asked twice")
        failures += found
        for other in (20, 28, 36):
            found = conflicts(pass_requests(n, other, write_order=list(range(n))))
            natural = conflicts(pass_requests(n, other, write_order=list(range(n)), sets=sorted(PASSES[n]["sets"])))
            print(f"    natural write order, latency {other}: {found} conflicting cycles; "
                  f"sets in natural order: {natural}")
            failures += found
            if natural == 0:
                print("    the natural set order should collide")
                failures += 1
        read = sorted(r[1] for reqs in requests.values() for r in reqs if r[0] == "read")
        written = sorted(r[1] for reqs in requests.values() for r in reqs if r[0] == "write")
        if read != list(range(SLOTS)) or written != list(range(SLOTS)):
            print("    some slot is not read and written exactly once")
            failures += 1
    places = {(bank(s), address(s, 1)) for s in range(SLOTS)}
    if len(places) != SLOTS:
        print("  two slots share a bank address")
        failures += 1
    print("lane controls")
    for n in (15, 13):
        written, expected = lane_model(n)
        bad = sum(1 for w, e in zip(written, expected) if w != e) + abs(len(written) - len(expected))
        print(f"  radix-{n}: {len(expected)} writes, {bad} carry the wrong point")
        failures += bad
    return failures


def check_arithmetic(rng, trials):
    failures = 0
    print("arithmetic")
    for trial in range(trials):
        scale = 1 << (17 if trial % 2 else 14)
        raw = rng.integers(-scale, scale, size=(SLOTS, 2))
        if trial == trials - 1:
            raw = np.where(rng.random((SLOTS, 2)) < 0.5, -(1 << 17), (1 << 17) - 1)
        points = [(int(x), int(y)) for x, y in raw]
        for n in (15, 13):
            reference = direct_pass(points, n)
            bad = sum(1 for x, y in zip(reference, engine_pass(points, n)) if x != y)
            if bad:
                print(f"  buffer {trial}, radix-{n}: {bad} slots differ from the direct sum")
                failures += 1
            points = reference
    print(f"  pair form against the direct sums: {trials} buffers, {failures} differ")

    u = rng.integers(-(1 << 15), 1 << 15, size=SLOTS) + 1j * rng.integers(-(1 << 15), 1 << 15, size=SLOTS)
    slots = radix4([(int(z.real), int(z.imag)) for z in u])
    slots = engine_pass(engine_pass(slots, 15), 13)
    reference = np.fft.fft(u) / 512
    worst = 0.0
    for k in range(SLOTS):
        slot = SLOT_OF[((3 * k) % 4, (13 * k) % 15, (5 * k) % 13)]
        k2 = (13 * (slot % 15) + 15 * (slot % 13)) % 195
        if (195 * (slot % 4) + 4 * k2) % SLOTS != k:
            print(f"  bin {k}: the slot map disagrees")
            failures += 1
        worst = max(worst, abs(complex(*slots[slot]) - reference[k]))
    print(f"  780-point transform against a floating-point DFT scaled by 1/512: worst error {worst:.2f} LSB")
    if worst > 4.0:
        failures += 1
    return failures


def write_vectors(folder, rng):
    raw = rng.integers(-(1 << 17), 1 << 17, size=(SLOTS, 2))
    for slot in range(SLOTS):
        # whole radix-15 groups at full scale, so that the pass saturates both ways
        if slot % 13 == 0:
            raw[slot] = ((1 << 17) - 1, -(1 << 17))
        elif slot % 13 == 1:
            raw[slot] = (-(1 << 17), (1 << 17) - 1)
    points = [(int(x), int(y)) for x, y in raw]
    after15 = engine_pass(points, 15)
    result = engine_pass(after15, 13)
    limits = ((1 << 17) - 1, -(1 << 17))
    for name, values in (("radix-15", after15), ("radix-13", result)):
        count = sum(1 for p in values for x in p if x in limits)
        print(f"vectors: {count} saturated parts after the {name} pass")
    for name, values in (("fft_in.hex", points), ("fft_out.hex", result)):
        with open(f"{folder}/{name}", "w") as f:
            f.write("// generated by model/fft_schedule.py\n")
            for s in range(SLOTS):
                word = ((values[s][1] & 0x3FFFF) << 18) | (values[s][0] & 0x3FFFF)
                f.write(f"{bank(s):x} {address(s, 0):02x} {word:09x}\n")


def main():
    parser = argparse.ArgumentParser(description="FFT engine schedule and arithmetic check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=3, help="random buffers for the arithmetic check")
    parser.add_argument("--latency", type=int, default=LATENCY, help="write-back latency of the bank check")
    parser.add_argument("--table", action="store_true", help="print the lane controls")
    parser.add_argument("--vectors", help="folder for one buffer before and after the engine, in hex")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    if args.table:
        print_table()
    failures = check_schedule(args.latency)
    failures += check_arithmetic(rng, args.trials)
    print(f"window from fft_start to fft_done: {2 * (195 + LATENCY) + 2} cycles")
    if args.vectors:
        write_vectors(args.vectors, rng)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
