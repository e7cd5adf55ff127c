#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : stimulus and expected outputs for the testbench
# =============================================================================

import argparse
import os
import random
import sys

from stimulus import (Case, CaseError, FIGURE_FINAL, FIGURE_MAC_LANES, FIGURE_OVERRUNS, FLIGHT_CYCLES,
                      MARK_BURST_END, MARK_BURST_START, MARK_STEADY_END, MARK_STEADY_START,
                      model)

M = model

# -----------------------------------------------------------------------------
# Register values
# -----------------------------------------------------------------------------

def detect(threshold=16, var_floor=64, open_level=127):
    return threshold | (open_level & 0xFF) << 8 | var_floor << 16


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


def molecule_image():
    """Every unit follows the sign of the mean, half from h, so delta shows a fresh h.

    n saturates at +-127 once |mean| >= 2 and z is 64, so h' is about (n + h) / 2.
    A steady channel gives delta +-63, its first event after a fresh start +-31."""
    w = [[[0, 0, 0] for _ in range(16)] for _ in range(3)]
    u = [[[0] * 16 for _ in range(16)] for _ in range(3)]
    bias = [[0] * 16 for _ in range(4)]
    for unit in range(16):
        w[2][unit] = [100, 0, 0]
    return M.pack_image(w, u, bias, [16] * 16, 0) + [0, 0, 0]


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


class Plateaus:
    """Two levels, each held for a long time, so events outlast the 64-sample sums."""

    def __init__(self, rng, low, high, hold, noise):
        self.rng = rng
        self.levels = (low, high)
        self.hold = hold
        self.noise = noise
        self.index = 0
        self.remaining = rng.randint(*hold)

    def next(self):
        self.remaining -= 1
        if self.remaining <= 0:
            self.index ^= 1
            self.remaining = self.rng.randint(*self.hold)
        return self.levels[self.index] + self.rng.randint(-self.noise, self.noise)


class Jumps:
    """Small noise around a level with a rare sample far above it (an open pore)."""

    def __init__(self, rng, level, noise, jump, every):
        self.rng = rng
        self.level = level
        self.noise = noise
        self.jump = jump
        self.every = every
        self.count = 0

    def next(self):
        self.count += 1
        if self.count > 14 and self.count % self.every == 0:
            return self.level + self.jump
        return self.level + self.rng.randint(-self.noise, self.noise)


class Spikes:
    """A flat current with short upward spikes at random, one sample in every few."""

    def __init__(self, rng, level, height, every):
        self.rng = rng
        self.level = level
        self.height = height
        self.every = every

    def next(self):
        return self.level + (self.height if self.rng.randrange(self.every) == 0 else 0)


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


def read_counters(case, partitions=range(4), addresses=(M.PREG_EVENTS, M.PREG_EVENTS_DROPPED, M.PREG_EJECTS,
                                                        M.PREG_UNBLOCKS, M.PREG_OPEN_EVENTS)):
    for p in partitions:
        for address in addresses:
            case.partition_read(p, address)


def records_of(case, first_entry):
    return [M.unpack_record(entry[2]) for entry in case.records[first_entry:]]


# -----------------------------------------------------------------------------
# Workload at full rate, with the calibration-write sweep
# -----------------------------------------------------------------------------

