#!/usr/bin/env python3
# Deliberate test fault for the clock tree report: in a copy of the routed parasitics, the clk leaf net with the
# most flops gets 100 times its wire resistance and twice its capacitance, so its flops are clocked late and the
# skew of clk exceeds its limit. The SPEF is rewritten in place.
import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")

# Leaf nets of clk and their flop loads
names = {}
for line in lines:
    match = re.match(r"(\*\d+) (clknet_leaf_\d+_clk)$", line)
    if match:
        names[match.group(1)] = match.group(2)
    elif line.startswith("*D_NET"):
        break
flops = {}
current = None
for line in lines:
    if line.startswith("*D_NET"):
        current = line.split()[1] if line.split()[1] in names else None
    elif current and line.startswith("*I ") and re.search(r":CLK I .*SDF", line):
        flops[current] = flops.get(current, 0) + 1
if not flops:
    sys.exit(f"{path}: no clk leaf net with flops")
chosen = max(flops, key=flops.get)

# Resistance and capacitance of that net
section = None
inside = False
for index, line in enumerate(lines):
    if line.startswith("*D_NET"):
        inside = line.split()[1] == chosen
        if inside:
            fields = line.split()
            lines[index] = f"{fields[0]} {fields[1]} {float(fields[2]) * 2:g}"
        continue
    if not inside:
        continue
    if line.startswith("*END"):
        break
    if line.startswith("*"):
        section = line.split()[0]
        continue
    fields = line.split()
    if section in ("*CAP", "*RES") and fields:
        scale = 2 if section == "*CAP" else 100
        lines[index] = " ".join(fields[:-1] + [f"{float(fields[-1]) * scale:g}"])
open(path, "w").write("\n".join(lines))
print(f"{path}: net {names[chosen]} ({flops[chosen]} flops) slowed")
