#!/usr/bin/env python3
"""Write the scan flush bench's chain table and flop probes from the stitch reports."""
import sys

chains_file, order_file, out_file = sys.argv[1:4]

chains = []
for line in open(chains_file):
    fields = line.split()
    if fields and fields[0] == "chain":
        index, scan_in, scan_out, length, latches, falling = fields[1:7]
        chains.append((int(index), scan_in, scan_out, int(length), int(falling)))
chains.sort()

order = {}
for line in open(order_file):
    index, position, name, edge = line.split()
    if edge not in ("rising", "falling"):
        sys.exit(f"unknown edge {edge} of {name}")
    order.setdefault(int(index), []).append((int(position), name.replace("\\", ""), edge))

longest = max(chain[3] for chain in chains)
lines = []
lines.append(f"localparam int CHAINS = {len(chains)};")
lines.append(f"localparam int MAX_LENGTH = {longest};")
lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c[3]) for c in chains) + "};")
# Shift cycles from the scan-in to each flop. The scan-in changes after the
# rising edge, like a rising-edge flop's output. A rising-edge flop takes its
# bit one cycle after its source; a falling-edge flop takes the bit of a
# rising-edge source at the next falling edge, in the same cycle, and that of a
# falling-edge source one cycle later.
delays = {}
for c in chains:
    flops = sorted(order[c[0]])
    delay = []
    previous = "rising"
    for _, _, edge in flops:
        last = delay[-1] if delay else 0
        delay.append(last if (edge == "falling" and previous == "rising") else last + 1)
        previous = edge
    delays[c[0]] = delay + [0] * (longest - len(delay))
lines.append("localparam int DELAY [CHAINS][MAX_LENGTH] = '{")
lines.append(",\n".join("  '{" + ", ".join(str(d) for d in delays[c[0]]) + "}" for c in chains))
lines.append("};")
lines.append("logic [MAX_LENGTH-1:0] state [CHAINS];")
for c in chains:
    lines.append(f"// chain {c[0]}: {c[1]} to {c[2]}, {c[3]} flops")
    flops = sorted(order[c[0]])
    if [p for p, _, _ in flops] != list(range(c[3])):
        sys.exit(f"chain {c[0]} positions do not run from 0 to {c[3] - 1}")
    for position, name, _ in flops:
        lines.append(f"assign state[{c[0]}][{position}] = dut.\\{name} .Q;")
    for position in range(c[3], longest):
        lines.append(f"assign state[{c[0]}][{position}] = 1'b0;")
with open(out_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"Wrote {out_file}: {len(chains)} chains, {sum(c[3] for c in chains)} flops")
