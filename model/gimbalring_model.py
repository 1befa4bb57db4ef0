# =============================================================================
# gimbalring_model.py
# Bit-accurate reference model of the GimbalRing datapath
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

CORE_PERIOD_PS = 12500
DESKEW_DEPTH = 8
PAIR_TIMEOUT = DESKEW_DEPTH + 2
BURST_LENGTH = 64
MARK_LENGTH = 16
FIFO_WORDS = 8
BUFFER_WORDS = 8

COS_TABLE = (127, 90, 0, -90, -127, -90, 0, 90)
SIN_TABLE = (0, -90, -127, -90, 0, 90, 127, 90)
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

# Nominal latencies in core cycles, used only to place events in time
LATENCY_BUFFER = 6
LATENCY_SYNC = 2
LATENCY_DEMOD = 4
LATENCY_PAIR = 3
LATENCY_CORDIC = 10
LATENCY_PES = 3
LATENCY_RESOLVE = 5
LATENCY_RESULT = 1
LATENCY_CONTROL = 4

# Every time the model derives can be off by this many core cycles against the
# design (unknown rclk start phase, synchronizer jitter, CORDIC queueing).
# A decision closer than this to its boundary is reported as ambiguous.
TOLERANCE = 8

# The nominal latencies place a measurement up to 12 core cycles ahead of the
# design's turnaround budget, so a disable this many cycles after the model
# resolves a slot may still find it in flight
DISABLE_TOLERANCE = 20

# Pairing decisions need less margin: both results cross the same kind of
# synchronizer, so their estimated gap is off by two cycles at most
PAIR_TOLERANCE = 3

# A lane reset reaches the core side 2 core cycles after its pin at the
# earliest, and a result still inside the lane then is lost with it. A result
# within LOSS_TOLERANCE cycles of that point may be lost or kept.
LANE_RESET_REACH = 2
LOSS_TOLERANCE = 3

# optionalN.hex value of a packet that is one of several outcomes of a slot
OPTIONAL_CHOICE = 2

EVENT_LANE_RESET = 1
EVENT_LANE_DISABLE = 2
EVENT_CORE_RESET = 3
EVENT_AXI_RESET = 4
EVENT_READY_LOW = 5
EVENT_ACT_DISABLE = 6
EVENT_ACT_ENABLE = 7


