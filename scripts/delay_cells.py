#!/usr/bin/env python3
"""Delay per area of the kit's buffers and inverter pairs, for hold repair.

usage: delay_cells.py LIB [LIB ...]

Each cell drives a copy of itself through a short wire (1 fF more) from an input slew of 15 ps,
and its rise and fall delays are averaged; an inverter counts as a pair.
"""

import gzip
import re
import sys

import numpy as np

WIRE_FF = 1.0
SLEW_PS = 15.0


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def numbers(text):
    return np.array([float(x) for x in re.findall(r"[-+0-9.eE]+", text)])


def table(body, name):
    match = re.search(name + r"\s*\(\s*\w+\s*\)\s*\{(.*?)\}", body, re.S)
    block = match.group(1)
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", block).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", block).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", block, re.S).group(1).replace("\\", ""))
    return index_1, index_2, values.reshape(len(index_1), len(index_2))


def lookup(entry, slew, load):
    index_1, index_2, values = entry
    rows = np.array([np.interp(load, index_2, row) for row in values])
    return float(np.interp(slew, index_1, rows))


def cells(text):
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if not re.match(r"(BUF|INV|HB)x?\w*_ASAP7", name):
            continue
        start = match.end()
        end = text.find("\n  cell (", start)
        body = text[start:end if end > 0 else len(text)]
        area = float(re.search(r"area\s*:\s*([0-9.]+)", body).group(1))
        cap = float(re.search(r"pin\s*\(\s*\"?A\"?\s*\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.]+)", body, re.S).group(1))
        timing = body[body.find("timing ()"):]
        yield name, area, cap, table(timing, "cell_rise"), table(timing, "cell_fall")


def main():
    rows = []
    for path in sys.argv[1:]:
        for name, area, cap, rise, fall in cells(read(path)):
            load = cap + WIRE_FF
            delay = (lookup(rise, SLEW_PS, load) + lookup(fall, SLEW_PS, load)) / 2
            stages = 2 if name.startswith("INV") else 1
            rows.append((name, stages * area, stages * delay))
    print(f"{'cell':28s} {'area um2':>9s} {'delay ps':>9s} {'ps/um2':>8s}")
    for name, area, delay in sorted(rows, key=lambda row: -row[2] / row[1]):
        print(f"{name + (' x2' if name.startswith('INV') else ''):28s} {area:9.4f} {delay:9.2f} {delay / area:8.1f}")


if __name__ == "__main__":
    main()
