#!/usr/bin/env python3
# Deliberate test fault for the hand-off check: squash_valid is taken out of a copy of the block's LEF abstract. The
# LEF is rewritten in place.
import re
import sys

path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"^ *PIN squash_valid\n.*?^ *END squash_valid\n", "", text, flags=re.M | re.S)
if count != 1:
    sys.exit(f"{path}: squash_valid found {count} times")
open(path, "w").write(text)
print(f"{path}: pin squash_valid taken out")
