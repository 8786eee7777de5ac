import argparse
import re
import collections
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

FRAC = 18
ONE = 1 << FRAC
POSITION_MASK = (1 << 34) - 1
T_MIN = 2 << FRAC
T_MAX = (256 << FRAC) - 1
C_MIN = -(ONE >> 1)
C_MAX = (ONE >> 1) - 1
D_LIMIT = 1 << 27
CHANNELS = 10
LANES = 8
QUEUE_DEPTH = 4
PAIR_DEPTH = 8
TAKE_SPACING = 64
DIVIDER_CYCLES = 20
RUN_LIMIT = 255

# register offsets
CTRL = 0x004
LOOP_CTRL = 0x008
D_INIT = 0x00C
T_INIT = 0x010
REF_OFFSET = 0x014
LOCK_CTRL = 0x018
LINE_CTRL = 0x01C
SWEEP_POINTS = 0x020
COEF_WINDOW = 0x100

# record types
RECORD_START = 1
RECORD_LINE = 2
RECORD_GAP = 3
RECORD_END = 4
UNKNOWN_STAMP = 0xFFFFFFFF

# final flags
FLAG_LOCKED = 1
FLAG_RATE_LIMIT = 2
FLAG_PAIR_MISS = 4
FLAG_ANCHORED = 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def coefficient_width(taps):
    return 16 if taps <= 4 else 12


def lane_shift(taps):
    return 10 if taps <= 4 else 6


@dataclass
class Settings:
    acq_en: int = 0
    line_en: int = 0
    kp: int = 2
    ki: int = 4
    k: int = 4
    d_init: int = 0
    t_init: int = 0x0080000
    ref_offset: int = 0
    lock_tol: int = 8
    lock_count: int = 4
    line_level: int = 0
    line_width: int = 4
    sweep_points: int = 0

    def register_values(self):
        return [
            (LOOP_CTRL, (self.kp & 0x1F) | (self.ki & 0x1F) << 8 | (self.k & 0xFF) << 16),
            (D_INIT, self.d_init & 0x0FFFFFFF),
            (T_INIT, self.t_init & 0x03FFFFFF),
            (REF_OFFSET, self.ref_offset & 0xFFF),
            (LOCK_CTRL, (self.lock_tol & 0x3F) | (self.lock_count & 0xF) << 8),
            (LINE_CTRL, (self.line_level & 0xFFF) | (self.line_width & 0xFF) << 16),
            (SWEEP_POINTS, self.sweep_points & 0xFFFFFFFF),
        ]

    def control_value(self):
        return (self.acq_en & 1) | (self.line_en & 1) << 1

    def apply(self, offset, data):
        if offset == CTRL:
            self.acq_en = data & 1
            self.line_en = data >> 1 & 1
        elif offset == LOOP_CTRL:
            self.kp = data & 0x1F
            self.ki = data >> 8 & 0x1F
            self.k = data >> 16 & 0xFF
        elif offset == D_INIT:
            self.d_init = signed(data, 28)
        elif offset == T_INIT:
            self.t_init = data & 0x03FFFFFF
        elif offset == REF_OFFSET:
            self.ref_offset = signed(data, 12)
        elif offset == LOCK_CTRL:
            self.lock_tol = data & 0x3F
            self.lock_count = data >> 8 & 0xF
        elif offset == LINE_CTRL:
            self.line_level = signed(data, 12)
            self.line_width = data >> 16 & 0xFF
        elif offset == SWEEP_POINTS:
            self.sweep_points = data & 0xFFFFFFFF


def coefficient_rows(table, taps):
    width = coefficient_width(taps)
    rows = []
    for weights in table:
        row = 0
        for k, weight in enumerate(weights):
            row |= (weight & ((1 << width) - 1)) << (width * k)
        rows.append(row)
    return rows


def table_from_rows(rows, taps):
    width = coefficient_width(taps)
    return [[signed(row >> (width * k), width) for k in range(taps)] for row in rows]


def register_writes(settings, table, taps):
    writes = list(settings.register_values())
    for r, row in enumerate(coefficient_rows(table, taps)):
        writes.append((COEF_WINDOW + 8 * r, row & 0xFFFFFFFF))
        writes.append((COEF_WINDOW + 8 * r + 4, row >> 32))
    writes.append((CTRL, settings.control_value()))
    return writes


