#!/usr/bin/env python3
# =============================================================================
# ase_model.py : bit-exact reference model of the engine
# =============================================================================

import argparse
import math
import sys

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

CHANNELS = 128
PARTITIONS = 4
WINDOW = 12
HIDDEN = 16
IMAGE_WORDS = 125
CHIP_ID = 0x41534531

ACTION_EJECT = 0
ACTION_UNBLOCK = 1

# Top register map
REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_STATUS = 0x0002
REG_IMAGE = 0x0003
REG_SAMPLES_DROPPED = 0x0004
REG_SLOTS_OUT_OF_RANGE = 0x0005
REG_WEIGHTS_REFUSED = 0x0006
REG_WEIGHT = 0x1000
REG_CAL = 0x2000
REG_PART = 0x4000

# Partition register map
PREG_STATUS = 0x000
PREG_IMAGE = 0x001
PREG_DETECT = 0x002
PREG_ESTIMATOR = 0x003
PREG_DECISION = 0x004
PREG_REFERENCE = 0x005
PREG_CONTROL = 0x006
PREG_SAMPLES = 0x010
PREG_SAMPLES_DROPPED = 0x011
PREG_EVENTS = 0x012
PREG_EVENTS_DROPPED = 0x013
PREG_EJECTS = 0x014
PREG_UNBLOCKS = 0x015
PREG_REJECTS_DROPPED = 0x016
PREG_RECORDS_DROPPED = 0x017
PREG_OPEN_EVENTS = 0x018
PREG_CAL = 0x100
PREG_WEIGHT = 0x800


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def counter_add(value, amount=1):
    return min(value + amount, 0xFFFF)


# -----------------------------------------------------------------------------
# Front end equations
# -----------------------------------------------------------------------------

def calibrate(x, offset, gain, ref_low, ref_high, ref_target):
    ref_off = ((ref_low + ref_high) >> 1) - ref_target
    d = x - offset - ref_off
    return clamp((d * gain) >> 8, -4096, 4095)


def normalize(y, med, mad, fill, med_step, mad_step, mad_floor):
    """Return (z, med, mad) after one sample."""
    floor = max(mad_floor, 1)
    if fill == 0:
        return 0, y, floor
    n = (y - med) * 64
    z = clamp(trunc_div(n, mad), -512, 511)
    new_med = clamp(med + med_step * sign(y - med), -4096, 4095)
    dev = abs(y - med)
    new_mad = clamp(mad + mad_step * sign(dev - mad), floor, 4095)
    return z, new_med, new_mad


def window_view(window, ptr):
    """Samples newest first, after the sample at ptr - 1 was written."""
    return [window[(ptr - 1 - k) % WINDOW] for k in range(WINDOW)]


def detect(recent, fill, threshold, var_floor):
    s1 = sum(recent[6:12])
    q1 = sum(v * v for v in recent[6:12])
    s2 = sum(recent[0:6])
    q2 = sum(v * v for v in recent[0:6])
    d = s2 - s1
    v = (6 * q1 - s1 * s1) + (6 * q2 - s2 * s2)
    vfloor = max(var_floor, 1)
    return fill == WINDOW and 6 * d * d >= threshold * (v + vfloor)


