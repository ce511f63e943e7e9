#!/usr/bin/env python3
# Deliberate test fault for the layout gate: the wires of one signal net with several pins are deleted from a copy
# of the routed layout. The DEF is rewritten in place.
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
inside = False
start = None
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
    elif not inside:
        continue
    elif line.startswith("END NETS"):
        break
    elif line.lstrip().startswith("- "):
        start = index
        head = line
    elif start is not None and line.lstrip().startswith("+ ROUTED") and head.count("(") >= 3:
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
        name = head.split()[1]
        lines[index:end + 1] = [" ;"]
        break
else:
    sys.exit(f"{path}: no routed net with several pins")
open(path, "w").write("\n".join(lines))
print(f"{path}: wires of net {name} deleted")
