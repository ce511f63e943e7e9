#!/usr/bin/env python3
# Deliberate test fault for the hand-off constraint check: in a copy of a hand-off SDC, the first -max input delay of
# one corner is made 2 ps later. The SDC is rewritten in place.
import re
import sys

path, corner = sys.argv[1], sys.argv[2]
lines = open(path).read().splitlines()
start = lines.index(f"  {corner} {{")
for number in range(start, len(lines)):
    match = re.match(r"^(\s*set_input_delay -clock \S+ -max )(-?[0-9.]+)( .+)$", lines[number])
    if match:
        lines[number] = f"{match.group(1)}{float(match.group(2)) + 2:.3f}{match.group(3)}"
        break
else:
    sys.exit(f"{path}: no -max input delay at {corner}")
open(path, "w").write("\n".join(lines) + "\n")
print(f"{path}: {lines[number].strip()}")
