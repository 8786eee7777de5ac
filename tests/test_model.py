import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import saintes_model as model  # noqa: E402

ONE = model.ONE


def q18(value):
    return int(round(value * ONE))


def stimulus(count, interferometer, gas_cell=None, starts=(), channel0=None):
    samples = np.zeros((count, model.CHANNELS), dtype=np.int64)
    for n in range(count):
        samples[n, 8] = interferometer(n)
        samples[n, 9] = gas_cell(n) if gas_cell else 1000
        samples[n, 0] = channel0(n) if channel0 else n
    start = np.zeros(count, dtype=np.int8)
    for line in starts:
        start[line] = 1
    return model.Stimulus(np.ones(count, dtype=np.int8), start, samples)


def linear_interferometer(n):
    # crossings at 24.5 + 8 m, one every K * T samples for K = 4 and T = 2.0
    return round(1700 * math.sin(2 * math.pi * (n - 24.5) / 16))


def identity_table():
    return [[0, 16384, 0, 0] for _ in range(64)]


def settings(**changes):
    result = model.Settings(acq_en=1, kp=2, ki=4, k=4, d_init=0, t_init=q18(2.0), lock_tol=8,
                            lock_count=4, line_level=500, line_width=3)
    for key, value in changes.items():
        setattr(result, key, value)
    return result


def test_crossing_position():
    # 64 * 300 / 400 = 48, between samples 1 and 2
    assert model.crossing_position(300, -100, 2) == (1 << 18) + (48 << 12)
    # a zero after a negative sample would give 64, which is limited to 63
    assert model.crossing_position(-500, 0, 5) == (4 << 18) + (63 << 12)


def test_crossing_reference_offset():
    data = stimulus(3, lambda n: [-500, 300, -100][n])
    crossings = model.find_crossings(data, 0)
    assert [c.position for c in crossings] == [(0 << 18) + (40 << 12), (1 << 18) + (48 << 12)]
    # REF_OFFSET 200 leaves r = -700, 100, -300, so the second crossing is at 64 * 100 / 400 = 16
    crossings = model.find_crossings(data, 200)
    assert [c.position for c in crossings] == [(0 << 18) + (56 << 12), (1 << 18) + (16 << 12)]


def test_negative_correction_at_full_rate():
    # T = 2.0, D = 0.25, c = -0.5: the event moves to N - 0.25, and the next one follows one cycle later
    outcome, position, d = model.recurrence(q18(0.25) - q18(0.5), q18(2.0), 1, 100)
    assert outcome == "event"
    assert position == (99 << 18) + (48 << 12)
    assert d == q18(0.75)
    outcome, position, d = model.recurrence(d, q18(2.0), 1, 101)
    assert outcome == "event"
    assert position == (101 << 18) + q18(0.75)
    assert d == q18(1.75)


def test_correction_in_invalid_cycle():
    outcome, position, d = model.recurrence(q18(0.25) - q18(0.5), q18(3.0), 0, 100)
    assert outcome is None
    assert d == q18(-0.25)
    outcome, position, d = model.recurrence(d, q18(3.0), 1, 100)
    assert position == (99 << 18) + q18(0.75)
    assert d == q18(1.75)


def test_anchor_skips_points_before_sample():
    # crossing at 100.5, D_INIT 6.0 and N = 107 put point 0 at 106.5, half a sample behind
    dc = model.anchor_phase((100 << 18) + (32 << 12), q18(6.0), 107)
    assert dc == q18(-0.5)
    outcome, _, d = model.recurrence(dc, q18(2.0), 1, 107, skipping=True)
    assert outcome == "skip"
    assert d == q18(0.5)
    outcome, position, _ = model.recurrence(d, q18(2.0), 1, 108, skipping=True)
    assert outcome == "event"
    assert position == (108 << 18) + q18(0.5)


def test_correction_limit_and_period_clamp():
    assert model.loop_update(q18(0.7), 0, 4, q18(2.5))[0] == q18(0.5) - 1
    assert model.loop_update(q18(-0.7), 0, 4, q18(2.5))[0] == q18(-0.5)
    # the shift rounds toward minus infinity
    assert model.loop_update(-3, 1, 4, q18(2.5))[0] == -2
    # at T = 2.0 the smallest negative error already asks for a faster sweep
    assert model.loop_update(-1, 2, 4, q18(2.0))[1:] == (q18(2.0), True)
    assert model.loop_update(16, 2, 4, q18(2.0))[1:] == (q18(2.0) + 1, False)


def test_pair_error_removes_corrections_in_flight():
    # point placed at 202.5 after corrections of 0.5; 0.25 more applied since; crossing at 200.25
    e = model.pair_error(q18(200.25), q18(2.0), q18(202.5), q18(0.75), q18(0.5))
    assert e == q18(-0.5)


