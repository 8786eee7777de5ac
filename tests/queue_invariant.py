#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
# the bench holds the two-port bank's model itself
MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
ASSERTIONS = ("no_item_held_back", "items_behind_waiting_point")

# the bad copy holds every point back for twelve more samples, so the queue fills behind it, and the
# mid_sweep run brings records to the full queue
BROKEN_RUN = "+test=mid_sweep"
BROKEN = ("event_queue.sv",
          "  assign last_tap = head.value[33:18] + 16'(TAPS - 2);",
          "  assign last_tap = head.value[33:18] + 16'(TAPS + 10);")


def build(rtl, folder):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(rtl / pathlib.Path(file).name) for file in design["files"]]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-j", "4", "--top-module", design["bench"]["top"],
               "-Mdir", str(folder / "obj"), "-o", "bench", *sources,
               *(str(ROOT / file) for file in design["bench"]["files"]),
               str(ROOT / "tests/queue_invariant.sv"), *map(str, MODELS)]
    log = folder / "build.log"
    with open(log, "w") as out:
        if subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"queue_invariant: build failed, see {log}")
    return folder / "obj" / "bench", design


def play(binary, plusargs, period, log):
    with open(log, "w") as out:
        subprocess.run([str(binary), *plusargs.split(), f"+period_ns={period}"], cwd=ROOT, stdout=out,
                       stderr=subprocess.STDOUT, timeout=900)
    lines = log.read_text().splitlines()
    failed = [line for line in lines if any(name in line for name in ASSERTIONS)]
    if failed:
        return "assertion", failed[0]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "fails", next(line for line in lines if line.startswith("BENCH FAIL"))
    if any(line.startswith("BENCH PASS") for line in lines):
        return "passes", ""
    return "no verdict", lines[-1] if lines else "empty log"


def main():
    parser = argparse.ArgumentParser(description="The bench's runs with the queue invariant bound into the RTL.")
    parser.add_argument("--out", default="build/queue_invariant")
    parser.add_argument("--broken", action="store_true", help="run on a bad copy of the RTL, which must fail")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    rtl = ROOT / "rtl"
    if args.broken:
        file, old, new = BROKEN
        rtl = out / "rtl"
        shutil.copytree(ROOT / "rtl", rtl)
        text = (rtl / file).read_text()
        if text.count(old) != 1:
            sys.exit(f"queue_invariant: the text to change is not found exactly once in {file}")
        (rtl / file).write_text(text.replace(old, new))
    binary, design = build(rtl, out)

    period = design["clocks"][0]["period_ns"]
    runs = [BROKEN_RUN] if args.broken else design["bench"]["plusargs"]
    verdicts = []
    for plusargs in runs:
        name = plusargs.lstrip("+").replace("=", "_").replace(" +", ",")
        verdict, line = play(binary, plusargs, period, out / f"{name}.log")
        verdicts.append(verdict)
        print(f"{plusargs}: {verdict}")
        if line:
            print(f"  {line}")

    if args.broken and verdicts != ["assertion"]:
        sys.exit("queue_invariant: the bad copy did not fail the queue invariant")
    if not args.broken and any(verdict != "passes" for verdict in verdicts):
        sys.exit("queue_invariant: a run did not pass")
    print(f"queue_invariant: {len(verdicts)} runs, {'failed as expected' if args.broken else 'all passed'}")


if __name__ == "__main__":
    main()