def settings_from_writes(writes, taps):
    settings = Settings()
    rows = [0] * 64
    for offset, data in writes:
        if COEF_WINDOW <= offset < COEF_WINDOW + 8 * 64:
            r = (offset - COEF_WINDOW) >> 3
            if offset & 4:
                rows[r] = (rows[r] & 0xFFFFFFFF) | data << 32
            else:
                rows[r] = (rows[r] & ~0xFFFFFFFF) | data
        else:
            settings.apply(offset, data)
    return settings, table_from_rows(rows, taps)


@dataclass
class Stimulus:
    valid: np.ndarray
    start: np.ndarray
    samples: np.ndarray

    def __len__(self):
        return len(self.valid)

    def words(self):
        for t in range(len(self)):
            word = int(self.start[t]) << 121 | int(self.valid[t]) << 120
            for i in range(CHANNELS):
                word |= (int(self.samples[t, i]) & 0xFFF) << (12 * i)
            yield word

    @classmethod
    def from_words(cls, words):
        count = len(words)
        valid = np.zeros(count, dtype=np.int8)
        start = np.zeros(count, dtype=np.int8)
        samples = np.zeros((count, CHANNELS), dtype=np.int64)
        for t, word in enumerate(words):
            valid[t] = word >> 120 & 1
            start[t] = word >> 121 & 1
            for i in range(CHANNELS):
                samples[t, i] = signed(word >> (12 * i), 12)
        return cls(valid, start, samples)


@dataclass
class Crossing:
    line: int
    sample: int
    position: int


@dataclass
class Event:
    cycle: int
    sweep: int
    grid: int
    position: int
    base: int
    released: int = -1


@dataclass
class Item:
    kind: str
    cycle: int
    sweep: int
    grid: int = 0
    event: Event = None
    value: int = 0


@dataclass
class SweepSummary:
    number: int
    start_cycle: int
    anchor_cycle: int = -1
    anchor_sample: int = -1
    end_cycle: int = -1
    used: int = 0
    skipped: int = 0
    issued: int = 0
    first_sample: int = -1
    last_sample: int = -1
    last_period: int = 0
    conflict: bool = False


@dataclass
class Result:
    points: list = field(default_factory=list)
    records: list = field(default_factory=list)
    flags: int = 0
    window_samples: int = 0
    events: list = field(default_factory=list)
    corrections: list = field(default_factory=list)
    misses: list = field(default_factory=list)
    sweeps: list = field(default_factory=list)
    line_ends: list = field(default_factory=list)
    record_cycles: list = field(default_factory=list)
    stats: collections.Counter = field(default_factory=collections.Counter)


