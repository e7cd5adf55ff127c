#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : stimulus and expected outputs for the testbench
# =============================================================================

import argparse
import os
import random
import sys

from stimulus import (Case, CaseError, FIGURE_FINAL, FIGURE_MAC_LANES, FIGURE_OVERRUNS,
                      MARK_BURST_END, MARK_BURST_START, MARK_STEADY_END, MARK_STEADY_START,
                      model)

M = model

# -----------------------------------------------------------------------------
# Register values
# -----------------------------------------------------------------------------

def detect(threshold=16, var_floor=64):
    return threshold | var_floor << 16


def estimator(med_step=1, mad_step=1, mad_floor=16):
    return med_step | mad_step << 4 | mad_floor << 16


def decision(dwell_limit=0, min_events=4, eject_threshold=-256):
    return dwell_limit | min_events << 8 | (eject_threshold & 0xFFF) << 16


def calibration(offset, gain):
    return offset | gain << 16


# -----------------------------------------------------------------------------
# Weight images
# -----------------------------------------------------------------------------

def random_image(rng, w=30, u=12, bias=64, w_out=127, b_out=100):
    """125 words of random INT8 weights, plus junk in the words that are never read."""
    def values(rows, columns, limit):
        return [[rng.randint(-limit, limit) for _ in range(columns)] for _ in range(rows)]

    words = M.pack_image([values(16, 3, w) for _ in range(3)],
                         [values(16, 16, u) for _ in range(3)],
                         values(4, 16, bias), [rng.randint(-w_out, w_out) for _ in range(16)],
                         rng.randint(-b_out, b_out))
    # bytes 1 to 7 of word 124 and words 125 to 127 are not read
    words[124] |= rng.getrandbits(56) << 8
    return words + [rng.getrandbits(64) for _ in range(3)]


def balanced_image(rng, candidates=24):
    """The random image whose output changes sign most evenly over typical events."""
    best = None
    for _ in range(candidates):
        words = random_image(rng)
        weights = M.Weights(words)
        probe = random.Random(7)
        deltas = []
        for channel in range(12):
            h = [0] * 16
            level = probe.randint(-100, 100)
            for event in range(10):
                x = (M.clamp(level + probe.randint(-40, 40), -128, 127), probe.randint(0, 40),
                     probe.choice([1, 1, 2, 5, 11, 30]))
                h, delta = M.gru_step(weights, h, x)
                deltas.append(delta)
        negative = sum(d < 0 for d in deltas) / len(deltas)
        spread = max(deltas) - min(deltas)
        score = abs(negative - 0.5) - spread / 1000
        if best is None or score < best[0]:
            best = (score, words)
    return best[1]


def saturating_image():
    """Drives every hidden unit to +-127 by the sign of the mean, so delta is +-127."""
    w = [[[0, 0, 0] for _ in range(16)] for _ in range(3)]
    u = [[[0] * 16 for _ in range(16)] for _ in range(3)]
    bias = [[0] * 16 for _ in range(4)]
    for unit in range(16):
        w[2][unit] = [100, 0, 0]
        bias[1][unit] = -128
    return M.pack_image(w, u, bias, [127] * 16, 0) + [0, 0, 0]


# -----------------------------------------------------------------------------
# Channel signals
# -----------------------------------------------------------------------------

class Signal:
    """A current trace with a level that steps now and then, plus noise."""

    def __init__(self, rng, level=2048, noise=20, step=150, hold=(4, 30)):
        self.rng = rng
        self.level = level
        self.noise = noise
        self.step = step
        self.hold = hold
        self.remaining = rng.randint(*hold)

    def next(self):
        self.remaining -= 1
        if self.remaining <= 0:
            self.level = M.clamp(self.level + self.rng.randint(-self.step, self.step), 600, 3500)
            self.remaining = self.rng.randint(*self.hold)
        return M.clamp(self.level + self.rng.randint(-self.noise, self.noise), 0, 4095)


class Constant:

    def __init__(self, value):
        self.value = value

    def next(self):
        return self.value


class Sequence:

    def __init__(self, values, then):
        self.values = list(values)
        self.then = then

    def next(self):
        return self.values.pop(0) if self.values else self.then.next()


# -----------------------------------------------------------------------------
# Common steps
# -----------------------------------------------------------------------------

