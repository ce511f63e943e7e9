#!/usr/bin/env python3
# Deliberate test fault for the floorplan check: data bank 3 of a copy of the layout is moved 20 um south, off the
# north edge and into the rows below it. The DEF is rewritten in place.
import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(- u_data\S*g_bank\\?\[3\\?\]\S* fakeram\S+ \+ (?:FIXED|PLACED|FIRM|COVER) \( )(-?\d+) (-?\d+)")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
text, count = pattern.subn(lambda m: f"{m.group(1)}{m.group(2)} {int(m.group(3)) - 20 * units}", text)
if count != 1:
    sys.exit(f"{path}: data bank 3 found {count} times")
open(path, "w").write(text)
print(f"{path}: data bank 3 moved 20 um south")