def crossing_position(previous, current, sample):
    q = min(63, 64 * abs(previous) // (abs(previous) + abs(current)))
    return ((((sample - 1) & 0xFFFF) << FRAC) + (q << 12)) & POSITION_MASK


def find_crossings(stimulus, ref_offset):
    crossings = []
    previous = None
    sample = 0
    for line in np.flatnonzero(stimulus.valid):
        r = int(stimulus.samples[line, 8]) - ref_offset
        if previous is not None and (r < 0) != (previous < 0):
            crossings.append(Crossing(int(line), sample, crossing_position(previous, r, sample)))
        previous = r
        sample += 1
    return crossings


def anchor_phase(x0, d_init, n):
    return signed(x0 + d_init - (n << FRAC), 34)


def pair_error(x, d_init, predicted, csum, csum_issue):
    return signed(x + d_init - predicted, 34) - (csum - csum_issue)


def loop_update(e, kp, ki, t):
    c = clamp(e >> kp, C_MIN, C_MAX)
    t_sum = t + (e >> ki)
    return c, clamp(t_sum, T_MIN, T_MAX), t_sum < T_MIN


def recurrence(dc, t, v, n, skipping=False):
    if skipping and dc < 0:
        return "skip", None, dc + t - v * ONE
    if v and dc < ONE:
        return "event", ((n << FRAC) + dc) & POSITION_MASK, dc - ONE + t
    if v:
        return None, None, dc - ONE
    return None, None, dc


def centroid(weights):
    total = sum(weights)
    moment = sum(w * k for k, w in enumerate(weights))
    return 256 * moment // total


def lane_outputs(bases, phases, sample_lines, stimulus, table, taps):
    bases = np.asarray(bases, dtype=np.int64)
    coefficients = np.array(table, dtype=np.int64)[np.asarray(phases, dtype=np.int64)]
    accumulator = np.zeros((len(bases), LANES), dtype=np.int64)
    for k in range(taps):
        index = bases - 1 + k
        # a sample never received since the reset reads as 0
        present = (index >= 0) & (index < len(sample_lines))
        lines = sample_lines[np.where(present, index, 0)]
        values = stimulus.samples[lines, :LANES] * present[:, None]
        accumulator += coefficients[:, k][:, None] * values
    shift = lane_shift(taps)
    return np.clip((accumulator + (1 << (shift - 1))) >> shift, -32767, 32767)


def record_word(kind, sweep, number, word1, word2, stamp):
    word0 = kind << 28 | (sweep & 0xFFF) << 16 | number & 0xFFFF
    return word0 | (word1 & 0xFFFFFFFF) << 32 | (word2 & 0xFFFFFFFF) << 64 | (stamp & 0xFFFFFFFF) << 96


def point_word(sweep, grid, lanes):
    word = (sweep & 0xFFF) << 160 | (grid & 0xFFFFFFFF) << 128
    for i, value in enumerate(lanes):
        word |= (int(value) & 0xFFFF) << (16 * i)
    return word


class Acquisition:
    def __init__(self, settings, table, taps=4):
        self.initial = settings
        self.table = table
        self.taps = taps

    def run(self, stimulus, flush=64, writes=()):
        self.stimulus = stimulus
        self.settings = replace(self.initial)
        self.k = self.settings.k or 1
        self.result = Result()
        self.stats = self.result.stats
        self.sample_lines = np.flatnonzero(stimulus.valid)
        crossings = {c.line + 5: c for c in find_crossings(stimulus, self.settings.ref_offset)}
        schedule = collections.defaultdict(list)
        for cycle, offset, data in writes:
            schedule[cycle].append((offset, data))

        self.state = "idle"
        self.sweep = None
        self.d = 0
        self.t = max(self.settings.t_init, T_MIN)
        self.g = 0
        self.n = 0
        self.csum = 0
        self.lock_count = 0
        self.rate_limit = False
        self.pair_miss = False
        self.limit = False
        self.pairs = collections.deque(maxlen=PAIR_DEPTH)
        self.listed = False
        self.retained = False
        self.last_take = -TAKE_SPACING
        self.skipped_sweeps = 0
        self.issued = collections.deque()
        self.in_flight = collections.deque()
        self.queue = collections.deque()
        self.last_release = -2
        self.behind_drop = None
        self.stream = []
        self.line_records = []
        self.run_weights = None
        self.divider_free = 0

        length = len(stimulus)
        for cycle in range(length + flush):
            line = cycle - 2
            inside = 0 <= line < length
            v = int(inside and stimulus.valid[line])
            self.release(cycle)
            for offset, data in schedule.get(cycle, ()):
                self.settings.apply(offset, data)
            flushed = True
            early = inside and stimulus.start[line] and self.settings.acq_en and cycle - self.last_take < TAKE_SPACING
            if early:
                self.skipped_sweeps += 1
            if inside and stimulus.start[line] and self.settings.acq_en and not early:
                self.last_take = cycle
                self.start_sweep(cycle, line, v)
            elif self.state != "idle" and (not self.settings.acq_en or self.limit):
                self.end_sweep(cycle)
            else:
                flushed = False
            if not flushed and cycle in crossings:
                self.arrive(cycle, crossings[cycle])
            if self.state == "anchoring" and cycle == self.anchor_cycle:
                # the search includes the sample of the anchor cycle
                if not self.settings.line_en:
                    self.run_weights = None
                elif v:
                    self.find_lines(cycle, int(stimulus.samples[line, 9]))
                self.anchor(cycle, v)
            elif self.state in ("skipping", "running"):
                if not self.settings.line_en:
                    self.run_weights = None
                elif v:
                    self.find_lines(cycle, int(stimulus.samples[line, 9]))
                self.track(cycle, v)
            sweep_points = self.settings.sweep_points
            self.limit = self.state in ("skipping", "running") and sweep_points and self.g >= sweep_points
            self.n += v

        self.result.flags = self.flags()
        self.write_stream()
        return self.result

    # event queue, which also holds the drop of the points skipped at the anchor
    def release(self, cycle):
        if self.queue and cycle >= self.last_release + 2:
            head = self.queue[0]
            last_tap = head.base + self.taps - 2
            if head.base < 0 or last_tap < len(self.sample_lines) and self.sample_lines[last_tap] <= cycle:
                head.released = cycle
                self.last_release = cycle
                self.queue.popleft()

        # the point issued with the end of the skips follows their drop one cycle later
        if self.behind_drop is not None:
            self.enqueue(*self.behind_drop)
            self.behind_drop = None

    def enqueue(self, item, event):
        if len(self.queue) == QUEUE_DEPTH:
            self.stats["queue_drop"] += 1
            item.kind = "drop"
            item.event = None
        else:
            self.queue.append(event)
            points = sum(1 for e in self.queue if e.base >= 0)
            self.stats["queue_peak"] = max(self.stats["queue_peak"], points)

    # sweep control
    def start_sweep(self, cycle, line, v):
        conflict = (self.state == "skipping" or self.state == "anchoring" and cycle == self.anchor_cycle
                    or self.state == "running" and v and self.d + self.due_correction(cycle) < ONE)
        if self.state != "idle":
            self.end_sweep(cycle)
        number = self.sweep.number + 1 if self.sweep else 0
        self.sweep = SweepSummary(number, cycle, conflict=conflict)
        self.stats["start_on_event"] += conflict
        self.result.sweeps.append(self.sweep)
        self.stream.append(Item("start", cycle, number, value=self.settings.t_init & 0x03FFFFFF))
        self.state = "waiting"
        self.start_line = line
        self.k = self.settings.k or 1
        self.t = max(self.settings.t_init, T_MIN)
        self.rate_limit = self.settings.t_init < T_MIN
        self.pair_miss = False
        self.g = 0
        self.crossing_count = 0
        self.lock_count = 0
        self.pairs.clear()
        self.listed = False
        self.retained = False
        self.issued.clear()
        self.in_flight.clear()
        self.run_weights = None
        self.line_number = 0

    def end_sweep(self, cycle):
        self.stream.append(Item("end", cycle, self.sweep.number, self.g))
        self.sweep.end_cycle = cycle
        self.sweep.used = self.g
        self.state = "idle"
        self.limit = False
        self.in_flight.clear()
        self.run_weights = None

    # crossing in its cycle 5: anchor or pairing
    def arrive(self, cycle, crossing):
        if self.state == "waiting":
            if crossing.line >= self.start_line:
                self.state = "anchoring"
                self.anchor_cycle = cycle + 3
                self.anchor_position = crossing.position
            return
        if self.state == "idle":
            return
        self.crossing_count += 1
        target = self.crossing_count * self.k
        # points issued up to cycle 3 of the crossing's sample
        while self.issued and self.issued[0][3] <= cycle - 2:
            self.pairs.append(self.issued.popleft())
            self.listed = True
        # the entry paired last stays in the list until this read discards it
        holds = bool(self.pairs) or self.retained
        self.retained = False
        while self.pairs and self.pairs[0][0] < target:
            self.pairs.popleft()
        if self.pairs and self.pairs[0][0] == target:
            _, predicted, csum_issue, issue_cycle = self.pairs.popleft()
            self.retained = True
            self.in_flight.append((cycle + 3, crossing, predicted, csum_issue))
            self.stats[f"pair_issued_cycle_{issue_cycle - cycle + 5}"] += 1
        elif not self.listed:
            # point skipped at the anchor: no update and no fault
            self.stats["pair_skipped"] += 1
        else:
            self.pair_miss = True
            self.stats["pair_miss"] += 1
            # a list that has held a point but is empty at this read
            self.stats["pair_miss_list_empty"] += not holds
            late = [entry[3] for entry in self.issued if entry[0] == target]
            if late:
                self.stats[f"miss_issued_cycle_{late[0] - cycle + 5}"] += 1
            self.result.misses.append((cycle, self.sweep.number, self.crossing_count))

    def anchor(self, cycle, v):
        dc = anchor_phase(self.anchor_position, self.settings.d_init, self.n)
        assert -D_LIMIT <= dc < D_LIMIT, "anchor phase out of range"
        self.sweep.anchor_cycle = cycle
        self.sweep.anchor_sample = self.n
        self.state = "skipping"
        self.step(cycle, dc, 0, self.t, v)

    def due_correction(self, cycle):
        if not self.in_flight or self.in_flight[0][0] != cycle:
            return 0
        _, crossing, predicted, csum_issue = self.in_flight[0]
        e = pair_error(crossing.position, self.settings.d_init, predicted, self.csum, csum_issue)
        return loop_update(e, self.settings.kp, self.settings.ki, self.t)[0]

    # tracking loop, a paired crossing acting in its cycle 8
    def track(self, cycle, v):
        settings = self.settings
        c = 0
        t_next = self.t
        if self.in_flight and self.in_flight[0][0] == cycle:
            _, crossing, predicted, csum_issue = self.in_flight.popleft()
            e = pair_error(crossing.position, settings.d_init, predicted, self.csum, csum_issue)
            c, t_next, below = loop_update(e, settings.kp, settings.ki, self.t)
            self.rate_limit |= below
            if abs(e) < settings.lock_tol << 12:
                self.lock_count = min(15, self.lock_count + 1)
            else:
                self.lock_count = 0
            self.result.corrections.append((cycle, self.sweep.number, self.crossing_count, e, c, t_next, v))
            if c:
                self.stats["corrections"] += 1
                self.stats["corrections_invalid_cycle"] += not v
        self.step(cycle, self.d + c, c, t_next, v)

    def step(self, cycle, dc, c, t_next, v):
        sweep = self.sweep
        outcome, position, self.d = recurrence(dc, self.t, v, self.n, self.state == "skipping")
        assert -D_LIMIT <= self.d < D_LIMIT, "D out of range"
        skips_end = False
        if outcome == "skip":
            self.stream.append(Item("drop", cycle, sweep.number, self.g))
            sweep.skipped += 1
            self.g += 1
        else:
            skips_end = self.state == "skipping" and sweep.skipped > 0
            self.state = "running"
        if skips_end:
            if len(self.queue) == QUEUE_DEPTH:
                self.stats["queue_drop_held"] += 1
            self.queue.append(Event(cycle, sweep.number, 0, 0, -1))
        if outcome == "event":
            event = Event(cycle, sweep.number, self.g, position, self.n + (dc >> FRAC))
            self.result.events.append(event)
            sweep.issued += 1
            if sweep.first_sample < 0:
                sweep.first_sample = event.base
            sweep.last_sample = event.base
            sweep.last_period = self.t
            if self.g % self.k == 0 and self.g:
                self.issued.append((self.g, position, self.csum + c, cycle))
            item = Item("point", cycle, sweep.number, self.g, event)
            self.stream.append(item)
            if skips_end:
                self.behind_drop = (item, event)
            else:
                self.enqueue(item, event)
            self.g += 1
        self.csum += c
        self.t = t_next

    # line finder
    def find_lines(self, cycle, x9):
        level = self.settings.line_level
        if x9 < level:
            if self.run_weights is None:
                self.run_weights = []
                self.run_grid = self.g
            self.run_weights.append(level - x9)
            if len(self.run_weights) == RUN_LIMIT:
                self.finish_run(cycle)
        elif self.run_weights is not None:
            self.finish_run(cycle)

    def finish_run(self, cycle):
        weights = self.run_weights
        self.run_weights = None
        if len(weights) < (self.settings.line_width or 1):
            return
        self.result.line_ends.append(cycle)
        if cycle < self.divider_free:
            self.stats["line_divider_drop"] += 1
            return
        self.divider_free = cycle + DIVIDER_CYCLES
        word = record_word(RECORD_LINE, self.sweep.number, self.line_number, self.run_grid,
                           centroid(weights) << 16 | len(weights) << 8, UNKNOWN_STAMP)
        self.line_records.append((cycle + DIVIDER_CYCLES, word))
        self.line_number += 1

    def flags(self):
        flags = 0
        if self.state in ("skipping", "running"):
            flags |= FLAG_ANCHORED
            if self.lock_count >= self.settings.lock_count:
                flags |= FLAG_LOCKED
        if self.rate_limit:
            flags |= FLAG_RATE_LIMIT
        if self.pair_miss:
            flags |= FLAG_PAIR_MISS
        return flags

    # fifo writer, which keeps the order of the loop's items
    def write_stream(self):
        result = self.result
        written = []
        records = []
        points_written = 0
        sweep_points = 0
        gap = None
        for index, item in enumerate(self.stream):
            if item.kind == "point" and item.event.released < 0:
                behind = self.stream[index:]
                self.stats["points_waiting"] = sum(1 for i in behind if i.kind == "point")
                self.stats["items_behind_waiting"] = sum(1 for i in behind if i.kind != "point")
                break
            if item.kind == "drop":
                if gap is None:
                    gap = [item.sweep, item.grid, 0]
                gap[2] += 1
                continue
            if gap is not None:
                records.append((item.cycle, record_word(RECORD_GAP, gap[0], 0, gap[1], gap[2], points_written)))
                gap = None
            if item.kind == "point":
                written.append(item.event)
                points_written += 1
                sweep_points += 1
            elif item.kind == "start":
                sweep_points = 0
                records.append((item.cycle, record_word(RECORD_START, item.sweep, 0, 0, item.value, points_written)))
            elif item.kind == "end":
                records.append((item.cycle, record_word(RECORD_END, item.sweep, 0, item.grid, sweep_points,
                                                        points_written)))

        # a line record joins the queue when its divider finishes
        merged = sorted([(cycle, 0, i, word) for i, (cycle, word) in enumerate(records)]
                        + [(cycle, 1, i, word) for i, (cycle, word) in enumerate(self.line_records)])
        result.record_cycles = [(cycle, kind) for cycle, kind, _, _ in merged]
        result.records = [word for _, _, _, word in merged]

        lanes = lane_outputs([e.base for e in written], [(e.position >> 12) & 63 for e in written],
                             self.sample_lines, self.stimulus, self.table, self.taps)
        result.points = [point_word(e.sweep, e.grid, values) for e, values in zip(written, lanes)]
        # one grid period per point, from the first point's base sample
        for sweep in result.sweeps:
            if sweep.issued:
                result.window_samples += sweep.last_sample - sweep.first_sample + (sweep.last_period >> FRAC)


def read_hex(path):
    values = []
    for text in Path(path).read_text().splitlines():
        text = text.strip()
        if text and not text.startswith("//"):
            values.append(int(text, 16))
    return values


def write_hex(path, header, values, digits):
    lines = [f"// {header}"]
    lines += [f"{value:0{digits}x}" for value in values]
    Path(path).write_text("\n".join(lines) + "\n")


def load_case(folder, taps):
    folder = Path(folder)
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(folder / "regs.hex")]
    settings, table = settings_from_writes(writes, taps)
    stimulus = Stimulus.from_words(read_hex(folder / "stim.hex"))
    return settings, table, stimulus