def configure(case, settings, images, calibrations):
    """Partition settings, weight images and channel calibration, decisions still off."""
    for partition, registers in settings.items():
        for address, value in registers.items():
            case.partition_write(partition, address, value, sync=False)
    for image, words in images.items():
        case.load_image(image, words, sync=False)
    for channel, value in calibrations.items():
        case.write(M.REG_CAL + channel, value, sync=False)
    case.sync()


def random_calibration(rng, channels):
    return {c: calibration(rng.randint(0, 120), rng.randint(200, 330)) for c in channels}


def frame(case, signals, slots=None, references=None, gap=64):
    """One frame: every channel in slot order, then the calibration references."""
    for slot in (slots if slots is not None else sorted(signals)):
        case.sample(slot, signals[slot].next(), gap)
    if references:
        for slot in range(512, 520):
            case.sample(slot, references(slot), gap)


def find_eject(case, signals, partition, candidates):
    """Slot and data of a sample that closes an event ending in an eject."""
    for slot in candidates:
        if slot & 3 != partition:
            continue
        previous = case.channel_time.get(slot)
        if previous is not None and case.time + 1100 - previous < 2100:
            continue
        data = signals[slot].next()
        for trial in [data] + list(range(0, 4096, 273)):
            engine = case.snapshot()
            outputs = engine.sample(slot, trial)
            if any(o.kind == "reject" and o.value == M.ACTION_EJECT for o in outputs):
                return slot, trial
    raise CaseError(f"{case.name}: no eject found in partition {partition}")


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload():
    rng = random.Random(101)
    case = Case("workload", "full-rate workload, every sample closes an event")
    case.read(M.REG_ID)
    case.figure(FIGURE_MAC_LANES)

    slots = list(range(32))
    settings = {p: {M.PREG_DETECT: detect(threshold=0),
                    M.PREG_DECISION: decision(min_events=2, eject_threshold=-20)} for p in range(4)}
    configure(case, settings, {0: balanced_image(rng)}, random_calibration(rng, slots))
    case.write(M.REG_CONTROL, 1)

    signals = {s: Signal(rng, level=rng.randint(1500, 2600), noise=rng.randint(5, 60)) for s in slots}

    # windows fill, with calibration references
    for number in range(11):
        frame(case, signals, references=lambda slot: 2048 + rng.randint(-30, 30))

    # steady phase
    case.mark(MARK_STEADY_START)
    for number in range(6):
        frame(case, signals)
    case.mark(MARK_STEADY_END)
    case.idle(2048)

    # bursts of six events on one partition, one sample every 64 cycles
    for partition in range(4):
        case.mark(MARK_BURST_START, partition)
        for k in range(6):
            slot = 4 * k + partition
            case.sample(slot, signals[slot].next(), 64)
        case.idle(1800)
        case.mark(MARK_BURST_END)

    # isolated ejects for the latency figure
    for round_number in range(2):
        for partition in range(4):
            slot, data = find_eject(case, signals, partition, slots[::-1] if round_number else slots)
            case.sample(slot, data, 1100)
    case.idle(1200)

    case.figure(FIGURE_OVERRUNS)
    case.drain()
    case.figure(FIGURE_FINAL)
    return case


def case_channels():
    rng = random.Random(202)
    case = Case("channels", "all 512 channel numbers on both outputs, out-of-range slots")
    case.read(M.REG_SLOTS_OUT_OF_RANGE)

    settings = {}
    for p in range(4):
        settings[p] = {M.PREG_DETECT: detect(threshold=0),
                       M.PREG_DECISION: decision(dwell_limit=1, min_events=1, eject_threshold=2047),
                       M.PREG_REFERENCE: 2048 - 40 * p}
    calibrated = rng.sample(range(512), 64)
    configure(case, settings, {0: balanced_image(rng)}, random_calibration(rng, calibrated))
    case.write(M.REG_CONTROL, 1)

    signals = {s: Signal(rng, level=rng.randint(1200, 2800), noise=30, hold=(2, 6)) for s in range(512)}
    out_of_range = list(range(520, 1024))
    rng.shuffle(out_of_range)
    for number in range(12):
        frame(case, signals, references=lambda slot: 2048 + rng.randint(-100, 100))
        if number == 3:
            # slots 520 to 1023 alias the channels of every partition if decoded
            for slot in out_of_range:
                case.sample(slot, rng.randint(0, 4095))
    case.idle(1200)
    case.read(M.REG_SLOTS_OUT_OF_RANGE)
    for p in range(4):
        case.partition_read(p, M.PREG_EVENTS)
        case.partition_read(p, M.PREG_EJECTS)
        case.partition_read(p, M.PREG_UNBLOCKS)
    case.drain()
    return case


