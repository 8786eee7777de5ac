import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import saintes_model as model  # noqa: E402

ITEM_POINT = 0


def run_bench(binary, case):
    output = subprocess.run([binary, f"+case={case}"], capture_output=True, text=True, check=True).stdout
    if "BENCH DONE" not in output:
        raise RuntimeError(f"{case}: bench did not finish")
    points = {}
    corrections = []
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] == "ITEM" and int(fields[2]) == ITEM_POINT:
            points[(int(fields[3]), int(fields[4]))] = (int(fields[1]), int(fields[5]))
        elif fields and fields[0] == "CORRECTION":
            corrections.append((int(fields[1]), int(fields[2])))
    return points, corrections


def compare(binary, case):
    settings, table, stimulus = model.load_case(case, 4)
    result = model.Acquisition(settings, table, 4).run(stimulus)
    expected = {(e.sweep, e.grid): e for e in result.events}
    points, corrections = run_bench(binary, case)
    model_corrections = [(cycle, c) for cycle, _, _, _, c, _, _ in result.corrections if c]
    missing = sorted(set(expected) - set(points))
    extra = sorted(set(points) - set(expected))
    moved = sorted(key for key in set(points) & set(expected) if points[key][1] != expected[key].position)
    late = sorted(key for key in set(points) & set(expected) if key not in moved)
    first = None
    for key in sorted(set(expected) | set(points)):
        if key in missing or key in extra or key in moved:
            first = key
            break
    name = Path(case).name
    print(f"{name}: model {len(expected)} points, bench {len(points)}, missing {len(missing)}, extra {len(extra)}, "
          f"other position {len(moved)}, same {len(late)}; corrections model {len(model_corrections)}, "
          f"bench {len(corrections)}, model pair misses {len(result.misses)}")
    if first is not None:
        model_text = f"{expected[first].position:09x} in cycle {expected[first].cycle}" if first in expected else "none"
        bench_text = f"{points[first][1]:09x} in cycle {points[first][0]}" if first in points else "none"
        print(f"  first difference at sweep {first[0]} grid {first[1]}: model {model_text}, bench {bench_text}")
    return not (missing or extra or moved)


def main():
    binary = sys.argv[1]
    cases = sys.argv[2:] or sorted(str(path) for path in (ROOT / "tests" / "cases").iterdir())
    results = [compare(binary, case) for case in cases]
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