def test_lane_arithmetic():
    table = [[0] * 4 for _ in range(64)]
    table[32] = [-1024, 9216, 9216, -1024]
    table[1] = [1, 0, 0, 0]
    samples = np.zeros((6, model.CHANNELS), dtype=np.int64)
    samples[0:4, 0] = [100, 200, 300, 400]
    samples[0:4, 1] = [-2048, 2047, 2047, -2048]
    samples[0:4, 2] = [2047, -2048, -2048, 2047]
    samples[0:4, 3] = [-513, 0, 0, 0]
    samples[0:4, 4] = [-512, 0, 0, 0]
    samples[0:4, 5] = [512, 0, 0, 0]
    data = model.Stimulus(np.ones(6, dtype=np.int8), np.zeros(6, dtype=np.int8), samples)
    lines = np.flatnonzero(data.valid)
    lanes = model.lane_outputs([1, 1], [32, 1], lines, data, table, 4)
    assert list(lanes[0, :3]) == [4000, 32767, -32767]
    assert list(lanes[1, 3:6]) == [-1, 0, 1]
    # base 0 reads sample -1, which was never received
    assert model.lane_outputs([0], [1], lines, data, table, 4)[0, 0] == 0


def test_centroid():
    assert model.centroid([100, 300, 100]) == 256
    assert model.centroid([10, 30]) == 192
    assert model.centroid([1, 1, 1, 1]) == 384


def test_record_and_point_layout():
    word = model.record_word(model.RECORD_START, 3, 0, 0, 0x80000, 7)
    assert f"{word:032x}" == "00000007000800000000000010030000"
    word = model.point_word(1, 2, [1, 2, 3, 4, 5, 6, 7, 0xFFFF])
    assert f"{word:043x}" == "00100000002ffff0007000600050004000300020001"


def test_short_sweep():
    data = stimulus(60, linear_interferometer, starts=[20])
    result = model.Acquisition(settings(sweep_points=10), identity_table()).run(data)
    # the anchor at 24.5 puts point 0 at 24.5, and points 0 to 6 lie behind sample 31
    assert [point >> 128 for point in result.points] == [7, 8, 9]
    assert [point & 0xFFFF for point in result.points] == [38 * 16, 40 * 16, 42 * 16]
    assert result.records == [
        model.record_word(model.RECORD_START, 0, 0, 0, q18(2.0), 0),
        model.record_word(model.RECORD_GAP, 0, 0, 0, 7, 0),
        model.record_word(model.RECORD_END, 0, 0, 10, 3, 3),
    ]
    # crossing 1 pairs with point 4, which was skipped, and finds the list empty
    assert result.flags == 0


def test_lock_and_line():
    def gas_cell(n):
        return {60: 400, 61: 200, 62: 400}.get(n, 1000)

    data = stimulus(200, linear_interferometer, gas_cell=gas_cell, starts=[20])
    result = model.Acquisition(settings(line_en=1), identity_table()).run(data)
    assert result.flags == model.FLAG_LOCKED | model.FLAG_ANCHORED
    assert result.misses == []
    # sample 60 is handled while point 18 at 60.5 is the next to issue
    line = model.record_word(model.RECORD_LINE, 0, 0, 18, 256 << 16 | 3 << 8, model.UNKNOWN_STAMP)
    assert line in result.records


def gapped_stimulus(count, interferometer, gaps, starts):
    # gaps maps a sample to the invalid lines before it
    lines = []
    line = 0
    for n in range(count):
        line += gaps.get(n, 0)
        lines.append(line)
        line += 1
    valid = np.zeros(line, dtype=np.int8)
    start = np.zeros(line, dtype=np.int8)
    samples = np.zeros((line, model.CHANNELS), dtype=np.int64)
    valid[lines] = 1
    for n, line in enumerate(lines):
        samples[line, 8] = interferometer(n)
        samples[line, 9] = 1000
    for sample in starts:
        start[lines[sample]] = 1
    return model.Stimulus(valid, start, samples)


def test_pairing_reads_points_issued_by_cycle_3():
    # D_INIT 1.5: crossing 2 at 40.5, completed by sample 41 in line 41, pairs with point 8 at 42.0
    data = gapped_stimulus(80, linear_interferometer, {}, [20])
    result = model.Acquisition(settings(d_init=q18(1.5)), identity_table()).run(data)
    # point 8 is issued in cycle 44, cycle 3 of sample 41, and the list is read in cycle 46
    assert [(e.cycle, e.position) for e in result.events if e.grid == 8] == [(44, 42 << 18)]
    assert (49, 0, 2, 0, 0, q18(2.0), 1) in result.corrections
    # crossing 1 pairs with point 4, skipped at the anchor, while the list is empty
    assert result.misses == []

    # one invalid line before sample 42 moves point 8 to cycle 45, cycle 4 of sample 41
    data = gapped_stimulus(80, linear_interferometer, {42: 1}, [20])
    result = model.Acquisition(settings(d_init=q18(1.5)), identity_table()).run(data)
    assert [(e.cycle, e.position) for e in result.events if e.grid == 8] == [(45, 42 << 18)]
    # the list is still empty in cycle 46, so the late point counts as no miss
    assert result.misses == []
    assert [c for c in result.corrections if c[2] == 2] == []


def test_sweep_limit_seen_one_cycle_later():
    data = stimulus(60, linear_interferometer, starts=[20])
    result = model.Acquisition(settings(sweep_points=10), identity_table()).run(data)
    # grid index 9 is issued in cycle 44, and the sweep ends in cycle 45
    assert [(e.grid, e.cycle) for e in result.events][-1] == (9, 44)
    assert result.sweeps[0].end_cycle == 45