def case_saturation():
    rng = random.Random(303)
    case = Case("saturation", "long events, saturation of dwell, sums, score and count")

    settings = {
        # long events: no boundary, unblock at the highest limit
        0: {M.PREG_DETECT: detect(threshold=255, var_floor=0xFFFF),
            M.PREG_ESTIMATOR: estimator(med_step=0, mad_step=0, mad_floor=16),
            M.PREG_DECISION: decision(dwell_limit=254)},
        # an event every sample: count and score saturate, ejects at count 20
        1: {M.PREG_DETECT: detect(threshold=0),
            M.PREG_ESTIMATOR: estimator(med_step=0, mad_step=0, mad_floor=16),
            M.PREG_DECISION: decision(min_events=20, eject_threshold=-2048)},
        # natural events with long plateaus
        2: {M.PREG_DETECT: detect(threshold=16, var_floor=64),
            M.PREG_DECISION: decision(dwell_limit=60, min_events=4, eject_threshold=-256)},
        3: {M.PREG_DETECT: detect(threshold=8, var_floor=1),
            M.PREG_ESTIMATOR: estimator(med_step=3, mad_step=2, mad_floor=0),
            M.PREG_DECISION: decision(dwell_limit=255, min_events=127, eject_threshold=2047)},
    }
    slots = list(range(32))
    calibrations = {s: calibration(0, 256) for s in slots}
    configure(case, settings, {0: saturating_image()}, calibrations)
    case.write(M.REG_CONTROL, 1)

    signals = {}
    for slot in slots:
        partition, local = slot & 3, slot >> 2
        if partition in (0, 1):
            # the first sample seeds the median, the rest sit far away from it
            if local % 3 == 0:
                signals[slot] = Sequence([2048], Constant(1000 + 10 * local))
            elif local % 3 == 1:
                signals[slot] = Sequence([2048], Constant(3500 - 10 * local))
            else:
                signals[slot] = Sequence([2048], Signal(rng, level=2048, noise=25, step=0))
        elif partition == 2:
            signals[slot] = Signal(rng, level=2048, noise=8, step=600, hold=(40, 90))
        else:
            signals[slot] = Signal(rng, level=2048, noise=30, step=300, hold=(1, 12))

    for number in range(262):
        frame(case, signals)
        if number == 130:
            for p in range(4):
                case.partition_read(p, M.PREG_EVENTS)
                case.partition_read(p, M.PREG_UNBLOCKS)

    # close the long events of partition 0
    case.idle(1200)
    case.partition_write(0, M.PREG_DETECT, detect(threshold=0))
    case.idle(1200)
    frame(case, signals, slots=[s for s in slots if s & 3 == 0], gap=256)
    frame(case, signals, slots=[s for s in slots if s & 3 == 0], gap=256)
    case.idle(1200)
    for p in range(4):
        for address in (M.PREG_EVENTS, M.PREG_EJECTS, M.PREG_UNBLOCKS, M.PREG_EVENTS_DROPPED):
            case.partition_read(p, address)
    case.drain()
    return case


