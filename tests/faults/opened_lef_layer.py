#!/usr/bin/env python3
# Deliberate test fault for the hand-off check: the obstruction of one layer (the second argument) is taken out of a
# copy of the block's LEF abstract. The LEF is rewritten in place.
import re
import sys

path, layer = sys.argv[1], sys.argv[2]
text = open(path).read()
obstructions = re.search(r"^ *OBS\n(.*?)^ *END\n", text, flags=re.M | re.S)
if not obstructions:
    sys.exit(f"{path}: no obstruction section")
section, count = re.subn(r"^ *LAYER " + re.escape(layer) + r" ;\n(?: *RECT [^\n]*\n)+", "", obstructions.group(1),
                         flags=re.M)
if count != 1:
    sys.exit(f"{path}: obstruction on {layer} found {count} times")
text = text[:obstructions.start(1)] + section + text[obstructions.end(1):]
open(path, "w").write(text)
print(f"{path}: obstruction on {layer} taken out")