def features(ev_sum, ev_sq, dwell):
    """Return (mean, dev, dwell8) of a closed event."""
    n = min(dwell, 64)
    m4 = ev_sum // (4 * n)
    mean = clamp(m4, -128, 127)
    var = max(0, ev_sq // n - m4 * m4)
    dev = min(127, math.isqrt(var))
    return mean, dev, min(dwell, 127)


# -----------------------------------------------------------------------------
# Classifier
# -----------------------------------------------------------------------------

def image_byte(word, byte):
    return to_signed(word >> (8 * byte), 8)


class Weights:
    """One weight image decoded from its 125 words."""

    def __init__(self, words):
        words = list(words) + [0] * (IMAGE_WORDS - len(words))
        self.w = [[[0] * 3 for _ in range(HIDDEN)] for _ in range(3)]
        self.u = [[[0] * HIDDEN for _ in range(HIDDEN)] for _ in range(3)]
        self.bias = [[0] * HIDDEN for _ in range(4)]
        self.w_out = [0] * HIDDEN
        for unit in range(HIDDEN):
            group, byte = divmod(unit, 8)
            for gate in range(3):
                for i in range(3):
                    self.w[gate][unit][i] = image_byte(words[6 * gate + 3 * group + i], byte)
                for k in range(HIDDEN):
                    self.u[gate][unit][k] = image_byte(words[18 + 32 * gate + 16 * group + k], byte)
            for vector in range(4):
                self.bias[vector][unit] = image_byte(words[114 + 2 * vector + group], byte)
            self.w_out[unit] = image_byte(words[122 + group], byte)
        self.b_out = image_byte(words[124], 0)


def check_accumulator(value):
    assert -(1 << 23) <= value < (1 << 23), "24-bit accumulator overflow"
    return value


def hsig(v):
    return clamp((v >> 2) + 64, 0, 128)


def htanh(v):
    return clamp(v, -127, 127)


def gru_step(weights, h, x):
    """Return (h_new, delta) for hidden state h and input x = (mean, dev, dwell8)."""
    gate_r, gate_z, gate_n = 0, 1, 2
    h_new = [0] * HIDDEN
    for j in range(HIDDEN):
        recurrent = [sum(weights.u[g][j][k] * h[k] for k in range(HIDDEN)) for g in range(3)]
        inputs = [sum(weights.w[g][j][i] * x[i] for i in range(3)) for g in range(3)]
        acc_r = check_accumulator(128 * weights.bias[0][j] + inputs[gate_r] + recurrent[gate_r])
        acc_z = check_accumulator(128 * weights.bias[1][j] + inputs[gate_z] + recurrent[gate_z])
        acc_in = check_accumulator(128 * weights.bias[2][j] + inputs[gate_n])
        acc_hn = check_accumulator(128 * weights.bias[3][j] + recurrent[gate_n])
        r = hsig(acc_r >> 5)
        z = hsig(acc_z >> 5)
        n = htanh((acc_in >> 5) + ((r * (acc_hn >> 5)) >> 7))
        h_new[j] = n + ((z * (h[j] - n)) >> 7)
    acc_o = check_accumulator(128 * weights.b_out + sum(weights.w_out[j] * h_new[j] for j in range(HIDDEN)))
    delta = clamp(acc_o >> 9, -128, 127)
    return h_new, delta


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

def pack_record(channel, eject, count, score, delta, mean, dev, dwell8, image):
    return ((channel & 0x1FF) << 55 | (eject & 1) << 54 | (count & 0x7F) << 47
            | to_unsigned(score, 12) << 35 | to_unsigned(delta, 8) << 27
            | to_unsigned(mean, 8) << 19 | to_unsigned(dev, 8) << 11
            | to_unsigned(dwell8, 8) << 3 | (image & 1) << 2)


def unpack_record(record):
    return {
        "channel": record >> 55 & 0x1FF,
        "eject": record >> 54 & 1,
        "count": record >> 47 & 0x7F,
        "score": to_signed(record >> 35, 12),
        "delta": to_signed(record >> 27, 8),
        "mean": to_signed(record >> 19, 8),
        "dev": record >> 11 & 0xFF,
        "dwell": record >> 3 & 0xFF,
        "image": record >> 2 & 1,
        "zero": record & 3,
    }


def channel_number(partition, local):
    return (local << 2) | partition


class Output:
    """A record or reject request as it should leave the block."""

    def __init__(self, kind, channel, value, sample, discarded=False):
        self.kind = kind            # "record" or "reject"
        self.channel = channel
        self.value = value          # 64-bit record, or action code
        self.sample = sample        # sequence number of the closing sample
        self.discarded = discarded  # the merge drops it
        self.repeat = False         # an unblock after the first of its event

    def __repr__(self):
        if self.kind == "record":
            fields = unpack_record(self.value)
            text = " ".join(f"{k}={v}" for k, v in fields.items() if k != "zero")
        else:
            text = "action=" + ("eject" if self.value == ACTION_EJECT else "unblock")
        flag = " discarded" if self.discarded else ""
        return f"{self.kind} sample={self.sample} {text}{flag}"


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

class Settings:

    def __init__(self):
        self.threshold = 16
        self.open_level = 127
        self.var_floor = 64
        self.med_step = 1
        self.mad_step = 1
        self.mad_floor = 16
        self.dwell_limit = 0
        self.min_events = 4
        self.eject_threshold = -256
        self.ref_target = 2048


class Channel:

    def __init__(self):
        self.offset = 0
        self.gain = 0
        self.med = 0
        self.mad = 0
        self.fill = 0
        self.window = [0] * WINDOW
        self.ptr = 0
        self.ev_sum = 0
        self.ev_sq = 0
        self.dwell = 0
        self.count = 0
        self.score = 0
        self.h = [0] * HIDDEN


class Partition:

    COUNTERS = ("samples", "samples_dropped", "events", "events_dropped",
                "ejects", "unblocks", "rejects_dropped", "records_dropped", "open_events")

    def __init__(self, index):
        self.index = index
        self.memory_w = [0] * 256
        self.held_low = 0
        self.clear()

    def clear(self):
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.settings = Settings()
        self.ref_low = 2048
        self.ref_high = 2048
        self.image = 0
        self.enabled = 0
        self.fresh = [True] * CHANNELS
        self.counters = {name: 0 for name in self.COUNTERS}
        self.weight_cache = {}

    def set_enable(self, value):
        # every channel starts a new molecule on either edge, and stays fresh while disabled
        self.enabled = value & 1
        self.fresh = [True] * CHANNELS

    def swap(self, image):
        # A write of the image already in use is no swap
        if image & 1 == self.image:
            return
        self.image = image & 1
        self.fresh = [True] * CHANNELS

    def bump(self, name, amount=1):
        self.counters[name] = counter_add(self.counters[name], amount)

    def weights(self, image):
        if image not in self.weight_cache:
            self.weight_cache[image] = Weights(self.memory_w[128 * image:128 * image + IMAGE_WORDS])
        return self.weight_cache[image]

    def write_weight(self, address, value):
        self.memory_w[address] = value & ((1 << 64) - 1)
        self.weight_cache.clear()

    # sample processing

    def sample(self, index, x, sequence):
        outputs = []
        settings = self.settings
        self.bump("samples")
        if index == 128:
            self.ref_low = x
            return outputs
        if index == 129:
            self.ref_high = x
            return outputs
        if index > 129:
            return outputs
        channel = self.channels[index]
        number = channel_number(self.index, index)

        # calibration and normalization
        y = calibrate(x, channel.offset, channel.gain, self.ref_low, self.ref_high, settings.ref_target)
        z, channel.med, channel.mad = normalize(y, channel.med, channel.mad, channel.fill,
                                                settings.med_step, settings.mad_step, settings.mad_floor)
        channel.fill = min(channel.fill + 1, WINDOW)

        # window and detection
        channel.window[channel.ptr] = z
        channel.ptr = (channel.ptr + 1) % WINDOW
        recent = window_view(channel.window, channel.ptr)
        boundary = detect(recent, channel.fill, settings.threshold, settings.var_floor)

        # accumulation
        q = (z >> 2) ** 2
        closed = None
        previous_dwell = channel.dwell
        if boundary:
            closed = (channel.ev_sum, channel.ev_sq, channel.dwell)
            channel.ev_sum = z
            channel.ev_sq = q
            channel.dwell = 1
        else:
            if channel.dwell < 64:
                channel.ev_sum += z
                channel.ev_sq += q
            channel.dwell = min(channel.dwell + 1, 255)

        # unblock once the dwell passes the limit, straight to the reject queue,
        # and again at each later sample of the open event. The partition
        # leaves out a request while an unblock of the channel still waits in
        # its reject queue; the model has no queue timing, so every such request
        # is marked as a repeat and the testbench decides whether it must appear.
        limit = settings.dwell_limit
        if 1 <= limit <= 254 and not boundary and previous_dwell >= limit and self.enabled:
            self.bump("unblocks")
            self.fresh[index] = True
            output = Output("reject", number, ACTION_UNBLOCK, sequence)
            output.repeat = previous_dwell > limit
            outputs.append(output)

        if closed is not None and self.enabled:
            mean, dev, dwell8 = features(*closed)
            if mean > settings.open_level:
                self.bump("open_events")
                self.fresh[index] = True
            else:
                channel.count = min(channel.count + 1, 127)
                self.bump("events")
                outputs.extend(self.classify(index, (mean, dev, dwell8), sequence))
        return outputs

    def classify(self, index, features_in, sequence):
        channel = self.channels[index]
        settings = self.settings
        number = channel_number(self.index, index)
        mean, dev, dwell8 = features_in
        if self.fresh[index]:
            self.fresh[index] = False
            channel.h = [0] * HIDDEN
            channel.score = 0
            channel.count = 1
        count = channel.count

        h_new, delta = gru_step(self.weights(self.image), channel.h, (mean, dev, dwell8))
        score = clamp(channel.score + delta, -2048, 2047)
        eject = count >= settings.min_events and score <= settings.eject_threshold
        outputs = []
        if eject:
            channel.score = 0
            channel.count = 0
            channel.h = [0] * HIDDEN
            self.bump("ejects")
        else:
            channel.score = score
            channel.h = h_new
        record = pack_record(number, int(eject), count, score, delta, mean, dev, dwell8, self.image)
        outputs.append(Output("record", number, record, sequence))
        if eject:
            outputs.append(Output("reject", number, ACTION_EJECT, sequence))
        return outputs

    # register access

    def write(self, address, data):
        settings = self.settings
        if address == PREG_IMAGE:
            self.swap(data)
        elif address == PREG_DETECT:
            settings.threshold = data & 0xFF
            settings.open_level = to_signed(data >> 8, 8)
            settings.var_floor = data >> 16 & 0xFFFF
        elif address == PREG_ESTIMATOR:
            settings.med_step = data & 0xF
            settings.mad_step = data >> 4 & 0xF
            settings.mad_floor = data >> 16 & 0xFFF
        elif address == PREG_DECISION:
            settings.dwell_limit = data & 0xFF
            settings.min_events = data >> 8 & 0x7F
            settings.eject_threshold = to_signed(data >> 16, 12)
        elif address == PREG_REFERENCE:
            settings.ref_target = data & 0xFFF
        elif address == PREG_CONTROL:
            self.set_enable(data)
        elif PREG_CAL <= address < PREG_CAL + CHANNELS:
            channel = self.channels[address - PREG_CAL]
            channel.offset = data & 0xFFF
            channel.gain = data >> 16 & 0x3FF
            channel.fill = 0
        elif PREG_WEIGHT <= address < PREG_WEIGHT + 0x200:
            half, word = divmod(address - PREG_WEIGHT, 256)
            if half == 0:
                self.held_low = data & 0xFFFFFFFF
            else:
                self.write_weight(word, (data & 0xFFFFFFFF) << 32 | self.held_low)

    def read(self, address, mac_lanes=8):
        settings = self.settings
        if address == PREG_STATUS:
            return 1 | self.image << 1 | mac_lanes << 4
        if address == PREG_IMAGE:
            return self.image
        if address == PREG_DETECT:
            return settings.threshold | to_unsigned(settings.open_level, 8) << 8 | settings.var_floor << 16
        if address == PREG_ESTIMATOR:
            return settings.med_step | settings.mad_step << 4 | settings.mad_floor << 16
        if address == PREG_DECISION:
            return (settings.dwell_limit | settings.min_events << 8
                    | to_unsigned(settings.eject_threshold, 12) << 16)
        if address == PREG_REFERENCE:
            return settings.ref_target
        if address == PREG_CONTROL:
            return self.enabled
        if PREG_SAMPLES <= address <= PREG_OPEN_EVENTS:
            return self.counters[self.COUNTERS[address - PREG_SAMPLES]]
        if PREG_CAL <= address < PREG_CAL + CHANNELS:
            channel = self.channels[address - PREG_CAL]
            return channel.offset | channel.gain << 16
        if PREG_WEIGHT <= address < PREG_WEIGHT + 0x200:
            half, word = divmod(address - PREG_WEIGHT, 256)
            return self.memory_w[word] >> (32 * half) & 0xFFFFFFFF
        return 0


# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

class Engine:
    """The block as seen at its pins, one operation at a time."""

    def __init__(self):
        self.partitions = [Partition(p) for p in range(PARTITIONS)]
        self.core_reset_seen = 0
        self.held_low = 0
        self.sequence = 0
        self.core_reset()
        self.core_reset_seen = 0

    def core_reset(self):
        for partition in self.partitions:
            partition.clear()
        self.decision_enable = 0
        self.image = 0
        self.samples_dropped = 0
        self.slots_out_of_range = 0
        self.weights_refused = 0
        self.core_reset_seen = 1

    def register_reset(self):
        self.core_reset_seen = 0

    def sample(self, slot, x):
        """Drive one slot. Returns the outputs that it causes, in order."""
        sequence = self.sequence
        self.sequence += 1
        if slot >= 520:
            self.slots_out_of_range = counter_add(self.slots_out_of_range)
            return []
        partition = self.partitions[slot & 3]
        outputs = partition.sample(slot >> 2, x & 0xFFF, sequence)
        for output in outputs:
            output.discarded = not self.decision_enable
        return outputs

    def drop_sample(self):
        """A sample that arrives while the partitions clear."""
        self.samples_dropped = counter_add(self.samples_dropped)

    def write(self, address, data):
        """Host write. Returns False when the write is refused."""
        data &= 0xFFFFFFFF
        if address == REG_CONTROL:
            self.decision_enable = data & 1
            for partition in self.partitions:
                partition.set_enable(data)
        elif address == REG_STATUS:
            if data & 1:
                self.core_reset_seen = 0
        elif address == REG_IMAGE:
            self.image = data & 1
            for partition in self.partitions:
                partition.swap(self.image)
        elif REG_WEIGHT <= address < REG_WEIGHT + 0x200:
            image, rest = divmod(address - REG_WEIGHT, 256)
            word, half = divmod(rest, 2)
            if self.decision_enable and image == self.image:
                self.weights_refused = counter_add(self.weights_refused)
                return False
            if half == 0:
                self.held_low = data
            elif word < 128:
                for partition in self.partitions:
                    partition.write_weight(128 * image + word, data << 32 | self.held_low)
        elif REG_CAL <= address < REG_CAL + 512:
            channel = address - REG_CAL
            self.partitions[channel & 3].write(PREG_CAL + (channel >> 2), data)
        elif REG_PART <= address < REG_PART + 0x4000:
            partition, local = divmod(address - REG_PART, 0x1000)
            if PREG_WEIGHT <= local < PREG_WEIGHT + 0x200:
                return False
            self.partitions[partition].write(local, data)
        return True

    def read(self, address, mac_lanes=8):
        if address == REG_ID:
            return CHIP_ID
        if address == REG_CONTROL:
            return self.decision_enable
        if address == REG_STATUS:
            return self.core_reset_seen | 1 << 1 | self.image << 2
        if address == REG_IMAGE:
            return self.image
        if address == REG_SAMPLES_DROPPED:
            return self.samples_dropped
        if address == REG_SLOTS_OUT_OF_RANGE:
            return self.slots_out_of_range
        if address == REG_WEIGHTS_REFUSED:
            return self.weights_refused
        if REG_CAL <= address < REG_CAL + 512:
            channel = address - REG_CAL
            return self.partitions[channel & 3].read(PREG_CAL + (channel >> 2))
        if REG_PART <= address < REG_PART + 0x4000:
            partition, local = divmod(address - REG_PART, 0x1000)
            return self.partitions[partition].read(local, mac_lanes)
        return 0

    def load_image(self, image, words):
        """Weight image as the host writes it, word by word through the loader."""
        for word, value in enumerate(words):
            self.write(REG_WEIGHT + 256 * image + 2 * word, value & 0xFFFFFFFF)
            self.write(REG_WEIGHT + 256 * image + 2 * word + 1, value >> 32 & 0xFFFFFFFF)


def pack_image(w, u, bias, w_out, b_out):
    """Build the 125 words of an image from weight tables indexed [gate][unit]..."""
    words = [0] * IMAGE_WORDS

    def put(word, unit, value):
        byte = unit % 8
        words[word] |= to_unsigned(value, 8) << (8 * byte)

    for unit in range(HIDDEN):
        group = unit // 8
        for gate in range(3):
            for i in range(3):
                put(6 * gate + 3 * group + i, unit, w[gate][unit][i])
            for k in range(HIDDEN):
                put(18 + 32 * gate + 16 * group + k, unit, u[gate][unit][k])
        for vector in range(4):
            put(114 + 2 * vector + group, unit, bias[vector][unit])
        put(122 + group, unit, w_out[unit])
    put(124, 0, b_out)
    return words


# -----------------------------------------------------------------------------
# Self-test against hand-worked numbers
# -----------------------------------------------------------------------------

def selftest():
    results = []

    def check(name, got, expected):
        results.append(got == expected)
        if got != expected:
            print(f"FAIL {name}: got {got}, expected {expected}")

    # calibration: ref_off = (4100 >> 1) - 2048 = 2, d = 2100 - 40 - 2 = 2058,
    # 2058 * 300 = 617400, 617400 >> 8 = 2411
    check("calibrate positive", calibrate(2100, 40, 300, 2000, 2100, 2048), 2411)
    # d = 100 - 300 - 2 = -202, -202 * 300 = -60600, floor(-60600 / 256) = -237
    check("calibrate negative", calibrate(100, 300, 300, 2000, 2100, 2048), -237)
    # d = 4095 - 0 - 0 = 4095, 4095 * 1023 >> 8 = 16364, clamped to 4095
    check("calibrate clamp", calibrate(4095, 0, 1023, 2048, 2048, 2048), 4095)
    check("calibrate gain 0", calibrate(1234, 17, 0, 2048, 2048, 2048), 0)

    # normalization: first sample seeds med = y, mad = max(0, 1) = 1, z = 0
    check("normalize seed", normalize(130, 0, 0, 0, 1, 1, 0), (0, 130, 1))
    # n = 30 * 64 = 1920, z = 1920 / 20 = 96, med 101, dev 30 > 20 so mad 21
    check("normalize step", normalize(130, 100, 20, 5, 1, 1, 16), (96, 101, 21))
    # n = -23 * 64 = -1472, -1472 / 20 = -73.6 truncated to -73, med 98 (step 2),
    # dev 23 > 20 so mad 20 + 3 = 23
    check("normalize trunc", normalize(77, 100, 20, 5, 2, 3, 16), (-73, 98, 23))
    # n = 1000 * 64 = 64000, 64000 / 16 = 4000 clamped to 511, dev 1000, mad 17
    check("normalize clamp", normalize(1100, 100, 16, 5, 1, 1, 16), (511, 101, 17))
    # dev 0 < mad 16 would give 15, held at the floor 16
    check("normalize floor", normalize(100, 100, 16, 5, 1, 1, 16), (0, 100, 16))

    # detection: newer window all 10, older all 0: S2 = 60, S1 = 0, D = 60,
    # V = 0 + (6 * 600 - 3600) = 0, 6 * 3600 = 21600 >= 16 * (0 + 64) = 1024
    recent = [10] * 6 + [0] * 6
    check("detect step", detect(recent, 12, 16, 64), True)
    check("detect fill", detect(recent, 11, 16, 64), False)
    # 21600 >= 255 * (0 + 85) = 21675 fails
    check("detect floor", detect(recent, 12, 255, 85), False)
    # flat window: D = 0, V = 0, 0 >= 0 * 1 holds at threshold 0
    check("detect zero threshold", detect([0] * 12, 12, 0, 0), True)
    # newer 1,2,3,4,5,6: S2 = 21, Q2 = 91; older all 1: S1 = 6, Q1 = 6
    # D = 15, V = (36 - 36) + (546 - 441) = 105, 6 * 225 = 1350 >= 12 * 106 = 1272
    recent = [1, 2, 3, 4, 5, 6] + [1] * 6
    check("detect t", detect(recent, 12, 12, 0), True)
    check("detect t high", detect(recent, 12, 13, 0), False)

    # features: sum -100 over 5 samples: m4 = -100 // 20 = -5, sq 300:
    # var = 60 - 25 = 35, dev = isqrt(35) = 5
    check("features", features(-100, 300, 5), (-5, 5, 5))
    # dwell 200: n = 64, m4 = 32000 // 256 = 125, var = max(0, 0 - 15625) = 0
    check("features long", features(32000, 0, 200), (125, 0, 127))

    # classifier, unit 0 only, all other weights 0, h = 0, x = (10, 20, 30)
    w = [[[0] * 3 for _ in range(HIDDEN)] for _ in range(3)]
    u = [[[0] * HIDDEN for _ in range(HIDDEN)] for _ in range(3)]
    bias = [[0] * HIDDEN for _ in range(4)]
    w_out = [0] * HIDDEN
    w[0][0] = [1, 2, 3]       # r: acc = 128 * 4 + 10 + 40 + 90 = 652, p = 20, r = 5 + 64 = 69
    bias[0][0] = 4
    w[1][0] = [-2, 0, 0]      # z: acc = -20, p = -1, z = (-1 >> 2) + 64 = 63
    w[2][0] = [3, 3, 3]       # in: acc = 180 + 128 * 5 = 820, p = 25
    bias[2][0] = 5
    bias[3][0] = 16           # hn: acc = 2048, p = 64, r * 64 >> 7 = 4416 >> 7 = 34
    # n = 25 + 34 = 59, h' = 59 + (63 * (0 - 59) >> 7) = 59 + (-3717 >> 7) = 59 - 30 = 29
    w_out[0] = 100            # acc_o = 128 * -3 + 2900 = 2516, delta = 2516 >> 9 = 4
    words = pack_image(w, u, bias, w_out, -3)
    h_new, delta = gru_step(Weights(words), [0] * HIDDEN, (10, 20, 30))
    check("gru unit 0", h_new[0], 29)
    check("gru other units", h_new[1:], [0] * 15)
    check("gru delta", delta, 4)
    # unit 9 lives in byte 1 of group 1: bias r word 115, w_out word 123
    check("image layout r bias", words[114], 4)
    check("image layout w_out", words[122] & 0xFF, 100)
    check("image layout b_out", words[124], 0xFD)

    # recurrent path: h[0] = 100, U_z[0][0] = 64 gives acc_z = -20 + 6400 = 6380,
    # p = 199, z = 49 + 64 = 113, h' = 59 + (113 * (100 - 59) >> 7) = 59 + (4633 >> 7) = 95
    u[1][0][0] = 64
    words = pack_image(w, u, bias, w_out, -3)
    h = [0] * HIDDEN
    h[0] = 100
    h_new, delta = gru_step(Weights(words), h, (10, 20, 30))
    check("gru recurrent", h_new[0], 95)
    check("gru recurrent others", h_new[1:], [0] * 15)
    # acc_o = -384 + 9500 = 9116, delta = 9116 >> 9 = 17
    check("gru delta recurrent", delta, 17)

    # record layout
    record = pack_record(channel_number(2, 5), 1, 4, -300, -12, -5, 5, 5, 1)
    check("record channel", record >> 55, 22)
    check("record fields", unpack_record(record)["score"], -300)
    check("record image", record >> 2 & 1, 1)
    check("record zero bits", record & 3, 0)

    # constant channel at threshold 0: twelve samples of z = 0, the twelfth closes
    # an event of dwell 11 (samples 1 to 11), count 1, all-zero weights give delta 0
    engine = Engine()
    engine.write(REG_PART + PREG_DETECT, 0)
    engine.write(REG_CAL + 0, 256 << 16)
    engine.write(REG_CONTROL, 1)
    outputs = []
    for _ in range(13):
        outputs += engine.sample(0, 2048)
    check("first event sample", [o.sample for o in outputs], [11, 12])
    check("first event record", outputs[0].value, pack_record(0, 0, 1, 0, 0, 0, 0, 11, 0))
    check("second event dwell", unpack_record(outputs[1].value)["dwell"], 1)
    check("second event count", unpack_record(outputs[1].value)["count"], 2)

    # the same traffic with decisions off leaves nothing and counts no event,
    # and the first event after enable starts a new molecule
    engine = Engine()
    engine.write(REG_PART + PREG_DETECT, 0)
    engine.write(REG_CAL + 0, 256 << 16)
    outputs = []
    for _ in range(13):
        outputs += engine.sample(0, 2048)
    check("disabled outputs", outputs, [])
    check("disabled events", engine.read(REG_PART + PREG_EVENTS), 0)
    engine.write(REG_CONTROL, 1)
    outputs = engine.sample(0, 2048)
    check("enabled count", unpack_record(outputs[0].value)["count"], 1)

    # blocked pore: constant current never closes an event, unblock at dwell 3 with
    # limit 2 and at every later sample, then the next event starts fresh with count 1
    engine = Engine()
    engine.write(REG_PART + PREG_DECISION, 2 | 1 << 8 | 0x800 << 16)
    engine.write(REG_CAL + 0, 256 << 16)
    engine.write(REG_CONTROL, 1)
    outputs = []
    for _ in range(40):
        outputs += engine.sample(0, 2048)
    check("unblock", [(o.kind, o.sample, o.value, o.repeat) for o in outputs],
          [("reject", n, ACTION_UNBLOCK, n > 2) for n in range(2, 40)])
    check("unblock fresh", engine.partitions[0].fresh[0], True)

    # open-pore event: a mean above open_level is counted and not classified
    engine = Engine()
    engine.write(REG_PART + PREG_DETECT, 0 | 10 << 8)
    engine.write(REG_CAL + 0, 256 << 16)
    engine.write(REG_CONTROL, 1)
    for _ in range(12):
        engine.sample(0, 2048)
    engine.partitions[0].fresh[0] = False
    engine.partitions[0].channels[0].count = 5
    outputs = engine.sample(0, 3000)
    check("before open event", unpack_record(outputs[0].value)["count"], 6)
    # z of the 3000 sample clamps to 511, so the closed event has mean 127
    outputs = engine.sample(0, 2048)
    check("open event outputs", outputs, [])
    check("open event count", engine.read(REG_PART + PREG_OPEN_EVENTS), 1)
    check("open event fresh", engine.partitions[0].fresh[0], True)
    check("detect read", engine.read(REG_PART + PREG_DETECT), 0x00000A00)
    outputs = engine.sample(0, 2048)
    check("after open event", unpack_record(outputs[0].value)["count"], 1)

    # an image write swaps and sets every fresh bit, unless the image is in use
    engine = Engine()
    engine.partitions[0].fresh[3] = False
    engine.write(REG_IMAGE, 0)
    check("image in use", engine.partitions[0].fresh[3], False)
    engine.write(REG_IMAGE, 1)
    check("image swap", (engine.partitions[0].image, engine.partitions[0].fresh[3]), (1, True))

    # slots 520 and above are counted and ignored
    engine = Engine()
    engine.sample(600, 100)
    check("out of range", engine.read(REG_SLOTS_OUT_OF_RANGE), 1)
    check("reset values", engine.read(REG_PART + PREG_DECISION), 0x0F000400)
    check("reset detect", engine.read(REG_PART + PREG_DETECT), 0x00407F10)

    passed = sum(results)
    failed = len(results) - passed
    print(f"model self-test: {passed} passed, {failed} failed")
    return failed == 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the adaptive-sampling engine")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest", help="check the model against hand-worked numbers")
    decode = commands.add_parser("decode", help="print the fields of 64-bit records")
    decode.add_argument("records", nargs="+", help="records in hexadecimal")
    replay = commands.add_parser("replay", help="run a stimulus file and print the outputs")
    replay.add_argument("stimulus", help="operation file written by the case generator")
    arguments = parser.parse_args(argv)

    if arguments.command == "selftest":
        return 0 if selftest() else 1
    if arguments.command == "decode":
        for text in arguments.records:
            print(text, unpack_record(int(text, 16)))
        return 0
    if arguments.command == "replay":
        sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/tests/cases")
        import stimulus
        for output in stimulus.replay(arguments.stimulus):
            print(output)
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
