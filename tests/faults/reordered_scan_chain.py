#!/usr/bin/env python3
# Deliberate test fault for the scan shift simulation: in a copy of the netlist, the flops at places 10 and 20 of
# chain 0 trade their scan inputs, so the chain no longer runs in the order of the chain list. The netlist is
# rewritten in place.
import re
import sys

netlist, chain_list = sys.argv[1:3]
members = {}
for line in open(chain_list):
    fields = line.split()
    if fields and not fields[0].startswith("#") and fields[0] == "0":
        members[int(fields[2])] = fields[3]
names = [members[10], members[20]]

text = open(netlist).read()
nets = []
for name in names:
    plain = name.replace("\\", "")
    block = re.search(r"\s\\?" + re.escape(plain) + r"\s+\((.*?)\);", text, re.S)
    if not block:
        sys.exit(f"{netlist}: flop {name} not found")
    pin = re.search(r"\.SI\(([^)]*)\)", block.group(1))
    nets.append((block.start(1) + pin.start(1), block.start(1) + pin.end(1), pin.group(1)))
(a_start, a_end, a_net), (b_start, b_end, b_net) = sorted(nets)
text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
open(netlist, "w").write(text)
print(f"{netlist}: scan inputs of {names[0]} and {names[1]} swapped")
