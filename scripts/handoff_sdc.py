#!/usr/bin/env python3
"""One mode's signed-off constraints as a hand-off file that needs no sign-off helper"""

import argparse
import re
import sys
import textwrap
from pathlib import Path

SOURCE_LINE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$")
SHIFT_LINE = re.compile(r"^set scan_shift ([01])$")
REFERENCE_LINE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
DELAY_LINE = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(min|max) (-?[0-9.]+) (.+)$")
BOUND_LINE = re.compile(r"^(set_max_delay|set_min_delay) (-?[0-9.]+) (-ignore_clock_latency .+)$")
LEFT_OVER = ("{*}$", "at_mean_arrival", "/opt/signoff", "scan_shift", "info script", "source ")


def read_arrivals(path):
    """{clock: (reference pin, early, late)} of one corner's session"""
    arrivals = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 8 or words[0] != "clock" or words[2] != "reference" or words[4] != "early" or words[6] != "late":
            raise ValueError(f"{path}: can't read '{line}'")
        arrivals[words[1]] = (words[3], float(words[5]), float(words[7]))
    if not arrivals:
        raise ValueError(f"{path}: no clock")
    return arrivals


def branch(lines, shift):
    """The lines with the scan_shift test replaced by the branch that the mode takes, one level out"""
    try:
        start = lines.index("if {$scan_shift} {")
        middle = lines.index("} else {", start)
        end = lines.index("}", middle)
    except ValueError:
        raise ValueError("the port constraints have no 'if {$scan_shift}' test of the expected form")
    taken = lines[start + 1:middle] if shift else lines[middle + 1:end]
    return lines[:start] + [line[2:] if line.startswith("  ") else line for line in taken] + lines[end + 1:]


def blocks(lines):
    """Groups of lines between blank lines"""
    groups = [[]]
    for line in lines:
        if line.strip():
            groups[-1].append(line)
        elif groups[-1]:
            groups.append([])
    return [group for group in groups if group]


def resolve(line, references, arrivals):
    """A port delay against a reference register, as a number: the late arrival for -max, the early one for -min,
    added for an input and taken off for an output"""
    match = DELAY_LINE.match(line)
    if not match:
        raise ValueError(f"can't resolve '{line}'")
    command, variable, side, value, objects = match.groups()
    if variable not in references:
        raise ValueError(f"'{line}': ${variable} is no at_mean_arrival reference")
    clock = references[variable]
    if clock not in arrivals:
        raise ValueError(f"'{line}': no arrival of {clock} was measured")
    _, early, late = arrivals[clock]
    arrival = late if side == "max" else early
    delay = float(value) + (arrival if command == "set_input_delay" else -arrival)
    return f"{command} -clock {clock} -{side} {delay:.3f} {objects}"


