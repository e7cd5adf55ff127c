# =============================================================================
# stimulus.py : case builder and operation file format
# =============================================================================

import copy
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import ase_model as model  # noqa: E402

# -----------------------------------------------------------------------------
# Operation codes
# -----------------------------------------------------------------------------
# One operation is 96 bits: opcode[95:88], a[87:64], b[63:32], c[31:0].

OP_END = 0x00
OP_SAMPLE = 0x01          # a gap, b slot, c data
OP_IDLE = 0x02            # a cycles
OP_WRITE = 0x03           # b address, c data
OP_READ = 0x04            # a address, b expected, c mask
OP_SYNC = 0x05            # a operations that may stay queued at the host
OP_READY = 0x06           # a output (0 rej, 1 rec), b mode (0 low, 1 high, 2 random), c percent
OP_CORE_RESET = 0x07      # a length (0 minimum), b flags, c sample {data[27:16], slot[9:0]}
OP_REG_RESET = 0x08       # a length, b flags
OP_MARK = 0x09            # a kind, b argument
OP_DRAIN = 0x0A           # a quiet cycles
OP_CHECK_DROPS = 0x0B
OP_FIGURE = 0x0C          # a kind
OP_REG_SWEEP = 0x0D       # b address, c base value
OP_WEIGHT_SWEEP = 0x0E    # a points, b {image, first word}
OP_READ_RANGE = 0x0F      # a address, b minimum, c maximum
OP_RANDOM_START = 0x10    # a cycles
OP_WEIGHT_CHECK = 0x11    # a partition, b image, c table
OP_WRITE_AT = 0x12        # a cycles after the last sample, b address, c data
OP_CORE_RESET_AT = 0x13   # a cycles after the reference request's latency, b reference sample, c target sample
OP_WEIGHT_STEPPING = 0x14 # a words, b {image, first word}, c {table, partition}
OP_CHECK_EVENT_DROPS = 0x15
OP_CHECK_ORDER = 0x16     # a output (0 rej, 1 rec), b first sample, c second sample
OP_STALL_BEGIN = 0x17     # rej_ready low, requests at the pins held for OP_STALL_RELEASE
OP_STALL_EXPECT = 0x18    # a {group, partition}, b channel, c action
OP_STALL_RELEASE = 0x19   # a requests, b drops {p3, p2, p1, p0}; rej_ready high, held requests checked
OP_DECISION_EDGE = 0x1A   # a target partition, b stall partition, c attempts

MARK_STEADY_START = 1
MARK_STEADY_END = 2
MARK_BURST_START = 3
MARK_BURST_END = 4
MARK_QUIET_ON = 5
MARK_QUIET_OFF = 6

FIGURE_MAC_LANES = 1
FIGURE_OVERRUNS = 2
FIGURE_FINAL = 3

CORE_RESET_SAMPLE_AFTER = 1
CORE_RESET_HOST_AFTER = 2
REG_RESET_HOST_AFTER = 1

# Expected output flags
FLAG_OPTIONAL = 1
FLAG_ALTERNATIVE = 2
FLAG_STALL = 4            # made while rej_ready is low; the bench settles which leave when it rises
FLAG_BURST = 8            # the event may be dropped at a full feature queue

# Groups of the requests that wait out a reject stall, in the order they leave
STALL_PINS = 0
STALL_MERGE = 1
STALL_QUEUED = 2

# Longest time from a sample to its outputs at the pins, with margin for 4 lanes
FLIGHT_CYCLES = 1200
CHANNEL_SPACING = 2048
MAX_TABLES = 8
SLOT_CYCLES = 64


class CaseError(Exception):
    pass


