#!/usr/bin/env python3
"""Read an updated kit copy back against the installed platform"""

import argparse
import filecmp
import gzip
import re
import sys
from pathlib import Path

BANNED = re.compile(r"xp(25|33|5|67)(?![0-9])")
FILLERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CAPACITANCE = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.08, 5: 1.08, 6: 1.08, 7: 1.08}
SIGNAL_LAYERS = range(2, 8)
CLOCK_LAYERS = range(4, 8)
VT = re.compile(r"_(LVT|RVT|SLVT|SRAM)_")
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DONT_USE = re.compile(r"^\s*dont_use\s*:\s*true\s*;\s*$")
LAYER_RC = re.compile(r"^set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
WIRE_RC = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
METAL = re.compile(r"^Metal\s+(\d+)\s+(\S+)")
TOLERANCE = 1e-4

failures = []


def report(ok, text):
    if not ok:
        failures.append(text)
    print(f"{'ok  ' if ok else 'FAIL'}  {text}")


def is_banned(cell):
    return bool(BANNED.search(cell)) and not FILLERS.match(cell)


def read_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read().split("\n")


def close(value, expected):
    return abs(value - expected) <= TOLERANCE * max(abs(expected), 1e-30)


def check_liberty(installed, updated):
    """Gives {vt: {cell base name: barred in every corner}} and the wrong cells."""
    banned_by_vt = {}
    wrong = []
    for original in sorted(installed.glob("lib/**/*.lib*")):
        copy = updated / original.relative_to(installed)
        if not copy.exists():
            wrong.append(f"{copy.name} missing")
            continue
        before = read_lines(original)
        after = read_lines(copy)
        kept = []
        barred = set()
        cell = None
        for line in after:
            match = CELL.match(line)
            if match:
                cell = match.group(1)
            if DONT_USE.match(line) and cell is not None:
                barred.add(cell)
                continue
            kept.append(line)
        if kept != before:
            wrong.append(f"{copy.name}: lines other than dont_use differ")
        cells = [CELL.match(line).group(1) for line in before if CELL.match(line)]
        for name in cells:
            if is_banned(name) != (name in barred):
                wrong.append(f"{copy.name}: {name} {'not barred' if is_banned(name) else 'barred'}")
        vt = VT.search(copy.name)
        if vt:
            for name in cells:
                if is_banned(name):
                    base = re.sub(r"_ASAP7_75t_\w+$", "", name)
                    vt_cells = banned_by_vt.setdefault(vt.group(1), {})
                    vt_cells[base] = vt_cells.get(base, True) and name in barred
    return banned_by_vt, wrong


def set_rc_values(path):
    layers = {}
    wires = {}
    other = []
    for line in path.read_text().split("\n"):
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer:
            layers[int(layer.group(1))] = (float(layer.group(2)), float(layer.group(3)))
        elif wire:
            wires[wire.group(1)] = (float(wire.group(2)), float(wire.group(3)))
        else:
            other.append(line)
    return layers, wires, other


def rule_rows(path):
    """Every line of the extraction rules, as (metal, table, fields or text)"""
    rows = []
    metal = None
    table = None
    for line in path.read_text().split("\n"):
        header = METAL.match(line)
        if header:
            metal = int(header.group(1))
            table = header.group(2)
        fields = line.split()
        numeric = len(fields) == 4 and all(re.fullmatch(r"-?[0-9.eE+-]+", field) for field in fields)
        rows.append((metal, table, [float(field) for field in fields] if numeric else line.strip()))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("platform", type=Path, help="installed platform folder")
    parser.add_argument("copy", type=Path, help="updated copy")
    options = parser.parse_args()
    installed = options.platform
    updated = options.copy
    if not (updated / "setRC.tcl").exists() or not (updated / "rcx_patterns.rules").exists():
        print(f"kit update check: FAIL, {updated} holds no updated kit")
        return 1

    # Banned cells in every Vt
    banned_by_vt, wrong = check_liberty(installed, updated)
    names = {vt: set(cells) for vt, cells in banned_by_vt.items()}
    every_vt = set.intersection(*names.values()) if names else set()
    for vt in sorted(banned_by_vt):
        missing = sorted(base for base, barred in banned_by_vt[vt].items() if not barred)
        report(not missing and names[vt] == every_vt,
               f"{vt}: {len(banned_by_vt[vt]) - len(missing)} of {len(banned_by_vt[vt])} fractional-drive cells "
               f"barred in every corner{': missing ' + ' '.join(missing[:4]) if missing else ''}")
    report(len(banned_by_vt) == 4, f"Vts with barred cells: {' '.join(sorted(banned_by_vt))}")
    report(not wrong, f"Liberty otherwise unchanged: {len(wrong)} differences {'; '.join(wrong[:3])}")

    config = (updated / "config.mk").read_text()
    listed = set(re.findall(r"(\S+)_ASAP7\*", config.split("# Kit update")[-1])) if "# Kit update" in config else set()
    report(listed == every_vt, f"platform dont-use list: {len(listed)} cells, {len(every_vt)} expected")

    # Layer RC
    layers_before, wires_before, other_before = set_rc_values(installed / "setRC.tcl")
    layers_after, wires_after, other_after = set_rc_values(updated / "setRC.tcl")
    for layer in sorted(layers_before):
        resistance, capacitance = layers_before[layer]
        new_resistance, new_capacitance = layers_after.get(layer, (None, None))
        expected = CAPACITANCE.get(layer, 1.0)
        factor = new_capacitance / capacitance if new_capacitance is not None else 0.0
        report(new_resistance == resistance and close(factor, expected),
               f"layer RC M{layer}: capacitance x{factor:.4f} (x{expected:g} expected), "
               f"resistance {'unchanged' if new_resistance == resistance else 'CHANGED'}")
    for kind, layers in (("signal", SIGNAL_LAYERS), ("clock", CLOCK_LAYERS)):
        expected = sum(layers_before[layer][1] * CAPACITANCE.get(layer, 1.0) for layer in layers) \
            / sum(layers_before[layer][1] for layer in layers)
        resistance, capacitance = wires_before[kind]
        new_resistance, new_capacitance = wires_after.get(kind, (None, 0.0))
        factor = new_capacitance / capacitance
        report(new_resistance == resistance and close(factor, expected),
               f"wire estimate {kind}: capacitance x{factor:.4f} (x{expected:.4f} expected)")
    report(other_before == other_after, "layer RC: via resistance and other lines unchanged")

    # Extraction rules
    before = rule_rows(installed / "rcx_patterns.rules")
    after = rule_rows(updated / "rcx_patterns.rules")
    report(len(before) == len(after), f"extraction rules: {len(after)} lines ({len(before)} installed)")
    factors = {}
    mismatched = 0
    for (metal, table, old), (_, _, new) in zip(before, after):
        if isinstance(old, str) or isinstance(new, str):
            mismatched += old != new
            continue
        if table == "RESOVER":
            mismatched += old != new
            continue
        if old[0] != new[0] or not close(new[3], old[3]):
            mismatched += 1
        for column in (1, 2):
            if old[column] == 0:
                mismatched += new[column] != 0
            else:
                factors.setdefault(metal, []).append(new[column] / old[column])
    for metal in sorted(factors):
        expected = CAPACITANCE.get(metal, 1.0)
        low, high = min(factors[metal]), max(factors[metal])
        # The rules keep six significant digits, so a ratio may stray from the factor in the fifth decimal.
        ok = abs(low - expected) < 1e-4 * expected and abs(high - expected) < 1e-4 * expected
        report(ok, f"extraction rules Metal {metal}: capacitance x{low:.5f} to x{high:.5f} (x{expected:g} expected)")
    report(mismatched == 0, f"extraction rules: {mismatched} distances, resistances or headers changed")

    # Every other file
    changed = ("setRC.tcl", "rcx_patterns.rules", "config.mk")
    different = []
    for original in sorted(path for path in installed.rglob("*") if path.is_file()):
        relative = original.relative_to(installed)
        if str(relative) in changed or relative.parts[0] == "lib":
            continue
        copy = updated / relative
        if not copy.exists() or not filecmp.cmp(original, copy, shallow=False):
            different.append(str(relative))
    extra = [str(path.relative_to(updated)) for path in updated.rglob("*")
             if path.is_file() and not (installed / path.relative_to(updated)).exists()]
    report(not different and not extra,
           f"other files: {len(different)} differ, {len(extra)} added {' '.join((different + extra)[:3])}")

    print(f"kit update check: {'pass' if not failures else 'FAIL'}, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