def write_debug(result, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "events.txt", "w") as out:
        out.write("# cycle sweep grid position_hex position_samples released (cycle c handles stimulus line c - 2)\n")
        for event in result.events:
            out.write(f"{event.cycle} {event.sweep} {event.grid} {event.position:09x} "
                      f"{event.position / ONE:.6f} {event.released}\n")
    with open(folder / "corrections.txt", "w") as out:
        out.write("# cycle sweep crossing error correction period valid\n")
        for cycle, sweep, j, e, c, t, v in result.corrections:
            out.write(f"{cycle} {sweep} {j} {e / ONE:.6f} {c / ONE:.6f} {t / ONE:.6f} {v}\n")


def case_taps(folder):
    header = (Path(folder) / "regs.hex").read_text().split("\n", 1)[0]
    match = re.search(r"for TAPS (\d)", header)
    if not match:
        raise ValueError(f"{folder}: regs.hex does not name its TAPS")
    return int(match.group(1))


def compare_case(folder, taps=None, debug=None):
    folder = Path(folder)
    if taps is None:
        taps = case_taps(folder)
    settings, table, stimulus = load_case(folder, taps)
    acquisition = Acquisition(settings, table, taps)
    result = acquisition.run(stimulus)
    if debug:
        write_debug(result, Path(debug) / folder.name)
    failures = []
    meta = read_hex(folder / "meta.hex")
    expected = [len(stimulus), len(register_writes(settings, table, taps)), len(result.points),
                len(result.records), result.flags]
    if meta[:5] != expected:
        failures.append(f"meta.hex holds {meta[:5]}, the model gives {expected}")
    if meta[6:7] != [acquisition.skipped_sweeps]:
        failures.append(f"meta.hex line 6 holds {meta[6:7]}, the model refuses {acquisition.skipped_sweeps} starts")
    if read_hex(folder / "points.hex") != result.points:
        failures.append("points.hex differs")
    if read_hex(folder / "records.hex") != result.records:
        failures.append("records.hex differs")
    return result, failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the reference model on a test case folder.")
    parser.add_argument("case", help="case folder, for example tests/cases/short")
    parser.add_argument("--taps", type=int, default=None, choices=(3, 4, 5))
    parser.add_argument("--debug", default=str(Path(__file__).resolve().parents[1] / "build" / "model"),
                        help="folder for the event listings")
    args = parser.parse_args(argv)

    name = Path(args.case).name
    result, failures = compare_case(args.case, args.taps, args.debug)
    for failure in failures:
        print(f"{name}: {failure}")
    print(f"{name}: {len(result.points)} points, {len(result.records)} records, flags {result.flags:x}, "
          f"{'MISMATCH' if failures else 'MATCH'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
