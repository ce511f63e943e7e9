#!/usr/bin/env python3
# Deliberate test fault for the ECO count: a copy of the routed layout in which every tenth standard cell is moved
# one site east, as if a tenth of the design had been legalized again.
import re
import sys

source, target = sys.argv[1:3]
site = None
moved = 0
cells = 0
inside = False
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if site is None and line.startswith("ROW "):
            site = int(line.split("STEP")[1].split()[0])
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = re.match(r"(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\S+_ASAP7_75t_\w+ .*\+ PLACED \( )(-?\d+)( .*)", line)
            if match:
                cells += 1
                if cells % 10 == 0:
                    line = f"{match.group(1)}{int(match.group(2)) + site}{match.group(3)}\n"
                    moved += 1
        out.write(line)
print(f"{target}: {moved} of {cells} standard cells moved one site east")
