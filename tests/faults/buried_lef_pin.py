#!/usr/bin/env python3
# Deliberate test fault for the one-instance top: squash_valid's pin in a copy of the block's LEF abstract is moved
# 5 um north, off the edge and under the obstructions. The LEF is rewritten in place.
import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = re.search(r"^ *PIN squash_valid\n.*?^ *END squash_valid\n", text, flags=re.M | re.S)
if not pin:
    sys.exit(f"{path}: squash_valid not found")
moved, count = re.subn(r"RECT +(\S+) +(\S+) +(\S+) +(\S+) ;",
                       lambda m: f"RECT  {m.group(1)} {float(m.group(2)) + 5:.3f} {m.group(3)} {float(m.group(4)) + 5:.3f} ;",
                       pin.group(0))
if count != 1:
    sys.exit(f"{path}: squash_valid has {count} shapes")
open(path, "w").write(text[:pin.start()] + moved + text[pin.end():])
print(f"{path}: pin squash_valid moved 5 um north")