def bounds(groups, outputs, arrivals):
    """Latency-free bounds without -to, shortened on the paths to each output by its clock's reference arrival.
    Such a bound counts an output delay but not the capturing clock's latency, where the signed-off delay holds the
    reference register's arrival in that latency and the resolved one holds it in its value."""
    lines = []
    for group in groups:
        for line in group or []:
            match = BOUND_LINE.match(line)
            if not match or " -to " in line:
                continue
            command, value, rest = match.groups()
            side = "max" if command == "set_max_delay" else "min"
            for (clock, output_side), objects in outputs.items():
                if output_side != side:
                    continue
                _, early, late = arrivals[clock]
                bound = float(value) - (late if side == "max" else early)
                lines.extend(f"{command} {bound:.3f} {rest} -to {target}" for target in objects)
    if lines:
        lines[:0] = ["",
                     "# Bounds that ignore clock latency, where they reach an output. The output delays above hold",
                     "# their clock's arrival at the reference register, which such a bound must not count, so the",
                     "# bound is shortened by that arrival."]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode_sdc", type=Path, help="signed-off constraints of the mode")
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="CORNER=FILE",
                        help="clock references measured at each corner")
    parser.add_argument("--database", required=True, help="name and path of the database, for the heading")
    parser.add_argument("--kit", required=True, help="kit whose Liberty the sessions read, for the heading")
    parser.add_argument("--unconditioned-gates", action="store_true",
                        help="the sessions read the sequential cells with the clock gates' arcs unconditioned")
    parser.add_argument("--target", required=True, help="make target that writes the file, for the heading")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    corners = {}
    for item in args.arrivals:
        corner, _, path = item.partition("=")
        corners[corner] = read_arrivals(Path(path))

    # Mode file with the shared port file in place of its source line
    mode_lines = args.mode_sdc.read_text().splitlines()
    shift = None
    body = []
    sources = [args.mode_sdc]
    for line in mode_lines:
        if SHIFT_LINE.match(line):
            shift = SHIFT_LINE.match(line).group(1) == "1"
            continue
        included = SOURCE_LINE.match(line)
        if included:
            ports = args.mode_sdc.parent / included.group(1)
            sources.append(ports)
            ports_lines = ports.read_text().splitlines()
            # The port file's own heading tells how a mode file reads it, which no longer holds
            while ports_lines and ports_lines[0].startswith("#"):
                ports_lines.pop(0)
            body.extend(ports_lines)
            continue
        body.append(line)
    if shift is None:
        raise ValueError(f"{args.mode_sdc}: no 'set scan_shift' line")
    body = branch(body, shift)

    # The helper's group gives way to propagated clocks; port delays go to one block per corner
    references = {}
    common = []
    delays = []
    delay_place = None
    for group in blocks(body):
        commands = [line for line in group if not line.lstrip().startswith("#")]
        if any("at_mean_arrival" in line or "/opt/signoff/" in line for line in commands):
            for line in commands:
                match = REFERENCE_LINE.match(line)
                if match:
                    references[match.group(1)] = match.group(2)
                elif not line.startswith("source /opt/signoff/"):
                    raise ValueError(f"helper group holds '{line}'")
            common.append(["# The clock trees are built, so every clock is propagated",
                           "set_propagated_clock [all_clocks]"])
            continue
        if any("{*}$" in line for line in commands):
            if not all(DELAY_LINE.match(line) for line in commands):
                raise ValueError(f"group mixes port delays with other commands: {group}")
            if delay_place is None:
                delay_place = len(common)
                common.append(None)
            delays.append(group)
            continue
        common.append(group)
    if not references or not delays:
        raise ValueError(f"{args.mode_sdc}: no port delay against at_mean_arrival")

    # Port delays by corner
    section = ["# Port delays",
               "# The signed-off budgets count from the registers' mean clock arrival. Each is written here as the",
               "# budget plus the clock's arrival at the register nearest that mean, the late arrival for -max and",
               "# the early one for -min, added for an input and taken off for an output.",
               "switch -- $corner {"]
    for corner, arrivals in corners.items():
        section.append(f"  {corner} {{")
        for clock, (pin, early, late) in arrivals.items():
            section.append(f"    # {clock} at {pin}: early {early:.3f}, late {late:.3f}")
        outputs = {}
        for group in delays:
            section.append("")
            for line in group:
                text = line if line.lstrip().startswith("#") else resolve(line, references, arrivals)
                section.append("    " + text if text else "")
                match = DELAY_LINE.match(line)
                if match and match.group(1) == "set_output_delay":
                    outputs.setdefault((references[match.group(2)], match.group(3)), []).append(match.group(5))
        section.extend("    " + line if line else "" for line in bounds(common, outputs, arrivals))
        section.append("  }")
    section.append("}")
    common[delay_place] = section

    # Heading
    mode = args.mode_sdc.stem.rsplit("_", 1)[-1]
    corner_list = ", ".join(list(corners)[:-1]) + " or " + list(corners)[-1]
    liberty = args.kit + (", its clock gates' arcs unconditioned (scripts/clock_gate_liberty.awk)"
                          if args.unconditioned_gates else "")
    about = (f"Hand-off constraints of the {mode} mode, {args.database}. Generated, do not edit. Written by "
             f"{args.target}: flow/handoff_sdc.tcl read the signed-off constraints in OpenSTA's sta at each corner, "
             f"on the database's hand-off netlist and SPEF with the Liberty of {liberty}, and "
             f"scripts/handoff_sdc.py wrote this file from {' and '.join(str(path) for path in sources)}. "
             f"Read it in a session of one corner, with corner set to {corner_list}.")
    heading = ["# " + line for line in textwrap.wrap(about, 114, break_on_hyphens=False)] + [
        "",
        f"if {{![info exists corner] || $corner ni {{{' '.join(corners)}}}}} {{",
        f"  error \"{args.output.name}: set corner to {corner_list} before reading this file\"",
        "}",
    ]
    lines = heading
    for group in common:
        lines.append("")
        lines.extend(group)
    text = "\n".join(lines) + "\n"

    for word in LEFT_OVER:
        for line in text.splitlines():
            if word in line and not line.lstrip().startswith("#"):
                raise ValueError(f"{args.output}: '{word}' left in '{line}'")
    args.output.write_text(text)
    print(f"{args.output}: {len(delays)} port delay groups at {', '.join(corners)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        sys.exit(1)
