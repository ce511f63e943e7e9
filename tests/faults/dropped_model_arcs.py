#!/usr/bin/env python3
# Deliberate test fault for the hand-off check: every timing group of one pin is taken out of a copy of a timing
# model, as a model written with the kit's clock gates in shift mode gave many scan ports. The copy is rewritten in
# place.
import re
import sys

path, pin = sys.argv[1], sys.argv[2]
opened = re.compile(r'^\s*pin\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
out = []
inside = False
depth = 0
dropped = 0
for line in open(path).read().split("\n"):
    found = opened.match(line)
    if found:
        inside = found.group(1) == pin
    if inside and depth == 0 and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
        depth = 1
        dropped += 1
        continue
    if depth:
        depth += line.count("{") - line.count("}")
        continue
    out.append(line)
if dropped == 0:
    sys.exit(f"{path}: pin {pin} has no timing group")
open(path, "w").write("\n".join(out))
print(f"{path}: {dropped} timing groups of {pin} taken out")
