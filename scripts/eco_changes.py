#!/usr/bin/env python3
"""Changed instances of an ECO layout against the routed layout it started from, both as DEF"""

import argparse
import re
import sys

BANNED = re.compile(r"xp(25|33|5|67)(?![0-9])")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words[:1] == ["CLASS"]:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[:2] == ["END", master]:
                    master = None
    return classes


def statements(lines, section):
    """Statements of one section, each as one string; a net's routing is dropped after its connections."""
    text = []
    routing = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        if not text and not stripped.startswith("-"):
            continue
        if not routing:
            head = stripped
            if section == "NETS":
                cut = re.search(r"(^|\s)\+\s", " " + stripped)
                if cut:
                    head = (" " + stripped)[:cut.start()].strip()
                    routing = True
            text.append(head)
        if stripped.endswith(";"):
            yield " ".join(text).rstrip(" ;")
            text = []
            routing = False
    raise DefError(f"END {section} missing")


def read_def(path):
    design = {"units": None, "components": {}, "pins": {}, "connections": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                for statement in statements(lines, "COMPONENTS"):
                    fields = statement.split()
                    placement = PLACEMENT.search(statement)
                    place = placement.group(2, 3, 4) if placement else None
                    design["components"][fields[1]] = (fields[2], place)
            elif words[:1] == ["PINS"]:
                for statement in statements(lines, "PINS"):
                    design["pins"][statement.split()[1]] = " ".join(statement.split())
            elif words[:1] == ["NETS"]:
                for statement in statements(lines, "NETS"):
                    net = statement.split()[1]
                    for instance, pin in CONNECTION.findall(statement):
                        if instance != "PIN":
                            design["connections"].setdefault(instance, {})[pin] = net
    if design["units"] is None or not design["components"]:
        raise DefError("no units or no components")
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="routed DEF that the ECO started from")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, for the cell classes")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share of changed instances, percent")
    options = parser.parse_args()

    try:
        classes = lef_classes(options.lef)
        reference = read_def(options.reference)
        eco = read_def(options.eco)
    except (OSError, DefError, IndexError, ValueError) as error:
        print(f"eco changes: FAIL, cannot read the layouts: {error}")
        return 1
    if reference["units"] != eco["units"]:
        print(f"eco changes: FAIL, DEF units differ ({reference['units']} and {eco['units']} per um)")
        return 1

    # Cell classes
    unknown = sorted({master for design in (reference, eco) for master, _ in design["components"].values()
                      if master not in classes})
    if unknown:
        print(f"eco changes: FAIL, {len(unknown)} cells are in no LEF: {' '.join(unknown[:5])}")
        return 1

    def kind(master):
        if classes[master].startswith("BLOCK"):
            return "macro"
        if classes[master] in ("CORE SPACER", "CORE WELLTAP") or classes[master].startswith("ENDCAP"):
            return "fill"
        return "banned" if BANNED.search(master) else "cell"

    # Instances
    reasons = {"cell": 0, "place": 0, "connections": 0, "added": 0, "removed": 0}
    changed = 0
    counted = 0
    banned_before = 0
    moved_macros = []
    moved_cells = []
    first = []
    for name in reference["components"].keys() | eco["components"].keys():
        before = reference["components"].get(name)
        after = eco["components"].get(name)
        kinds = {kind(entry[0]) for entry in (before, after) if entry}
        if "fill" in kinds:
            continue
        if "macro" in kinds:
            if before != after:
                moved_macros.append(name)
            continue
        if before and kind(before[0]) == "banned":
            banned_before += 1
            continue
        if before:
            counted += 1
        found = []
        if not after:
            found.append("removed")
        elif not before:
            found.append("added")
        else:
            if before[0] != after[0]:
                found.append("cell")
            if before[1] != after[1]:
                found.append("place")
                moved_cells.append(name)
            if reference["connections"].get(name, {}) != eco["connections"].get(name, {}):
                found.append("connections")
        for reason in found:
            reasons[reason] += 1
        if found:
            changed += 1
            if len(first) < 5:
                first.append(f"{name} ({', '.join(found)})")

    banned_after = sorted(name for name, (master, _) in eco["components"].items() if kind(master) == "banned")
    moved_pins = sorted(name for name in reference["pins"].keys() | eco["pins"].keys()
                        if reference["pins"].get(name) != eco["pins"].get(name))

    # Verdict
    share = 100.0 * changed / counted if counted else 100.0
    failures = 0

    def report(ok, text):
        nonlocal failures
        failures += not ok
        print(f"{'ok  ' if ok else 'FAIL'}  {text}")

    print(f"reference {options.reference}: {counted + banned_before} standard cells, {banned_before} of them banned")
    print(f"ECO {options.eco}")
    report(counted > 0 and share <= options.limit,
           f"changed instances: {changed} of {counted} other standard cells, {share:.2f}% (limit {options.limit:g}%); "
           + ", ".join(f"{reason} {count}" for reason, count in reasons.items()))
    if first:
        print(f"      first changed: {'; '.join(first)}")
    report(not banned_after, f"banned instances in the ECO: {len(banned_after)} {' '.join(banned_after[:5])}")
    report(not moved_macros, f"macros moved: {len(moved_macros)} {' '.join(sorted(moved_macros)[:5])}")
    # Sign-off's frozen placement holds every standard cell of the start in its place and orientation, resized or not
    report(not moved_cells, f"standard cells moved: {len(moved_cells)} {' '.join(sorted(moved_cells)[:5])}")
    report(not moved_pins, f"pins moved: {len(moved_pins)} {' '.join(moved_pins[:5])}")
    print(f"eco changes: {'pass' if failures == 0 else 'FAIL'}, {changed} changed instances, {share:.2f}% of {counted}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
