import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--metal-build", default="build/metal")
parser.add_argument("--out", default="build/metal/design_metal.json")
# runs of the bench that signoff takes, twelve at most; without the option the base revision's runs
parser.add_argument("--runs", nargs="+")
args = parser.parse_args()

design = json.load(open("design.json"))
copy = lambda path: os.path.join(args.metal_build, path)

design["files"] = [copy(os.path.join("rtl", os.path.basename(path))) for path in design["files"]]
design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]
# every case folder of this bench carries the spans of LOCKED (lock.hex) that eco/metal/metal_cases.py writes
design["bench"]["data"] = [copy("cases")]

if args.runs:
    plusargs = []
    for run in args.runs:
        test, _, cases = run.partition(":")
        plusargs.append(f"+test={test}" + (f" +cases={cases}" if cases else ""))
    if len(plusargs) > 12:
        raise SystemExit(f"{len(plusargs)} bench runs, twelve at most")
    design["bench"]["plusargs"] = plusargs
design["spec"] = "doc/metal.rst"
design["model"] = copy("model/saintes_model.py")

for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.isfile(path):
        raise SystemExit(f"{path} not found")
with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