def case_frontend():
    rng = random.Random(404)
    case = Case("frontend", "calibration, normalization corners and reset values")

    # values after reset
    case.read(M.REG_ID)
    case.read(M.REG_CONTROL)
    case.read(M.REG_STATUS)
    case.read(M.REG_IMAGE)
    case.read(0x0007)
    for p in range(4):
        case.partition_read(p, M.PREG_STATUS, mask=0x7)
        for address in (M.PREG_IMAGE, M.PREG_DETECT, M.PREG_ESTIMATOR, M.PREG_DECISION,
                        M.PREG_REFERENCE, M.PREG_CAL + 5):
            case.partition_read(p, address)

    settings = {
        0: {M.PREG_DETECT: detect(threshold=0), M.PREG_ESTIMATOR: estimator(2, 3, 8),
            M.PREG_REFERENCE: 2000, M.PREG_DECISION: decision(min_events=3, eject_threshold=-100)},
        1: {M.PREG_DETECT: detect(threshold=0), M.PREG_ESTIMATOR: estimator(1, 1, 0),
            M.PREG_REFERENCE: 2100},
        2: {M.PREG_DECISION: decision(dwell_limit=20)},
        3: {M.PREG_DETECT: detect(threshold=40, var_floor=10), M.PREG_ESTIMATOR: estimator(15, 15, 4095),
            M.PREG_DECISION: decision(dwell_limit=6, min_events=2, eject_threshold=0)},
    }
    slots = list(range(32))
    calibrations = random_calibration(rng, slots)
    signals = {}
    for slot in slots:
        local = slot >> 2
        if local == 0:
            signals[slot] = Constant(2222)                            # constant channel
        elif local == 1:
            calibrations[slot] = calibration(rng.randint(0, 4095), 0)  # gain 0
            signals[slot] = Signal(rng, noise=200)
        elif local == 2:
            signals[slot] = Sequence([2048 + (i & 1) for i in range(400)], Constant(2048))
        elif local == 3:
            signals[slot] = Signal(rng, noise=10, step=900, hold=(3, 9))
        elif local == 5:
            if slot & 1:
                calibrations[slot] = calibration(4095, 1023)           # y saturates low
                signals[slot] = Signal(rng, level=300, noise=50, step=100)
            else:
                calibrations[slot] = calibration(0, 1023)              # y saturates high
                signals[slot] = Signal(rng, level=3800, noise=50, step=100)
        else:
            signals[slot] = Signal(rng, level=rng.randint(1500, 2500), noise=rng.randint(2, 80))
    configure(case, settings, {0: balanced_image(rng)}, calibrations)
    for p in range(4):
        for address in (M.PREG_DETECT, M.PREG_ESTIMATOR, M.PREG_DECISION, M.PREG_REFERENCE):
            case.partition_read(p, address)
    for slot in (0, 5, 21, 31):
        case.read(M.REG_CAL + slot)
    case.write(M.REG_CONTROL, 1)
    case.read(M.REG_CONTROL)

    references = lambda slot: 1950 + 7 * number + (slot & 7) * 11  # noqa: E731
    for number in range(34):
        if number == 20:
            # gain change while running, between two samples of each channel
            for slot in (16, 17, 18, 19):
                case.write(M.REG_CAL + slot, calibration(30, 400), sync=False)
            frame(case, signals, slots=slots[:16])
            case.sync()
            frame(case, signals, slots=slots[16:], references=references)
            case.read(M.REG_CAL + 17)
            continue
        frame(case, signals, references=references)
    case.idle(1200)
    for p in range(4):
        for address in (M.PREG_EVENTS, M.PREG_EJECTS, M.PREG_UNBLOCKS, M.PREG_EVENTS_DROPPED):
            case.partition_read(p, address)
    case.drain()
    return case


def case_backpressure():
    rng = random.Random(505)
    case = Case("backpressure", "rej_ready and rec_ready held low and toggled")

    settings = {p: {M.PREG_DETECT: detect(threshold=0),
                    M.PREG_DECISION: decision(min_events=1, eject_threshold=-10)} for p in range(3)}
    settings[3] = {M.PREG_DETECT: detect(threshold=10, var_floor=8),
                   M.PREG_DECISION: decision(dwell_limit=2, min_events=1, eject_threshold=0)}
    slots = list(range(32))
    configure(case, settings, {0: balanced_image(rng)}, random_calibration(rng, slots))
    case.write(M.REG_CONTROL, 1)
    signals = {s: Signal(rng, level=rng.randint(1500, 2600), noise=rng.randint(5, 60), hold=(2, 8))
               for s in slots}

    for number in range(13):
        frame(case, signals)
    case.idle(1200)

    # requests held back for four frames
    case.ready(0, 0)
    for number in range(4):
        frame(case, signals)
    case.idle(1200)
    case.ready(0, 1)
    case.drain()
    case.check_drops()

    # records held back for three frames
    case.ready(1, 0)
    for number in range(3):
        frame(case, signals)
    case.idle(1200)
    case.ready(1, 1)
    case.drain()
    case.check_drops()

    # both outputs toggled at random
    case.ready(0, 2, 30)
    case.ready(1, 2, 45)
    for number in range(5):
        frame(case, signals)
    case.idle(1200)
    case.ready(0, 1)
    case.ready(1, 1)
    case.drain()
    case.check_drops()
    return case


