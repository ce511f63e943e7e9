#!/usr/bin/env python3
"""Apply the foundry's kit update to a copy of the installed ASAP7 platform"""

import argparse
import gzip
import re
import shutil
import sys
from pathlib import Path

# Fractional drives barred in every Vt. Filler cells are not drive cells and stay legal.
BANNED = re.compile(r"xp(25|33|5|67)(?![0-9])")
FILLERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Wire capacitance factors per routing layer; resistance and the other layers stay as they are
CAPACITANCE = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.08, 5: 1.08, 6: 1.08, 7: 1.08}

# set_wire_rc gives one estimate over several layers, so it rises by the capacitance-weighted
# factor of the layers it stands for: the platform routes signals on M2 to M7 and clocks on M4 to M7.
SIGNAL_LAYERS = range(2, 8)
CLOCK_LAYERS = range(4, 8)

CELL = re.compile(r'^(\s*)cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
LAYER_RC = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)(\S+)(.*)$")
METAL = re.compile(r"^Metal\s+(\d+)\s+(\S+)")


def is_banned(cell):
    return bool(BANNED.search(cell)) and not FILLERS.match(cell)


def open_text(path, mode="rt"):
    return gzip.open(path, mode) if path.suffix == ".gz" else open(path, mode)


def liberty(path):
    """Insert dont_use into every banned cell of one Liberty file; gives the cells barred."""
    with open_text(path) as handle:
        lines = handle.read().split("\n")
    barred = []
    out = []
    for line in lines:
        out.append(line)
        match = CELL.match(line)
        if match and is_banned(match.group(2)):
            out.append(f"{match.group(1)}  dont_use : true ;")
            barred.append(match.group(2))
    if barred:
        with open_text(path, "wt") as handle:
            handle.write("\n".join(out))
    return barred


def layer_factor(layers, capacitance):
    weighted = sum(capacitance[layer] * CAPACITANCE.get(layer, 1.0) for layer in layers)
    return weighted / sum(capacitance[layer] for layer in layers)


def set_rc(path):
    lines = path.read_text().split("\n")
    capacitance = {}
    for line in lines:
        match = LAYER_RC.match(line)
        if match:
            capacitance[int(match.group(2))] = float(match.group(3))
    factors = {"signal": layer_factor(SIGNAL_LAYERS, capacitance), "clock": layer_factor(CLOCK_LAYERS, capacitance)}
    out = []
    for line in lines:
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer:
            factor = CAPACITANCE.get(int(layer.group(2)), 1.0)
            line = f"{layer.group(1)}{float(layer.group(3)) * factor:.6E}{layer.group(4)}"
        elif wire:
            factor = factors[wire.group(2)]
            line = f"{wire.group(1)}{float(wire.group(3)) * factor:.6E}{wire.group(4)}"
        out.append(line)
    path.write_text("\n".join(out))
    return factors


def extraction_rules(path):
    """Scale the coupling and fringe columns of every capacitance table; resistance tables stay."""
    out = []
    metal = None
    table = None
    rows = 0
    for line in path.read_text().split("\n"):
        header = METAL.match(line)
        if header:
            metal = int(header.group(1))
            table = header.group(2)
        fields = line.split()
        numeric = len(fields) == 4 and all(re.fullmatch(r"-?[0-9.eE+-]+", field) for field in fields)
        factor = CAPACITANCE.get(metal, 1.0)
        if numeric and table != "RESOVER" and factor != 1.0:
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}"
            rows += 1
        out.append(line)
    path.write_text("\n".join(out))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("platform", type=Path, help="installed platform folder")
    parser.add_argument("copy", type=Path, help="folder of the updated copy, written anew")
    options = parser.parse_args()

    if options.copy.resolve() == options.platform.resolve():
        sys.exit("kit update: the copy must not be the installed platform")
    if options.copy.exists():
        shutil.rmtree(options.copy)
    shutil.copytree(options.platform, options.copy, symlinks=True)

    # Liberty
    barred = {}
    for path in sorted(options.copy.glob("lib/**/*.lib*")):
        cells = liberty(path)
        if cells:
            barred[path.name] = cells
    base_names = sorted({re.sub(r"_ASAP7_75t_\w+$", "", cell) for cells in barred.values() for cell in cells})
    print(f"kit update: {sum(map(len, barred.values()))} Liberty cells barred in {len(barred)} files, "
          f"{len(base_names)} cells in each Vt")

    # Dont-use list of the platform's stages
    config = options.copy / "config.mk"
    patterns = " ".join(f"{name}_ASAP7*" for name in base_names)
    with open(config, "a") as handle:
        handle.write(f"\n# Kit update: fractional drives barred in every Vt\nexport DONT_USE_CELLS += {patterns}\n")

    # Layer RC and extraction rules
    factors = set_rc(options.copy / "setRC.tcl")
    rows = extraction_rules(options.copy / "rcx_patterns.rules")
    print(f"kit update: layer capacitance x{CAPACITANCE[1]:g} on M1 to M3, x{CAPACITANCE[4]:g} on M4 to M7; "
          f"wire estimates x{factors['signal']:.4f} (signal), x{factors['clock']:.4f} (clock); "
          f"{rows} rows of extraction rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