class Case:
    """Builds one bench run: the operation stream and the expected outputs."""

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.engine = model.Engine()
        self.ops = []
        self.records = []          # [flags, sample, record]
        self.rejects = []          # [flags, sample, channel, action]
        self.time = 0              # lower bound of elapsed core cycles
        self.last_sample_time = -10 ** 9
        self.channel_time = {}
        self.sample_times = []
        self.rej_stall = None
        self.rec_stall = None
        self.burst = False
        self.last_output_time = -10 ** 9
        self.weight_tables = []

    # operations

    def op(self, code, a=0, b=0, c=0):
        self.ops.append((code, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def sample(self, slot, data, gap=SLOT_CYCLES):
        self.time = max(self.time + 1, self.last_sample_time + gap)
        self.last_sample_time = self.time
        if slot < 512:
            previous = self.channel_time.get(slot)
            if previous is not None and self.time - previous < CHANNEL_SPACING:
                raise CaseError(f"{self.name}: channel {slot} sampled {self.time - previous} cycles apart")
            self.channel_time[slot] = self.time
        sequence = self.engine.sequence
        self.sample_times.append(self.time)
        self.op(OP_SAMPLE, gap, slot, data)
        for output in self.engine.sample(slot, data):
            self.add_output(output)
        return sequence

    def sample_alternative(self, slot, data, image):
        """A sample whose event may be classified before or after a swap to image."""
        other = self.snapshot()
        other.partitions[slot & 3].swap(image)
        alternative = [o for o in other.sample(slot, data) if o.kind == "record"]
        first = len(self.records)
        sequence = self.sample(slot, data)
        added = self.records[first:]
        if len(added) != 1 or len(alternative) != 1 or self.rejects and self.rejects[-1][1] == sequence:
            raise CaseError(f"{self.name}: alternative sample must close one event without a request")
        added[0][0] |= FLAG_ALTERNATIVE
        self.records.append([added[0][0], sequence, alternative[0].value])
        return sequence

    def add_output(self, output, flags=0):
        self.last_output_time = self.time
        if output.discarded:
            return
        if self.burst:
            flags |= FLAG_OPTIONAL | FLAG_BURST
        if output.kind == "record":
            if self.rec_stall is not None:
                flags |= FLAG_OPTIONAL | FLAG_STALL
            self.records.append([flags, output.sample, output.value])
        else:
            if self.rej_stall is not None:
                flags |= FLAG_OPTIONAL | FLAG_STALL
            self.rejects.append([flags, output.sample, output.channel, output.value])

    def idle(self, cycles):
        self.time += cycles
        self.op(OP_IDLE, cycles)

    def sync(self, pending=0):
        self.op(OP_SYNC, pending)

    def write(self, address, data, sync=True):
        if address == model.REG_CONTROL and (data & 1) != self.engine.decision_enable:
            if self.time - self.last_output_time < FLIGHT_CYCLES:
                raise CaseError(f"{self.name}: decision-enable changes with outputs in flight")
            if data & 1:
                self.mark(MARK_QUIET_OFF)
        if address == model.REG_CONTROL and not data & 1:
            # outputs held back by rej_ready or rec_ready are discarded by the merge
            if self.rej_stall is not None:
                del self.rejects[self.rej_stall:]
                self.rej_stall = None
            if self.rec_stall is not None:
                del self.records[self.rec_stall:]
                self.rec_stall = None
        self.engine.write(address, data)
        self.op(OP_WRITE, 0, address, data)
        if sync:
            self.sync()
        if address == model.REG_CONTROL and not data & 1:
            self.mark(MARK_QUIET_ON)

    def read(self, address, expected=None, mask=0xFFFFFFFF):
        if expected is None:
            expected = self.engine.read(address)
        self.op(OP_READ, address, expected & mask, mask)

    def read_range(self, address, minimum, maximum):
        self.op(OP_READ_RANGE, address, minimum, maximum)

    def mark(self, kind, argument=0):
        self.op(OP_MARK, kind, argument)

    def drain(self, quiet=800):
        self.op(OP_DRAIN, quiet)
        self.time += quiet

    def ready(self, output, mode, percent=50):
        """Set rej_ready (output 0) or rec_ready (output 1)."""
        if output == 0:
            if mode == 0 and self.rej_stall is None:
                self.rej_stall = len(self.rejects)
            elif mode != 0 and self.rej_stall is not None:
                self.close_rej_stall()
        else:
            if mode == 0 and self.rec_stall is None:
                self.rec_stall = len(self.records)
            elif mode != 0 and self.rec_stall is not None:
                self.close_rec_stall()
        if mode == 0 and self.time - self.last_output_time < FLIGHT_CYCLES:
            raise CaseError(f"{self.name}: ready dropped with outputs in flight")
        self.op(OP_READY, output, mode, percent)

    def close_rej_stall(self):
        # The held requests stay optional here. Which of them leave depends on
        # the one that reached the pins first, and an unblock is not made
        # while one of its channel waits, so the bench settles them.
        if self.time - self.last_output_time < FLIGHT_CYCLES:
            raise CaseError(f"{self.name}: rej_ready released with requests in flight")
        self.rej_stall = None

    def close_rec_stall(self):
        # the partition queue keeps the two oldest records
        oldest = {}
        for entry in self.records[self.rec_stall:]:
            oldest.setdefault(entry[2] >> 55 & 3, []).append(entry)
        for entries in oldest.values():
            for entry in entries[:2]:
                entry[0] &= ~FLAG_OPTIONAL
        self.rec_stall = None

    def in_flight_optional(self):
        for entry in self.records + self.rejects:
            if self.time - self.sample_times[entry[1]] < FLIGHT_CYCLES:
                entry[0] |= FLAG_OPTIONAL

    def core_reset(self, length=0, sample_after=None, host_after=False):
        """Core reset. Outputs still in flight may or may not leave."""
        self.in_flight_optional()
        self.engine.core_reset()
        flags = 0
        packed = 0
        if sample_after is not None:
            flags |= CORE_RESET_SAMPLE_AFTER
            slot, data = sample_after
            packed = (data & 0xFFF) << 16 | slot
            self.engine.drop_sample()
        if host_after:
            flags |= CORE_RESET_HOST_AFTER
        self.op(OP_CORE_RESET, length, flags, packed)
        self.time += max(length, 4)
        self.channel_time = {}
        self.last_output_time = -10 ** 9

    def core_reset_at(self, offset, reference, target):
        """Core reset timed against the request of the target sample.

        The bench measures the reference sample's eject latency and asserts
        rst_core_n that many cycles after the target sample, plus offset."""
        self.in_flight_optional()
        self.engine.core_reset()
        self.op(OP_CORE_RESET_AT, offset, reference, target)
        self.time += 400
        self.channel_time = {}
        self.last_output_time = -10 ** 9

    def write_at(self, offset, address, data):
        """Host write issued a number of core cycles after the last sample."""
        self.engine.write(address, data)
        self.op(OP_WRITE_AT, offset, address, data)

    def register_reset(self, length=1000, host_after=False):
        self.engine.register_reset()
        self.op(OP_REG_RESET, length, REG_RESET_HOST_AFTER if host_after else 0)

    def figure(self, kind):
        self.op(OP_FIGURE, kind)

    def check_drops(self):
        self.op(OP_CHECK_DROPS)

    def check_event_drops(self):
        """EVENTS_DROPPED of each partition against the burst records that never left,
        and EVENTS against the model's count less those."""
        events = [p.counters["events"] for p in self.engine.partitions]
        self.op(OP_CHECK_EVENT_DROPS, events[0], events[1] | events[2] << 16, events[3])

    def disable_during_steps(self, first_sample):
        """Decisions off and on again while the steps of the latest samples run.

        Their requests and records must be discarded, even when a step ends
        after decisions are on again."""
        self.records = [entry for entry in self.records if entry[1] < first_sample]
        self.rejects = [entry for entry in self.rejects if entry[1] < first_sample]
        self.mark(MARK_QUIET_ON)
        for value in (0, 1):
            self.engine.write(model.REG_CONTROL, value)
            self.op(OP_WRITE_AT, 8, model.REG_CONTROL, value)
        self.sync()
        self.idle(2048)
        self.op(OP_DRAIN, 400)
        self.mark(MARK_QUIET_OFF)
        self.last_output_time = -10 ** 9

    def check_order(self, output, first, second):
        """The outputs of two samples leave in this order, in consecutive cycles."""
        self.op(OP_CHECK_ORDER, output, first, second)

    def long_stall(self, send, ranking):
        """rej_ready low while send() makes traffic, then the waiting requests checked.

        The first request of every partition must be in the merge when the stall
        starts, and no partition may make a second one before the stall is
        well under way. Of each partition's later requests the four newest
        leave, in the order they were made, and the rest are dropped."""
        if self.time - self.last_output_time < FLIGHT_CYCLES:
            raise CaseError(f"{self.name}: stall begins with outputs in flight")
        first = len(self.rejects)
        self.op(OP_STALL_BEGIN)
        send()
        self.idle(FLIGHT_CYCLES)
        held = self.rejects[first:]
        del self.rejects[first:]
        made = {p: [entry for entry in held if entry[2] & 3 == p] for p in range(4)}
        if any(len(entries) < 6 for entries in made.values()):
            raise CaseError(f"{self.name}: every partition needs six requests in the stall")
        expected = [(STALL_PINS, ranking[0], made[ranking[0]][0])]
        expected += [(STALL_MERGE, p, made[p][0]) for p in ranking[1:]]
        for p in range(4):
            expected += [(STALL_QUEUED, p, entry) for entry in made[p][-4:]]
        for group, partition, entry in expected:
            self.op(OP_STALL_EXPECT, group << 8 | partition, entry[2], entry[3])
        dropped = {p: len(entries) - 5 for p, entries in made.items()}
        self.op(OP_STALL_RELEASE, len(expected), sum(dropped[p] << 8 * p for p in range(4)))
        return dropped

    def decision_edge(self, target, stall, attempts):
        """Decisions cleared in the cycles around the end of a step, timed by the bench.

        The bench drives its own samples, so nothing after this is checked
        against the model."""
        self.op(OP_DECISION_EDGE, target, stall, attempts)

    def register_sweep(self, address, base):
        self.op(OP_REG_SWEEP, 0, address, base)

    def add_table(self, memory):
        self.weight_tables.append(list(memory))
        return len(self.weight_tables) - 1

    def weight_sweep(self, image, first, points, words):
        """Core reset in each cycle of a weight-word write, one word for each point."""
        for k in range(points):
            for partition in self.engine.partitions:
                partition.write_weight(128 * image + first + k, words[first + k])
        table = self.add_table(self.engine.partitions[0].memory_w)
        self.engine.core_reset()
        self.op(OP_WEIGHT_SWEEP, points, image << 16 | first, table)
        self.channel_time = {}

    def weight_stepping(self, image, words, partition):
        """Words of an image written while the partition runs steps, checked by the bench."""
        for word, value in enumerate(words):
            self.engine.write(model.REG_WEIGHT + 256 * image + 2 * word, value & 0xFFFFFFFF)
            self.engine.write(model.REG_WEIGHT + 256 * image + 2 * word + 1, value >> 32)
        table = self.add_table(self.engine.partitions[0].memory_w)
        self.op(OP_WEIGHT_STEPPING, len(words), image << 16, table << 8 | partition)

    def weight_check(self, partition, image):
        """Read back one image of one partition against the model."""
        memory = self.engine.partitions[partition].memory_w
        table = self.add_table(memory)
        self.op(OP_WEIGHT_CHECK, partition, image, table)

    def random_start(self, cycles):
        self.op(OP_RANDOM_START, cycles)
        self.engine.core_reset()
        self.engine.register_reset()

    # composite steps

    def load_image(self, image, words, sync=True):
        for word, value in enumerate(words):
            base = model.REG_WEIGHT + 256 * image + 2 * word
            self.write(base, value & 0xFFFFFFFF, sync=False)
            self.write(base + 1, value >> 32, sync=False)
        if sync:
            self.sync()

    def partition_write(self, partition, address, data, sync=True):
        self.write(model.REG_PART + 0x1000 * partition + address, data, sync)

    def partition_read(self, partition, address, expected=None, mask=0xFFFFFFFF):
        self.read(model.REG_PART + 0x1000 * partition + address, expected, mask)

    def snapshot(self):
        return copy.deepcopy(self.engine)

    # files

    def save(self, directory):
        self.op(OP_END)
        script = "tests/cases/gen_cases.py"
        header = f"// Generated by {script} ({self.name}): {self.description}\n"
        with open(os.path.join(directory, f"{self.name}.ops.hex"), "w") as out:
            out.write(header)
            for code, a, b, c in self.ops:
                out.write(f"{code:02x}{a:06x}{b:08x}{c:08x}\n")
        with open(os.path.join(directory, f"{self.name}.rec.hex"), "w") as out:
            out.write(header)
            for flags, sample, record in self.records:
                out.write(f"{flags:02x}{sample:06x}{record:016x}\n")
        with open(os.path.join(directory, f"{self.name}.rej.hex"), "w") as out:
            out.write(header)
            for flags, sample, channel, action in self.rejects:
                out.write(f"{flags:02x}{sample:06x}{channel:04x}{action:04x}\n")
        if len(self.weight_tables) > MAX_TABLES:
            raise CaseError(f"{self.name}: {len(self.weight_tables)} weight tables, at most {MAX_TABLES}")
        with open(os.path.join(directory, f"{self.name}.w.hex"), "w") as out:
            out.write(header)
            for table in self.weight_tables or [[0] * 256]:
                for word in table:
                    out.write(f"{word:016x}\n")

    def summary(self):
        samples = sum(1 for op in self.ops if op[0] == OP_SAMPLE)
        ejects = sum(1 for entry in self.rejects if entry[3] == model.ACTION_EJECT)
        return (f"{self.name}: {len(self.ops)} operations, {samples} samples, "
                f"{len(self.records)} records, {ejects} ejects, "
                f"{len(self.rejects) - ejects} unblocks, about {self.time} cycles")


# -----------------------------------------------------------------------------
# Replay of an operation file through the model
# -----------------------------------------------------------------------------

def read_ops(path):
    ops = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if not line:
                continue
            value = int(line, 16)
            ops.append((value >> 88, value >> 64 & 0xFFFFFF, value >> 32 & 0xFFFFFFFF, value & 0xFFFFFFFF))
    return ops


def replay(path):
    """Outputs that the model gives for an operation file, in sample order."""
    engine = model.Engine()
    outputs = []
    for code, a, b, c in read_ops(path):
        if code == OP_SAMPLE:
            outputs.extend(engine.sample(b, c))
        elif code in (OP_WRITE, OP_WRITE_AT):
            engine.write(b, c)
        elif code == OP_CORE_RESET:
            engine.core_reset()
        elif code == OP_REG_RESET:
            engine.register_reset()
        elif code == OP_RANDOM_START:
            engine.core_reset()
        elif code == OP_CORE_RESET_AT:
            engine.core_reset()
        elif code in (OP_WEIGHT_SWEEP, OP_WEIGHT_STEPPING):
            raise CaseError(f"{path}: weight words written by the bench itself cannot be replayed")
        elif code == OP_DECISION_EDGE:
            raise CaseError(f"{path}: samples driven by the bench itself cannot be replayed")
        elif code == OP_END:
            break
    return outputs