class AmbiguousCase(Exception):
    pass


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def pack_word(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (int(sample) & 0x3F) << (6 * index)
    return word


def unpack_word(word):
    return [to_signed(word >> (6 * index), 6) for index in range(4)]


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

REG_CTRL = 0x004
REG_SYNC_PATTERN = 0x010
REG_SYNC_CFG = 0x014
REG_BURST_OFFSET = 0x018
REG_WEDGE_SAMPLES = 0x01C
REG_WEDGE_CYCLES = 0x020
REG_WINDOW = 0x024
REG_WEDGES = 0x028
REG_AMP_MIN = 0x02C
REG_PHASE_GAIN = 0x030
REG_DESKEW = 0x034
REG_FILTER_BASE = (0x100, 0x200)
REG_SCHED_BASE = (0x3000, 0x3400)


@dataclass
class Config:
    lane_enable: int = 0xF
    act_enable: int = 0x3
    sync_pattern: int = 0x13B5
    sync_threshold: int = 14
    sync_min_match: int = 13
    burst_a_offset: int = 32
    burst_b_offset: int = 112
    wedge_samples: int = 1024
    wedge_cycles: int = 300
    window: int = 16
    timeout: int = 224
    wedges: int = 16
    amp_min: int = 600
    phase_gain: int = 64
    deskew: list = field(default_factory=lambda: [8, 0, 8, 0])
    ht: list = field(default_factory=lambda: [[0] * 16, [0] * 16])
    hr: list = field(default_factory=lambda: [[0] * 16, [0] * 16])
    gt: list = field(default_factory=lambda: [4096, 4096])
    gr: list = field(default_factory=lambda: [4096, 4096])
    sched: list = field(default_factory=lambda: [[0] * 256, [0] * 256])

    def axi_writes(self):
        writes = [
            (REG_SYNC_PATTERN, self.sync_pattern),
            (REG_SYNC_CFG, self.sync_threshold | (self.sync_min_match << 8)),
            (REG_BURST_OFFSET, self.burst_a_offset | (self.burst_b_offset << 16)),
            (REG_WEDGE_SAMPLES, self.wedge_samples),
            (REG_WEDGE_CYCLES, self.wedge_cycles),
            (REG_WINDOW, self.window | (self.timeout << 16)),
            (REG_WEDGES, self.wedges),
            (REG_AMP_MIN, self.amp_min),
            (REG_PHASE_GAIN, self.phase_gain),
            (REG_DESKEW, sum(d << (8 * lane) for lane, d in enumerate(self.deskew))),
        ]
        for actuator in range(2):
            base = REG_FILTER_BASE[actuator]
            for tap in range(16):
                writes.append((base + 4 * tap, self.ht[actuator][tap] & 0xFFFF))
            for tap in range(16):
                writes.append((base + 0x40 + 4 * tap, self.hr[actuator][tap] & 0xFFFF))
            writes.append((base + 0x80, self.gt[actuator] & 0xFFFF))
            writes.append((base + 0x84, self.gr[actuator] & 0xFFFF))
        for actuator in range(2):
            for index in range(self.wedges):
                writes.append((REG_SCHED_BASE[actuator] + 4 * index, self.sched[actuator][index]))
        writes.append((REG_CTRL, self.lane_enable | (self.act_enable << 4)))
        return writes


def schedule_word(base_phase, write_enable, gate_delay, gate_units):
    return (base_phase & 0x3FF) | (write_enable << 15) | ((gate_delay & 0x3FF) << 16) | ((gate_units & 0x3F) << 26)


# -----------------------------------------------------------------------------
# Datapath arithmetic
# -----------------------------------------------------------------------------

def match_counts(samples, config):
    samples = np.asarray(samples, dtype=np.int64)
    length = len(samples) - MARK_LENGTH + 1
    if length <= 0:
        return np.zeros(0, dtype=np.int64)
    positive = samples >= config.sync_threshold
    negative = samples <= -config.sync_threshold
    counts = np.zeros(length, dtype=np.int64)
    for bit in range(MARK_LENGTH):
        source = positive if (config.sync_pattern >> bit) & 1 else negative
        counts += source[bit:bit + length]
    return counts


def find_marks(samples, config):
    counts = match_counts(samples, config)
    hits = np.flatnonzero(counts >= config.sync_min_match)
    marks = []
    armed_from = 0
    for position in hits:
        if position < armed_from:
            continue
        marks.append(int(position))
        armed_from = position + config.burst_b_offset + BURST_LENGTH
    return marks


def demodulate(samples, start):
    burst = [int(x) for x in samples[start:start + BURST_LENGTH]]
    in_phase = sum(x * COS_TABLE[n % 8] for n, x in enumerate(burst))
    quadrature = sum(x * SIN_TABLE[n % 8] for n, x in enumerate(burst))
    return to_signed(in_phase, 20), to_signed(quadrature, 20)


def cordic(in_phase, quadrature):
    x = to_signed(in_phase, 24)
    y = to_signed(quadrature, 24)
    z = 0
    if x < 0:
        x = to_signed(-x, 24)
        y = to_signed(-y, 24)
        z = 0x8000
    for step in range(16):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN_TABLE[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN_TABLE[step]
        x = to_signed(x, 24)
        y = to_signed(y, 24)
        z &= 0xFFFF
    return to_signed(z, 16), x & 0xFFFFFF


def timing_value(mark_pos0, mark_pos1, phase_a):
    return (128 * (mark_pos0 + mark_pos1) - (phase_a >> 5)) & 0xFFFFFFFF


def timing_error(t_value, t_reference, slots, wedge_samples):
    difference = (t_value - t_reference - slots * 256 * wedge_samples) & 0xFFFFFFFF
    return saturate(to_signed(difference, 32))


def previous_sum(taps, history, index, wedges):
    return sum(taps[j] * history[(index + j - 8) % wedges] for j in range(16))


def shape(previous, gain, error):
    return saturate((previous + gain * error) >> 12)


def phase_correction(te_shaped, phase_gain):
    return (te_shaped * phase_gain) >> 8


# -----------------------------------------------------------------------------
# Run data
# -----------------------------------------------------------------------------

@dataclass
class Event:
    kind: int
    lane: int
    line: int
    length: int


@dataclass
class BurstResult:
    lane: int
    kind: int
    time: float
    in_phase: int
    quadrature: int
    mark_pos: int
    stamp: float
    pin_time: float = 0.0
    at_risk: bool = False


@dataclass
class Packet:
    actuator: int
    index: int
    half: int
    missed: int
    te_valid: int
    qualified: int
    phase: int
    te: int
    re: int
    te_shaped: int
    re_shaped: int
    stamp: float
    time: float
    schedule: int
    optional: int = 0
    dropped: int = 0
    choice: int = 0
    in_flight: int = 0

    def words(self):
        word0 = ((self.actuator << 31) | (self.missed << 30) | (self.te_valid << 29)
                 | (self.qualified << 28) | (self.phase << 16) | (self.half << 8) | self.index)
        word1 = ((self.te & 0xFFFF) << 16) | (self.re & 0xFFFF)
        word2 = ((self.te_shaped & 0xFFFF) << 16) | (self.re_shaped & 0xFFFF)
        return [word0, word1, word2, 0]


@dataclass
class RunResult:
    packets: list
    drop_count: int
    eb_errors: int
    lane_marks: list
    lone_results: int
    measurements: list


def edge_to_cycles(edge, period_ps):
    return edge * period_ps / CORE_PERIOD_PS


# -----------------------------------------------------------------------------
# Lane receiver, sync detector and demodulator
# -----------------------------------------------------------------------------

def lane_latency(lane, config):
    return LATENCY_BUFFER + config.deskew[lane] + LATENCY_SYNC


def lost_from(event, config):
    """Pin time from which a lane reset overtakes a word before its result leaves the demodulator."""
    start = edge_to_cycles(event.line, event.base_period)
    return start + LANE_RESET_REACH - LATENCY_DEMOD - lane_latency(event.lane, config)


def lane_segments(lane, lines, period_ps, config, events):
    """Words as the sync detector sees them, split where the sample count restarts."""
    pipeline = lane_latency(lane, config)

    cuts = []
    disables = []
    stop_time = None
    for event in events:
        if event.kind == EVENT_LANE_RESET and event.lane == lane:
            start = lost_from(event, config) + pipeline
            end = edge_to_cycles(event.line + event.length + 3, period_ps)
            cuts.append((start, end))
        elif event.kind == EVENT_CORE_RESET:
            base_period = event.base_period
            start = edge_to_cycles(event.line, base_period)
            end = edge_to_cycles(event.line + event.length, base_period) + 4
            cuts.append((start, end))
        elif event.kind == EVENT_LANE_DISABLE and event.lane == lane:
            disables.append((event.line, event.line + event.length))
        elif event.kind == EVENT_AXI_RESET:
            time = edge_to_cycles(event.line, event.base_period)
            stop_time = time if stop_time is None else min(stop_time, time)

    segments = [[]]
    overflow = 0
    held = []
    for edge, (valid, data) in enumerate(lines):
        pin_time = edge_to_cycles(edge, period_ps)
        if stop_time is not None and pin_time >= stop_time:
            break

        # Words still inside the lane when a reset starts are lost with it
        if any(start - pipeline <= pin_time <= end for start, end in cuts):
            held = []
            if segments[-1]:
                segments.append([])
            continue

        released = any(edge == finish for _, finish in disables)
        if released and held:
            for offset, word in enumerate(held):
                segments[-1].append((pin_time + pipeline + offset, word))
            held = []

        if not valid:
            continue
        disabled = any(begin <= edge < finish for begin, finish in disables)
        if disabled:
            if len(held) < BUFFER_WORDS:
                held.append(data)
            else:
                overflow += 1
            continue
        segments[-1].append((pin_time + pipeline, data))

    return [segment for segment in segments if segment], overflow


def check_marks(lane, samples, marks, config):
    """Every window that reaches the match threshold must be a found mark or lie
    wholly inside a found mark's wedge, so the re-arm point never decides."""
    hits = np.flatnonzero(match_counts(samples, config) >= config.sync_min_match)
    found = set(marks)
    for position in hits:
        if position in found:
            continue
        owners = [m for m in marks if m < position]
        if owners:
            rearm = owners[-1] + config.burst_b_offset + BURST_LENGTH
            if position + MARK_LENGTH - 1 < rearm:
                continue
        raise AmbiguousCase(f"lane {lane}: stray mark window at sample {position}")


def lane_results(lane, segment, config, cut=False):
    times = [time for time, _ in segment]
    samples = np.array([s for _, word in segment for s in unpack_word(word)], dtype=np.int64)
    marks = find_marks(samples, config)
    check_marks(lane, samples, marks, config)
    results = []
    detected = []
    for mark in marks:
        stamp = times[(mark + MARK_LENGTH - 1) // 4]
        detected.append((mark, stamp))
        for kind, offset in ((0, config.burst_a_offset), (1, config.burst_b_offset)):
            start = mark + offset
            last = start + BURST_LENGTH - 1
            if last >= len(samples):
                if cut and last // 4 - len(times) < LOSS_TOLERANCE:
                    raise AmbiguousCase(f"lane {lane}: burst ends where a reset cuts the lane")
                continue
            in_phase, quadrature = demodulate(samples, start)
            results.append(BurstResult(lane, kind, times[last // 4] + LATENCY_DEMOD,
                                       in_phase, quadrature, mark & 0x1FFFFFF, stamp,
                                       times[last // 4] - lane_latency(lane, config)))
    return results, detected, samples


# -----------------------------------------------------------------------------
# Pair combiner
# -----------------------------------------------------------------------------

def combine_pair(pair, results):
    ordered = sorted(results, key=lambda r: (r.time, r.lane))
    paired = []
    lone = 0
    for kind in (0, 1):
        stream = [r for r in ordered if r.kind == kind]
        waiting = None
        for result in stream:
            if waiting is not None and result.time - waiting.time > PAIR_TIMEOUT:
                lone += 1
                waiting = None
            if waiting is None:
                waiting = result
                continue
            if waiting.lane == result.lane:
                lone += 1
                waiting = result
                continue
            gap = result.time - waiting.time
            if gap > PAIR_TIMEOUT - PAIR_TOLERANCE:
                raise AmbiguousCase(f"pair {pair}: results {gap:.1f} cycles apart")
            first, second = (waiting, result) if waiting.lane < result.lane else (result, waiting)
            paired.append(dict(kind=kind, time=result.time + LATENCY_PAIR,
                               in_phase=first.in_phase + second.in_phase,
                               quadrature=first.quadrature + second.quadrature,
                               mark_pos0=first.mark_pos, mark_pos1=second.mark_pos,
                               stamp=waiting.stamp, pin_time=max(first.pin_time, second.pin_time),
                               at_risk=first.at_risk or second.at_risk))
            waiting = None
        if waiting is not None:
            lone += 1

    # A lone result must be well clear of the other lane's result of its kind
    for kind in (0, 1):
        stream = [r for r in ordered if r.kind == kind]
        for result in stream:
            partners = [abs(o.time - result.time) for o in stream if o.lane != result.lane]
            if not partners:
                continue
            nearest = min(partners)
            if PAIR_TIMEOUT - PAIR_TOLERANCE < nearest < PAIR_TIMEOUT + PAIR_TOLERANCE:
                raise AmbiguousCase(f"pair {pair}: lone decision at {nearest:.1f} cycles")
    paired.sort(key=lambda p: p["time"])
    return paired, lone


# -----------------------------------------------------------------------------
# Error calculator, write sequencer and filter
# -----------------------------------------------------------------------------

def measurements_from_pairs(paired, config):
    """Burst A and B pairs joined into measurements (te is filled by the sequencer)."""
    measurements = []
    held = None
    for item in paired:
        phase, magnitude = cordic(item["in_phase"], item["quadrature"])
        if item["kind"] == 0:
            held = dict(item, phase=phase, magnitude=magnitude)
            continue
        if held is None:
            continue
        qualified = int((held["magnitude"] >> 8) >= config.amp_min and (magnitude >> 8) >= config.amp_min)
        measurements.append(dict(
            time=item["time"] + LATENCY_CORDIC + LATENCY_PES,
            stamp=held["stamp"],
            t_value=timing_value(held["mark_pos0"], held["mark_pos1"], held["phase"]),
            re=to_signed(phase - held["phase"], 16),
            qualified=qualified,
            phase_a=held["phase"], phase_b=phase,
            magnitude_a=held["magnitude"], magnitude_b=magnitude,
            sample_end=item["pin_time"], at_risk=held["at_risk"] or item["at_risk"]))
        held = None
    return measurements


class Sequencer:
    def __init__(self, actuator, config, lane_resets=()):
        self.actuator = actuator
        self.config = config
        self.history_te = [[0] * 256, [0] * 256]
        self.history_re = [[0] * 256, [0] * 256]
        self.history_open = set()
        self.lane_resets = sorted(lane_resets)
        self.enabled = bool((config.act_enable >> actuator) & 1)
        self.disabled_at = None
        self.packets = []
        self.reset()

    def reset(self):
        self.locked = False
        self.index = 0
        self.half = 0
        self.first_track = True
        self.expected = None
        self.slots = 0
        self.correction = 0
        self.correction_open = False
        self.reference = None
        self.stale_reference = None

    def advance(self):
        self.index += 1
        if self.index == self.config.wedges:
            self.index = 0
            self.half ^= 1
            self.first_track = False

    def shaped(self, te, re):
        config = self.config
        if self.first_track:
            previous_te = previous_re = 0
        else:
            previous = self.half ^ 1
            if any((previous, (self.index + j - 8) % config.wedges) in self.history_open for j in range(16)):
                raise AmbiguousCase(f"actuator {self.actuator}: filter reads an entry with an open outcome")
            previous_te = previous_sum(config.ht[self.actuator], self.history_te[previous], self.index, config.wedges)
            previous_re = previous_sum(config.hr[self.actuator], self.history_re[previous], self.index, config.wedges)
        te_shaped = shape(previous_te, config.gt[self.actuator], te)
        re_shaped = shape(previous_re, config.gr[self.actuator], re)
        return te_shaped, re_shaped

    def emit(self, time, stamp, missed, te_valid, qualified, te, re, coast):
        config = self.config
        schedule = config.sched[self.actuator][self.index]
        base = schedule & 0x3FF
        if coast:
            if self.correction_open:
                raise AmbiguousCase(f"actuator {self.actuator}: coasting wedge after an open outcome")
            te_shaped = re_shaped = 0
            write_te = write_re = 0
        else:
            te_shaped, re_shaped = self.shaped(te, re)
            self.correction = phase_correction(te_shaped, config.phase_gain)
            self.correction_open = False
            write_te, write_re = te, re
        self.history_open.discard((self.half, self.index))
        phase = (base + self.correction) & 0x3FF
        self.history_te[self.half][self.index] = write_te
        self.history_re[self.half][self.index] = write_re
        self.packets.append(Packet(self.actuator, self.index, self.half, missed, te_valid, qualified,
                                   phase, te, re, te_shaped, re_shaped, stamp,
                                   time + LATENCY_RESOLVE + LATENCY_RESULT, schedule))
        self.advance()

    def miss(self, time):
        self.emit(time, self.expected, 1, 0, 0, 0, 0, True)
        self.expected += self.config.wedge_cycles
        # A fourth slot without a measurement leaves no usable reference
        self.slots = 0 if self.slots in (0, 3) else self.slots + 1

    def timeouts_before(self, time, is_measurement):
        while self.enabled and self.locked:
            miss_time = self.expected + self.config.timeout + 1
            if is_measurement and abs(miss_time - time) < TOLERANCE:
                raise AmbiguousCase(f"actuator {self.actuator}: timeout {miss_time - time:.1f} cycles from a measurement")
            if miss_time >= time:
                break
            self.miss(miss_time)

    def disable(self, time):
        # A slot within the tolerance of the disable may be resolved or abandoned
        if self.packets and self.packets[-1].time - LATENCY_RESULT + DISABLE_TOLERANCE >= time:
            self.packets[-1].in_flight = 1
        if self.enabled and self.locked and self.expected + self.config.timeout + 1 - time < TOLERANCE:
            self.miss(self.expected + self.config.timeout + 1)
            self.packets[-1].in_flight = 1
        self.enabled = False
        self.disabled_at = time

    def timing(self, item, reference):
        if self.slots == 0 or reference is None:
            return 0, 0
        return 1, timing_error(item["t_value"], reference, self.slots, self.config.wedge_samples)

    def emit_choice(self, item, outcomes):
        """One packet for each outcome the design may give the slot: a
        measurement as (te_valid, te), or None for a wedge the lane lost."""
        start = (self.index, self.half, self.first_track, self.correction)
        corrections = set()
        for number, outcome in enumerate(outcomes):
            self.index, self.half, self.first_track, self.correction = start
            if outcome is None:
                self.emit(self.expected + self.config.timeout + 1, self.expected, 1, 0, 0, 0, 0, True)
            else:
                qualified = item["qualified"]
                self.emit(item["time"], item["stamp"], 0, outcome[0], qualified, outcome[1], item["re"],
                          not qualified)
            self.packets[-1].choice = 1 if number == 0 else 2
            corrections.add(self.correction)
        self.correction_open = len(corrections) > 1
        self.history_open.add((start[1], start[0]))

    def measure(self, item):
        config = self.config
        in_flight = False
        if not self.enabled:
            if self.disabled_at is None or item["time"] - self.disabled_at >= TOLERANCE:
                return
            in_flight = True
        if self.locked:
            offset = item["stamp"] - self.expected
            if abs(abs(offset) - config.window) < TOLERANCE:
                raise AmbiguousCase(f"actuator {self.actuator}: stamp {offset:.1f} against window {config.window}")
            if abs(offset) > config.window:
                return

        # A lane reset of the pair after the samples voids the measurement as a
        # reference once it is accepted. A reset within the tolerance of the
        # acceptance may come before or after it.
        later = [r for r in self.lane_resets if r > item["sample_end"]]
        near = [r for r in later if abs(r - item["time"]) < TOLERANCE]
        stale = any(r <= item["time"] for r in later)
        if len(near) > 1:
            raise AmbiguousCase(f"actuator {self.actuator}: two lane resets at one measurement")
        outcomes = [self.timing(item, self.reference)]
        if near:
            held = self.stale_reference if near[0] <= item["time"] else self.reference
            outcomes = [self.timing(item, held), (0, 0)]
        if item["at_risk"]:
            if not self.locked:
                raise AmbiguousCase(f"actuator {self.actuator}: wedge the lane may lose while unlocked")
            outcomes.append(None)
        if in_flight and len(outcomes) > 1:
            raise AmbiguousCase(f"actuator {self.actuator}: open outcome at a disable")
        qualified = item["qualified"]
        if len(outcomes) == 1:
            te_valid, te = outcomes[0]
            self.emit(item["time"], item["stamp"], 0, te_valid, qualified, te, item["re"], not qualified)
            self.packets[-1].in_flight = int(in_flight)
        else:
            self.emit_choice(item, outcomes)
        item["te_valid"], item["te"] = outcomes[0]
        self.locked = True
        self.expected = item["stamp"] + config.wedge_cycles
        self.slots = 1
        self.reference = None if stale or near else item["t_value"]

    def run(self, measurements, controls, end_time):
        events = [(m["time"], 1, m) for m in measurements] + [(t, 0, kind) for t, kind in controls]
        events.sort(key=lambda e: (e[0], e[1]))
        for time, order, payload in events:
            self.timeouts_before(time, order == 1)
            if order == 1:
                self.measure(payload)
            elif payload == EVENT_CORE_RESET:
                self.reset()
            elif payload == EVENT_AXI_RESET:
                self.enabled = False
            elif payload == EVENT_LANE_RESET:
                self.stale_reference = self.reference
                self.reference = None
            elif payload == EVENT_ACT_DISABLE:
                self.disable(time)
            elif payload == EVENT_ACT_ENABLE:
                self.reset()
                self.enabled = True
                self.disabled_at = None
        self.timeouts_before(end_time, False)
        return self.packets


# -----------------------------------------------------------------------------
# Result link
# -----------------------------------------------------------------------------

def result_fifo(packets, ready_low, end_time):
    """Marks dropped packets; returns the drop count."""
    ordered = sorted(packets, key=lambda p: (int(np.ceil(p.time)), p.actuator))
    by_cycle = {}
    for packet in ordered:
        by_cycle.setdefault(int(np.ceil(packet.time)), []).append(packet)
    level = 0
    drops = 0
    last = int(np.ceil(end_time)) + 1
    if ordered:
        last = max(last, int(np.ceil(ordered[-1].time)) + 1)
    for cycle in range(last + 1):
        for packet in by_cycle.get(cycle, []):
            if FIFO_WORDS - level >= 4:
                level += 4
                packet.dropped = 0
            else:
                packet.dropped = 1
                drops += 1
        ready = not any(start <= cycle < end for start, end in ready_low)
        if ready and level:
            level -= 1
    return drops


def check_fifo_margin(packets, ready_low, end_time):
    reference = [p.dropped for p in packets]
    for shift in (-TOLERANCE, TOLERANCE):
        for actuator in (0, 1):
            moved = [Packet(**{**p.__dict__, "time": p.time + (shift if p.actuator == actuator else 0)})
                     for p in packets]
            result_fifo(moved, ready_low, end_time)
            if [p.dropped for p in moved] != reference:
                raise AmbiguousCase("result FIFO drop decision depends on packet order")
        edges = [(start + shift, end + shift) for start, end in ready_low]
        moved = [Packet(**p.__dict__) for p in packets]
        result_fifo(moved, edges, end_time)
        if [p.dropped for p in moved] != reference:
            raise AmbiguousCase("result FIFO drop decision depends on res_ready timing")
    result_fifo(packets, ready_low, end_time)


# -----------------------------------------------------------------------------
# Whole run
# -----------------------------------------------------------------------------

def run_model(config, periods_ps, lanes, events, end_time):
    """lanes: per lane a list of (valid, data) per rclk edge; times are core cycles after traffic start."""
    for event in events:
        event.base_period = periods_ps[event.lane]

    lane_data = []
    overflow_total = 0
    for lane in range(4):
        segments, overflow = lane_segments(lane, lanes[lane], periods_ps[lane], config, events)
        overflow_total += overflow
        results = []
        marks = []
        for number, segment in enumerate(segments):
            segment_results, detected, _ = lane_results(lane, segment, config, number + 1 < len(segments))
            results += segment_results
            marks.append(detected)
        for event in events:
            if event.kind == EVENT_LANE_RESET and event.lane == lane:
                lost = lost_from(event, config)
                for result in results:
                    result.at_risk |= lost - LOSS_TOLERANCE < result.pin_time < lost
        lane_data.append((results, marks))

    controls = [[], []]
    ready_low = []
    for event in events:
        start = edge_to_cycles(event.line, event.base_period)
        if event.kind == EVENT_CORE_RESET:
            controls[0].append((start, EVENT_CORE_RESET))
            controls[1].append((start, EVENT_CORE_RESET))
        elif event.kind == EVENT_AXI_RESET:
            controls[0].append((start, EVENT_AXI_RESET))
            controls[1].append((start, EVENT_AXI_RESET))
        elif event.kind == EVENT_LANE_RESET:
            controls[event.lane // 2].append((start, EVENT_LANE_RESET))
        elif event.kind == EVENT_READY_LOW:
            ready_low.append((start, edge_to_cycles(event.line + event.length, event.base_period)))
        elif event.kind == EVENT_ACT_DISABLE:
            end = edge_to_cycles(event.line + event.length, event.base_period)
            controls[event.lane // 2].append((start + LATENCY_CONTROL, EVENT_ACT_DISABLE))
            controls[event.lane // 2].append((end + LATENCY_CONTROL, EVENT_ACT_ENABLE))

    packets = []
    lone_total = 0
    all_measurements = []
    for actuator in range(2):
        results = lane_data[2 * actuator][0] + lane_data[2 * actuator + 1][0]
        paired, lone = combine_pair(actuator, results)
        lone_total += lone
        measurements = measurements_from_pairs(paired, config)
        for time, kind in controls[actuator]:
            if kind == EVENT_ACT_ENABLE and any(abs(m["time"] - time) < TOLERANCE for m in measurements):
                raise AmbiguousCase(f"actuator {actuator}: enable at {time:.1f} meets a measurement")
        resets = [time for time, kind in controls[actuator] if kind == EVENT_LANE_RESET]
        sequencer = Sequencer(actuator, config, resets)
        packets += sequencer.run(measurements, controls[actuator], end_time)
        all_measurements.append(measurements)

    # Nothing may be in flight to the result link while a core or AXI reset hits
    for event in events:
        if event.kind not in (EVENT_CORE_RESET, EVENT_AXI_RESET):
            continue
        start = edge_to_cycles(event.line, event.base_period) - 2 * TOLERANCE
        end = edge_to_cycles(event.line + event.length, event.base_period) + 2 * TOLERANCE
        times = [p.time for p in packets]
        times += [m["time"] for measurements in all_measurements for m in measurements]
        if any(start <= time <= end for time in times):
            raise AmbiguousCase(f"event kind {event.kind} at line {event.line} meets a wedge in flight")

    # Only one outcome of a slot reaches the result link
    primary = [p for p in packets if p.choice < 2]
    drops = result_fifo(primary, ready_low, end_time)
    check_fifo_margin(primary, ready_low, end_time)
    if drops and len(primary) < len(packets):
        raise AmbiguousCase("result FIFO drops packets in a run with open outcomes")
    eb_errors = min(overflow_total, 0xFFFF)
    lane_marks = [marks for _, marks in lane_data]
    return RunResult(packets, drops, eb_errors, lane_marks, lone_total, all_measurements)
