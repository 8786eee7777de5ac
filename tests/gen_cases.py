import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import saintes_model as model  # noqa: E402

PERIOD_NS = 8.695
THROUGHPUT_GOAL = 57.5
RECORD_MARGIN = 32
LINE_SPACING = 40
TAKE_SPACING = 64
MAX_CYCLES = 45000
D_INIT_LIMIT = 1.5


def q18(value):
    return int(round(value * model.ONE))


def lagrange_table(taps):
    scale = 1 << (model.coefficient_width(taps) - 2)
    nodes = range(-1, taps - 1)
    table = []
    for phase in range(64):
        t = phase / 64
        row = []
        for k in nodes:
            weight = 1.0
            for j in nodes:
                if j != k:
                    weight *= (t - j) / (k - j)
            row.append(int(round(weight * scale)))
        table.append(row)
    return table


class Timeline:
    def __init__(self, count, seed):
        self.count = count
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.channels = np.zeros((count, model.CHANNELS), dtype=np.int64)
        self.gaps = {}
        self.starts = []
        self.tail = 0

    def sample_lines(self):
        lines = np.zeros(self.count, dtype=np.int64)
        line = 0
        for i in range(self.count):
            line += self.gaps.get(i, 0)
            lines[i] = line
            line += 1
        return lines

    def stimulus(self):
        lines = self.sample_lines()
        total = int(lines[-1]) + 1 + self.tail
        valid = np.zeros(total, dtype=np.int8)
        start = np.zeros(total, dtype=np.int8)
        # invalid cycles carry junk, which the design must ignore
        samples = np.random.default_rng(self.seed + 1).integers(-2048, 2048, size=(total, model.CHANNELS))
        valid[lines] = 1
        samples[lines] = self.channels
        for sample, before in self.starts:
            start[lines[sample] - before] = 1
        return model.Stimulus(valid, start, samples)


