#!/usr/bin/env python3
# Deliberate test fault for the kit-update check: in a copy of the updated kit, NAND2xp5 loses its dont_use in the
# SLVT FF Liberty, and M4's capacitance in the extraction rules rises 12% in place of 8%.
import gzip
import re
import sys
from pathlib import Path

kit = Path(sys.argv[1])
liberty = kit / "lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz"
lines = gzip.open(liberty, "rt").read().split("\n")
cell = lines.index(next(line for line in lines if "cell (NAND2xp5_ASAP7_75t_SL)" in line))
if "dont_use" not in lines[cell + 1]:
    sys.exit(f"{liberty}: NAND2xp5 is not barred, so this is no updated kit")
del lines[cell + 1]
with gzip.open(liberty, "wt") as handle:
    handle.write("\n".join(lines))

rules = kit / "rcx_patterns.rules"
out = []
metal = None
for line in rules.read_text().split("\n"):
    header = re.match(r"Metal (\d+) (\S+)", line)
    if header:
        metal, table = int(header.group(1)), header.group(2)
    fields = line.split()
    if metal == 4 and table != "RESOVER" and len(fields) == 4 and re.fullmatch(r"[0-9.]+", fields[0]):
        fields[1] = f"{float(fields[1]) / 1.08 * 1.12:g}"
        line = " ".join(fields)
    out.append(line)
rules.write_text("\n".join(out))
print(f"{kit}: NAND2xp5 usable in SLVT at FF, M4 capacitance x1.12")
