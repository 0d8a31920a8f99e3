import numpy as np

POINTS = 780
HOP = 585
FRAME_CYCLES = 1170
CHANNELS = 256
UNIT_STEP = 1 << 16
COEF_PER_WORD = 16


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def window_length(taps):
    return POINTS * taps


def first_eligible(taps):
    return -(-window_length(taps) // HOP) - 1


def window_start(frame, taps):
    return HOP * (frame + 1) - window_length(taps)


def frame_quarter(frame):
    return 3 * (frame + 1) % 4


# rotation constants

def rotation_constants(size):
    index = np.arange(size)
    real = np.rint(4096 * np.cos(2 * np.pi * index / size)).astype(np.int64)
    imag = -np.rint(4096 * np.sin(2 * np.pi * index / size)).astype(np.int64)
    return real, imag


C4 = (np.array([1, 0, -1, 0], dtype=np.int64), np.array([0, -1, 0, 1], dtype=np.int64))
C15 = rotation_constants(15)
C13 = rotation_constants(13)


# slot residues and groups

SLOTS = np.arange(POINTS)
R4 = SLOTS % 4
R15 = SLOTS % 15
R13 = SLOTS % 13
SLOT_OF = np.zeros((4, 15, 13), dtype=np.int64)
SLOT_OF[R4, R15, R13] = SLOTS

GROUPS4 = np.array([[SLOT_OF[a, g % 15, g % 13] for a in range(4)] for g in range(195)])
GROUPS15 = np.array([[SLOT_OF[r4, a, r13] for a in range(15)] for r4 in range(4) for r13 in range(13)])
GROUPS13 = np.array([[SLOT_OF[r4, r15, a] for a in range(13)] for r4 in range(4) for r15 in range(15)])


def bin_of_slot(slot):
    k2 = (13 * (slot % 15) + 15 * (slot % 13)) % 195
    return (195 * (slot % 4) + 4 * k2) % POINTS


def slot_of_bin(k):
    return int(SLOT_OF[3 * k % 4, 13 * k % 15, 5 * k % 13])


def fft_bank(slot):
    return int((slot % 4 + slot % 15 + slot % 13) % 8)


def fft_address(slot, buffer):
    return 128 * buffer + 2 * (15 * (slot % 4) + slot % 15) + (1 if slot % 13 >= 8 else 0)


def butterfly_matrix(constants):
    real, imag = constants
    size = len(real)
    index = np.outer(np.arange(size), np.arange(size)) % size
    return real[index], imag[index]


def radix_pass(real, imag, groups, constants, shift):
    """One pass over groups of slots; returns the new slots and the rounded sums before saturation."""
    matrix_real, matrix_imag = butterfly_matrix(constants)
    in_real = real[groups]
    in_imag = imag[groups]
    sum_real = in_real @ matrix_real - in_imag @ matrix_imag
    sum_imag = in_real @ matrix_imag + in_imag @ matrix_real
    rounded_real = np.zeros(POINTS, dtype=np.int64)
    rounded_imag = np.zeros(POINTS, dtype=np.int64)
    rounded_real[groups] = rnd(sum_real, shift)
    rounded_imag[groups] = rnd(sum_imag, shift)
    return sat(rounded_real, 18), sat(rounded_imag, 18), rounded_real, rounded_imag


# coefficient stream

def coef_words(taps):
    return -(-window_length(taps) // COEF_PER_WORD)


def coef_stream(coefs, taps):
    return [coefs[g + 195 * r + POINTS * t] for g in range(195) for r in range(4) for t in range(taps)]


def encode_coefs(coefs, taps):
    coefs = [int(c) for c in coefs]
    assert len(coefs) == window_length(taps)
    assert all(-32768 <= c <= 32767 for c in coefs)
    words = [0] * coef_words(taps)
    for entry, value in enumerate(coef_stream(coefs, taps)):
        words[entry // COEF_PER_WORD] |= to_unsigned(value, 16) << (16 * (entry % COEF_PER_WORD))
    return words


def decode_coefs(words, taps):
    coefs = [0] * window_length(taps)
    order = coef_stream(list(range(window_length(taps))), taps)
    for entry, index in enumerate(order):
        coefs[index] = to_signed(words[entry // COEF_PER_WORD] >> (16 * (entry % COEF_PER_WORD)), 16)
    return coefs


# channel-state word

class Channel:
    def __init__(self, enable=False, bin=0, step=UNIT_STEP, phase=0, x1=(0, 0), x2=(0, 0), x3=(0, 0)):
        self.enable = bool(enable)
        self.bin = bin
        self.step = step
        self.phase = phase
        self.x1 = tuple(x1)
        self.x2 = tuple(x2)
        self.x3 = tuple(x3)

    def copy(self):
        return Channel(self.enable, self.bin, self.step, self.phase, self.x1, self.x2, self.x3)

    def sweep(self):
        self.phase = 0
        self.x1 = self.x2 = self.x3 = (0, 0)


def _pack_point(point):
    return to_unsigned(point[0], 18) | to_unsigned(point[1], 18) << 18


def _unpack_point(bits):
    return to_signed(bits, 18), to_signed(bits >> 18, 18)


def encode_channel(channel):
    assert 0 <= channel.bin < 1024 and 0 <= channel.step < 1 << 24 and 0 <= channel.phase < 1 << 24
    word = channel.bin | int(channel.enable) << 31 | channel.step << 32 | channel.phase << 64
    word |= _pack_point(channel.x1) << 96 | _pack_point(channel.x2) << 132 | _pack_point(channel.x3) << 168
    return word


def decode_channel(word):
    return Channel(enable=word >> 31 & 1,
                   bin=word & 0x3FF,
                   step=word >> 32 & 0xFFFFFF,
                   phase=word >> 64 & 0xFFFFFF,
                   x1=_unpack_point(word >> 96),
                   x2=_unpack_point(word >> 132),
                   x3=_unpack_point(word >> 168))


# phase correction and farrow

def negate(value):
    return sat(-value, 18)


def correct(point, e):
    i, q = point
    if e == 0:
        return i, q
    if e == 1:
        return q, negate(i)
    if e == 2:
        return negate(i), negate(q)
    return negate(q), i


def interpolate(a, b, c, d, mu):
    """Catmull-Rom in Horner form; returns the output before sat16."""
    d1 = c - a
    d2 = 2 * a - 5 * b + 4 * c - d
    d3 = d - a + 3 * (b - c)
    h2 = d2 + rnd(mu * d3, 16)
    h1 = d1 + rnd(mu * h2, 16)
    y2 = 2 * b + rnd(mu * h1, 16)
    return rnd(y2, 3)


# capture

def sample_cycles(gaps):
    cycles = []
    cycle = -1
    for gap in gaps:
        cycle += 1 + gap
        cycles.append(cycle)
    return cycles


def schedule(gaps, taps):
    cycles = sample_cycles(gaps)
    frames = []
    last_processed = None
    for frame in range(len(cycles) // HOP):
        end = cycles[HOP * frame + HOP - 1]
        if window_start(frame, taps) < 0:
            status = "ineligible"
        elif last_processed is not None and end - last_processed < FRAME_CYCLES:
            status = "early"
        else:
            status = "processed"
            last_processed = end
        frames.append({"frame": frame, "end_cycle": end, "status": status})
    return frames


class Channelizer:
    def __init__(self, coefs, chan_table_words, taps, c15=None, c13=None):
        assert 3 <= taps <= 5
        self.taps = taps
        self.coefs = np.array(coefs, dtype=np.int64)
        assert self.coefs.shape == (window_length(taps),)
        self.channels = [decode_channel(word) for word in chan_table_words]
        assert len(self.channels) == CHANNELS
        self.c15 = C15 if c15 is None else c15
        self.c13 = C13 if c13 is None else c13

    def dsp_reset(self):
        for channel in self.channels:
            channel.sweep()

    def chan_table_words(self):
        return [encode_channel(channel) for channel in self.channels]

    def fold(self, real, imag, frame):
        start = window_start(frame, self.taps)
        stop = start + window_length(self.taps)
        h = self.coefs.reshape(self.taps, POINTS)
        sum_real = (h * real[start:stop].reshape(self.taps, POINTS)).sum(axis=0)
        sum_imag = (h * imag[start:stop].reshape(self.taps, POINTS)).sum(axis=0)
        rounded_real = rnd(sum_real, 11)
        rounded_imag = rnd(sum_imag, 11)
        return sat(rounded_real, 18), sat(rounded_imag, 18), rounded_real, rounded_imag

    def transform(self, real, imag, frame, record):
        stages = [("fold", self.fold(real, imag, frame))]
        passes = [("radix4", GROUPS4, C4, 2), ("radix15", GROUPS15, self.c15, 15), ("radix13", GROUPS13, self.c13, 16)]
        for name, groups, constants, shift in passes:
            previous = stages[-1][1]
            stages.append((name, radix_pass(previous[0], previous[1], groups, constants, shift)))
        if record is not None:
            for name, (out_real, out_imag, rounded_real, rounded_imag) in stages:
                record[name] = (out_real, out_imag)
                record[name + "_rounded"] = (rounded_real, rounded_imag)
        return stages[-1][1][0], stages[-1][1][1]

    def process(self, real, imag, frame, record=None):
        slots_real, slots_imag = self.transform(real, imag, frame, record)
        q = frame_quarter(frame)
        outputs = []
        details = []
        for number, channel in enumerate(self.channels):
            if not channel.enable:
                continue
            k = channel.bin - POINTS if channel.bin >= POINTS else channel.bin
            slot = slot_of_bin(k)
            e = k % 4 * q % 4
            raw = (int(slots_real[slot]), int(slots_imag[slot]))
            z = correct(raw, e)
            detail = {"channel": number, "bin": k, "slot": slot, "e": e, "raw": raw, "z": z,
                      "phase": channel.phase, "history": (channel.x3, channel.x2, channel.x1),
                      "mu": None, "unsaturated": None, "output": None}
            step = max(channel.step, UNIT_STEP)
            if channel.phase >> 16 == 0:
                mu = channel.phase & 0xFFFF
                unsaturated = tuple(interpolate(channel.x3[part], channel.x2[part], channel.x1[part], z[part], mu)
                                    for part in range(2))
                output = (sat(unsaturated[0], 16), sat(unsaturated[1], 16))
                outputs.append((number, output[0], output[1]))
                detail.update(mu=mu, unsaturated=unsaturated, output=output)
                channel.phase = channel.phase + step - UNIT_STEP
            else:
                channel.phase -= UNIT_STEP
            channel.x3, channel.x2, channel.x1 = channel.x2, channel.x1, z
            details.append(detail)
        if record is not None:
            record.update(frame=frame, start=window_start(frame, self.taps), q=q, channels=details)
        return outputs

    def run(self, samples_with_gaps, trace=None):
        """Traffic from the release of the dsp reset; trace(record) is called for every processed frame."""
        gaps = [sample[0] for sample in samples_with_gaps]
        real = np.array([sample[1] for sample in samples_with_gaps], dtype=np.int64)
        imag = np.array([sample[2] for sample in samples_with_gaps], dtype=np.int64)
        for part in (real, imag):
            assert np.all(part >= -2048) and np.all(part <= 2047)
        frames = schedule(gaps, self.taps)
        outputs = []
        for info in frames:
            if info["status"] != "processed":
                info["outputs"] = 0
                continue
            record = {} if trace else None
            produced = self.process(real, imag, info["frame"], record)
            info["outputs"] = len(produced)
            outputs.extend(produced)
            if trace:
                trace(record)
        return outputs, frames


def run(coefs, chan_table_words, samples_with_gaps, taps, trace=None):
    """Outputs as (channel, I, Q) and per-frame records (frame, end_cycle, status, outputs)."""
    return Channelizer(coefs, chan_table_words, taps).run(samples_with_gaps, trace)
