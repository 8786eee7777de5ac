import sys

chain_file, trace_file, report_file = sys.argv[1:4]

chains = {}
for line in open(chain_file):
    words = line.split()
    if words and words[0] == "chain":
        fields = dict(zip(words[0::2], words[1::2]))
        chains[int(fields["chain"])] = fields
if sorted(chains) != list(range(8)):
    sys.exit(f"{chain_file}: chains {sorted(chains)} listed, 0 to 7 expected")

inputs, outputs = [], []
for line in open(trace_file):
    scan_in, scan_out = (int(word, 16) for word in line.split())
    inputs.append(scan_in)
    outputs.append(scan_out)
cycles = len(inputs)


def bits(values, chain):
    return [(value >> chain) & 1 for value in values]


def delay(sent, seen):
    # the first delay at which seen repeats sent exactly, over at least 1,000 bits
    return next((shift for shift in range(cycles - 1000) if seen[shift:] == sent[:cycles - shift]), None)


failures = 0
lines = [f"{cycles} shift cycles", "chain  clock    listed  measured  bits compared  result"]
for chain, fields in sorted(chains.items()):
    listed = int(fields["length"])
    sent = bits(inputs, chain)
    measured = delay(sent, bits(outputs, chain))
    if measured == listed:
        result = "pass"
    else:
        failures += 1
        wrong = sum(a != b for a, b in zip(bits(outputs, chain)[listed:], sent))
        result = f"FAIL, {wrong} bits differ at the listed length"
        for other in range(8):
            found = delay(sent, bits(outputs, other))
            if other != chain and found is not None:
                result += f", scan_in[{chain}] reaches scan_out[{other}] after {found}"
    shown = "none" if measured is None else measured
    lines.append(f"{chain:5}  {fields['clock']}  {listed:6}  {shown:>8}  {cycles - listed:13}  {result}")

lines.append(f"scan shift: {'FAIL' if failures else 'pass'}, {failures} of {len(chains)} chains wrong")
open(report_file, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