def case_images():
    rng = random.Random(606)
    case = Case("images", "image swap during a step, weight writes, refused writes")

    image_a = balanced_image(rng)
    image_b = balanced_image(rng)
    image_c = balanced_image(rng)
    settings = {p: {M.PREG_DETECT: detect(threshold=0),
                    M.PREG_DECISION: decision(min_events=127, eject_threshold=-2048)} for p in range(4)}
    slots = list(range(32))
    configure(case, settings, {0: image_a, 1: image_b}, random_calibration(rng, slots))
    case.write(M.REG_CONTROL, 1)
    signals = {s: Signal(rng, level=rng.randint(1500, 2600), noise=rng.randint(5, 60)) for s in slots}

    for number in range(13):
        frame(case, signals)
    case.idle(2048)

    # the last partition to receive a sample is 2, so its step runs when the swap arrives
    terminal = [28, 29, 31, 30]
    for slot in terminal:
        case.sample_alternative(slot, signals[slot].next(), 1)
    case.idle(30)
    case.write(M.REG_IMAGE, 1, sync=False)
    words = list(enumerate(image_c))[::-1]
    for word, value in words:
        base = M.REG_WEIGHT + 2 * word
        case.write(base, value & 0xFFFFFFFF, sync=False)
        case.write(base + 1, value >> 32, sync=False)
    case.sync(pending=2 * len(words))

    # events on image 1 while image 0 is rewritten
    running = [s for s in slots if s not in terminal]
    for number in range(4):
        frame(case, signals, slots=running, gap=74)
    case.sync()
    case.idle(1200)
    case.read(M.REG_STATUS, mask=0x6)
    case.write(M.REG_IMAGE, 0)
    case.read(M.REG_STATUS, mask=0x6)
    for p in range(4):
        case.partition_read(p, M.PREG_STATUS, mask=0x7)
        case.partition_read(p, M.PREG_WEIGHT + 124)
        case.partition_read(p, M.PREG_WEIGHT + 256 + 124)
    for number in range(3):
        frame(case, signals, slots=running, gap=74)

    # a write to the image in use is refused while decisions are enabled
    case.write(M.REG_WEIGHT + 2 * 5, 0x12345678, sync=False)
    case.write(M.REG_WEIGHT + 2 * 5 + 1, 0x9ABCDEF0, sync=False)
    case.sync()
    case.read_range(M.REG_WEIGHTS_REFUSED, 1, 2)
    for p in range(4):
        case.partition_read(p, M.PREG_WEIGHT + 5)
        case.partition_read(p, M.PREG_WEIGHT + 256 + 5)
    # the partition weight space is not writable through the top
    case.write(M.REG_PART + 0x1000 * 2 + M.PREG_WEIGHT + 128 + 7, 0x0BADCAFE)
    case.partition_read(2, M.PREG_WEIGHT + 128 + 7)
    # the image not in use stays writable
    case.write(M.REG_WEIGHT + 256 + 2 * 126, 0x00C0FFEE, sync=False)
    case.write(M.REG_WEIGHT + 256 + 2 * 126 + 1, 0x00FACADE)
    case.partition_read(1, M.PREG_WEIGHT + 128 + 126)
    case.partition_read(1, M.PREG_WEIGHT + 256 + 128 + 126)
    for number in range(3):
        frame(case, signals, slots=running, gap=74)
    case.idle(1200)
    case.drain()
    return case


def case_resets_core():
    rng = random.Random(707)
    case = Case("resets_core", "core reset in traffic and during weight writes")

    image_a = balanced_image(rng)
    image_old = random_image(rng)
    image_new = balanced_image(rng)
    settings = {p: {M.PREG_DETECT: detect(threshold=0),
                    M.PREG_DECISION: decision(min_events=2, eject_threshold=-40)} for p in range(4)}
    slots = list(range(32))
    calibrations = random_calibration(rng, slots)
    configure(case, settings, {0: image_a, 1: image_old}, calibrations)
    case.write(M.REG_CONTROL, 1)
    signals = {s: Signal(rng, level=rng.randint(1500, 2600), noise=rng.randint(5, 60)) for s in slots}

    for number in range(14):
        frame(case, signals)

    # core reset in mid-frame, a sample and a calibration write right after it
    frame(case, signals, slots=slots[:13])
    case.core_reset(0, sample_after=(9, 2500), host_after=True)
    case.write(M.REG_CAL + 9, calibration(77, 301), sync=False)
    case.sync()
    case.read(M.REG_CAL + 9)
    case.read(M.REG_SAMPLES_DROPPED)
    case.read(M.REG_STATUS)
    case.write(M.REG_STATUS, 1)
    case.read(M.REG_STATUS)
    case.read(M.REG_CONTROL)
    for p in range(4):
        case.partition_read(p, M.PREG_DETECT)
        case.partition_read(p, M.PREG_STATUS, mask=0x7)
        case.partition_read(p, M.PREG_EVENTS)

    # core reset in each cycle of a weight-word write
    case.weight_table_for_sweep = [0] * 128 + image_new
    case.weight_sweep(1, 0, 100)
    case.sync()
    case.read(M.REG_STATUS, mask=0x1, expected=1)
    case.write(M.REG_STATUS, 1)
    case.weight_check(1, 1)
    case.weight_check(2, 0)

    # traffic before decision-enable is set leaves nothing at the pins
    configure(case, settings, {}, calibrations)
    case.write(M.REG_IMAGE, 1)
    for number in range(14):
        frame(case, signals)
    case.idle(1200)
    case.write(M.REG_CONTROL, 1)
    for number in range(3):
        frame(case, signals)
    case.idle(1200)
    case.drain()
    return case