def photodiodes(timeline):
    n = np.arange(timeline.count)
    rng = timeline.rng
    channels = timeline.channels
    channels[:, 0] = np.round(1500 * np.sin(2 * np.pi * n / 37.3))
    channels[:, 1] = (n * 7) % 4001 - 2000
    channels[:, 2] = rng.integers(-2048, 2048, size=timeline.count)
    channels[:, 3] = np.where((n // 3) % 2, 2047, -2048)
    channels[:, 4] = np.round(900 * np.sin(2 * np.pi * n / 11.7) + 900 * np.sin(2 * np.pi * n / 5.3))
    channels[:, 5] = np.where(n % 97 < 5, 2047, -2048)
    channels[:, 6] = np.clip(np.round(1200 * np.sin(2 * np.pi * n / 230) + rng.normal(0, 150, timeline.count)),
                             -2048, 2047)
    channels[:, 7] = np.where((n // 400) % 2, -2048, 2047)


def random_photodiodes(timeline):
    # full-scale random values on every channel, so that every lane's arithmetic sees all bit patterns
    rng = np.random.default_rng(timeline.seed + 2)
    timeline.channels[:, :8] = rng.integers(-2048, 2048, size=(timeline.count, 8))


def interferometer(timeline, periods, k, offset, steps=(), amplitude=1700, dc=0, noise=0, hold=0, still=()):
    rate = 1.0 / (2 * k * np.asarray(periods, dtype=float))
    phase = np.concatenate(([0.0], np.cumsum(rate[:-1]))) - offset * rate[0]
    for sample, shift in steps:
        phase[sample:] -= shift * rate[sample]
    # the phase stands still for a while and then goes on from where it stopped
    for sample, length in still:
        held = phase[sample + length] - phase[sample]
        phase[sample:sample + length] = phase[sample]
        phase[sample + length:] -= held
    values = dc + np.round(amplitude * np.sin(2 * np.pi * phase))
    if noise:
        values += timeline.rng.integers(-noise, noise + 1, timeline.count)
    # the laser stops before the stimulus ends, so no crossing waits for a point that never comes
    if hold:
        values[-hold:] = values[-hold - 1]
    timeline.channels[:, 8] = np.clip(values, -2048, 2047)
    return phase


def gas_cell(timeline, dips, baseline=1500, noise=2):
    n = np.arange(timeline.count)
    values = baseline + timeline.rng.integers(-noise, noise + 1, timeline.count).astype(float)
    for center, depth, sigma in dips:
        values -= depth * np.exp(-0.5 * ((n - center) / sigma) ** 2)
    timeline.channels[:, 9] = np.clip(np.round(values), -2048, 2047)


class Case:
    def __init__(self, name, settings, timeline, taps, window=False, about="", refused=0, lossy=False):
        self.name = name
        self.lossy = lossy
        self.settings = settings
        self.timeline = timeline
        self.taps = taps
        self.window = window
        self.about = about
        self.refused = refused
        self.table = lagrange_table(taps)

        # a sweep_start that meets a grid event of the running sweep is moved one cycle earlier
        for _ in range(4):
            self.stimulus = timeline.stimulus()
            self.acquisition = model.Acquisition(settings, self.table, taps)
            self.result = self.acquisition.run(self.stimulus)
            takes = self.take_cycles()
            moved = False
            for sweep in self.result.sweeps:
                if sweep.conflict:
                    index = takes.index(sweep.start_cycle)
                    sample, before = timeline.starts[index]
                    timeline.starts[index] = (sample, before + 1)
                    moved = True
            if not moved:
                break

    def take_cycles(self):
        # the cycle in which each sweep_start would be taken
        lines = self.timeline.sample_lines()
        return [int(lines[sample]) - before + 2 for sample, before in self.timeline.starts]

    def refused_takes(self):
        taken = {sweep.start_cycle for sweep in self.result.sweeps}
        return [cycle for cycle in self.take_cycles() if cycle not in taken]

    def check(self, condition, message):
        if not condition:
            raise SystemExit(f"{self.name}: {message}")

    def check_common(self):
        stats = self.result.stats
        self.check(len(self.stimulus) <= MAX_CYCLES, f"{len(self.stimulus)} cycles")
        if self.lossy:
            self.check_lossy()
            return
        self.check(stats["queue_drop"] == 0, "an event found the queue full")
        self.check(stats["queue_peak"] <= 2, f"event queue reached {stats['queue_peak']}")
        self.check(stats["line_divider_drop"] == 0, "a line found the divider busy")
        self.check(abs(self.settings.d_init) <= q18(D_INIT_LIMIT), "D_INIT outside -1.5 to 1.5 samples")
        self.check(stats["start_on_event"] == 0, "a sweep_start met a grid event or skip")
        self.check(stats["items_behind_waiting"] == 0, "a record waits behind a point that is never released")
        self.check(stats["pair_miss_list_empty"] == 0, "a crossing sets PAIR_MISS on a list that has emptied again")
        stream = self.acquisition.stream
        crowded = [i for i, item in enumerate(stream) if item.kind == "point" and queued_behind(stream, i) >= 3]
        self.check(not crowded, "three items queue behind a point that waits for its last tap")
        refused = self.acquisition.skipped_sweeps
        self.check(refused == self.refused == len(self.refused_takes()),
                   f"{refused} sweep_start pulses refused, {self.refused} intended")
        takes = [sweep.start_cycle for sweep in self.result.sweeps]
        self.check(all(b - a >= TAKE_SPACING for a, b in zip(takes, takes[1:])), "takes less than 64 cycles apart")
        if self.settings.line_en:
            valid = self.stimulus.valid
            gas_cell = self.stimulus.samples[:, 9]
            for sweep in self.result.sweeps:
                for cycle in (sweep.start_cycle, sweep.anchor_cycle, sweep.end_cycle):
                    lines = [line for line in range(cycle - 4, cycle + 1) if 0 <= line < len(valid) and valid[line]]
                    self.check(cycle < 0 or all(gas_cell[line] >= self.settings.line_level for line in lines),
                               f"sweep {sweep.number} starts, anchors or ends inside a line")
        ends = self.result.line_ends
        self.check(all(b - a >= LINE_SPACING for a, b in zip(ends, ends[1:])), "lines end too close together")
        stream = [cycle for cycle, kind in self.result.record_cycles if kind == 0]
        for cycle, kind in self.result.record_cycles:
            if kind == 1:
                near = [c for c in stream if abs(c - cycle) < RECORD_MARGIN]
                self.check(not near, f"line record at cycle {cycle} is close to a sweep record at {near}")

    # a lossy case is judged by rules rather than by its exact stream, so the order of its records and
    # the queue's timing need no margin
    def check_lossy(self):
        stats = self.result.stats
        self.check(abs(self.settings.d_init) <= q18(D_INIT_LIMIT), "D_INIT outside -1.5 to 1.5 samples")
        self.check(stats["start_on_event"] == 0, "a sweep_start met a grid event or skip")
        self.check(stats["line_divider_drop"] == 0, "a line found the divider busy")
        self.check(self.acquisition.skipped_sweeps == self.refused == 0, "a sweep_start was refused")

    def throughput(self):
        return len(self.result.points) / (self.result.window_samples * PERIOD_NS * 1e-3)

    def write(self, folder):
        folder = Path(folder) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"generated by tests/gen_cases.py for TAPS {self.taps}, case {self.name}; do not edit"
        writes = model.register_writes(self.settings, self.table, self.taps)
        result = self.result
        meta = [len(self.stimulus), len(writes), len(result.points), len(result.records), result.flags,
                result.window_samples if self.window else 0, self.acquisition.skipped_sweeps]
        model.write_hex(folder / "meta.hex", header, meta, 8)
        model.write_hex(folder / "regs.hex", header, [offset << 32 | data for offset, data in writes], 11)
        model.write_hex(folder / "stim.hex", header, self.stimulus.words(), 31)
        model.write_hex(folder / "points.hex", header, result.points, 43)
        model.write_hex(folder / "records.hex", header, result.records, 32)

    def summary(self):
        result = self.result
        text = (f"{self.name:16s} {len(self.stimulus):6d} cycles {len(result.points):6d} points "
                f"{len(result.records):4d} records flags {result.flags:x}")
        if self.refused:
            text += f" refused {self.refused}"
        if self.window:
            text += f" window {result.window_samples} samples, {self.throughput():.3f} M points/s"
        return f"{text}\n{'':17s}{self.about}"


def linear_settings(**changes):
    settings = model.Settings(acq_en=1, line_en=1, kp=2, ki=4, k=4, d_init=0, t_init=q18(2.0),
                              ref_offset=23, lock_tol=8, lock_count=4, line_level=1000, line_width=4)
    for key, value in changes.items():
        setattr(settings, key, value)
    return settings


def linear_timeline(count, seed, lead, dips, settings):
    timeline = Timeline(count, seed)
    photodiodes(timeline)
    interferometer(timeline, np.full(count, 2.0), settings.k, offset=lead + 5.5, dc=settings.ref_offset)
    gas_cell(timeline, dips)
    timeline.starts.append((lead, 0))
    return timeline


def case_workload(taps):
    points = 20000
    skipped = 7
    settings = linear_settings(sweep_points=points + skipped)
    dips = [(2000 + 4700 * i, 900 + 150 * i, 3 + i) for i in range(8)]
    timeline = linear_timeline(2 * points + 60, 101, 16, dips, settings)
    timeline.tail = 32
    case = Case("workload", settings, timeline, taps, window=True,
                about="linear sweep at T = 2.0 for the throughput figure and the power activity")
    case.check(len(case.result.points) == points, "points")
    case.check(not case.result.flags & model.FLAG_RATE_LIMIT, "rate limit")
    case.check(case.throughput() >= THROUGHPUT_GOAL, "throughput below the goal with no point lost")
    case.check(len(case.result.points) - 2 < THROUGHPUT_GOAL * case.result.window_samples * PERIOD_NS * 1e-3,
               "two lost points would still meet the goal")
    return case


def case_backpressure(taps):
    settings = linear_settings(sweep_points=14907)
    dips = [(1500 + 3900 * i, 1200, 4) for i in range(7)]
    timeline = linear_timeline(30000, 303, 20, dips, settings)
    timeline.tail = 32
    return Case("backpressure", settings, timeline, taps, window=True,
                about="one long sweep that overflows the sample FIFO when the drain is ready 40% of the time")


def case_short(taps):
    settings = linear_settings(ref_offset=-40, sweep_points=1405)
    timeline = linear_timeline(3000, 1010, 20, [(900, 1400, 5), (2100, 2200, 9)], settings)
    timeline.tail = 64
    return Case("short", settings, timeline, taps,
                about="short linear sweep used as background traffic")


def chirp_periods(count):
    n = np.arange(count)
    return 2.9 - 0.55 * np.cos(2 * np.pi * n / 20000) + 0.04 * np.sin(2 * np.pi * n / 1700)


def case_nonlinear(taps, name, count, seed):
    settings = model.Settings(acq_en=1, line_en=1, kp=2, ki=4, k=4, d_init=0, t_init=q18(2.38),
                              ref_offset=85, lock_tol=8, lock_count=4, line_level=900, line_width=3,
                              sweep_points=0)
    timeline = Timeline(count, seed)
    photodiodes(timeline)
    interferometer(timeline, chirp_periods(count), settings.k, offset=30.3, dc=settings.ref_offset, noise=3,
                   hold=40)
    rng = np.random.default_rng(seed + 1)
    restart = count - 600
    dips = []
    center = 400.0
    while center < restart - 400:
        dips.append((center, float(rng.uniform(800, 3200)), float(rng.uniform(1.5, 25))))
        center += rng.uniform(500, 1400)
    dips.append((restart - 85, 1800.0, 4.0))
    dips.append((restart + 300, 2500.0, 6.0))
    if count > 30000:
        dips.append((count / 2, 1400.0, 160.0))
    gas_cell(timeline, dips)
    timeline.starts += [(30, 0), (restart, 0)]
    timeline.tail = 40
    case = Case(name, settings, timeline, taps,
                about="chirped sweep with absorption lines, restarted near the end")
    case.check(case.result.flags & model.FLAG_LOCKED, "the second sweep does not lock")
    return case


def case_sweep_lengths(taps):
    settings = linear_settings(sweep_points=301, line_en=0)
    count = 4560
    timeline = Timeline(count, 404)
    photodiodes(timeline)
    gas_cell(timeline, [])

    # anchors at 0.3 and 0.7 of a sample, the second with an adc_valid gap after the anchor sample,
    # skip seven points and six; the interferometer stands still for 40 samples after the start at 3800,
    # so that sweep anchors late and writes five points before the next start, 66 cycles after its take
    starts = [20, 700, 1380, 2060, 2460, 3140, 3800, 3865]
    fractions = [0.3, 0.7, 0.3, 0.7, None, 0.7, 0.7, None]
    stills = {3800: 40}
    base = None
    steps = []
    for start, fraction in zip(starts, fractions):
        if fraction is None:
            continue
        still = stills.get(start, 0)
        wanted = start + 4 + fraction + still
        if fraction > 0.5:
            timeline.gaps[start + 6 + still] = 1
        if base is None:
            base = offset = wanted
            continue
        shift = (wanted - offset) % 8
        steps.append((start - 12, shift))
        offset += shift
    interferometer(timeline, np.full(count, 2.0), settings.k, offset=base, steps=steps, dc=settings.ref_offset,
                   still=[(start + 1, length) for start, length in stills.items()])
    timeline.starts += [(s, 0) for s in starts]
    timeline.tail = 1500
    case = Case("sweep_lengths", settings, timeline, taps,
                about="sweeps of 301 grid indices with 294 and 295 points, two cut short, one of five points")
    sweeps = case.result.sweeps
    written = [s.issued for s in sweeps]
    case.check({w % 2 for w in written} == {0, 1} and written[6] == 5, f"points per sweep {written}")
    case.check(sweeps[-1].used == 301 and sweeps[-1].end_cycle >= 0, "the last sweep does not reach its limit")
    return case


def case_mid_sweep(taps):
    settings = linear_settings(sweep_points=0)
    count = 6000
    timeline = Timeline(count, 505)
    photodiodes(timeline)
    gas_cell(timeline, [(700, 1500, 4), (2300, 2000, 6), (3600, 1700, 5)])

    # crossings at 24.5 + 8 m; the interferometer stands still for 56 samples from sample 1501, so sweep 1,
    # started on sample 1505, anchors on sample 1561, and later crossings lie at 80.5 + 8 m. Six invalid
    # lines after sample 1561 let sweep 1 skip point 0 in its anchor cycle and issue point 1 in the next,
    # before sweep 2 starts two cycles after the anchor and 64 cycles after the take of sweep 1. Sample
    # 3001 completes a crossing, and the start on sample 3064 comes 63 cycles after that take and is
    # refused. The interferometer stands still for 72 samples from sample 4501, so sweep 4 has no anchor
    # before sweep 5 starts 66 cycles later
    interferometer(timeline, np.full(count, 2.0), settings.k, offset=24.5, dc=settings.ref_offset, hold=40,
                   still=[(1501, 56), (4501, 72)])
    timeline.gaps[1562] = 6
    timeline.starts += [(20, 0), (1505, 0), (1563, 0), (3001, 0), (3064, 0), (4500, 0), (4566, 0)]
    timeline.tail = 40
    case = Case("mid_sweep", settings, timeline, taps, refused=1,
                about="sweep_start in mid-sweep, right after an anchor, on an anchor sample, before an anchor, "
                      "and one refused")
    sweeps = case.result.sweeps
    lines = timeline.sample_lines()
    case.check(len(sweeps) == 6, f"{len(sweeps)} sweeps")
    case.check(sweeps[1].anchor_cycle == lines[1561] + 8 and sweeps[2].start_cycle == sweeps[1].anchor_cycle + 2,
               "sweep 2 does not start two cycles after the anchor of sweep 1")
    case.check(sweeps[2].start_cycle - sweeps[1].start_cycle == TAKE_SPACING,
               "sweep 2 is not taken exactly 64 cycles after sweep 1")
    case.check(sweeps[1].issued == 1, "sweep 1 should issue exactly one point")
    case.check(sweeps[3].anchor_cycle == lines[3001] + 8, "sweep 3 does not anchor on the sample of its start")
    case.check(case.refused_takes() == [sweeps[3].start_cycle + TAKE_SPACING - 1],
               "the refused start is not 63 cycles after the take of sweep 3")
    refused = case.refused_takes()[0]
    case.check(any(e.sweep == 3 and e.cycle > refused for e in case.result.events)
               and sweeps[3].end_cycle == sweeps[4].start_cycle, "sweep 3 does not go on after the refused start")
    case.check(sweeps[4].anchor_cycle < 0 and sweeps[4].used == 0, "sweep 4 should end before its anchor")
    locked = model.FLAG_LOCKED | model.FLAG_ANCHORED
    case.check(case.result.flags & locked == locked, "last sweep not locked")
    return case


def correction_offsets(result):
    events = {}
    for event in result.events:
        events.setdefault(event.sweep, []).append(event.cycle)
    offsets = []
    for cycle, sweep, _, _, correction, _, valid in result.corrections:
        before = [c for c in events.get(sweep, []) if c <= cycle]
        if before and correction:
            offsets.append((sweep, cycle - before[-1], correction))
    return offsets


def case_corrections(taps):
    settings = linear_settings(kp=0, ki=4, t_init=q18(2.0), line_en=0, sweep_points=0)
    split = 6500
    ramp = 2500
    count = 17500
    timeline = Timeline(count, 606)
    random_photodiodes(timeline)
    gas_cell(timeline, [])

    # the second sweep starts at T = 2.0 and slows smoothly to 3.0, which the loop follows
    progress = np.clip((np.arange(count) - split - 100) / ramp, 0.0, 1.0)
    periods = np.where(np.arange(count) < split, 2.0, 2.5 - 0.5 * np.cos(np.pi * progress))
    rng = np.random.default_rng(607)

    # short adc_valid gaps move the crossings' cycles against the grid events, which the sign of the error
    # alone would tie together
    for sample in rng.choice(np.arange(300, count - 100), size=count // 16, replace=False):
        timeline.gaps[int(sample)] = int(rng.integers(1, 3))
    steps = []
    for first, last in ((300, split - 200), (split + ramp + 400, count - 200)):
        sample = first
        while sample < last:
            shift = float(rng.uniform(0.2, 0.7)) * (1 if rng.integers(2) else -1)
            steps.append((sample, shift))
            sample += int(rng.integers(90, 160))
    interferometer(timeline, periods, settings.k, offset=25.5, steps=steps, dc=settings.ref_offset, hold=40)
    timeline.starts += [(20, 0), (split, 0)]
    timeline.tail = 40
    case = Case("corrections", settings, timeline, taps,
                about="phase steps that land large corrections of both signs in every cycle of a grid period")
    offsets = correction_offsets(case.result)
    for sweep, period in ((0, 2), (1, 3)):
        for offset in range(period):
            for sign in (1, -1):
                hits = [c for s, o, c in offsets if s == sweep and o == offset and c * sign >= model.ONE // 4]
                case.check(hits, f"sweep {sweep}: no correction of sign {sign} at offset {offset}")
    return case


def case_k1_step(taps):
    settings = linear_settings(k=1, kp=2, ki=4, d_init=q18(0.75), line_en=0, sweep_points=0)
    count = 3000
    timeline = Timeline(count, 707)
    photodiodes(timeline)
    gas_cell(timeline, [])

    # after the step of -0.6, points come in cycle 3 of their crossing's sample, and the gap moves one to cycle 4
    timeline.gaps[1007] = 1
    interferometer(timeline, np.full(count, 2.0), settings.k, offset=22.5, steps=[(1000, -0.6), (2000, 0.6)],
                   dc=settings.ref_offset, hold=40)
    timeline.starts.append((20, 0))
    timeline.tail = 40
    case = Case("k1_step", settings, timeline, taps,
                about="K = 1 at T = 2.0 with three corrections in flight when a phase step arrives")
    stats = case.result.stats
    case.check(stats["pair_issued_cycle_3"] and stats["miss_issued_cycle_4"],
               "no point paired from cycle 3 or missed from cycle 4 of its crossing's sample")
    return case


def case_valid_gaps(taps):
    settings = linear_settings(kp=0, ki=4, line_en=1, sweep_points=0)
    count = 9000
    timeline = Timeline(count, 808)
    photodiodes(timeline)
    gas_cell(timeline, [(1100, 1600, 5), (4100, 2400, 8), (7300, 1500, 4)])
    rng = np.random.default_rng(809)
    for sample in rng.choice(np.arange(40, count), size=count // 12, replace=False):
        timeline.gaps[int(sample)] = int(rng.choice([1, 1, 1, 2, 3, 5]))

    # long gaps start right after a crossing, so its correction falls in the gap
    steps = []
    crossing = 24.5
    for index, length in enumerate([8, 9, 10, 12, 16, 20, 24, 32, 40, 64, 100, 7, 11, 13, 30, 48]):
        crossing_sample = int(crossing + 8 * (40 + 30 * index)) + 1
        steps.append((crossing_sample - 6, -0.6 if index % 3 else 0.6))
        for sample in range(crossing_sample - 6, crossing_sample + 2):
            timeline.gaps.pop(sample, None)
        timeline.gaps[crossing_sample + 1] = length
    interferometer(timeline, np.full(count, 2.0), settings.k, offset=crossing, steps=steps, dc=settings.ref_offset,
                   hold=40)
    timeline.starts.append((20, 0))
    timeline.tail = 40
    case = Case("valid_gaps", settings, timeline, taps,
                about="adc_valid gaps of 1 to 100 cycles with corrections applied in invalid cycles")
    stats = case.result.stats
    case.check(stats["corrections_invalid_cycle"] >= 8, "too few corrections in invalid cycles")
    cycles = [event.cycle for event in case.result.events]
    case.check(any(b - a == 1 for a, b in zip(cycles, cycles[1:])), "no two grid events in consecutive cycles")
    return case


def case_reservations(taps):
    settings = linear_settings(sweep_points=200, line_width=3)
    sweeps = 40
    length = 440
    count = sweeps * length + 60
    timeline = Timeline(count, 909)
    photodiodes(timeline)
    dips = []
    for sweep in range(sweeps):
        first = 20 + sweep * length
        timeline.starts.append((first, 0))
        for line in range(6):
            dips.append((first + 60 + 50 * line, 1300 + 100 * line, 2 + line % 3))
    gas_cell(timeline, dips)
    interferometer(timeline, np.full(count, 2.0), settings.k, offset=24.5, dc=settings.ref_offset)
    timeline.tail = 40
    case = Case("reservations", settings, timeline, taps,
                about="forty short sweeps with six lines each, for a drain held off for a long time")
    case.check(len(case.result.records) == sweeps * 9, f"{len(case.result.records)} records")
    return case


def case_stall(taps):
    settings = linear_settings(sweep_points=0, line_en=0)
    count = 1600
    stop = 800
    gap = 200
    timeline = Timeline(count, 1212)
    random_photodiodes(timeline)
    gas_cell(timeline, [])
    interferometer(timeline, np.full(count, 2.0), settings.k, offset=24.5, dc=settings.ref_offset, hold=40)

    # samples stop after sample 800, whose grid point waits for its last tap, sample 801; a start in the
    # pause queues the end record of sweep 0 and the start record of sweep 1 behind that point, which
    # leaves when sampling resumes, before both records
    timeline.gaps[stop + 1] = gap
    timeline.starts += [(20, 0), (stop + 1, gap - 20)]
    timeline.tail = 40
    case = Case("stall", settings, timeline, taps,
                about="samples stop while a point waits for its last tap, and a start in the pause")
    # at T = 2.0 each point after the anchor's drop has the next point behind it, so only records count
    stream = case.acquisition.stream
    waiting = [i for i, item in enumerate(stream)
               if item.kind == "point" and queued_behind(stream, i, records_only=True) > 0]
    case.check(len(waiting) == 1 and stream[waiting[0]].event.base == stop and stream[waiting[0]].sweep == 0,
               "the point of sample 800 does not wait with records behind it")
    index = waiting[0]
    case.check([item.kind for item in stream[index + 1:index + 3]] == ["end", "start"]
               and queued_behind(stream, index) == 2, "the end and start records do not wait behind the point")
    sweeps = case.result.sweeps
    case.check(len(sweeps) == 2 and sweeps[1].anchor_cycle > 0 and sweeps[1].issued > 300, "sweeps")
    return case


def case_queue_full(taps):
    # the laser sweeps 1% faster than the grid at T = 2.0, so T stays at 2.0 and the queue stays full
    settings = linear_settings(line_en=0, sweep_points=0)
    count = 4000
    timeline = Timeline(count, 1313)
    random_photodiodes(timeline)
    gas_cell(timeline, [])
    interferometer(timeline, np.full(count, 1.98), settings.k, offset=24.5, dc=settings.ref_offset, hold=40)
    timeline.starts.append((20, 0))
    timeline.tail = 40
    case = Case("queue_full", settings, timeline, taps, lossy=True,
                about="grid events 1% faster than the lanes at T = 2.0, with the queue kept full")
    anchor = case.result.sweeps[0].skipped
    drops = [item.grid for item in case.acquisition.stream if item.kind == "drop" and item.grid >= anchor]
    issued = len(case.result.events)
    case.check(case.result.flags & model.FLAG_RATE_LIMIT, "T is not held at 2.0")
    case.check(case.result.stats["queue_drop"] == len(drops) and 0.005 * issued < len(drops) < 0.015 * issued,
               f"{len(drops)} of {issued} events find the queue full")
    case.check(all(b - a > 1 for a, b in zip(drops, drops[1:])), "two events in a row find the queue full")
    return case


def case_queue_overload(taps):
    # the laser sweeps 2.5% faster than the grid at T = 2.0, and every take after the first ends a sweep
    # while three or four of its points wait in the queue, so that its end and start records queue behind them
    settings = linear_settings(line_en=0, sweep_points=0)
    count = 4000
    timeline = Timeline(count, 1515)
    random_photodiodes(timeline)
    gas_cell(timeline, [])
    interferometer(timeline, np.full(count, 1.95), settings.k, offset=24.5, dc=settings.ref_offset, hold=40)
    timeline.starts += [(20 + 650 * sweep, 0) for sweep in range(6)]
    timeline.tail = 40
    case = Case("queue_overload", settings, timeline, taps, lossy=True,
                about="grid events 2.5% faster than the lanes at T = 2.0, with six takes while the queue is full")
    events = case.result.events
    drops = case.result.stats["queue_drop"]
    case.check(case.result.flags & model.FLAG_RATE_LIMIT, "T is not held at 2.0")
    case.check(len(case.result.sweeps) == 6 and all(sweep.issued > 300 for sweep in case.result.sweeps), "sweeps")
    case.check(0.015 * len(events) < drops < 0.035 * len(events),
               f"{drops} of {len(events)} events find the queue full")
    for sweep in case.result.sweeps[1:]:
        waiting = [e for e in events if e.cycle < sweep.start_cycle < e.released]
        case.check(len(waiting) >= 3, f"{len(waiting)} points wait in the queue at the take of sweep {sweep.number}")
    return case


def case_line_drops(taps):
    # a line every 30 samples while the drain is held off for 6,000 clk_fab cycles after the start, so the
    # axis FIFO fills and lines are dropped for want of a record slot
    settings = linear_settings(line_width=0, sweep_points=0)
    count = 10000
    timeline = Timeline(count, 1414)
    photodiodes(timeline)
    gas_cell(timeline, [])
    n = np.arange(count)
    dip = (n >= 60) & (n < count - 100) & (n % 30 < 4)
    timeline.channels[dip, 9] = 200 + 150 * (n[dip] % 30) + 5 * ((n[dip] // 30) % 40)
    interferometer(timeline, np.full(count, 2.0), settings.k, offset=24.5, dc=settings.ref_offset, hold=40)
    timeline.starts.append((20, 0))
    timeline.tail = 40
    case = Case("line_drops", settings, timeline, taps, lossy=True,
                about="a line every 30 samples in one long sweep, for a drain held off after the start")
    lines = [r for r in case.result.records if (r >> 28) & 0xF == model.RECORD_LINE]
    case.check(len(lines) > 300, f"{len(lines)} lines")
    return case


def queued_behind(stream, index, records_only=False):
    # items that enter the queue after a point and before its release
    released = stream[index].event.released
    return sum(1 for item in stream[index + 1:]
               if item.cycle < released and not (records_only and item.kind == "point"))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test case folders.")
    parser.add_argument("--taps", type=int, default=3, choices=(3, 4, 5))
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args(argv)

    builders = {
        "workload": lambda: case_workload(args.taps),
        "nonlinear_lines": lambda: case_nonlinear(args.taps, "nonlinear_lines", 20000, 202),
        "loop_closure": lambda: case_nonlinear(args.taps, "loop_closure", 40000, 212),
        "backpressure": lambda: case_backpressure(args.taps),
        "sweep_lengths": lambda: case_sweep_lengths(args.taps),
        "mid_sweep": lambda: case_mid_sweep(args.taps),
        "corrections": lambda: case_corrections(args.taps),
        "k1_step": lambda: case_k1_step(args.taps),
        "valid_gaps": lambda: case_valid_gaps(args.taps),
        "reservations": lambda: case_reservations(args.taps),
        "short": lambda: case_short(args.taps),
        "stall": lambda: case_stall(args.taps),
        "queue_full": lambda: case_queue_full(args.taps),
        "line_drops": lambda: case_line_drops(args.taps),
        "queue_overload": lambda: case_queue_overload(args.taps),
    }
    for name, build in builders.items():
        if args.only and name not in args.only:
            continue
        case = build()
        case.check_common()
        case.write(args.out)
        print(case.summary())


if __name__ == "__main__":
    main()
