import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("json")
parser.add_argument("out")
args = parser.parse_args()

module = json.load(open(args.json))["modules"]["metal_logic"]


def bit_name(bit):
    if isinstance(bit, str):
        raise SystemExit(f"constant {bit} in the mapped change; every input must come from a net")
    return f"n{bit}"


with open(args.out, "w") as out:
    out.write("# written by eco/metal/netlist_tcl.py from the mapped change (eco/metal/metal_synth.tcl)\n")
    out.write("set logic_ports {\n")
    for name, port in sorted(module["ports"].items()):
        if len(port["bits"]) != 1:
            raise SystemExit(f"port {name} is not split into bits")
        out.write(f"    {{{name}}} {port['direction']} {bit_name(port['bits'][0])}\n")
    out.write("}\n")
    out.write("set logic_cells {\n")
    for name, cell in sorted(module["cells"].items()):
        pins = " ".join(f"{pin} {bit_name(bits[0])}" for pin, bits in sorted(cell["connections"].items()))
        out.write(f"    {{{name}}} {cell['type']} {{{pins}}}\n")
    out.write("}\n")
