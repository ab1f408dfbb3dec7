# PECTEN-GRC reference model

import re
from collections import deque
from pathlib import Path

import numpy as np

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "grc_pkg.sv"


def package_constant(name):
    text = PACKAGE.read_text()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in {PACKAGE}")
    return int(match.group(1))


TAPS = package_constant("EQ_TAPS")
LMS_DELAY = package_constant("LMS_DELAY")
LOOK_DEPTH = package_constant("LOOK_DEPTH")
RANGES = 4

ZERO_WORD = (0, 0)


# Arithmetic helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def leading_one(value):
    return value.bit_length() - 1


# Lane word

def lane_word(data, ovr, clip_level):
    value = signed(data, 14)
    clip = int(bool(ovr) or value >= clip_level or value <= -clip_level)
    return (clip, value)


# Estimator arithmetic

def log2_q4(power):
    if power == 0:
        return 0
    m = leading_one(power)
    fraction = ((power << 4) >> m) & 0xF
    return 16 * m + fraction


def snr(power, noise_floor):
    return min(255, max(0, log2_q4(power) - noise_floor))


class Estimator:
    def __init__(self):
        self.count = 0
        self.power = 0

    def step(self, entering, leaving):
        self.count += entering[0] - leaving[0]
        self.power += entering[1] * entering[1] - leaving[1] * leaving[1]
        return self.count, self.power


# Equalizer and sign-error LMS