def test_k_latched_at_take_and_acq_en_ends_sweep():
    # takes in cycles 22 and 95, 73 cycles apart
    data = stimulus(140, linear_interferometer, starts=[20, 93])
    writes = [(50, model.LOOP_CTRL, 2 | 4 << 8 | 1 << 16), (131, model.CTRL, 0)]
    result = model.Acquisition(settings(), identity_table()).run(data, writes=writes)
    # sweep 0 keeps K = 4: crossing j at 24.5 + 8j meets point 4j, so e = 0 up to crossing 7 in cycle 89;
    # crossing 8, read in cycle 94, is still in flight at the take in cycle 95
    assert [(cycle, s, j, e, c) for cycle, s, j, e, c, *_ in result.corrections] == [
        (cycle, 0, j, 0, 0) for cycle, j in ((49, 2), (57, 3), (65, 4), (73, 5), (81, 6), (89, 7))]
    # sweep 1 anchors on 96.5 in cycle 105 and skips points 0 to 6, so point 7 comes in cycle 112;
    # with K = 1 crossing 1 (cycle 110) finds the list empty, crossings 2 and 3 find points 7 and on
    assert result.misses == [(118, 1, 2), (126, 1, 3)]
    assert result.flags == model.FLAG_PAIR_MISS
    # ACQ_EN at 0 ends sweep 1 in cycle 131, after point 16 and before crossing 4 arrives
    assert [(s.start_cycle, s.end_cycle, s.used, s.issued) for s in result.sweeps] == [(22, 95, 35, 28),
                                                                                    (95, 131, 17, 10)]


def test_pair_miss_needs_a_listed_point():
    # D_INIT 1.5 puts point g at 26 + 2g, issued in cycle 2g + 28; points 0 to 4 are skipped
    data = gapped_stimulus(80, linear_interferometer, {42: 1}, [20])
    result = model.Acquisition(settings(d_init=q18(1.5)), identity_table()).run(data)
    # point 8 comes in cycle 45, after the read of crossing 2 in cycle 46 saw an empty list
    assert [(e.cycle, e.grid) for e in result.events][:4] == [(38, 5), (40, 6), (42, 7), (45, 8)]
    assert result.misses == []
    assert not result.flags & model.FLAG_PAIR_MISS

    # an invalid line before sample 50 moves point 12 to cycle 53, cycle 4 of crossing 3's sample 49;
    # the list holds point 8 since cycle 44, so crossing 3 sets PAIR_MISS
    data = gapped_stimulus(80, linear_interferometer, {50: 1}, [20])
    result = model.Acquisition(settings(d_init=q18(1.5)), identity_table()).run(data)
    assert [(e.cycle, e.grid) for e in result.events if e.grid in (8, 12, 16)] == [(44, 8), (53, 12), (61, 16)]
    assert result.misses == [(54, 0, 3)]
    assert [(cycle, j) for cycle, _, j, *_ in result.corrections] == [(49, 2), (66, 4), (74, 5), (82, 6)]
    assert result.flags & model.FLAG_PAIR_MISS


def test_sweep_start_spacing():
    # an invalid line 84 keeps cycles 85 and 86 free of grid events; sweep 0 issues point 29 in cycle 84
    data = gapped_stimulus(140, linear_interferometer, {84: 1}, [20])
    data.start[83] = 1
    acquisition = model.Acquisition(settings(), identity_table())
    result = acquisition.run(data)
    # cycle 85 is 63 cycles after the take in cycle 22: refused and counted, sweep 0 goes on
    assert acquisition.skipped_sweeps == 1
    assert [(s.start_cycle, s.end_cycle) for s in result.sweeps] == [(22, -1)]
    assert [(e.cycle, e.grid) for e in result.events if 84 <= e.cycle <= 89] == [(84, 29), (87, 30), (89, 31)]
    assert (98, 0, 8) in [(cycle, s, j) for cycle, s, j, *_ in result.corrections]

    data.start[83] = 0
    data.start[84] = 1
    acquisition = model.Acquisition(settings(), identity_table())
    result = acquisition.run(data)
    # cycle 86 is 64 cycles after it: taken, sweep 0 ends after 30 indices and drops crossing 7 in flight;
    # sweep 1 anchors on 88.5, completed by sample 89 in line 90, in cycle 98
    assert acquisition.skipped_sweeps == 0
    assert [(s.start_cycle, s.anchor_cycle, s.end_cycle, s.used) for s in result.sweeps] == [(22, 33, 86, 30),
                                                                                          (86, 98, -1, 0)]
    assert [(cycle, s, j) for cycle, s, j, *_ in result.corrections][4:6] == [(81, 0, 6), (114, 1, 2)]


def test_committed_cases_match_model():
    cases = Path(__file__).resolve().parent / "cases"
    for name in ("short", "k1_step", "mid_sweep"):
        _, failures = model.compare_case(cases / name)
        assert not failures, f"{name}: {failures}"
