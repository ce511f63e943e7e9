#!/usr/bin/env python3
# Deliberate test fault for the SLVT check: every other LVT standard cell of a copy of the layout is swapped to its
# SLVT twin, which takes the share far over 35%. The DEF is rewritten in place.
import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
swapped = 0
inside = False
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS "):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside and re.match(r"\s*- \S+ (?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t_L\s", line):
        swapped += 1
        if swapped % 2:
            lines[index] = re.sub(r"_ASAP7_75t_L(\s)", r"_ASAP7_75t_SL\1", line, count=1)
open(path, "w").write("\n".join(lines))
print(f"{path}: {(swapped + 1) // 2} of {swapped} LVT cells swapped to SLVT")