def reset_coefficients(taps=TAPS):
    coefficients = [0] * taps
    coefficients[taps // 2] = 1 << 15
    return coefficients


def lms_step(value, mu, sign):
    step = value >> mu
    return -step if sign else step


class Equalizer:
    def __init__(self, coefficients=None, coarse_shift=4, mu=10, freeze=False,
                 taps=TAPS, delay=LMS_DELAY):
        self.taps = taps
        self.coefficients = list(coefficients or reset_coefficients(taps))
        self.coarse_shift = coarse_shift
        self.mu = mu
        self.freeze = freeze
        self.words = deque([ZERO_WORD] * taps, maxlen=taps)
        self.pending = deque([None] * (delay - 1))
        self.written = set()

    def step(self, word):
        self.words.appendleft(word)
        acc = sum(c * w[1] for c, w in zip(self.coefficients, self.words))
        return sat(acc >> (15 - self.coarse_shift), 20)

    def tap_clip(self):
        return any(w[0] for w in self.words)

    def write_coefficient(self, j, value):
        self.coefficients[j] = sat(value, 18)
        self.written.add(j)

    # Queue this sample's step and apply the one from LMS_DELAY - 1 samples ago,
    # which turns c(t) into c(t + 1).
    def update(self, apply, sign):
        if apply and not self.freeze:
            self.pending.append([lms_step(w[1], self.mu, sign) for w in self.words])
        else:
            self.pending.append(None)
        delta = self.pending.popleft()
        if delta is not None:
            for j in range(self.taps):
                if j not in self.written:
                    self.coefficients[j] = sat(self.coefficients[j] + delta[j], 18)
        self.written.clear()


# Error unit

def error_request(reference, reference_valid, y, lane_enabled, tap_clip, look_valid):
    error = 16 * reference[1] - y
    request = (error != 0 and lane_enabled and reference_valid and not reference[0]
               and not tap_clip and look_valid)
    return error, int(request), int(error < 0)


# Weights and blend

# A range takes part when it has run at every sample from t - BH to t, which
# is BH + 1 samples in a row. Samples before 0 never ran.
class BlendHold:
    def __init__(self):
        self.length = 0

    def step(self, running, blend_hold):
        self.length = self.length + 1 if running else 0
        return self.length > blend_hold


def clip_factor(count, clip_shift):
    return 255 - min(255, count << clip_shift)


def snr_factor(q):
    return (16 + (q & 0xF)) << (q >> 4)


def raw_weight(active, count, q, clip_shift):
    if not active:
        return 0
    return (clip_factor(count, clip_shift) * snr_factor(q)) >> 8


def reciprocal(total):
    p = leading_one(total)
    if p >= 15:
        normalized = total >> (p - 15)
    else:
        normalized = total << (15 - p)
    return (1 << 31) // normalized, p


def normalize(raws, fallback_range):
    total = sum(raws)
    if total == 0:
        return [1 << 15 if k == fallback_range else 0 for k in range(len(raws))]
    rcp, p = reciprocal(total)
    return [min(1 << 15, (raw * rcp) >> (p + 1)) for raw in raws]


def blend(weights, samples):
    return sat(sum(w * y for w, y in zip(weights, samples)) >> 11, 24)


# Registers

class RangeRegisters:
    def __init__(self, taps=TAPS):
        self.coarse_shift = 4
        self.mu = 10
        self.freeze = False
        self.clip_level = 8064
        self.noise_floor = 0
        self.coefficients = reset_coefficients(taps)


class Registers:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.lane_enable = 0xF
        self.ref_select = 0
        self.fallback_range = 0
        self.clip_shift = 0
        self.ref_delay = taps // 2
        self.blend_hold = 8192
        self.ranges = [RangeRegisters(taps) for _ in range(RANGES)]

    # Apply one ring write. Read-only and missing registers change nothing,
    # as on the ring. OutputCount keeps OUT_COUNT.
    def write(self, target, index, data):
        data &= 0xFFFF_FFFF
        if target == 0:
            if index == 1:
                self.lane_enable = data & 0xF
                self.ref_select = (data >> 4) & 0x3
                self.fallback_range = (data >> 8) & 0x3
                self.clip_shift = (data >> 12) & 0x7
            elif index == 2:
                self.ref_delay = data & 0x1F
            elif index == 5:
                self.blend_hold = data & 0xFFFF
        elif 1 <= target <= RANGES:
            regs = self.ranges[target - 1]
            if index == 0:
                regs.coarse_shift = data & 0xF
                regs.mu = (data >> 8) & 0xF
                regs.freeze = bool((data >> 16) & 1)
            elif index == 1:
                regs.clip_level = data & 0x3FFF
            elif index == 2:
                regs.noise_floor = data & 0x3FF
            elif 16 <= index < 16 + self.taps:
                regs.coefficients[index - 16] = signed(data, 18)

    def apply(self, writes):
        for target, index, data in writes:
            self.write(target, index, data)
        return self


# Each step is one core cycle and returns OUT_COUNT in the next one. A clear
# in a cycle with out_valid counts that sample in the new count, so no sample
# falls between the old count and the new one.
class OutputCount:
    def __init__(self, value=0):
        self.value = value

    def step(self, out_valid, clear):
        if clear:
            self.value = int(bool(out_valid))
        elif out_valid:
            self.value = (self.value + 1) & 0xFFFF_FFFF
        return self.value


# Partition

class Range:
    def __init__(self, regs, taps=TAPS):
        self.regs = regs
        self.taps = taps
        self.history = deque([ZERO_WORD] * (LOOK_DEPTH + taps + 1), maxlen=LOOK_DEPTH + taps + 1)
        self.estimator = Estimator()
        self.equalizer = Equalizer(regs.coefficients, regs.coarse_shift, regs.mu,
                                   regs.freeze, taps)
        self.filled = False

    # Pop one sample. The history holds x(t) at index 0, so d(t) sits at
    # LOOK_DEPTH and the word leaving the taps, d(t - TAPS), at the far end.
    def pop(self, t, data, ovr):
        x = lane_word(data, ovr, self.regs.clip_level)
        self.history.appendleft(x)
        self.filled = t >= LOOK_DEPTH
        d = self.history[LOOK_DEPTH] if self.filled else ZERO_WORD
        leaving = self.history[LOOK_DEPTH + self.taps] if t - self.taps >= LOOK_DEPTH else ZERO_WORD
        count, power = self.estimator.step(x, leaving)
        q = snr(power, self.regs.noise_floor)
        y = self.equalizer.step(d)
        return x, d, count, q, self.equalizer.tap_clip(), y

    def adapt(self, err_valid, err_sign):
        self.equalizer.update(err_valid and self.filled, err_sign)


# Block

TRACE_FIELDS = ("x_clip", "x_value", "d_clip", "d_value", "count", "q", "tap_clip",
                "y", "error", "err_valid", "err_sign", "active", "raw", "weight")


class Trace:
    def __init__(self, samples, taps):
        for name in TRACE_FIELDS:
            setattr(self, name, np.zeros((samples, RANGES), dtype=np.int64))
        self.coefficients = np.zeros((samples, RANGES, taps), dtype=np.int64)
        self.out = np.zeros(samples, dtype=np.int64)
        self.reference_valid = np.zeros(samples, dtype=bool)
        self.reference_clip = np.zeros(samples, dtype=bool)
        self.final_coefficients = None

    def outputs(self):
        return self.out[LOOK_DEPTH:]


def split_lanes(lanes):
    lanes = np.asarray(lanes, dtype=np.int64)
    return lanes[..., 0], lanes[..., 1]


def run(lanes, regs=None, taps=TAPS):
    regs = regs or Registers(taps)
    data, ovr = split_lanes(lanes)
    samples = data.shape[0]
    ranges = [Range(regs.ranges[k], taps) for k in range(RANGES)]
    holds = [BlendHold() for _ in range(RANGES)]
    reference_line = deque([(ZERO_WORD, False)] * (regs.ref_delay + 1), maxlen=regs.ref_delay + 1)
    trace = Trace(samples, taps)

    for t in range(samples):

        # capture, lookahead, estimator and equalizer
        popped = [ranges[k].pop(t, int(data[t, k]), int(ovr[t, k])) for k in range(RANGES)]
        look_valid = t >= LOOK_DEPTH

        # delay the reference word
        reference_line.appendleft((popped[regs.ref_select][1], look_valid))
        reference, reference_valid = reference_line[regs.ref_delay]
        if t < regs.ref_delay:
            reference_valid = False
        trace.reference_valid[t] = reference_valid
        trace.reference_clip[t] = bool(reference[0])

        # errors and update requests
        requests = []
        for k, (x, d, count, q, tap_clip, y) in enumerate(popped):
            enabled = bool((regs.lane_enable >> k) & 1)
            error, err_valid, err_sign = error_request(
                reference, reference_valid, y, enabled, tap_clip, look_valid)
            requests.append((err_valid, err_sign))
            trace.x_clip[t, k], trace.x_value[t, k] = x
            trace.d_clip[t, k], trace.d_value[t, k] = d
            trace.count[t, k] = count
            trace.q[t, k] = q
            trace.tap_clip[t, k] = tap_clip
            trace.y[t, k] = y
            trace.error[t, k] = error
            trace.err_valid[t, k] = err_valid
            trace.err_sign[t, k] = err_sign
            trace.coefficients[t, k] = ranges[k].equalizer.coefficients

        # weights and blend
        raws = []
        for k, (x, d, count, q, tap_clip, y) in enumerate(popped):
            running = bool((regs.lane_enable >> k) & 1) and look_valid
            active = holds[k].step(running, regs.blend_hold) and not tap_clip
            trace.active[t, k] = active
            raws.append(raw_weight(active, count, q, regs.clip_shift))
        weights = normalize(raws, regs.fallback_range)
        trace.raw[t] = raws
        trace.weight[t] = weights
        trace.out[t] = blend(weights, [p[5] for p in popped])

        # adapt the coefficients for the next sample
        for k in range(RANGES):
            ranges[k].adapt(*requests[k])

    trace.final_coefficients = np.array([r.equalizer.coefficients for r in ranges], dtype=np.int64)
    return trace
