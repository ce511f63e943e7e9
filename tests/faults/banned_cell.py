#!/usr/bin/env python3
# Deliberate test fault for the ECO count: a copy of the ECO layout in which one NAND2x1 is a NAND2xp5 again, a cell
# that the kit update bans.
import re
import sys

source, target = sys.argv[1:3]
pattern = re.compile(r"^(\s*- \S+ )NAND2x1(_ASAP7_75t_S?L )")
swapped = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if not swapped and pattern.match(line):
            line = pattern.sub(r"\1NAND2xp5\2", line)
            swapped = 1
        out.write(line)
if not swapped:
    sys.exit(f"{source}: no NAND2x1 found")
print(f"{target}: one NAND2x1 made a NAND2xp5")
