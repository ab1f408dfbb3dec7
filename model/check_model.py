#!/usr/bin/env python3
# PECTEN-GRC model self-test

import sys

import numpy as np

import grc_model as model
from grc_model import LMS_DELAY, LOOK_DEPTH, RANGES, TAPS

failures = []


def check(name, condition):
    print(f"{'pass' if condition else 'FAIL'}  {name}", flush=True)
    if not condition:
        failures.append(name)


def lanes_with(length, samples):
    lanes = np.zeros((length, RANGES, 2), dtype=np.int64)
    for (n, k), (data, ovr) in samples.items():
        lanes[n, k] = (data, ovr)
    return lanes


def random_lane(length, k, start, stop, seed=1, spread=3000):
    rng = np.random.default_rng(seed)
    lanes = np.zeros((length, RANGES, 2), dtype=np.int64)
    lanes[start:stop, k, 0] = rng.integers(-spread, spread, stop - start)
    return lanes


# Arithmetic helpers
check("sat_20 high", model.sat(1 << 19, 20) == (1 << 19) - 1)
check("sat_20 low", model.sat(-(1 << 19) - 5, 20) == -(1 << 19))
check("signed 18-bit", model.signed(0x3FFFF, 18) == -1 and model.signed(0x1FFFF, 18) == 0x1FFFF)

# Lane word and clip level
check("lane word sign extension", model.lane_word(0x3FFF, 0, 8064) == (0, -1))
check("lane word over-range", model.lane_word(5, 1, 8064) == (1, 5))
check("clip at +CL and -CL",
      model.lane_word(8064, 0, 8064)[0] == 1 and model.lane_word(-8064 & 0x3FFF, 0, 8064)[0] == 1)
check("no clip inside CL",
      model.lane_word(8063, 0, 8064)[0] == 0 and model.lane_word(-8063 & 0x3FFF, 0, 8064)[0] == 0)

# L(P) on hand values
hand = {0: 0, 1: 0, 2: 16, 3: 24, 0x1F: 79, 0x30: 88, (1 << 37) + (1 << 36): 600}
check("L(P) hand values", all(model.log2_q4(p) == value for p, value in hand.items()))
check("SNR limits", model.snr(0, 5) == 0 and model.snr(1 << 20, 0) == 255
      and model.snr(1 << 10, 100) == 60)

# Weight arithmetic
check("clip factor", model.clip_factor(3, 2) == 243 and model.clip_factor(100, 3) == 0)
check("SNR factor", model.snr_factor(0x25) == (16 + 5) << 2)
check("raw weight", model.raw_weight(True, 0, 0x10, 0) == (255 * 32) >> 8
      and model.raw_weight(False, 0, 0x10, 0) == 0)
check("S = 0 falls back", model.normalize([0, 0, 0, 0], 2) == [0, 0, 1 << 15, 0])
check("power-of-two sum gives unit weight",
      model.normalize([1 << 19, 0, 0, 0], 0) == [1 << 15, 0, 0, 0])
check("small sum is shifted up", model.normalize([3, 1, 0, 0], 0) == [24576, 8192, 0, 0])
check("weights split by ratio", model.normalize([1000, 3000, 0, 0], 0) == [8191, 24575, 0, 0])
check("blend saturates at 24 bits",
      model.blend([1 << 15] * 4, [(1 << 19) - 1] * 4) == (1 << 23) - 1
      and model.blend([1 << 15] * 4, [-(1 << 19)] * 4) == -(1 << 23))
check("blend shifts towards minus infinity", model.blend([1, 0, 0, 0], [-1, 0, 0, 0]) == -1)

# Blend hold by hand
hold = model.BlendHold()
check("blend hold 0 follows the running sample",
      [hold.step(r, 0) for r in (0, 1, 1, 0, 1)] == [False, True, True, False, True])