def case_resets_reg():
    rng = random.Random(808)
    case = Case("resets_reg", "register port reset in traffic and in each cycle of a transfer")

    settings = {p: {M.PREG_DETECT: detect(threshold=0),
                    M.PREG_DECISION: decision(min_events=2, eject_threshold=-40)} for p in range(4)}
    slots = list(range(32))
    configure(case, settings, {0: balanced_image(rng)}, random_calibration(rng, slots))
    case.write(M.REG_CONTROL, 1)
    signals = {s: Signal(rng, level=rng.randint(1500, 2600), noise=rng.randint(5, 60)) for s in slots}

    for number in range(13):
        frame(case, signals)

    # register reset alone in mid-frame, a read right after it
    frame(case, signals, slots=slots[:20])
    case.register_reset(1000, host_after=True)
    case.read(M.REG_ID)
    frame(case, signals, slots=slots[20:])
    case.sync()
    case.read(M.REG_STATUS)
    case.read(M.REG_CONTROL)

    # register reset in each cycle of a transfer, with traffic running
    case.register_sweep(M.REG_CAL + 300, 0x01000100)
    for number in range(40):
        frame(case, signals)
    case.sync()
    case.write(M.REG_CAL + 300, calibration(12, 34))
    case.read(M.REG_CAL + 300)
    case.read(M.REG_CONTROL)
    for number in range(2):
        frame(case, signals)
    case.idle(1200)
    case.drain()
    return case


def case_resets_min():
    rng = random.Random(909)
    case = Case("resets_min", "both resets at their minimum lengths from a random state")

    case.random_start(300)
    case.read(M.REG_ID)
    case.read(M.REG_STATUS)
    settings = {p: {M.PREG_DETECT: detect(threshold=0),
                    M.PREG_DECISION: decision(min_events=2, eject_threshold=-40)} for p in range(4)}
    slots = list(range(32))
    calibrations = random_calibration(rng, slots)
    configure(case, settings, {0: balanced_image(rng)}, calibrations)
    case.write(M.REG_CONTROL, 1)
    signals = {s: Signal(rng, level=rng.randint(1500, 2600), noise=rng.randint(5, 60)) for s in slots}
    for number in range(13):
        frame(case, signals)

    # core reset alone at its minimum length
    frame(case, signals, slots=slots[:7])
    case.core_reset(4, sample_after=(7, 1000))
    case.read(M.REG_SAMPLES_DROPPED)
    case.read(M.REG_STATUS)
    case.write(M.REG_STATUS, 1)
    configure(case, settings, {}, calibrations)
    case.write(M.REG_CONTROL, 1)
    for number in range(13):
        frame(case, signals)

    # register reset alone at its minimum length
    frame(case, signals, slots=slots[:11])
    case.register_reset(1000, host_after=True)
    case.write(M.REG_CAL + 200, calibration(5, 6), sync=False)
    frame(case, signals, slots=slots[11:])
    case.sync()
    case.read(M.REG_CAL + 200)
    case.read(M.REG_STATUS)
    for number in range(2):
        frame(case, signals)
    case.idle(1200)
    case.drain()
    return case


CASES = {
    "workload": case_workload,
    "channels": case_channels,
    "saturation": case_saturation,
    "frontend": case_frontend,
    "backpressure": case_backpressure,
    "images": case_images,
    "resets_core": case_resets_core,
    "resets_reg": case_resets_reg,
    "resets_min": case_resets_min,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    for name in arguments.names:
        case = CASES[name]()
        case.save(arguments.out)
        print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
