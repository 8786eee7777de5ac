import argparse
import importlib.util
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]


def load_models(patched):
    # the guard revision's model must be imported as saintes_model before the case generator takes it
    sys.path.insert(0, str(Path(patched).resolve()))
    import saintes_model as model
    if Path(model.__file__).resolve().parent != Path(patched).resolve():
        raise SystemExit(f"saintes_model came from {model.__file__}, not from {patched}")
    spec = importlib.util.spec_from_file_location("base_model", ROOT / "model" / "saintes_model.py")
    base = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(base)
    sys.path.append(str(ROOT / "tests"))
    import gen_cases
    return model, base, gen_cases


def hop_timeline(g, settings, count, seed, steps, starts=((20, 0),), noise=3, periods=None):
    timeline = g.Timeline(count, seed)
    g.photodiodes(timeline)
    g.gas_cell(timeline, [])
    if periods is None:
        periods = np.full(count, 2.0)
    g.interferometer(timeline, periods, settings.k, offset=25.5, steps=steps, dc=settings.ref_offset,
                     noise=noise, hold=40)
    timeline.starts += list(starts)
    timeline.tail = 40
    return timeline


def guard_log(case, kinds):
    return [entry for entry in case.result.guard if entry[3] in kinds]


def records_of(case, model, kind):
    return [r for r in case.result.records if (r >> 28) & 0xF == kind]


def case_hop(g, model, taps):
    settings = g.linear_settings(line_en=0, sweep_points=0, guard_threshold=16)
    steps = [(3000, 0.6), (3020, 0.5), (6000, -0.45)]
    timeline = hop_timeline(g, settings, 9000, 901, steps)
    case = g.Case("guard_hop", settings, timeline, taps,
                  about="mode hops of +0.6 and -0.45 samples, the first followed by a second one while tripped")
    trips = guard_log(case, ("trip",))
    case.check(len(trips) == 2, f"{len(trips)} trips, two intended")
    case.check(len(guard_log(case, ("anchor",))) == 1, "the second hop does not re-anchor the tripped guard")
    case.check(len(guard_log(case, ("release",))) == 2, "the guard does not release after each hop")
    case.check(len(records_of(case, model, model.RECORD_INVALID)) == 2, "two invalid spans expected")
    return case


def case_release(g, model, taps):
    settings = g.linear_settings(kp=0, line_en=0, sweep_points=0, guard_threshold=20)
    steps = [(2000, 0.9), (5000, -0.9)]
    timeline = hop_timeline(g, settings, 7000, 902, steps)
    case = g.Case("guard_release", settings, timeline, taps,
                  about="hops of +-0.9 samples with KP = 0, so the release correction meets the limiter")
    releases = {entry[0] for entry in guard_log(case, ("release",))}
    limited = sorted(c for cycle, _, _, _, c, _, _ in case.result.corrections if cycle in releases)
    case.check(limited == [model.C_MIN, model.C_MAX], f"release corrections {limited}, not the two limits")
    return case


def case_start(g, model, taps):
    # the sweep runs at T = 2.1 against a T_INIT of 2.0, so the first crossings of every sweep lie outside
    # the threshold
    settings = g.linear_settings(kp=1, ki=5, line_en=0, sweep_points=1500, guard_threshold=16)
    count = 9000
    steps = [(2975, 0.7), (5600, 2.5)]
    starts = [(20, 0), (3000, 0), (7000, 0)]
    timeline = hop_timeline(g, settings, count, 903, steps, starts=starts, periods=np.full(count, 2.1))
    case = g.Case("guard_start", settings, timeline, taps,
                  about="three sweeps that start out of lock, one taken while tripped, one ended by its "
                        "length while tripped after a hop beyond the window")
    sweeps = case.result.sweeps
    case.check(len(sweeps) == 3, f"{len(sweeps)} sweeps")
    for sweep in sweeps:
        first = [entry for entry in case.result.guard if entry[1] == sweep.number][:3]
        case.check(len(first) == 3 and all(abs(entry[5]) > settings.guard_threshold for entry in first),
                   f"sweep {sweep.number}: the first crossings do not exceed the threshold")
        case.check(all(entry[3] == "pass" for entry in first), f"sweep {sweep.number}: the guard acts before lock")
    trips = guard_log(case, ("trip",))
    case.check([entry[1] for entry in trips] == [0, 1], "one trip in each of the first two sweeps")
    case.check(not guard_log(case, ("release",)), "a trip in this case must last to the end of its sweep")
    spans = records_of(case, model, model.RECORD_INVALID)
    case.check([(r >> 16) & 0xFFF for r in spans] == [0, 1], "an invalid span closes each of the first two sweeps")
    for span in spans:
        index = case.result.records.index(span)
        following = case.result.records[index + 1]
        case.check((following >> 28) & 0xF == model.RECORD_END, "an invalid span does not precede its end record")
    return case