hold = model.BlendHold()
check("blend hold 3 needs four running samples in a row",
      [hold.step(r, 3) for r in (1, 1, 1, 1, 0, 1, 1, 1, 1, 1)]
      == [False, False, False, True, False, False, False, False, True, True])
hold = model.BlendHold()
joined = [hold.step(1, 20) for _ in range(10)] + [hold.step(1, 5), hold.step(1, 20)]
check("lowered blend hold counts the samples already run", joined == [False] * 10 + [True, False])


# Compare the blend hold with its definition over random runs, with the
# setting held or changed at every sample
def held_by_definition(running, settings, t):
    return all(u >= 0 and running[u] for u in range(t - settings[t], t + 1))


rng = np.random.default_rng(7)
agree = True
for trial in range(400):
    length = 80
    running = [bool(r) for r in rng.random(length) < rng.choice((0.5, 0.9, 0.97, 1.0))]
    if trial % 2:
        settings = [int(v) for v in rng.choice((0, 1, 2, 5, 20, 65535), length)]
    else:
        settings = [int(rng.integers(0, 12))] * length
    hold = model.BlendHold()
    for t in range(length):
        if hold.step(running[t], settings[t]) != held_by_definition(running, settings, t):
            agree = False
check("blend hold agrees with its definition", agree)

