import bisect
import math
from dataclasses import dataclass, field, replace

import numpy as np

# SIGNAL AND BUFFER CONSTANTS
BURST_SAMPLES = 76800
PREAMBLE_SAMPLES = 12800
CHIPS = 38400
RING_SAMPLES = 196608
SKIP_LIMIT = 131072
START_REACH = 1 << 23
CANCEL_LIMIT = 180224
RETRY_SPAN = 76800
BINS = 40
MBIST_CYCLES = 10 * 2048 * 12
I_SEED = 0x000001
Q_SEED = 0x5A5A5A


# CHIPS
def lfsr_chips(seed, count):
    state = seed
    chips = np.empty(count, np.int64)
    for k in range(count):
        chips[k] = 1 - 2 * ((state >> 22) & 1)
        state = ((state << 1) & 0x7FFFFF) | (((state >> 22) ^ (state >> 17)) & 1)
    return chips


_CHIP_I = lfsr_chips(I_SEED, CHIPS + 2)
_CHIP_Q = lfsr_chips(Q_SEED, CHIPS + 2)

# Chips of burst samples -1 to 76,800, so that early and late despreading can index one
# sample beyond either end.  Index m + 1 holds burst sample m.
_M = np.arange(-1, BURST_SAMPLES + 1)
SAMPLE_CHIP_I = np.where((_M >= 0) & (_M < BURST_SAMPLES), _CHIP_I[np.clip(_M, 0, None) // 2], 0)
SAMPLE_CHIP_Q = np.where((_M >= 0) & (_M < BURST_SAMPLES), _CHIP_Q[((np.clip(_M, 0, None) + 1) // 2) % CHIPS], 0)
CHIP_INDEX_I = np.arange(BURST_SAMPLES) // 2
CHIP_INDEX_Q = ((np.arange(BURST_SAMPLES) + 1) // 2) % CHIPS


def chips_of(m):
    return SAMPLE_CHIP_I[m + 1], SAMPLE_CHIP_Q[m + 1]


def data_of(codeword):
    bits = np.zeros(300, np.int64)
    bits[50:] = codeword
    sign = 1 - 2 * bits
    return sign[CHIP_INDEX_I // 128], sign[CHIP_INDEX_Q // 128]


# GF(2^8) AND BCH(250,202)
GF_POLY = 0x11D
GF_EXP = [0] * 512
GF_LOG = [0] * 256
_x = 1
for _i in range(255):
    GF_EXP[_i] = _x
    GF_LOG[_x] = _i
    _x <<= 1
    if _x & 0x100:
        _x ^= GF_POLY
for _i in range(255, 512):
    GF_EXP[_i] = GF_EXP[_i - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_inv(a):
    return GF_EXP[255 - GF_LOG[a]]


def gf_pow(exponent):
    return GF_EXP[exponent % 255]


def _poly_mul_gf(p, q):
    out = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            out[i + j] ^= gf_mul(a, b)
    return out


def _minimal_poly(power):
    conjugates = []
    e = power % 255
    while e not in conjugates:
        conjugates.append(e)
        e = (e * 2) % 255
    poly = [1]
    for c in conjugates:
        poly = _poly_mul_gf(poly, [gf_pow(c), 1])
    assert all(v in (0, 1) for v in poly)
    return poly


def _binary_poly_mul(p, q):
    return _poly_mul_gf(p, q)


BCH_N = 250
BCH_K = 202
BCH_T = 6
GENERATOR = [1]
for _p in (1, 3, 5, 7, 9, 11):
    GENERATOR = _binary_poly_mul(GENERATOR, _minimal_poly(_p))
assert len(GENERATOR) == 49
# GENERATOR[i] is the coefficient of x^i.


def bch_encode(message):
    message = [int(b) & 1 for b in message]
    assert len(message) == BCH_K
    # remainder of message(x) x^48 modulo the generator; c[i] is the coefficient of x^(249 - i)
    register = [0] * 48
    for bit in message:
        feedback = bit ^ register[47]
        for i in range(47, 0, -1):
            register[i] = register[i - 1] ^ (feedback & GENERATOR[i])
        register[0] = feedback & GENERATOR[0]
    parity = [register[47 - j] for j in range(48)]
    return np.array(message + parity, np.int64)


def bch_syndromes(word):
    positions = [249 - i for i in range(BCH_N) if word[i]]
    syndromes = []
    for j in range(1, 2 * BCH_T + 1):
        value = 0
        for p in positions:
            value ^= gf_pow(j * p)
        syndromes.append(value)
    return syndromes


def _berlekamp_massey(syndromes):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last = 1
    for n in range(len(syndromes)):
        discrepancy = syndromes[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], syndromes[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_mul(discrepancy, gf_inv(last))
        correction = [0] * shift + [gf_mul(scale, c) for c in previous]
        updated = locator + [0] * max(0, len(correction) - len(locator))
        for i, c in enumerate(correction):
            updated[i] ^= c
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator


def bch_decode(word):
    """Return (ok, errors, corrected word) as the decoder specifies."""
    word = np.array(word, np.int64)
    syndromes = bch_syndromes(word)
    if not any(syndromes):
        return True, 0, word.copy()
    locator = _berlekamp_massey(syndromes)
    degree = len(locator) - 1
    if degree > BCH_T:
        return False, 7, word.copy()
    roots = []
    for i in range(BCH_N):
        inverse = gf_pow(-(249 - i))
        value = 0
        power = 1
        for c in locator:
            value ^= gf_mul(c, power)
            power = gf_mul(power, inverse)
        if value == 0:
            roots.append(i)
    if len(roots) != degree:
        return False, 7, word.copy()
    corrected = word.copy()
    for i in roots:
        corrected[i] ^= 1
    return True, degree, corrected


# SIGNAL SYNTHESIS
@dataclass
class Burst:
    start: int
    amplitude: float
    phase_deg: float = 0.0
    freq_hz: float = 0.0
    message: np.ndarray = None
    flips: tuple = ()
    drift_hz: float = 0.0
    name: str = ""
    slip: float = 0.0

    def codeword(self):
        return bch_encode(self.message)

    def sent_word(self):
        word = self.codeword()
        for i in self.flips:
            word[i] ^= 1
        return word

    def waveform(self):
        m = np.arange(BURST_SAMPLES)
        freq = self.freq_hz + self.drift_hz * m / BURST_SAMPLES
        carrier = np.exp(1j * (math.radians(self.phase_deg) + 2 * np.pi * np.cumsum(freq) / BURST_SAMPLES
                               - 2 * np.pi * freq[0] / BURST_SAMPLES))
        data_i, data_q = data_of(self.sent_word())
        chip_i = SAMPLE_CHIP_I[1:BURST_SAMPLES + 1]
        chip_q = SAMPLE_CHIP_Q[1:BURST_SAMPLES + 1]
        # a code clock off by slip samples over the burst (code Doppler)
        index = np.clip(np.floor(m + self.slip * m / BURST_SAMPLES + 0.5).astype(np.int64), 0, BURST_SAMPLES - 1)
        return self.amplitude * carrier * (data_i[index] * chip_i[index] + 1j * data_q[index] * chip_q[index])


def random_message(rng):
    return rng.integers(0, 2, BCH_K)


def quantize(values):
    return np.clip(np.floor(values + 0.5), -8, 7).astype(np.int64)


def synthesize(length, bursts, noise=0.0, seed=1, noise_span=None):
    signal = np.zeros(length, np.complex128)
    for burst in bursts:
        lo = max(burst.start, 0)
        hi = min(burst.start + BURST_SAMPLES, length)
        signal[lo:hi] += burst.waveform()[lo - burst.start:hi - burst.start]
    if noise > 0:
        rng = np.random.default_rng(seed)
        lo, hi = noise_span if noise_span else (0, length)
        signal[lo:hi] += noise * (rng.standard_normal(hi - lo) + 1j * rng.standard_normal(hi - lo))
    return quantize(signal.real), quantize(signal.imag)


def pack_beats(samples_i, samples_q):
    count = len(samples_i) // 4
    nibble_i = (samples_i[:count * 4] & 15).reshape(count, 4)
    nibble_q = (samples_q[:count * 4] & 15).reshape(count, 4)
    words = np.zeros(count, np.int64)
    for j in range(4):
        words |= nibble_i[:, j] << (8 * j)
        words |= nibble_q[:, j] << (8 * j + 4)
    return words


def unpack_beat(word):
    out_i = []
    out_q = []
    for j in range(4):
        vi = (word >> (8 * j)) & 15
        vq = (word >> (8 * j + 4)) & 15
        out_i.append(vi - 16 if vi > 7 else vi)
        out_q.append(vq - 16 if vq > 7 else vq)
    return out_i, out_q


# DEROTATOR AND LANES
TABLE_C = np.array([round(31 * math.cos(2 * math.pi * i / 64)) for i in range(64)], np.int64)
TABLE_S = np.array([round(31 * math.sin(2 * math.pi * i / 64)) for i in range(64)], np.int64)


def derotate(x_i, x_q, index):
    c = TABLE_C[index]
    s = TABLE_S[index]
    y_i = np.clip((x_i * c + x_q * s + 16) >> 5, -16, 15)
    y_q = np.clip((x_q * c - x_i * s + 16) >> 5, -16, 15)
    return y_i, y_q


def window_magnitudes(buf_i, buf_q, base, count, bin_first, bin_last):
    """Magnitudes of starts base .. base + count - 1 (axis 1) in each bin (axis 0)."""
    first = base + count - 1
    x_i = buf_i[first:first + 256]
    x_q = buf_q[first:first + 256]
    n = np.arange(256)
    chip_i = np.lib.stride_tricks.sliding_window_view(SAMPLE_CHIP_I[1:count + 256], 256)
    chip_q = np.lib.stride_tricks.sliding_window_view(SAMPLE_CHIP_Q[1:count + 256], 256)
    out = np.zeros((bin_last - bin_first + 1, count), np.int64)
    for row, k in enumerate(range(bin_first, bin_last + 1)):
        theta = (n * (k - 20) * 128) % 65536
        y_i, y_q = derotate(x_i, x_q, theta >> 10)
        re = chip_i @ y_i + chip_q @ y_q
        im = chip_i @ y_q - chip_q @ y_i
        mag = np.minimum(np.abs(re) + np.abs(im), 65535)
        # start b = first - q; column b - base = count - 1 - q
        out[row, :] = mag[::-1]
    return out


# TRACKER
@dataclass
class TrackResult:
    decisions: np.ndarray
    soft: np.ndarray
    phases: list
    amplitudes: list
    deltas: list
    final_phase: int
    preamble_level: float
    final_delta: int


def _wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def _signed_ratio(numerator, denominator):
    """floor(4096 |numerator| / denominator) with the sign of numerator, 0 for a zero denominator."""
    if denominator == 0:
        return 0
    value = (4096 * abs(numerator)) // denominator
    return -value if numerator < 0 else value


# Replica chips of burst samples -1 to 76,801; I chip -1 is the chip before the seed (-1).
_CHIP_I_EXT = np.concatenate(([-1], lfsr_chips(I_SEED, CHIPS + 2)))
_RM = np.arange(-1, BURST_SAMPLES + 2)
REPLICA_I = _CHIP_I_EXT[(_RM // 2) + 1]
REPLICA_Q = _CHIP_Q[((_RM + 1) // 2) % CHIPS]


def replica(m):
    return REPLICA_I[m + 1], REPLICA_Q[m + 1]


def track(buf_i, buf_q, start, bin_index):
    freq = (bin_index - 20) * 32768
    phase = 0
    delta = 0
    next_delta = 0
    timing = 0
    decisions = np.zeros(250, np.int64)
    soft = np.zeros(300)
    phases, amplitudes, deltas = [0] * 20, [0] * 19, [0] * 19
    prompts = []
    errors_p = {-1: 0, 0: 0}
    pending = None
    freq_72 = None
    n = np.arange(256)
    for j in range(300):
        segment = j // 16
        if j % 16 == 0:
            phases[segment] = phase
            # a timing move decided two bits before takes effect with the segment
            delta = next_delta
            deltas[segment] = delta
        m = j * 256 + n
        sample_phase = (phase + freq * n) & ((1 << 34) - 1)
        index = start + m + delta
        y_i, y_q = derotate(buf_i[index], buf_q[index], (sample_phase >> 18) & 63)
        sums = []
        for shift in (0, 1, -1):
            c_i, c_q = replica(m + shift)
            sums.append((int(np.dot(y_i, c_i) + np.dot(y_q, c_q)), int(np.dot(y_q, c_i) - np.dot(y_i, c_q))))
        prompt, early, late = sums
        prompts.append(prompt)
        if j == 72:
            freq_72 = freq
        # phase of the first sample of the next bit, with the update of bit j - 1 applied
        phase = (phase + freq * 256) & ((1 << 34) - 1)
        if pending is not None:
            dphi, dfreq = pending
            phase = (phase + dphi) & ((1 << 34) - 1)
            freq = _saturate(freq + dfreq, 24)
            pending = None
        size = abs(prompt[0]) + abs(prompt[1])
        error_p = 0
        if j >= 1:
            sign = 1 if j <= 48 else (-1 if prompt[0] < 0 else 1)
            error_p = sign * _signed_ratio(prompt[1], size)
        errors_p[j] = error_p
        error_f = 0
        if 1 <= j <= 49:
            before = prompts[j - 1]
            z_re = prompt[0] * before[0] + prompt[1] * before[1]
            z_im = prompt[1] * before[0] - prompt[0] * before[1]
            error_z = _signed_ratio(z_im, abs(z_re) + abs(z_im))
            error_f = error_z + (errors_p[j - 2] >> 1) - (errors_p[j - 2] >> 3)
        dphi = 256 * error_p + ((1 << 23) if j == 48 and prompt[0] < 0 else 0)
        dfreq = 2 * error_f + (error_p >> 3)
        if j <= 297:
            pending = (dphi, dfreq)
        timing += (abs(early[0]) + abs(early[1])) - (abs(late[0]) + abs(late[1]))
        if j % 16 == 14 and j // 16 + 1 <= 18:
            if timing >= 8192:
                if delta - 1 >= -8:
                    next_delta = delta - 1
                timing = 0
            elif timing <= -8192:
                if delta + 1 <= 7:
                    next_delta = delta + 1
                timing = 0
        if j % 16 == 7 or (segment == 18 and j == 16 * 18 + 7):
            amplitudes[segment] = min(255, sum(abs(p[0]) for p in prompts[16 * segment:16 * segment + 8]) >> 8)
        soft[j] = prompt[0]
        if j >= 50:
            decisions[j - 50] = 1 if prompt[0] < 0 else 0
    # phase is now that of burst sample 76,800 (no update after bit 297 is applied)
    phases[19] = (phase + 1024 * freq) & ((1 << 34) - 1)
    for s in range(4):
        phases[s] = (phases[4] - (4 - s) * 4096 * freq_72) & ((1 << 34) - 1)
        amplitudes[s] = amplitudes[4]
    level = float(np.mean([abs(p[0]) + abs(p[1]) for p in prompts[25:50]]))
    return TrackResult(decisions, soft, phases, amplitudes, deltas, phases[19], level, delta)


CANCEL_WEIGHTS = [374, 372, 367, 358, 345, 330, 311, 289, 264, 237, 208, 176, 143, 108, 73, 37]


def cancel(buf_i, buf_q, start, result, codeword, scale=1.0):
    """Subtract the re-spread burst in place, as the canceller and the banks do."""
    first = 8 * (start // 8)
    n = first + np.arange(9602 * 8)
    r = n - start
    deltas = np.array(result.deltas)
    starts = 4096 * np.arange(19) + deltas
    segment = np.searchsorted(starts, r, side="right") - 1
    valid = (r >= 0) & (segment >= 0)
    segment = np.clip(segment, 0, 18)
    m = r - deltas[segment]
    valid &= (m < BURST_SAMPLES) & (m < 4096 * (segment + 1)) & (m >= 0)
    phases = [int(p) for p in result.phases]
    increments = []
    for s in range(19):
        difference = _wrap_signed(phases[s + 1] - phases[s], 34)
        increments.append((difference + 2048) >> 12)
    increments = np.array(increments, np.int64)
    base = np.array(phases[:19], np.int64)
    mm = np.clip(m, 0, BURST_SAMPLES - 1)
    phase = (base[segment] + (mm - 4096 * segment) * increments[segment]) % (1 << 24)
    angle_index = (phase >> 18) & 63
    bits = np.zeros(300, np.int64)
    bits[50:] = codeword
    chip_i = (1 - _CHIP_I[mm // 2]) // 2
    chip_q = (1 - _CHIP_Q[((mm + 1) // 2) % CHIPS]) // 2
    e_i = chip_i ^ bits[mm // 256]
    e_q = chip_q ^ bits[(((mm + 1) // 2) % CHIPS) // 128]
    quadrant = np.select([(e_i == 0) & (e_q == 0), (e_i == 1) & (e_q == 0), (e_i == 1) & (e_q == 1)], [0, 1, 2], 3)
    angle = (angle_index + 8 + 16 * quadrant) % 64
    amplitude = np.array([int(a * scale) for a in result.amplitudes], np.int64)
    levels = np.zeros((19, 17), np.int64)
    for s in range(19):
        for k in range(16):
            levels[s, k] = min(8, (amplitude[s] * CANCEL_WEIGHTS[k] + 2048) >> 12)
    u = angle >> 4
    v = angle & 15
    level_v = levels[segment, v]
    level_w = levels[segment, 16 - v]
    sub_i = np.select([u == 0, u == 1, u == 2], [level_v, -level_w, -level_v], level_w)
    sub_q = np.select([u == 0, u == 1, u == 2], [level_w, level_v, -level_w], -level_v)
    sub_i = np.where(valid, np.minimum(sub_i, 7), 0)
    sub_q = np.where(valid, np.minimum(sub_q, 7), 0)
    buf_i[n] = np.clip(buf_i[n] - sub_i, -8, 7)
    buf_q[n] = np.clip(buf_q[n] - sub_q, -8, 7)
    return int(n[valid].min()), int(n[valid].max())


# REPORT FORMAT
def report_header(kind_ok, entry, errors, bin_index, no_epoch, retry, epoch_seq, offset):
    kind = 1 if kind_ok else 2
    return ((kind << 62) | (entry << 59) | (errors << 56) | (bin_index << 50) | (int(no_epoch) << 49)
            | (int(retry) << 48) | ((epoch_seq & 0xFFFF) << 32) | (offset & 0xFFFFFFFF))


def report_beats(header, word):
    beats = [header]
    for k in range(4):
        value = 0
        for i in range(64):
            index = 64 * k + i
            if index < 250 and word[index]:
                value |= 1 << i
        beats.append(value)
    return beats


# CONFIGURATION AND STATUS
@dataclass
class Config:
    run: int = 0
    cancel_en: int = 0
    threshold: int = 0xFFFF
    bin_first: int = 0
    bin_last: int = 39
    groups: int = 784
    search_start: int = 0

    def to_bytes(self):
        ctrl = (self.run & 1) | ((self.cancel_en & 1) << 1)
        return [ctrl, self.threshold & 255, self.threshold >> 8, self.bin_first, self.bin_last,
                self.groups & 255, self.groups >> 8, self.search_start & 255, (self.search_start >> 8) & 255,
                (self.search_start >> 16) & 255]

    def effective_groups(self, lanes):
        groups = max(self.groups & 0xFFF, 1)
        return min(groups, 12545 // lanes)


STATUS_FIELDS = [
    ("passes", 10, 4), ("skipped", 14, 2), ("table_full", 16, 1), ("cancel_skipped", 17, 1),
    ("decoded", 18, 2), ("failed", 20, 2), ("burst_max", 22, 3), ("live", 25, 1), ("flags", 26, 1),
    ("committed", 27, 4), ("epochs", 31, 1),
]


def status_bytes(config, status):
    chain = config.to_bytes() + [0] * 22
    for name, position, width in STATUS_FIELDS:
        value = status[name]
        # The committed count wraps, and the other counters saturate.
        if name == "committed":
            value &= (1 << (8 * width)) - 1
        elif name != "epochs":
            value = min(value, (1 << (8 * width)) - 1)
        for i in range(width):
            chain[position + i] = (value >> (8 * i)) & 255
    return chain


# TIMING OF THE BLOCK
@dataclass
class Timing:
    capture: int = 4
    ring: int = 150
    pass_cycles: int = 128
    window: int = 20
    skip: int = 4
    select: int = 20
    track: int = 19300
    decode: int = 400
    report: int = 10
    report_beats: int = 6
    cancel_start: int = 50
    cancel: int = 9700
    resume: int = 20
    mbist: int = MBIST_CYCLES + 100
    lookup: int = 0


def timing_corners(report_slack=0):
    fast = Timing(capture=1, ring=90, pass_cycles=128, window=0, skip=1, select=1, track=19200, decode=30,
                  report=1, report_beats=5, cancel_start=1, cancel=9602, resume=1, mbist=MBIST_CYCLES, lookup=0)
    slow = Timing(capture=16, ring=320, pass_cycles=132, window=300, skip=40, select=120, track=21500,
                  decode=2500, report=60, report_beats=40 + report_slack, cancel_start=2500, cancel=10800,
                  resume=120, mbist=MBIST_CYCLES + 2000, lookup=21500)
    mixed = [replace(fast, track=slow.track, decode=slow.decode, cancel=slow.cancel),
             replace(slow, pass_cycles=128, window=0, report_beats=5),
             replace(fast, capture=16, ring=320, window=300, skip=40, select=120, lookup=19200),
             replace(slow, track=19200, decode=30, cancel_start=1, cancel=9602, resume=1)]
    return [("fast", fast), ("slow", slow)] + [("mixed%d" % i, t) for i, t in enumerate(mixed)]


# STIMULUS EVENTS
KIND_HEADER = 0x00
KIND_BEAT = 0x01
KIND_BEATS = 0x02
KIND_QUIET = 0x03
KIND_EPOCH = 0x04
KIND_BEAT_EPOCH = 0x05
KIND_WAIT = 0x06
KIND_CONFIG = 0x07
KIND_RESET = 0x08
KIND_RING_RESET = 0x09
KIND_MBIST = 0x0A
KIND_STATUS = 0x0B
KIND_MEASURE = 0x0C
KIND_READY = 0x0D
KIND_END = 0x0F
KIND_OFFERED = 0x10
KIND_UPDATE_ABORT = 0x11
KIND_UPDATE_KEPT = 0x12
KIND_RESET_UPDATE = 0x13
KIND_RESET_CAPTURE = 0x14
KIND_RESET_SHIFT = 0x15
KIND_COUNT = 0x16

# Clk cycles that the testbench's ring sequences take in a clk reset, as the model counts them
RING_RESET_CYCLES = {KIND_RESET_UPDATE: 1800, KIND_RESET_CAPTURE: 1400, KIND_RESET_SHIFT: 600}


@dataclass
class Event:
    kind: int
    gap: int = 0
    data: int = 0

    def word(self):
        assert 0 <= self.gap < 1 << 24 and 0 <= self.data < 1 << 32
        return (self.kind << 56) | (self.gap << 32) | self.data


# BLOCK MODEL
@dataclass
class Entry:
    state: str = "free"
    start: int = 0
    bin: int = 0
    had_failed: bool = False


@dataclass
class Report:
    time: int
    done: int
    beats: list
    check_word: bool = True
    burst: str = ""
    offered: int = 0


class Session:
    """Capture state between two resets of the clk domain or self-tests."""

    def __init__(self, length):
        self.buf_i = np.zeros(length + BURST_SAMPLES + 4096, np.int64)
        self.buf_q = np.zeros(length + BURST_SAMPLES + 4096, np.int64)
        self.beats = 0
        self.origin = 0
        self.word_times = []
        self.epochs = []
        self.epoch_count = 0
        self.epoch_lost = False
        self.table = [Entry() for _ in range(8)]
        self.counters = dict(passes=0, skipped=0, table_full=0, cancel_skipped=0, decoded=0, failed=0,
                             burst_max=0)
        self.busy = False
        self.paused = False
        self.passes_inexact = False


class Block:
    """Port- and register-level model of the BDU, timed by one corner of the latencies."""

    def __init__(self, lanes, timing, events, beat_data, configs, truth, length):
        self.lanes = lanes
        self.timing = timing
        self.events = events
        self.beat_data = beat_data
        self.configs = configs
        self.truth = truth
        self.length = length
        self.now = 0
        self.reports = []
        self.rpt_done = 0
        self.config_changes = [(0, Config())]
        self.session = Session(length)
        self.status_points = []
        self.measure_points = []
        self.log = []
        self.selections = []
        self.track_margins = []
        self.ready_stalls = []
        self.end_time = None
        self.last_activity = 0
        self.end_release = None
        self.generation = 0

    # configuration in effect
    def config_at(self, t):
        config = self.config_changes[0][1]
        for time, value in self.config_changes:
            if time <= t:
                config = value
        return config

    # committed count
    def committed_at(self, t):
        limit = t - self.timing.capture
        return self.session.origin + 8 * bisect.bisect_right(self.session.word_times, limit)

    def word_done_time(self, words):
        if words <= 0:
            return 0
        if len(self.session.word_times) >= words:
            return self.session.word_times[words - 1] + self.timing.capture
        return None

    # capture
    def accept_beat(self, data):
        session = self.session
        i, q = unpack_beat(data)
        base = session.beats * 4
        session.buf_i[base:base + 4] = i
        session.buf_q[base:base + 4] = q
        session.beats += 1
        if session.beats % 2 == 0:
            session.word_times.append(self.now)

    def accept_epoch(self):
        session = self.session
        self.drop_epochs(self.now)
        if len(session.epochs) == 8:
            session.epochs.pop(0)
            session.epoch_lost = True
        session.epochs.append((session.origin + session.beats * 4, session.epoch_count & 0xFFFF))
        session.epoch_count += 1

    def drop_epochs(self, t):
        session = self.session
        oldest = self.committed_at(t) - RING_SAMPLES
        while len(session.epochs) >= 2 and session.epochs[1][0] <= oldest:
            session.epochs.pop(0)

    def lookup(self, start, t):
        self.drop_epochs(t)
        found = [e for e in self.session.epochs if e[0] <= start]
        if not found:
            return True, 0, start
        stamp, seq = found[-1]
        return False, seq, start - stamp

    # burst table
    def expire(self, t):
        committed = self.committed_at(t)
        for entry in self.session.table:
            if entry.state in ("decoded", "failed", "retry") and committed - entry.start >= RING_SAMPLES:
                entry.state = "free"
                entry.had_failed = False

    def suppressed(self, start, bin_index):
        for entry in self.session.table:
            if entry.state in ("decoded", "failed", "progress"):
                if abs(start - entry.start) <= 2 and abs(bin_index - entry.bin) <= 1:
                    return True
        return False

    # report port
    def send_report(self, header, word, check_word=True, burst=""):
        start = max(self.now + self.timing.report, self.rpt_done)
        offered = start
        for low, high in self.ready_stalls:
            if low <= start < high:
                start = high
        done = start + self.timing.report_beats
        self.rpt_done = done
        self.reports.append(Report(self.now, done, report_beats(header, word), check_word, burst, offered))

    def reports_done_time(self, count):
        if count <= 0:
            return 0
        if len(self.reports) >= count:
            return self.reports[count - 1].done
        return None

    # search and sequencer
    def cursor(self, search_start):
        """The 32-bit sample count whose low 24 bits are search_start, within 2^23 of the committed
        count."""
        low = self.committed_at(self.now) - START_REACH
        return low + (search_start - low) % (2 * START_REACH)

    def run_rose(self, since, until):
        run = self.config_at(since).run
        for time, value in sorted(self.config_changes, key=lambda change: change[0]):
            if since < time <= until:
                if value.run and not run:
                    return True
                run = value.run
        return False

    def give_up(self, first, what):
        """A window or a peak that capture has passed by more than the skip limit."""
        session = self.session
        session.counters["skipped"] += 1
        session.passes_inexact = session.passes_inexact or what == "window"
        session.paused = False
        self.log.append((self.now, "given_up_" + what, first))
        self.activity()

    def sequencer(self):
        timing = self.timing
        session = self.session
        while True:
            while not self.config_at(self.now).run:
                yield ("config", self.now, self.config_at(self.now).run)
            base = self.cursor(self.config_at(self.now).search_start)
            window = 0
            turn = self.now
            while self.config_at(self.now).run:
                # run fell and rose again during the last window
                if self.run_rose(turn, self.now):
                    base = self.cursor(self.config_at(self.now).search_start)
                    window = 0
                turn = self.now
                config = self.config_at(self.now)
                groups = config.effective_groups(self.lanes)
                count = groups * self.lanes
                first = base + window * count
                need = first + count - 1 + BURST_SAMPLES
                # A window waits for its samples until run falls.
                if self.committed_at(self.now) < need:
                    yield ("any", ("committed", need), ("config", self.now, 1))
                    continue
                if self.committed_at(self.now) - first > SKIP_LIMIT:
                    session.counters["skipped"] += 1
                    self.log.append((self.now, "skip", first))
                    window += 1
                    self.activity()
                    yield ("until", self.now + timing.skip)
                    continue
                assert first >= session.origin, "a window before the first sample of the session"
                bins = config.bin_last - config.bin_first + 1
                passes = groups * bins
                self.expire(self.now)
                magnitudes = window_magnitudes(session.buf_i, session.buf_q, first - session.origin, count,
                                               config.bin_first, config.bin_last)
                self.log.append((self.now, "window", first, count))
                # A window that capture passes by more than the skip limit while it is searched,
                # drained or offered is given up.
                overtaken = first + SKIP_LIMIT + 1
                yield ("any", ("until", self.now + passes * timing.pass_cycles + timing.window),
                       ("committed", overtaken))
                if self.committed_at(self.now) > first + SKIP_LIMIT:
                    self.give_up(first, "window")
                    window += 1
                    yield ("until", self.now + timing.skip)
                    continue
                session.counters["passes"] += passes
                self.activity()
                self.expire(self.now)
                best = None
                candidates = []
                for row in range(bins):
                    k = config.bin_first + row
                    for column in np.nonzero(magnitudes[row] >= config.threshold)[0]:
                        start = first + int(column)
                        if self.suppressed(start, k):
                            continue
                        candidates.append((int(magnitudes[row, column]), start, k))
                self.window_record(first, count, config, magnitudes, candidates)
                if not candidates:
                    window += 1
                    continue
                def test_order(candidate):
                    q = first + count - 1 - candidate[1]
                    return (-candidate[0], q // self.lanes, candidate[2], q % self.lanes)
                magnitude, start, k = min(candidates, key=test_order)
                session.paused = True
                yield ("any", ("until", self.now + timing.select), ("committed", overtaken))
                if self.committed_at(self.now) > first + SKIP_LIMIT:
                    self.give_up(first, "window")
                    window += 1
                    yield ("until", self.now + timing.skip)
                    continue
                # The window's own limit covers the take, so this never acts in the model. The RTL
                # takes a few cycles after the offer, so a case that comes near it is rejected.
                if self.committed_at(self.now) - start > SKIP_LIMIT:
                    self.give_up(start, "peak")
                    window += 1
                    continue
                self.expire(self.now)
                index = None
                for i, entry in enumerate(session.table):
                    if entry.state == "retry" and abs(entry.start - start) <= 2 and abs(entry.bin - k) <= 1:
                        index = i
                        break
                if index is None:
                    for i, entry in enumerate(session.table):
                        if entry.state == "free":
                            index = i
                            break
                if index is None:
                    session.counters["table_full"] += 1
                    self.log.append((self.now, "table_full", start, k, magnitude))
                    session.paused = False
                    window += 1
                    continue
                entry = session.table[index]
                entry.state = "progress"
                entry.start = start
                entry.bin = k
                selected = self.now
                session.busy = True
                self.selections.append((selected, start, k, magnitude, index))
                self.log.append((self.now, "select", start, k, magnitude, index))
                no_epoch_a = self.lookup(start, self.now)
                yield ("until", self.now + timing.track)
                result = track(session.buf_i, session.buf_q, start - session.origin, k)
                no_epoch_b = self.lookup(start, self.now + timing.lookup - timing.track)
                if no_epoch_a != no_epoch_b:
                    self.log.append((self.now, "lookup_race", start))
                yield ("until", self.now + timing.decode)
                ok, errors, word = bch_decode(result.decisions)
                self.track_margins.append((start, result, ok))
                decided = self.now
                cancel_en = self.config_at(self.now).cancel_en
                no_epoch, seq, offset = no_epoch_a
                retry = entry.had_failed
                cancelled = None
                if ok:
                    entry.state = "decoded"
                    header = report_header(True, index, errors, k, no_epoch, retry, seq, offset)
                    self.send_report(header, word, burst=self.burst_name(start))
                    session.counters["decoded"] += 1
                    if cancel_en:
                        if self.committed_at(self.now) - start <= CANCEL_LIMIT:
                            cancelled = (result, word)
                        else:
                            session.counters["cancel_skipped"] += 1
                            self.log.append((self.now, "cancel_skipped", start))
                else:
                    entry.state = "failed"
                    if not entry.had_failed:
                        header = report_header(False, index, 7, k, no_epoch, False, seq, offset)
                        self.send_report(header, result.decisions, check_word=self.predictable(start),
                                         burst=self.burst_name(start))
                        session.counters["failed"] += 1
                    entry.had_failed = True
                self.log.append((self.now, "decoded" if ok else "failed", start, errors))
                if cancelled:
                    yield ("until", self.now + timing.cancel_start + timing.cancel)
                    low, high = cancel(session.buf_i, session.buf_q, start - session.origin, cancelled[0],
                                       cancelled[1], scale=self.cancel_scale)
                    session.counters["burst_max"] = max(session.counters["burst_max"], self.now - selected)
                    self.log.append((self.now, "cancelled", start, low, high))
                    self.cancellations = getattr(self, "cancellations", 0) + 1
                    for other in session.table:
                        if other.state == "failed" and abs(other.start - start) < RETRY_SPAN:
                            other.state = "retry"
                session.busy = False
                yield ("reports", len(self.reports))
                yield ("until", self.now + timing.resume)
                session.paused = False
                self.activity()
                self.expire(self.now)
            yield ("config", self.now, self.config_at(self.now).run)

    cancel_scale = 1.0

    def burst_name(self, start):
        for burst in self.truth:
            if abs(burst.start - start) <= 2:
                return burst.name
        return ""

    def predictable(self, start):
        for burst in self.truth:
            if abs(burst.start - start) <= 2:
                return not getattr(burst, "unpredictable", False)
        return False

    def activity(self):
        self.last_activity = self.now

    def window_record(self, first, count, config, magnitudes, candidates):
        self.windows_seen = getattr(self, "windows_seen", [])
        self.window_bins = getattr(self, "window_bins", {})
        self.window_bins[first] = config.bin_first
        self.window_times = getattr(self, "window_times", [])
        self.window_times.append(self.now)
        self.windows_seen.append((first, count, config.threshold, magnitudes, candidates,
                                  [(e.state, e.start, e.bin) for e in self.session.table],
                                  getattr(self, "cancellations", 0)))

    # stimulus player
    def player(self):
        data = iter(self.beat_data)
        t = 0
        for event in self.events:
            kind = event.kind
            if kind == KIND_HEADER:
                continue
            if kind == KIND_WAIT:
                yield ("reports", event.data)
                t = self.now + event.gap
                continue
            if kind == KIND_OFFERED:
                yield ("offered", event.data)
                t = self.now + event.gap
                continue
            if kind in (KIND_BEATS, KIND_QUIET):
                for _ in range(event.data):
                    t += event.gap
                    yield ("until", t)
                    self.accept_beat(next(data) if kind == KIND_BEATS else 0)
                continue
            if kind == KIND_END:
                yield ("reports", event.data)
                self.end_release = max(t, self.now)
                t = self.end_release + event.gap
                yield ("until", t)
                self.end_time = t
                self.final = self.status(t)
                return
            t += event.gap
            yield ("until", t)
            if kind == KIND_BEAT:
                self.accept_beat(event.data)
            elif kind == KIND_EPOCH:
                self.accept_epoch()
            elif kind == KIND_BEAT_EPOCH:
                self.accept_epoch()
                self.accept_beat(event.data)
            elif kind in (KIND_CONFIG, KIND_UPDATE_KEPT):
                self.config_changes.append((t + self.timing.ring, self.configs[event.data]))
                self.config_changes.sort(key=lambda c: c[0])
            elif kind == KIND_UPDATE_ABORT:
                pass
            elif kind == KIND_RESET:
                self.reset_clk(t, event.data)
                t += event.data
                yield ("until", t)
            elif kind in RING_RESET_CYCLES:
                # The ring's controls during the reset are refused, and the sequence ends with the
                # update of the set that the chain then holds (none after a capture).
                self.reset_clk(t, 0)
                t += RING_RESET_CYCLES[kind]
                applied = {KIND_RESET_UPDATE: event.data + 1, KIND_RESET_SHIFT: event.data}.get(kind)
                if applied is not None:
                    self.config_changes.append((t, self.configs[applied]))
                yield ("until", t)
            elif kind == KIND_COUNT:
                assert self.session.beats == 0, "the sample count is set before the first beat"
                self.session.origin = event.data
            elif kind == KIND_MBIST:
                self.start_mbist(t)
                t += self.timing.mbist
                yield ("until", t)
                self.restart(t)
            elif kind == KIND_STATUS:
                self.status_points.append((t, event.data, self.status(t)))
            elif kind == KIND_MEASURE:
                self.measure_points.append(t)
            elif kind == KIND_READY:
                self.ready_stalls.append((t, t + event.data))
                for report in self.reports:
                    if report.done > t:
                        report.done += event.data
                if self.rpt_done > t:
                    self.rpt_done += event.data
            elif kind == KIND_RING_RESET:
                pass

    def drop_pending_reports(self, t):
        self.reports = [r for r in self.reports if r.done <= t]
        self.rpt_done = t

    def reset_clk(self, t, cycles):
        self.drop_pending_reports(t)
        self.config_changes = [(c, v) for c, v in self.config_changes if c <= t] + [(t, Config())]
        self.session = Session(self.length)
        self.generation += 1
        self.restart_sequencer = True

    def start_mbist(self, t):
        self.drop_pending_reports(t)
        self.session = Session(self.length)
        self.generation += 1
        self.restart_sequencer = True
        self.mbist_hold = True

    def restart(self, t):
        self.session = Session(self.length)
        self.generation += 1
        self.restart_sequencer = True

    def status(self, t):
        session = self.session
        self.expire(t)
        values = dict(session.counters)
        values["live"] = sum(1 << i for i, e in enumerate(session.table) if e.state != "free")
        values["flags"] = ((1 if session.epoch_count else 0) | (2 if session.epoch_lost else 0)
                           | (4 if session.busy else 0) | (8 if session.paused else 0))
        values["committed"] = self.committed_at(t)
        values["epochs"] = session.epoch_count & 255
        values["passes_inexact"] = session.passes_inexact
        return values

    # scheduler
    def run(self):
        player = self.player()
        processes = {"player": [player, ("until", 0)], "seq": [self.sequencer(), ("until", 0)]}
        self.restart_sequencer = False
        self.mbist_hold = False
        steps = 0
        while True:
            steps += 1
            best_name, best_time = None, None
            for name, (process, condition) in processes.items():
                time = self.wake_time(condition)
                if time is not None and (best_time is None or time < best_time or
                                         (time == best_time and name == "player")):
                    best_name, best_time = name, time
            if best_name is None:
                break
            self.now = max(self.now, best_time)
            process = processes[best_name][0]
            try:
                processes[best_name][1] = next(process)
            except StopIteration:
                if best_name == "player":
                    break
                del processes[best_name]
            if self.restart_sequencer:
                self.restart_sequencer = False
                if self.mbist_hold:
                    processes["seq"] = [self.idle(), ("config",)]
                    self.mbist_hold = False
                else:
                    processes["seq"] = [self.sequencer(), ("until", self.now)]
        return self

    def idle(self):
        while True:
            yield ("never",)

    def wake_time(self, condition):
        kind = condition[0]
        if kind == "any":
            times = [time for time in map(self.wake_time, condition[1:]) if time is not None]
            return min(times) if times else None
        if kind == "until":
            return max(condition[1], self.now)
        if kind == "committed":
            time = self.word_done_time(-(-(condition[1] - self.session.origin) // 8))
            return None if time is None else max(time, self.now)
        if kind == "reports":
            time = self.reports_done_time(condition[1])
            return None if time is None else max(time, self.now)
        if kind == "offered":
            count = condition[1]
            if len(self.reports) < count:
                return None
            return max(self.reports[count - 1].offered, self.now)
        if kind == "config":
            if len(condition) == 1:
                return None
            since, run_then = condition[1], condition[2]
            for time, value in self.config_changes:
                if time > since and value.run != run_then:
                    return max(time, self.now)
            return None
        return None
