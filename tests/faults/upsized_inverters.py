#!/usr/bin/env python3
# Deliberate test fault for the utilization check: every INVx1 in a copy of the layout becomes an INVx4, which
# adds about 3 points of utilization. The DEF is rewritten in place.
import re
import sys

path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"(\s)INVx1_ASAP7_75t_(L|SL)(\s)", r"\1INVx4_ASAP7_75t_\2\3", text)
open(path, "w").write(text)
print(f"{path}: {count} inverters upsized from INVx1 to INVx4")