def case_workload():
    rng = random.Random(101)
    case = Case("workload", "full-rate workload, every sample closes an event; calibration write sweep")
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

    # Bursts of eight events on one partition, 40 cycles apart, overrun the
    # feature queue. Which events are dropped depends on the step length, so
    # their outputs are optional and EVENTS_DROPPED must count the missing
    # records. A channel whose event was dropped keeps its old count and
    # state, so decisions go off and on again to start every molecule afresh.
    case.burst = True
    for partition in range(4):
        case.mark(MARK_BURST_START, partition)
        for k in range(8):
            slot = 4 * k + partition
            case.sample(slot, signals[slot].next(), 40)
        case.idle(2400)
        case.mark(MARK_BURST_END)

    # Bursts on all partitions at once, each with its seventh event closing in
    # the cycle in which the first step ends and the full queue frees a place,
    # and one cycle either side. Decisions go off and on first, so channels
    # whose events were dropped start afresh.
    for shift in (0, -1, 1):
        case.write(M.REG_CONTROL, 0)
        case.write(M.REG_CONTROL, 1)
        timeline = []
        for partition in range(4):
            offsets = [40 * k for k in range(6)] + [252 + shift, 292]
            timeline += [(10 * partition + offset, 4 * k + partition) for k, offset in enumerate(offsets)]
        previous = None
        for time, slot in sorted(timeline):
            case.sample(slot, signals[slot].next(), 1 if previous is None else time - previous)
            previous = time
        case.idle(2400)
    case.burst = False
    case.drain()
    case.check_event_drops()
    case.write(M.REG_CONTROL, 0)
    case.write(M.REG_CONTROL, 1)
    frame(case, signals)
    case.idle(1200)

    # isolated ejects for the latency figure
    for round_number in range(2):
        for partition in range(4):
            slot, data = find_eject(case, signals, partition, slots[::-1] if round_number else slots)
            case.sample(slot, data, 1100)
    case.idle(1200)

    case.figure(FIGURE_OVERRUNS)
    case.drain()
    case.figure(FIGURE_FINAL)

    # Calibration writes issued 0 to 31 cycles after the channel's own sample,
    # one channel for each offset, across the front end's read-modify-write.
    # The reseed must stand: 11 quiet samples, then the twelfth closes an event.
    case.idle(2048)
    new_calibration = random_calibration(rng, slots)
    for sweep_frame in range(4):
        for slot in slots:
            case.sample(slot, signals[slot].next(), 64)
            if slot % 4 == sweep_frame:
                offset = 4 * (slot // 4) + sweep_frame
                case.write_at(offset, M.REG_CAL + slot, new_calibration[slot])
    for number in range(13):
        frame(case, signals)
    case.idle(1200)
    for slot in (0, 13, 27):
        case.read(M.REG_CAL + slot)
    case.drain()
    return case


# -----------------------------------------------------------------------------
# Long run: blocked pores, saturation, every channel number, molecule ends
# -----------------------------------------------------------------------------

def case_long():
    rng = random.Random(202)
    case = Case("long", "blocked pores up to dwell 255, saturation, all 512 channels, molecule boundaries, "
                        "unblocks by channel parity")

    settings = {
        # natural events, ejected once a molecule's score reaches -60; a blocked
        # pore at local 0 with the largest limit, a busy channel at local 1
        0: {M.PREG_DETECT: detect(threshold=1, var_floor=1),
            M.PREG_ESTIMATOR: estimator(med_step=0, mad_step=0, mad_floor=16),
            M.PREG_DECISION: decision(dwell_limit=254, min_events=1, eject_threshold=-60)},
        # an event at every sample; score and count saturate high on local 0
        1: {M.PREG_DETECT: detect(threshold=0),
            M.PREG_ESTIMATOR: estimator(med_step=0, mad_step=0, mad_floor=16),
            M.PREG_DECISION: decision(dwell_limit=1, min_events=127, eject_threshold=-2048)},
        # a blocked pore at local 0 with limit 30, long plateaus on local 1
        2: {M.PREG_DETECT: detect(threshold=16, var_floor=0xFFFF),
            M.PREG_DECISION: decision(dwell_limit=30, min_events=1, eject_threshold=-60)},
        # score saturates low on local 0 and ejects at count 127; open pores on local 1
        3: {M.PREG_DETECT: detect(threshold=0, open_level=60),
            M.PREG_ESTIMATOR: estimator(med_step=0, mad_step=0, mad_floor=16),
            M.PREG_DECISION: decision(dwell_limit=1, min_events=127, eject_threshold=-2048)},
    }
    fast = {0: {0: 0, 4: 1}, 1: {0: 0, 4: 1}, 2: {0: 0, 4: 1}, 3: {0: 0, 4: 1}}
    calibrations = {slot: calibration(0, 256) for slot in range(512)}
    configure(case, settings, {0: molecule_image()}, calibrations)
    case.write(M.REG_CONTROL, 1)

    # Other channels step down after six samples, so their events have a
    # negative mean and the molecule is ejected at its second event.
    signals = {}
    for slot in range(512):
        partition = slot & 3
        low = rng.randint(1700, 2400)
        high = low - rng.randint(150, 400)
        if partition in (0, 2):
            levels = [low] * 6 + [high] * 8
            signals[slot] = Sequence([level + rng.randint(-2, 2) for level in levels], Constant(high))
        else:
            signals[slot] = Sequence([low + rng.randint(-4, 4) for _ in range(6)],
                                     Signal(rng, level=high, noise=4, step=300, hold=(2, 5)))
    # one current excursion closes a few events, then the pore stays blocked
    signals[0] = Sequence([2222] * 11 + [2522], Constant(2222))
    rising = Spikes(rng, 2148, 300, 3)
    signals[4] = Sequence([2048] + [rising.next() for _ in range(150)], Spikes(rng, 1948, -300, 3))
    signals[1] = Sequence([2048], Constant(2500))
    signals[2] = Constant(1999)
    signals[6] = Plateaus(rng, 1900, 2300, (80, 110), 2)
    signals[3] = Sequence([2048], Constant(1500))
    signals[7] = Sequence([2048], Jumps(rng, 2048, 3, 500, 23))

    # Each partition takes one sample every 256 cycles. Fast channels get one
    # slot in eight (2,048 cycles apart), the other 126 share the rest in turn
    # and come back every 168 rounds.
    #
    # Rounds 1 and 5 of every eight start 14 cycles late, so the score write
    # of the step before them meets the next sample's accesses to B and must
    # wait. One cycle more every 168 rounds makes the gap between any two
    # samples of a rotating channel odd, which a fresh bit that toggles
    # would show.
    #
    # Local 0 of partition 0 stays blocked for nine samples after its first
    # unblock. The dwell holds at 255, above the limit, so each of them asks
    # again, and a dwell that wrapped past 255 would stop the requests.
    rotation = {p: [local for local in range(128) if local not in fast[p].values()] for p in range(4)}
    pointer = {p: 0 for p in range(4)}
    step = 0
    held = 0
    while held < 10:
        for p in range(4):
            position = step % 8
            if position in fast[p]:
                local = fast[p][position]
            else:
                local = rotation[p][pointer[p] % len(rotation[p])]
                pointer[p] += 1
            slot = 4 * local + p
            gap = 64
            if p == 0 and position in (1, 5):
                gap += 14 + (step % 168 == 1)
            case.sample(slot, signals[slot].next(), gap)
            if slot == 0 and case.engine.partitions[0].channels[0].dwell == 255:
                held += 1
        step += 1

        # A calibration write restarts the window, so with limit 1 the next
        # sample makes an unblock while the molecule has a score and a count.
        # The write is issued four rounds ahead of that sample and the samples
        # go on meanwhile, so the rounds keep their spacing.
        if step in (1596, 1696):
            slot = 1 if step == 1596 else 7
            case.write(M.REG_CAL + slot, calibration(0, 256), sync=False)

    # Close both blocked pores' events. Local 0 has seen nine samples past
    # its first unblock with its dwell held at 255.
    case.idle(2048)
    case.partition_write(0, M.PREG_DETECT, detect(threshold=0, var_floor=1))
    case.partition_write(2, M.PREG_DETECT, detect(threshold=0, var_floor=0xFFFF))
    case.sample(0, signals[0].next(), 64)
    case.sample(2, signals[2].next(), 64)
    case.idle(1200)
    read_counters(case)
    case.drain()

    # the blocked pore's molecule had state, and its event after the unblock starts fresh
    blocked = [M.unpack_record(entry[2]) for entry in case.records if entry[2] >> 55 == 0]
    if len(blocked) < 2 or blocked[-2]["eject"] or blocked[-1]["count"] != 1 or blocked[-1]["dwell"] != 127:
        raise CaseError(f"long: blocked pore records {blocked[-2:]}")

    # molecules with state that end by an unblock, and channels that count past 64
    for slot in (1, 6, 7):
        records = [M.unpack_record(entry[2]) for entry in case.records if entry[2] >> 55 == slot]
        unblocks = [entry[1] for entry in case.rejects if entry[2] == slot and entry[3] == M.ACTION_UNBLOCK]
        samples = [entry[1] for entry in case.records if entry[2] >> 55 == slot]
        stateful = 0
        for sample in unblocks:
            before = [r for s_, r in zip(samples, records) if s_ < sample]
            after = [r for s_, r in zip(samples, records) if s_ > sample]
            if before and after and not before[-1]["eject"] and before[-1]["count"] > 1 and after[0]["count"] == 1:
                stateful += 1
        if not stateful:
            raise CaseError(f"long: channel {slot} has no unblock that ends a molecule with state")
    for slot in (1, 3, 4):
        top = max(M.unpack_record(entry[2])["count"] for entry in case.records if entry[2] >> 55 == slot)
        if top < 64:
            raise CaseError(f"long: channel {slot} counts only to {top}")

    # every channel number on both outputs
    for kind, entries in (("record", case.records), ("request", case.rejects)):
        seen = {entry[2] >> 55 if kind == "record" else entry[2] for entry in entries}
        missing = sorted(set(range(512)) - seen)
        if missing:
            raise CaseError(f"long: no {kind} for channels {missing[:10]} ({len(missing)} in all)")

    unblock_parity(case)
    return case


def parity(value):
    return bin(value).count("1") & 1


def unblock_parity(case, partition=0):
    """Unblocks on the local channels of odd parity, then of even parity, each followed by a step on every channel.

    Local numbers one bit apart have opposite parity. A fresh bit that
    misses the unblock of its own channel, or also takes the unblock of a
    channel one bit away, then shows in the count of that channel's next
    record. One partition is enough, since all four hold the same logic, and
    it keeps the run short."""
    close = detect(threshold=0)
    hold = detect(threshold=255, var_floor=0xFFFF)

    def sweep(locals_in_order, setting):
        case.partition_write(partition, M.PREG_DETECT, setting)
        first_record = len(case.records)
        first_request = len(case.rejects)
        for local in locals_in_order:
            case.sample(4 * local + partition, 2048, 256)
        case.idle(1200)
        return records_of(case, first_record), case.rejects[first_request:]

    def classify_all(counts, after):
        records, requests = sweep(range(128), close)
        seen = {record["channel"]: record["count"] for record in records}
        if requests or seen != {4 * local + partition: count for local, count in counts.items()}:
            raise CaseError(f"long: event counts after {after} differ from the fresh bits")

    # With limit 1, the first sample after a closed event that closes none asks
    # for an unblock. No event may eject, since the record after an eject looks
    # like a fresh start.
    case.partition_write(partition, M.PREG_DECISION,
                         decision(dwell_limit=1, min_events=127, eject_threshold=-2048))

    # every channel fresh, then started
    case.write(M.REG_CONTROL, 1)
    counts = {local: 1 for local in range(128)}
    classify_all(counts, "the control write")

    # one parity unblocked, then every channel classified
    for unblocked in (1, 0):
        held = [local for local in range(128) if parity(local) == unblocked]
        records, requests = sweep(held, hold)
        made = [(entry[2], entry[3]) for entry in requests]
        if records or made != [(4 * local + partition, M.ACTION_UNBLOCK) for local in held]:
            raise CaseError(f"long: {len(records)} records and {len(made)} requests from the parity {unblocked} "
                            f"unblocks, expected {len(held)} unblocks")
        counts = {local: 1 if local in held else count + 1 for local, count in counts.items()}
        classify_all(counts, f"the parity {unblocked} unblocks")
    case.drain()


# -----------------------------------------------------------------------------
# Front end corners and reset values
# -----------------------------------------------------------------------------

def case_frontend():
    rng = random.Random(404)
    case = Case("frontend", "calibration, normalization corners, out-of-range slots and reset values")

    # values after reset
    case.read(M.REG_ID)
    case.read(M.REG_CONTROL)
    case.read(M.REG_STATUS)
    case.read(M.REG_IMAGE)
    case.read(0x0007)
    for p in range(4):
        case.partition_read(p, M.PREG_STATUS, mask=0x7)
        for address in (M.PREG_IMAGE, M.PREG_DETECT, M.PREG_ESTIMATOR, M.PREG_DECISION,
                        M.PREG_REFERENCE, M.PREG_CONTROL, M.PREG_CAL + 5):
            case.partition_read(p, address)

    settings = {
        0: {M.PREG_DETECT: detect(threshold=0), M.PREG_ESTIMATOR: estimator(2, 3, 165),
            M.PREG_REFERENCE: 2000, M.PREG_DECISION: decision(min_events=3, eject_threshold=-100)},
        1: {M.PREG_DETECT: detect(threshold=0), M.PREG_ESTIMATOR: estimator(1, 1, 0),
            M.PREG_REFERENCE: 2100},
        2: {M.PREG_DECISION: decision(dwell_limit=20)},
        3: {M.PREG_DETECT: detect(threshold=40, var_floor=10, open_level=-20),
            M.PREG_ESTIMATOR: estimator(15, 15, 4095),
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
        elif local == 6 and slot & 3 == 1:
            calibrations[slot] = calibration(4095, 256)               # y near the low clamp
            signals[slot] = Signal(rng, level=20, noise=20, step=0)
        elif local == 6 and slot & 3 == 3:
            # steps just large enough that the variance floor decides the boundary
            calibrations[slot] = calibration(0, 256)
            signals[slot] = Plateaus(rng, 2000, 2154, (6, 9), 0)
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
    for p in range(4):
        case.partition_read(p, M.PREG_CONTROL)

    # slots 520 to 1023 would alias every partition's channels if decoded; three
    # of them ride between each pair of channel samples
    out_of_range = list(range(520, 1024))
    rng.shuffle(out_of_range)
    references = lambda slot: 1950 + 7 * number + (slot & 7) * 11  # noqa: E731
    for number in range(24):
        if number == 10:
            # gain change while running, between two samples of each channel
            for slot in (16, 17, 18, 19):
                case.write(M.REG_CAL + slot, calibration(30, 400), sync=False)
            frame(case, signals, slots=slots[:16])
            case.sync()
            frame(case, signals, slots=slots[16:], references=references)
            case.read(M.REG_CAL + 17)
            continue
        if out_of_range and number >= 2:
            for slot in slots:
                riders = [out_of_range.pop() for _ in range(min(3, len(out_of_range)))]
                for rider in riders:
                    case.sample(rider, rng.randint(0, 4095), 16)
                case.sample(slot, signals[slot].next(), 64 - 16 * len(riders))
            for slot in range(512, 520):
                case.sample(slot, references(slot), 64)
            continue
        frame(case, signals, references=references)
    case.idle(1200)
    case.read(M.REG_SLOTS_OUT_OF_RANGE)
    for p in range(4):
        case.partition_read(p, M.PREG_SAMPLES)
    read_counters(case)
    case.drain()
    return case


# -----------------------------------------------------------------------------
# Output back-pressure
# -----------------------------------------------------------------------------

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

    # decisions switched off while both outputs are held back: nothing that
    # waited may leave, then or after decisions are on again
    case.ready(0, 0)
    case.ready(1, 0)
    for number in range(2):
        frame(case, signals)
    case.idle(1200)
    case.write(M.REG_CONTROL, 0)
    case.ready(0, 1)
    case.ready(1, 1)
    case.idle(1200)
    case.write(M.REG_CONTROL, 1)
    for number in range(2):
        frame(case, signals)
    case.idle(1200)
    case.drain()

    # decisions off and on again while four steps run, one in each partition
    first = None
    for slot in range(4):
        sequence = case.sample(slot, signals[slot].next(), 2048 if slot == 0 else 1)
        first = sequence if first is None else first
    case.disable_during_steps(first)
    frame(case, signals)
    case.idle(1200)
    case.drain()
    return case


# -----------------------------------------------------------------------------
# Decision enable, image swaps and weight loading
# -----------------------------------------------------------------------------

def case_images():
    rng = random.Random(606)
    case = Case("images", "decisions off before image 0 is loaded, swaps during steps, loads during steps")

    image_a = balanced_image(rng)
    image_b = balanced_image(rng)
    image_c = balanced_image(rng)
    image_d = balanced_image(rng)
    settings = {p: {M.PREG_DETECT: detect(threshold=0),
                    M.PREG_DECISION: decision(dwell_limit=5 if p == 1 else 0, min_events=127,
                                              eject_threshold=-2048)} for p in range(4)}
    slots = list(range(32))
    calibrations = random_calibration(rng, slots)
    configure(case, settings, {}, calibrations)
    signals = {s: Signal(rng, level=rng.randint(1500, 2600), noise=rng.randint(5, 60)) for s in slots}

    # Samples with decisions off and image 0 never written: events close and
    # unblocks fall due, but nothing may leave.
    for number in range(14):
        frame(case, signals)
    case.idle(1200)
    for p in range(4):
        case.partition_read(p, M.PREG_EVENTS)
        case.partition_read(p, M.PREG_CONTROL)

    # load both images, then every channel's first classified event starts fresh
    configure(case, {}, {0: image_a, 1: image_b}, {})
    case.write(M.REG_CONTROL, 1)
    for number in range(4):
        frame(case, signals)
    case.idle(1200)

    # off and on again: events in between are discarded, then each channel starts over
    case.write(M.REG_CONTROL, 0)
    for number in range(2):
        frame(case, signals)
    case.idle(1200)
    case.write(M.REG_CONTROL, 1)
    for number in range(3):
        frame(case, signals)
    case.idle(2048)

    # The last partition to receive a sample is 2, so its step runs when the
    # swap arrives. Each of these events may run on either image, so their
    # channels then leave the traffic.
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

    # every other channel's next step starts fresh on image 1 while image 0 is rewritten
    running = [s for s in slots if s not in terminal]
    for number in range(4):
        frame(case, signals, slots=running, gap=74)
    case.sync()
    case.idle(1200)
    case.read(M.REG_STATUS, mask=0x6)
    case.weight_check(1, 0)

    # Image D into image 0 with partition 3 in a step when each word arrives.
    # Only partition 3 has traffic, so any wait for a step is its own.
    case.weight_stepping(0, image_d, 3)
    stepping = [s for s in running if s & 3 == 3]
    for number in range(44):
        for slot in stepping:
            case.sample(slot, signals[slot].next(), 293)
    case.sync()
    case.idle(1200)
    for p in range(4):
        case.weight_check(p, 0)

    # swap to image D, then every partition classifies on it
    case.write(M.REG_IMAGE, 0)
    case.read(M.REG_STATUS, mask=0x6)
    for p in range(4):
        case.partition_read(p, M.PREG_STATUS, mask=0x7)
    for number in range(4):
        frame(case, signals, slots=running, gap=74)

    # a write to the image in use is refused while decisions are enabled
    case.write(M.REG_WEIGHT + 2 * 5, 0x12345678, sync=False)
    case.write(M.REG_WEIGHT + 2 * 5 + 1, 0x9ABCDEF0, sync=False)
    case.sync()
    case.read_range(M.REG_WEIGHTS_REFUSED, 1, 2)
    for p in range(4):
        case.partition_read(p, M.PREG_WEIGHT + 5)
    # the partition weight space is not writable through the top
    case.write(M.REG_PART + 0x1000 * 2 + M.PREG_WEIGHT + 128 + 7, 0x0BADCAFE)
    case.partition_read(2, M.PREG_WEIGHT + 128 + 7)
    # the image not in use stays writable
    case.write(M.REG_WEIGHT + 256 + 2 * 126, 0x00C0FFEE, sync=False)
    case.write(M.REG_WEIGHT + 256 + 2 * 126 + 1, 0x00FACADE)
    case.partition_read(1, M.PREG_WEIGHT + 128 + 126)
    case.partition_read(1, M.PREG_WEIGHT + 256 + 128 + 126)
    for number in range(2):
        frame(case, signals, slots=running, gap=74)
    case.idle(1200)
    case.drain()
    return case


# -----------------------------------------------------------------------------
# Core reset
# -----------------------------------------------------------------------------

def case_resets_core():
    rng = random.Random(707)
    case = Case("resets_core", "core reset in traffic, around output transfers and during weight writes")

    image_a = balanced_image(rng)
    image_old = random_image(rng)
    image_new = random_image(rng)
    settings = {p: {M.PREG_DETECT: detect(threshold=0),
                    M.PREG_DECISION: decision(min_events=2, eject_threshold=-40)} for p in range(4)}
    slots = list(range(32))
    calibrations = random_calibration(rng, slots)
    configure(case, settings, {0: image_a, 1: image_old}, calibrations)
    case.write(M.REG_CONTROL, 1)
    case.write(M.REG_IMAGE, 1)
    signals = {s: Signal(rng, level=rng.randint(1500, 2600), noise=rng.randint(5, 60)) for s in slots}

    for number in range(14):
        frame(case, signals)

    # Core reset in mid-frame, a sample and a calibration write right after it.
    # Image 1 is in use, and the reset returns every partition to image 0.
    frame(case, signals, slots=slots[:13])
    case.core_reset(0, sample_after=(9, 2500), host_after=True)
    case.write(M.REG_CAL + 9, calibration(77, 301), sync=False)
    case.sync()
    case.read(M.REG_CAL + 9)
    case.read_range(M.REG_SAMPLES_DROPPED, 1, 2)
    case.read(M.REG_STATUS)
    case.write(M.REG_STATUS, 1)
    case.read(M.REG_STATUS)
    case.read(M.REG_CONTROL)
    for p in range(4):
        case.partition_read(p, M.PREG_DETECT)
        case.partition_read(p, M.PREG_CONTROL)
        case.partition_read(p, M.PREG_STATUS, mask=0x7)
        case.partition_read(p, M.PREG_EVENTS)

    # core reset in each cycle of a weight-word write, then whole images read back
    case.weight_sweep(1, 0, 128, image_new)
    case.sync()
    case.read(M.REG_STATUS, mask=0x1, expected=1)
    case.write(M.REG_STATUS, 1)
    case.weight_check(3, 1)
    case.weight_check(0, 0)

    # Core reset around the requests and records of four events, one for each
    # partition, whose samples arrive one cycle apart. The outputs leave a few
    # cycles apart, so the five offsets put the reset at most phases of each
    # transfer. Every gain is 0 after the clear, so each channel is flat and
    # threshold 0 closes an event at every sample once the window is full.
    quick = {p: {M.PREG_DETECT: detect(threshold=0),
                 M.PREG_DECISION: decision(min_events=1, eject_threshold=2047)} for p in range(4)}
    flat = {slot: Constant(2048) for slot in range(4)}
    reference = None
    for point, offset in enumerate((-9, -4, -1, 2, 6)):
        configure(case, quick, {}, {})
        case.write(M.REG_CONTROL, 1)
        rounds = 13 if point == 0 else 12
        for number in range(rounds):
            first = None
            for slot in range(4):
                sequence = case.sample(slot, flat[slot].next(), 2048 if slot == 0 else 1)
                first = sequence if first is None else first
            if point == 0 and number == 11:
                reference = first
                case.idle(1200)
        case.core_reset_at(offset, reference, first)
        case.write(M.REG_STATUS, 1)
    case.read(M.REG_CONTROL)
    case.drain()
    return case


# -----------------------------------------------------------------------------
# Register port reset
# -----------------------------------------------------------------------------

def case_resets_reg():
    rng = random.Random(808)
    case = Case("resets_reg", "register port reset in traffic and in each cycle of a transfer")

    # no ejects, so every channel's count passes 32
    settings = {p: {M.PREG_DETECT: detect(threshold=0),
                    M.PREG_DECISION: decision(min_events=127, eject_threshold=-2048)} for p in range(4)}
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
    for number in range(28):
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


# -----------------------------------------------------------------------------
# Minimum reset lengths from a random state
# -----------------------------------------------------------------------------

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
    case.read_range(M.REG_SAMPLES_DROPPED, 1, 2)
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


# -----------------------------------------------------------------------------
# Arbitration order, the long reject stall and the decision-enable edge
# -----------------------------------------------------------------------------
# These cases send one local channel of every partition with the same data
# and calibration, timed by the alignment rule (t + p equal), so the
# partitions stay identical and give their outputs in the same cycle.

ALIGNED_LOCALS = 8


def aligned_setup(case, rng):
    """Every classified event ejects, and every sample closes an event once the window is full."""
    settings = {p: {M.PREG_DETECT: detect(threshold=0),
                    M.PREG_DECISION: decision(min_events=1, eject_threshold=2047)} for p in range(4)}
    calibrations = {}
    for local in range(ALIGNED_LOCALS):
        value = calibration(rng.randint(0, 120), rng.randint(200, 330))
        for p in range(4):
            calibrations[4 * local + p] = value
    configure(case, settings, {0: molecule_image()}, calibrations)
    return [Signal(rng, level=rng.randint(1500, 2600), noise=rng.randint(5, 60)) for _ in range(ALIGNED_LOCALS)]


def aligned(case, local, data, partitions=(0, 1, 2, 3), gap=253):
    """One local channel in several partitions, reaching them in the same cycle."""
    order = sorted(partitions, reverse=True)
    sequences = {}
    for k, p in enumerate(order):
        sequences[p] = case.sample(4 * local + p, data, gap if k == 0 else order[k - 1] - p)
    return sequences


def aligned_frame(case, signals):
    for local in range(ALIGNED_LOCALS):
        aligned(case, local, signals[local].next())


def aligned_warm_up(case, signals):
    """Windows filled with decisions off, so no arbiter has granted yet."""
    for number in range(12):
        aligned_frame(case, signals)
    case.idle(256)


def case_arbitration():
    rng = random.Random(1010)
    case = Case("arbitration", "rotating order after reset and after decisions are off and on again")
    signals = aligned_setup(case, rng)
    aligned_warm_up(case, signals)
    case.write(M.REG_CONTROL, 1)

    # After reset both arbiters rank 1, 2, 3, 0.
    samples = aligned(case, 0, signals[0].next())
    case.idle(1200)
    case.drain()
    for output in (0, 1):
        for first, second in ((1, 2), (2, 3), (3, 0)):
            case.check_order(output, samples[first], samples[second])

    # One event in partition g makes g the last grant of both arbiters.
    # Decisions are then off for a varied time, which changes no grant, and
    # the first choice after they are on again is between g and g ^ 1, of
    # which g ranks last. Each pair uses a channel of its own pair of
    # partitions, so the two channels keep the same history.
    pair_locals = {0: [4, 6], 1: [5, 7]}
    rounds = [(0, 40), (1, 41), (2, 42), (3, 43), (1, 97), (0, 98), (3, 99), (2, 100)]
    for number, (last, idle) in enumerate(rounds):
        single = 1 + number % 3
        case.sample(4 * single + last, signals[single].next(), 256)
        case.idle(1200)
        case.write(M.REG_CONTROL, 0)
        case.idle(idle)
        case.write(M.REG_CONTROL, 1)
        local = pair_locals[last >> 1][(number >> 1) & 1]
        samples = aligned(case, local, signals[local].next(), (last, last ^ 1), 64)
        case.idle(1200)
        case.drain()
        for output in (0, 1):
            case.check_order(output, samples[last ^ 1], samples[last])
    return case


def case_stall():
    rng = random.Random(1111)
    case = Case("stall", "rej_ready low for four frames while every partition ejects at every sample; "
                         "unblocks lost to the reject queue or to decisions off are made again")
    signals = aligned_setup(case, rng)
    aligned_warm_up(case, signals)
    case.write(M.REG_CONTROL, 1)

    # The first requests reach the merge together, ranked 1, 2, 3, 0 after
    # reset. Every partition then makes 31 more, of which its 4 newest wait
    # in its queue and the others are dropped.
    def traffic():
        for number in range(4):
            aligned_frame(case, signals)

    dropped = case.long_stall(traffic, [1, 2, 3, 0])
    for p in range(4):
        case.partition_read(p, M.PREG_REJECTS_DROPPED, dropped[p])
        case.partition_read(p, M.PREG_RECORDS_DROPPED)
    case.drain()

    # normal traffic afterwards
    for number in range(2):
        aligned_frame(case, signals)
    case.idle(1200)
    case.drain()

    lost_unblocks(case)
    return case


# Blocked pores on locals that the aligned traffic leaves alone. No event
# closes, so every sample from a channel's third on asks for an unblock.
BLOCKED_PARTITION = 0
BLOCKED_LOCALS = list(range(8, 15))
DISCARDED_LOCAL = 16


def blocked_slot(local):
    return 4 * local + BLOCKED_PARTITION


def lost_unblocks(case):
    """Unblocks dropped by a full reject queue or discarded with decisions off are made again."""
    settings = {BLOCKED_PARTITION: {M.PREG_DETECT: detect(threshold=255, var_floor=0xFFFF),
                                    M.PREG_DECISION: decision(dwell_limit=2)}}
    calibrations = {blocked_slot(local): calibration(2000, 256) for local in BLOCKED_LOCALS + [DISCARDED_LOCAL]}
    configure(case, settings, {}, calibrations)

    # request discarded with decisions off
    discarded = blocked_slot(DISCARDED_LOCAL)
    case.write(M.REG_CONTROL, 0)
    for number in range(3):
        case.sample(discarded, 2000, 2100)
    # The write must not reach the partition before the third sample has
    # left the front end, or its request is made after all.
    case.idle(1200)
    case.write(M.REG_CONTROL, 1)

    # Seven channels reach the limit in the third round with rej_ready low.
    # The first request waits at the pins and the next four in the queue, so
    # the last two drop the second and the third.
    case.ready(0, 0)
    for number in range(3):
        for local in BLOCKED_LOCALS:
            case.sample(blocked_slot(local), 2000, 300)
    case.idle(FLIGHT_CYCLES)
    case.ready(0, 1)
    case.drain()
    case.check_drops()

    # both lost requests made again at every later sample
    dropped = blocked_slot(BLOCKED_LOCALS[2])
    for number in range(30):
        case.sample(dropped, 2000, 1100)
        case.sample(discarded, 2000, 1000)
    case.idle(1200)
    read_counters(case, [BLOCKED_PARTITION], (M.PREG_UNBLOCKS,))
    case.drain()

    # The dropped channel's molecule gets state from two closed events and
    # then ends with an unblock, so its next event starts fresh with count 1.
    # A setting may still apply to a sample in the front end, so each write
    # waits until the last sample is through.
    first_record = len(case.records)
    for threshold, samples in ((0, 2), (255, 2), (0, 1)):
        case.partition_write(BLOCKED_PARTITION, M.PREG_DETECT, detect(threshold=threshold, var_floor=0xFFFF))
        for number in range(samples):
            case.sample(dropped, 2000, 2100)
        case.idle(1200)
    case.drain()
    counts = [record["count"] for record in records_of(case, first_record)]
    if counts != [1, 2, 1]:
        raise CaseError(f"stall: event counts {counts} around the unblock, expected [1, 2, 1]")

    # Two channels with rej_ready low for three rounds. The first request
    # waits at the pins, outside the queue, so its channel asks again in the
    # second round. The other three requests of the last two rounds each
    # find an unblock of their channel queued and are not made.
    case.ready(0, 0)
    for number in range(3):
        for local in BLOCKED_LOCALS[:2]:
            case.sample(blocked_slot(local), 2000, 1050)
    case.idle(FLIGHT_CYCLES)
    case.ready(0, 1)
    case.drain()
    case.check_drops()


def case_decision_edge():
    rng = random.Random(1212)
    case = Case("decision_edge", "decisions cleared in the cycles around the end of a step")
    signals = aligned_setup(case, rng)
    aligned_warm_up(case, signals)
    case.write(M.REG_CONTROL, 1)
    aligned_frame(case, signals)
    case.idle(1200)
    case.drain()
    read_counters(case, addresses=(M.PREG_EVENTS, M.PREG_EJECTS))

    # Each partition in turn finishes a step around the cycle in which its
    # own bit clears, with partition p ^ 2 holding a stalled request at the
    # pins so that the clear is seen there.
    for target in range(4):
        case.decision_edge(target, target ^ 2, 12)
    return case


CASES = {
    "workload": case_workload,
    "long": case_long,
    "frontend": case_frontend,
    "backpressure": case_backpressure,
    "images": case_images,
    "resets_core": case_resets_core,
    "resets_reg": case_resets_reg,
    "resets_min": case_resets_min,
    "arbitration": case_arbitration,
    "stall": case_stall,
    "decision_edge": case_decision_edge,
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
