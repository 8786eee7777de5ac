import argparse
import json
import re
import sys
from collections import defaultdict, deque

RESETS = ("rst_acq_n", "rst_fab_n")

# kept registers, found by the ports that they drive or by name, and the registers that drive the
# table macros' inputs
PORT_GROUPS = {
    "drain output register": ("drain_data", "drain_kind", "drain_valid"),
    "register file response": ("ahb_hrdata", "ahb_hreadyout", "ahb_hresp"),
}
NAME_GROUPS = {
    "register file response": (r"u_regs\.phase_q",),
    "IRQ_STATUS": (r"u_regs\.irq_status_q",),
    "writer's kept counts": (r"u_writer\.dropped_points_q", r"u_writer\.dropped_lines_q"),
}
TABLE_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SEQUENTIAL_MACROS = ("RM_IHPSG13_1P_", "RM_IHPSG13_2P_", "$mem")


def pin_kinds(cell_type):
    # which pins of a register clear it asynchronously, and which are sampled at its clock edge
    name = cell_type
    if name.startswith("$_DFFSR") or name.startswith("$_DFFSRE"):
        return {"S", "R"}, {"D", "E", "C"}
    if name.startswith("$_ALDFF"):
        return {"L", "AD"}, {"D", "E", "C"}
    if name.startswith("$_SDFF"):
        return set(), {"D", "E", "R", "C"}
    if name.startswith("$_DFF_") or name.startswith("$_DFFE_"):
        parts = name.strip("$_").split("_")
        if len(parts) > 1 and len(parts[1]) >= 2:
            return {"R"}, {"D", "E", "C"}
        return set(), {"D", "E", "C"}
    return None


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        top = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
        module = design["modules"][top[0]]
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)
        self.cells = module["cells"]
        self.drivers = {}
        self.loads = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (cell_name, pin, index)
                    else:
                        self.loads[bit].append((cell_name, pin, index))

    def name(self, bit):
        names = sorted(self.names.get(bit, []), key=lambda n: (n.startswith("$"), len(n)))
        return names[0] if names else f"net {bit}"

    def is_register(self, cell_name):
        return pin_kinds(self.cells[cell_name]["type"]) is not None

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        directions = cell.get("port_directions", {})
        return [bit for pin, bits in cell["connections"].items() if directions.get(pin) == "output"
                for bit in bits if isinstance(bit, int)]

    def reach(self, port):
        # nets that a falling reset pin changes before any clock edge: through logic, latches, clock gates
        # and the asynchronous pins of registers, but not through a register's clocked pins or a macro
        seen = {}
        queue = deque()
        for bit in self.ports[port]:
            seen[bit] = None
            queue.append(bit)
        while queue:
            bit = queue.popleft()
            for cell_name, pin, _ in self.loads[bit]:
                cell_type = self.cells[cell_name]["type"]
                kinds = pin_kinds(cell_type)
                if kinds is not None:
                    if pin not in kinds[0]:
                        continue
                elif cell_type.startswith(SEQUENTIAL_MACROS):
                    continue
                for out in self.outputs(cell_name):
                    if out not in seen:
                        seen[out] = bit
                        queue.append(out)
        return seen

    def path(self, reached, bit):
        steps = [self.name(bit)]
        while reached.get(bit) is not None and len(steps) < 400:
            bit = reached[bit]
            steps.append(self.name(bit))
        registers = [step for step in steps if not step.startswith("$")]
        return " <- ".join(registers[:6])

    def registers_driving(self, bits):
        # registers whose outputs reach these nets through logic alone
        found = set()
        seen = set()
        queue = deque(bit for bit in bits if isinstance(bit, int))
        while queue:
            bit = queue.popleft()
            if bit in seen or bit not in self.drivers:
                continue
            seen.add(bit)
            cell_name, _, _ = self.drivers[bit]
            cell = self.cells[cell_name]
            if self.is_register(cell_name):
                found.add(cell_name)
                continue
            if cell["type"].startswith(SEQUENTIAL_MACROS):
                continue
            directions = cell.get("port_directions", {})
            for pin, pin_bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    queue.extend(b for b in pin_bits if isinstance(b, int))
        return found

    def register_of(self, bit):
        driver = self.drivers.get(bit)
        if driver and self.is_register(driver[0]):
            return driver[0]
        return None


def targets(netlist):
    groups = defaultdict(set)
    for group, ports in PORT_GROUPS.items():
        for port in ports:
            groups[group] |= netlist.registers_driving(netlist.ports[port])
    for group, patterns in NAME_GROUPS.items():
        for pattern in patterns:
            expression = re.compile(rf"^(dut\.)?{pattern}(\[\d+\])?$")
            matched = set()
            for bit, names in netlist.names.items():
                if any(expression.match(name) for name in names):
                    register = netlist.register_of(bit)
                    if register:
                        matched.add(register)
            if not matched:
                raise SystemExit(f"reset cones: no register matches {pattern}")
            groups[group] |= matched
    macro_inputs = []
    macros = [name for name, cell in netlist.cells.items() if cell["type"] == TABLE_MACRO]
    if not macros:
        raise SystemExit("reset cones: no table macro found")
    for name in macros:
        cell = netlist.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                macro_inputs += [(name, pin, index, bit) for index, bit in enumerate(bits) if isinstance(bit, int)]
    groups["table macro inputs"] = netlist.registers_driving([bit for _, _, _, bit in macro_inputs])
    return groups, macro_inputs


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check that no reset pin reaches a kept register between clock edges.")
    parser.add_argument("netlist")
    args = parser.parse_args(argv)

    netlist = Netlist(args.netlist)
    groups, macro_inputs = targets(netlist)
    reached = {port: netlist.reach(port) for port in RESETS}
    failures = 0
    for group, registers in sorted(groups.items()):
        bad = defaultdict(list)
        for register in sorted(registers):
            cell = netlist.cells[register]
            clears, sampled = pin_kinds(cell["type"])
            for port in RESETS:
                cleared = any(bit in reached[port] for pin in clears for bit in cell["connections"].get(pin, []))
                if cleared and group != "table macro inputs":
                    continue
                for pin in sorted(sampled | (clears if group == "table macro inputs" else set())):
                    hits = [bit for bit in cell["connections"].get(pin, []) if bit in reached[port]]
                    if hits:
                        q = netlist.name(cell["connections"]["Q"][0])
                        bad[port].append(f"{q} pin {pin} <- {netlist.path(reached[port], hits[0])}")
                        break
        print(f"{group}: {len(registers)} registers")
        for port in RESETS:
            for line in bad[port][:4]:
                print(f"  {port} reaches {line}")
            if len(bad[port]) > 4:
                print(f"  {port} reaches {len(bad[port]) - 4} more registers of this group")
            failures += len(bad[port])
    for name, pin, index, bit in macro_inputs:
        for port in RESETS:
            if bit in reached[port]:
                print(f"  {port} reaches {name} pin {pin}[{index}] between clock edges")
                failures += 1
    print(f"reset cones: {'FAIL' if failures else 'PASS'}, {failures} registers or macro pins reached")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