def case_line(g, model, taps):
    # hops of 0.6 samples, each release followed by a line record queued 3 to 7 cycles after the
    # release crossing's cycle 8, while the span's first valid point waits for its taps; each span must
    # count exactly its invalid points. The records lie closer together than the exact comparison
    # allows, so the bench matches them by content
    settings = g.linear_settings(kp=2, ki=5, k=4, t_init=g.q18(2.5), lock_tol=8, lock_count=6, line_width=1,
                                 sweep_points=0, guard_threshold=16)
    count = 7000
    periods = np.full(count, 2.5)
    steps = [(1200 + 1100 * i, 0.6 if i % 2 == 0 else -0.6) for i in range(5)]
    probe = hop_timeline(g, settings, count, 904, steps, periods=periods)
    case = g.Case("guard_line", settings, probe, taps, lossy=True)
    releases = [entry[0] for entry in guard_log(case, ("release",))]
    case.check(len(releases) == len(steps), f"{len(releases)} releases")
    timeline = hop_timeline(g, settings, count, 904, steps, periods=periods)
    for offset, release in zip(range(3, 8), releases):
        end_sample = release + offset - model.DIVIDER_CYCLES - 2
        timeline.channels[end_sample - 4:end_sample, 9] = 200
    case = g.Case("guard_line", settings, timeline, taps, lossy=True,
                  about="hops of 0.6 samples, each released while a line record is queued just after the release")
    case.check([entry[0] for entry in guard_log(case, ("release",))] == releases, "the releases moved")
    line_cycles = [cycle for cycle, kind in case.result.record_cycles if kind == 1]
    case.check(line_cycles == [release + offset for offset, release in zip(range(3, 8), releases)],
               f"line records at cycles {line_cycles}, releases at {releases}")
    spans = records_of(case, model, model.RECORD_INVALID)
    case.check([(span >> 64) & 0xFFFFFFFF for span in spans] == [16] * len(steps), "spans of 16 invalid points")
    return case


def case_off(g, model, base, taps):
    settings = g.linear_settings(line_en=0, sweep_points=0, guard_threshold=0)
    steps = [(3000, 0.6), (3020, 0.5), (6000, -0.45)]
    timeline = hop_timeline(g, settings, 9000, 901, steps)
    case = g.Case("guard_off", settings, timeline, taps,
                  about="the hops of guard_hop with the threshold at 0, which must give the base revision's stream")
    base_settings = base.Settings(**{key: value for key, value in vars(settings).items() if key != "guard_threshold"})
    reference = base.Acquisition(base_settings, case.table, taps).run(case.stimulus)
    case.check(case.result.points == reference.points and case.result.records == reference.records
               and case.result.flags == reference.flags, "the stream differs from the base model's")
    case.check(not case.result.guard, "the guard acted with the threshold at 0")
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the guard revision's test case folders.")
    parser.add_argument("--model", required=True, help="folder of the guard revision's model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--taps", type=int, default=3, choices=(3, 4, 5))
    args = parser.parse_args(argv)

    model, base, g = load_models(args.model)
    builders = [
        lambda: case_hop(g, model, args.taps),
        lambda: case_release(g, model, args.taps),
        lambda: case_start(g, model, args.taps),
        lambda: case_off(g, model, base, args.taps),
        lambda: case_line(g, model, args.taps),
    ]
    for build in builders:
        case = build()
        case.check_common()
        case.write(args.out)
        print(case.summary())


if __name__ == "__main__":
    main()