# Equalizer gain, shift and saturation
equalizer = model.Equalizer()
outputs = [equalizer.step((0, value)) for value in range(1, 30)]
check("unit gain is a delay of TAPS/2 times 16",
      outputs[TAPS // 2:] == [16 * v for v in range(1, 30 - TAPS // 2)])
equalizer = model.Equalizer([(1 << 17) - 1] * TAPS, coarse_shift=15)
check("equalizer saturates at 20 bits", equalizer.step((0, 8191)) == (1 << 19) - 1)
equalizer = model.Equalizer([1] + [0] * (TAPS - 1), coarse_shift=4)
check("equalizer shift rounds down", equalizer.step((0, -1)) == -1)

# LMS recurrence, two taps and a delay of two
equalizer = model.Equalizer([100, 200], coarse_shift=4, mu=1, taps=2, delay=2)
history = []
for value, apply, sign in ((10, 1, 0), (-7, 1, 1), (3, 0, 0), (0, 0, 0)):
    equalizer.step((0, value))
    equalizer.update(apply, sign)
    history.append(list(equalizer.coefficients))
check("two-tap LMS by hand", history == [[100, 200], [105, 200], [109, 195], [109, 195]])

equalizer = model.Equalizer([(1 << 17) - 1, 0], mu=0, taps=2, delay=1)
equalizer.step((0, 5))
equalizer.update(1, 0)
check("coefficient saturates at 18 bits", equalizer.coefficients[0] == (1 << 17) - 1)

equalizer = model.Equalizer([0, 0], mu=0, taps=2, delay=1)
equalizer.step((0, 5))
equalizer.write_coefficient(1, 77)
equalizer.update(1, 0)
check("ring write drops that coefficient's step", equalizer.coefficients == [5, 77])

equalizer = model.Equalizer(mu=0)
equalizer.step((0, 9))
first = list(equalizer.coefficients)
equalizer.update(1, 0)
moved = []
for _ in range(LMS_DELAY + 1):
    moved.append(equalizer.coefficients != first)
    equalizer.step((0, 0))
    equalizer.update(0, 0)
check("step lands after LMS_DELAY samples", moved == [False] * (LMS_DELAY - 1) + [True, True])

# Registers
regs = model.Registers()
regs.write(1, 0, 0x1_0A03)
regs.write(2, 16, 0x3FFFF)
regs.write(0, 1, 0x3326)
regs.write(0, 0, 0)
regs.write(0, 5, 0x1_2345)
check("register fields", (regs.ranges[0].coarse_shift, regs.ranges[0].mu, regs.ranges[0].freeze)
      == (3, 10, True) and regs.ranges[1].coefficients[0] == -1
      and (regs.lane_enable, regs.ref_select, regs.fallback_range, regs.clip_shift) == (6, 2, 3, 3)
      and regs.blend_hold == 0x2345)
check("reset values", model.Registers().ref_delay == TAPS // 2
      and model.Registers().ranges[3].clip_level == 8064
      and model.Registers().blend_hold == 8192)


# Output count by hand
def count_run(steps, value=0):
    count = model.OutputCount(value)
    return [count.step(out_valid, clear) for out_valid, clear in steps]


check("count clear with out_valid keeps that sample",
      count_run([(1, 0), (0, 0), (1, 0), (1, 1), (0, 0), (1, 0)]) == [1, 1, 2, 1, 1, 2])
check("count clear without out_valid gives 0",
      count_run([(1, 0), (0, 0), (1, 0), (0, 1), (1, 0), (0, 0)]) == [1, 1, 2, 0, 1, 1])
check("count clear with no stream stays 0",
      count_run([(1, 0)] * 3 + [(0, 1)] + [(0, 0)] * 3) == [1, 2, 3, 0, 0, 0, 0])
check("count wraps from 2^32 - 1 to 0",
      count_run([(1, 0), (0, 0), (1, 0)], value=(1 << 32) - 1) == [0, 0, 1])
check("count clear then increment",
      count_run([(0, 1), (1, 0), (0, 0), (1, 0), (0, 0), (1, 0)]) == [0, 1, 1, 2, 2, 3])


# Clear at either cycle of the sample beat. Two cycles later the count is 1
# in both.
def beat_clear(phase):
    clear_cycle = 10 + phase
    beat = [n % 2 for n in range(16)]
    values = count_run([(out_valid, int(n == clear_cycle)) for n, out_valid in enumerate(beat)])
    since = [sum(beat[clear_cycle:n + 1]) for n in range(clear_cycle, len(beat))]
    return values[clear_cycle:] == since and values[clear_cycle + 1] == 1


check("count clear at both phases of the beat", beat_clear(0) and beat_clear(1))


# Compare the count with its definition over random runs: the out_valid
# cycles since the last clear, or since the start value, modulo 2^32
rng = np.random.default_rng(11)
agree = True
for trial in range(200):
    length = 120
    start = int(rng.choice((0, (1 << 32) - 40)))
    beat = [int(n % 2 == trial % 2 and rng.random() < 0.9) for n in range(length)]
    clears = [int(v) for v in rng.random(length) < 0.04]
    values = count_run(list(zip(beat, clears)), value=start)
    base, since = start, 0
    for n in range(length):
        if clears[n]:
            base, since = 0, 0
        since += beat[n]
        if values[n] != (base + since) % (1 << 32):
            agree = False
check("count agrees with its definition", agree)

# One lane at unit gain through the fallback
length = LOOK_DEPTH + 600
lanes = random_lane(length, 1, 100, 500)
regs = model.Registers().apply([(0, 1, 0x0100)])
trace = model.run(lanes, regs)
delayed = np.concatenate((np.zeros(TAPS // 2, dtype=np.int64),
                          lanes[:length - LOOK_DEPTH - TAPS // 2, 1, 0]))
check("fallback lane gives 256 times the sample",
      np.array_equal(trace.out[LOOK_DEPTH:], 256 * delayed))
check("out before 2048 is not produced", len(trace.outputs()) == length - LOOK_DEPTH)

# One enabled lane
regs = model.Registers().apply([(0, 1, 0x1), (0, 5, 0)])
trace = model.run(random_lane(length, 0, 100, 500), regs)
weights = set(int(w) for w in trace.weight[LOOK_DEPTH:, 0])
expected = (trace.weight[:, 0] * trace.y[:, 0]) >> 11
check("single lane weight is 32767 or 32768", weights <= {32767, 32768})
check("single lane output", np.array_equal(trace.out, expected))
check("reference lane makes no request", trace.err_valid.sum() == 0)


# Range 0 joins the blend after the hold, and range 1, which is zero, is
# the fallback until then
def join_run(writes, length):
    regs = model.Registers().apply([(0, 1, 0x0101)] + writes)
    trace = model.run(random_lane(length, 0, 100, length - 100, seed=3), regs)
    joined = np.nonzero(trace.active[:, 0])[0]
    first = int(joined[0]) if len(joined) else -1
    unbroken = len(joined) == length - first
    before = not trace.raw[:first].any() and not trace.out[:first].any()
    after = np.array_equal(trace.out[first:], (trace.weight[first:, 0] * trace.y[first:, 0]) >> 11)
    return first, unbroken and before and after and trace.out[first:].any()


for setting in (0, 200):
    first, clean = join_run([(0, 5, setting)], LOOK_DEPTH + 600)
    check(f"blend hold {setting} joins at sample {LOOK_DEPTH + setting}",
          first == LOOK_DEPTH + setting and clean)
first, clean = join_run([], LOOK_DEPTH + 8192 + 300)
check(f"reset blend hold joins at sample {LOOK_DEPTH + 8192}", first == LOOK_DEPTH + 8192 and clean)

# Clip window, tap clip and weight
length = LOOK_DEPTH + 400
lanes = lanes_with(length, {(50, 2): (100, 1)})
trace = model.run(lanes, model.Registers().apply([(0, 5, 0)]))
count = trace.count[:, 2]
held = np.nonzero(trace.tap_clip[:, 2])[0]
check("clip counted for 2048 + TAPS samples",
      np.count_nonzero(count) == LOOK_DEPTH + TAPS and count[50] == 1
      and count[50 + LOOK_DEPTH + TAPS] == 0)
check("tap clip while the sample is in the taps",
      list(held) == list(range(50 + LOOK_DEPTH, 50 + LOOK_DEPTH + TAPS)))
check("weight zero under tap clip", not trace.weight[held, 2].any()
      and trace.active[held[0] - 1, 2] and trace.active[held[-1] + 1, 2])
check("power window", trace.q[50, 2] == model.log2_q4(100 * 100)
      and trace.q[50 + LOOK_DEPTH + TAPS, 2] == 0)

# Reference validity and update requests
regs = model.Registers()
trace = model.run(random_lane(length, 0, 0, LOOK_DEPTH + 100, spread=40), regs)
valid = np.nonzero(trace.reference_valid)[0]
check("reference valid from 2048 + REF_DELAY", valid[0] == LOOK_DEPTH + regs.ref_delay)
error, request, sign = model.error_request((0, 5), True, 70, True, False, True)
check("error and sign", (error, request, sign) == (10, 1, 0))
check("no request on a clipped reference",
      model.error_request((1, 5), True, 70, True, False, True)[1] == 0)
check("no request on tap clip or disabled lane",
      model.error_request((0, 5), True, 70, True, True, True)[1] == 0
      and model.error_request((0, 5), True, 70, False, False, True)[1] == 0)
check("no request on zero error", model.error_request((0, 5), True, 80, True, False, True)[1] == 0)

# Convergence on a delayed copy
length = LOOK_DEPTH + 4000
lanes = random_lane(length, 0, 10, 3900, seed=2, spread=400)
lanes[1:, 1, 0] = lanes[:-1, 0, 0]
regs = model.Registers().apply([(2, 0, 0x0204)])
trace = model.run(lanes, regs)
check("LMS moves a one-sample delay to the next tap",
      abs(int(trace.final_coefficients[1, TAPS // 2 - 1]) - (1 << 15)) < 1024
      and abs(int(trace.final_coefficients[1, TAPS // 2])) < 1024)

if failures:
    print(f"{len(failures)} checks failed", flush=True)
    sys.exit(1)
print("all checks passed", flush=True)
