#!/usr/bin/env python3
"""Hand-off views of one database held to its routed DEF"""

import argparse
import filecmp
import re
import sys
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
DEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}
FILL_MASTERS = re.compile(r"^\s*(DECAP|FILLER|TAPCELL)\w*\s", re.M)

# Arcs of the timing models, as the ports' constraints give them. The AHB-Lite port and the last scan chain are on
# hclk, every other port on clk. scan_en is held by case analysis in func and mbist, and in shift it reaches the scan
# flops and clock gates of both clocks. rst_n has a hold check only in shift. req_ready and miss_valid pass through
# an AND with rst_n after their flops.
FABRIC_PORT = re.compile(r"^h(resetn|sel|addr|trans|write|size|wdata|ready|readyout|resp|rdata)(\[|$)")
SCAN_ENABLE = "scan_en"
SCAN_ENABLE_MODES = {"shift"}
RESET_HOLD_MODES = {"shift"}
RESET_GATED = {"req_ready", "miss_valid"}
CLOCK_ARCS = {"minimum_period", "min_pulse_width"}
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
FOLLOWER_MASTER = re.compile(r"^(BUF|INV|HB)")


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, ok, text):
        if not ok:
            self.failed += 1
        print(f"{'ok' if ok else 'FAIL'} {text}")

    def differences(self, what, expected, found, limit=5):
        """Fails on names missing from or added to a view, listing a few of each."""
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        if missing:
            self.result(False, f"{what}: {len(missing)} missing, such as {', '.join(missing[:limit])}")
        if extra:
            self.result(False, f"{what}: {len(extra)} not in the DEF, such as {', '.join(extra[:limit])}")
        return not missing and not extra


def read_def(path):
    """Outline and pins of a DEF: {name: (direction, use, {(layer, rectangle)})}"""
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = set()
        for port in re.split(r"\+ PORT", statement)[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"{path}: pin {name} has a port without a place")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation != "N":
                raise ValueError(f"{path}: pin {name} stands in orientation {orientation}, which this check does not read")
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in box)
                shapes.add((layer, (x + x0, y + y0, x + x1, y + y1)))
        pins[name] = (DEF_DIRECTIONS.get(direction.group(1) if direction else "", "none"),
                      use.group(1) if use else "SIGNAL", shapes)
    components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    instances = set(re.findall(r"^\s*- (\S+) ", components.group(1), re.M)) if components else set()
    return units, die, pins, instances


def read_lef(path, top, units):
    """Size and pins of the block's abstract, in DEF units: {name: (direction, use, {(layer, rectangle)})}"""
    pins = {}
    size = None
    name = None
    layer = None
    inside = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", top]:
            break
        elif words[0] == "SIZE" and name is None:
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = ["none", "SIGNAL", set()]
        elif name and words[:2] == ["END", name]:
            name = None
        elif name and words[0] == "DIRECTION":
            pins[name][0] = words[1].lower()
        elif name and words[0] == "USE":
            pins[name][1] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            box = tuple(round(float(value) * units) for value in words[1:5])
            pins[name][2].add((layer, box))
    return size, {name: tuple(pin) for name, pin in pins.items()}


def read_lef_obstructions(path, top, units):
    """Obstructions of the block's abstract, in DEF units: {layer: [rectangle]}"""
    obstructions = {}
    inside = False
    section = False
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", top]:
            break
        elif words == ["OBS"]:
            section = True
        elif section and words == ["END"]:
            section = False
        elif section and words[0] == "LAYER":
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif section and words[0] == "RECT":
            obstructions[layer].append(tuple(round(float(value) * units) for value in words[1:5]))
        elif section:
            raise ValueError(f"{path}: obstruction line not read: {line.strip()}")
    return obstructions


def read_routing_layers(path):
    """Routing layers of a technology LEF, bottom up"""
    layers = []
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(layer)
        elif words[:1] == ["END"]:
            layer = None
    return layers


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def uncovered(outline, boxes):
    """Pieces of the outline that no box covers, on the grid of every box edge"""
    x0, y0, x1, y1 = outline
    xs = sorted({x0, x1} | {min(max(x, x0), x1) for box in boxes for x in (box[0], box[2])})
    ys = sorted({y0, y1} | {min(max(y, y0), y1) for box in boxes for y in (box[1], box[3])})
    pieces = []
    for left, right in zip(xs, xs[1:]):
        column = [box for box in boxes if box[0] < right and box[2] > left]
        for bottom, top in zip(ys, ys[1:]):
            if not any(box[1] < top and box[3] > bottom for box in column):
                pieces.append((left, bottom, right, top))
    return pieces


def check_abstract_obstructions(report, lef_path, top, units, die, def_pins, tech_lef):
    """Supply pins free of obstruction, the rest of their layer blocked, and every routing layer below them
    blocked over the whole outline"""
    if not tech_lef or not tech_lef.is_file():
        report.result(False, f"LEF obstructions: technology LEF {tech_lef} missing, so the layers can't be ordered")
        return
    routing = read_routing_layers(tech_lef)
    obstructions = read_lef_obstructions(lef_path, top, units)

    def box_text(box):
        return "(" + " ".join(f"{value / units:g}" for value in box) + ")"

    def area_text(pieces):
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in pieces) / units ** 2
        return f"{area:,.1f} um2"

    supply_shapes = sorted((name, layer, box) for name, (_, use, shapes) in def_pins.items() if use in SUPPLY_USES
                           for layer, box in shapes)
    pin_layers = {layer for _, layer, _ in supply_shapes}
    unknown = sorted(pin_layers - set(routing))
    if not supply_shapes or unknown:
        report.result(False, "LEF obstructions: " + (f"supply pins on {', '.join(unknown)}, not a routing layer of "
                      f"{tech_lef}" if unknown else "the DEF has no supply pin shapes"))
        return

    # Supply pins open
    covered = [f"{name} {layer} {box_text(box)}" for name, layer, box in supply_shapes
               if any(overlaps(box, obstruction) for obstruction in obstructions.get(layer, []))]
    report.result(not covered, f"LEF obstructions: {len(covered)} of {len(supply_shapes)} supply pin shapes under an "
                  "obstruction" + (f", such as {', '.join(covered[:3])}" if covered else ""))

    # Rest of the supply pin layers blocked
    outline = tuple(die)
    for layer in sorted(pin_layers):
        pins = [box for _, shape_layer, box in supply_shapes if shape_layer == layer]
        pieces = uncovered(outline, obstructions.get(layer, []) + pins)
        report.result(not pieces, f"LEF {layer}: obstructions and supply pins cover the outline"
                      + (f"; {area_text(pieces)} open, such as {box_text(pieces[0])}" if pieces else ""))

    # Every routing layer below blocked
    lowest = min(routing.index(layer) for layer in pin_layers)
    open_layers = []
    for layer in routing[:lowest]:
        pieces = uncovered(outline, obstructions.get(layer, []))
        if pieces:
            open_layers.append(f"{layer} {area_text(pieces)} open, such as {box_text(pieces[0])}")
    report.result(not open_layers, f"LEF {routing[0]} to {routing[lowest - 1]}: each obstructed over the whole outline"
                  + (f"; {'; '.join(open_layers)}" if open_layers else ""))


def read_liberty(path):
    """Cell names, pins with their direction, and supply pins of a Liberty file"""
    cells = []
    pins = {}
    supplies = set()
    stack = []
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    for line in path.read_text().splitlines():
        opened = group.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == "cell":
                cells.append(name)
            elif kind == "pin" and any(entry[0] == "cell" for entry in stack[:-1]):
                pins.setdefault(name, "none")
            elif kind == "pg_pin":
                supplies.add(name)
            line = line[opened.end():]
        else:
            direction = re.match(r"^\s*direction\s*:\s*(\w+)", line)
            if direction and stack and stack[-1][0] == "pin" and stack[-1][1] in pins:
                pins[stack[-1][1]] = direction.group(1)
        for _ in range(line.count("}") - line.count("{")):
            if stack:
                stack.pop()
    return cells, pins, supplies


def read_model_arcs(path):
    """Library name, arcs by pin {name: {(related pin, timing type)}}, and minimum period by clock of a model"""
    library = None
    arcs = {}
    periods = {}
    stack = []
    timing = None
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(related_pin|timing_type|values)\s*[:(]\s*"?([^";)]*)"?')
    for line in path.read_text().splitlines():
        opened = group.match(line)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == "library":
                library = name
            elif kind == "pin":
                arcs.setdefault(name, set())
            elif kind == "timing":
                timing = {"pin": next((entry[1] for entry in reversed(stack) if entry[0] == "pin"), None)}
            line = line[opened.end():]
        elif timing is not None:
            found = attribute.match(line)
            if found:
                timing.setdefault(found.group(1), found.group(2))
        for _ in range(line.count("}") - line.count("{")):
            if not stack:
                break
            kind, _ = stack.pop()
            if kind == "timing" and timing:
                kind = timing.get("timing_type", "combinational")
                if timing["pin"] is None:
                    raise ValueError(f"{path}: timing group outside a pin")
                arcs[timing["pin"]].add((timing.get("related_pin"), kind))
                if kind == "minimum_period":
                    periods[timing["pin"]] = float(timing["values"])
                timing = None
    return library, arcs, periods


def idle_ports(path):
    """Inputs of a DEF that drive nothing, and outputs held by a tie cell through buffers or inverters"""
    text = path.read_text()
    components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    nets_section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    if not components or not nets_section:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
    port_nets = {}
    pins_of = {}
    nets = {}
    for name, body in re.findall(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", nets_section.group(1), re.M):
        connections = re.findall(r"\( (\S+) (\S+) \)", body)
        nets[name] = connections
        for instance, pin in connections:
            if instance == "PIN":
                port_nets[pin] = name
            else:
                pins_of.setdefault(instance, {})[pin] = name

    def held(net, depth=0):
        drivers = [(instance, pin) for instance, pin in nets.get(net, []) if instance != "PIN"]
        if not drivers or depth > 4:
            return False
        for instance, pin in drivers:
            master = masters.get(instance, "")
            if TIE_MASTER.match(master):
                return True
            if FOLLOWER_MASTER.match(master) and pin == "Y" and held(pins_of[instance].get("A"), depth + 1):
                return True
        return False

    unused = {port for port, net in port_nets.items() if all(instance == "PIN" for instance, _ in nets[net])}
    tied = {port for port, net in port_nets.items() if port not in unused and held(net)}
    return unused, tied


def expected_arcs(mode, name, direction, fabric_scan):
    """Arcs that a mode's model must give a signal port: {(related pin, timing type)}"""
    if name == SCAN_ENABLE:
        if mode not in SCAN_ENABLE_MODES:
            return set()
        return {(clock, kind) for clock in ("clk", "hclk") for kind in ("setup_rising", "hold_rising")}
    fabric = FABRIC_PORT.match(name) or name in (f"scan_in[{fabric_scan}]", f"scan_out[{fabric_scan}]")
    clock = "hclk" if fabric else "clk"
    if direction == "output":
        return {(clock, "rising_edge")} | ({("rst_n", "combinational")} if name in RESET_GATED else set())
    if name == "rst_n" and mode not in RESET_HOLD_MODES:
        return {(clock, "setup_rising")}
    return {(clock, "setup_rising"), (clock, "hold_rising")}


def clock_periods(path):
    """Period of each clock that a mode's SDC creates: {name: ps}"""
    return {name: float(period) for period, name in
            re.findall(r"^create_clock\b.*?-period\s+(\S+)\s+\[get_ports\s+(\w+)\]", path.read_text(), re.M)}


def read_spef_ports(path):
    """Design name and ports of a SPEF header: {name: direction}"""
    design = None
    names = {}
    ports = {}
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            words = line.split()
            if not words:
                continue
            keyword = words[0].startswith("*") and not words[0][1:].isdigit()
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif keyword:
                section = words[0]
            elif section == "*NAME_MAP" and len(words) >= 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                ports[words[0]] = words[1]
    resolved = {names.get(key, key): SPEF_DIRECTIONS.get(direction, direction) for key, direction in ports.items()}
    return design, {name.replace("\\", ""): direction for name, direction in resolved.items()}


def verilog_ports(path, top):
    """Ports of the top module, bit by bit: {name: direction}"""
    text = path.read_text()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        return {}
    end = text.find("endmodule", start.end())
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;", re.M)
    for direction, high, low, name in declaration.findall(text, start.end(), end):
        name = name.lstrip("\\")
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


HELPER = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "{*}$", "source ")
EXCEPTIONS = re.compile(r"^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups|"
                        r"set_case_analysis|set_disable_timing) ")


def commented_lines(lines):
    """{(command, comment lines right above it)} of an SDC's text, indentation aside"""
    found = set()
    comment = []
    for line in lines:
        text = line.strip()
        if text.startswith("#"):
            comment.append(text)
            continue
        found.add((text, tuple(comment)))
        comment = []
    return found


def signed_exceptions(mode_sdc):
    """[(command, comment)] of the exceptions and case analyses that a signed-off mode file applies, with the shared
    port file's scan_shift test taken as the mode sets it"""
    lines = mode_sdc.read_text().splitlines()
    shift = [line.split()[2] for line in lines if re.match(r"^set scan_shift [01]$", line)]
    if len(shift) != 1:
        raise ValueError(f"{mode_sdc}: no single 'set scan_shift' line")
    for line in list(lines):
        included = re.match(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$", line)
        if included:
            lines = lines + (mode_sdc.parent / included.group(1)).read_text().splitlines()
    kept = []
    branch = None
    for line in lines:
        if line == "if {$scan_shift} {":
            branch = "1"
        elif line == "} else {" and branch:
            branch = "0"
        elif line == "}" and branch:
            branch = None
        elif branch in (None, shift[0]):
            kept.append(line)
    return [(line, comment) for line, comment in sorted(commented_lines(kept)) if EXCEPTIONS.match(line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF of the database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--constraints", type=Path, required=True, help="folder of the signed-off constraints")
    parser.add_argument("--lef", type=Path, help="abstract to read in place of the one in the views folder")
    parser.add_argument("--tech-lef", type=Path, help="technology LEF, for the order of the routing layers")
    args = parser.parse_args()

    top = args.top
    views = args.views
    report = Report()
    lef_path = args.lef or views / f"{top}.lef"
    files = {
        "GDS": views / f"{top}.gds",
        "LEF": lef_path,
        "logic netlist": views / f"{top}_logic.v",
        "netlist with supplies": views / f"{top}_pg.v",
    }
    for corner in args.corners:
        for mode in args.modes:
            files[f"Liberty {mode} {corner}"] = views / f"{top}_{mode}_{corner}.lib"
        files[f"SPEF {corner}"] = views / f"{top}_{corner}.spef"
    for mode in args.modes:
        files[f"SDC {mode}"] = views / f"{top}_{mode}.sdc"
    files["scan chains"] = views / "scan_chains.txt"

    present = {}
    for what, path in files.items():
        present[what] = path.is_file() and path.stat().st_size > 0
        report.result(present[what], f"{what}: {path}" + ("" if present[what] else " missing or empty"))

    if not args.def_path.is_file():
        report.result(False, f"DEF: {args.def_path} missing, so no view can be held to it")
        print(f"handoff check, {views}: {report.failed} failed")
        return 1
    units, die, def_pins, instances = read_def(args.def_path)
    signals = {name: pin for name, pin in def_pins.items() if pin[1] not in SUPPLY_USES}
    supplies = {name for name, pin in def_pins.items() if pin[1] in SUPPLY_USES}
    print(f"DEF {args.def_path}: {len(signals)} signal pins, supplies {' '.join(sorted(supplies))}")

    if present["GDS"]:
        with files["GDS"].open("rb") as gds:
            header = gds.read(4)
        report.result(header == b"\x00\x06\x00\x02", "GDS: stream header")

    # Abstract against the DEF's outline and pins
    if present["LEF"]:
        size, lef_pins = read_lef(lef_path, top, units)
        outline = (die[2] - die[0], die[3] - die[1])
        report.result(size == outline, f"LEF size {size} against the DEF's die {outline} (DEF units)")
        if report.differences("LEF pins", def_pins, lef_pins):
            wrong = []
            for name, (direction, use, shapes) in def_pins.items():
                lef_direction, lef_use, lef_shapes = lef_pins[name]
                if lef_direction != direction or lef_use != use:
                    wrong.append(f"{name} ({lef_direction} {lef_use}, DEF {direction} {use})")
                elif {layer for layer, _ in lef_shapes} != {layer for layer, _ in shapes}:
                    wrong.append(f"{name} (layers {sorted({layer for layer, _ in lef_shapes})}, DEF {sorted({layer for layer, _ in shapes})})")
                elif lef_shapes != shapes:
                    wrong.append(f"{name} (shapes differ)")
            report.result(not wrong, f"LEF pins: {len(def_pins)} with the DEF's direction, use, layers and shapes"
                          + (f"; {len(wrong)} differ, such as {', '.join(wrong[:5])}" if wrong else ""))
        check_abstract_obstructions(report, lef_path, top, units, die, def_pins, args.tech_lef)

    # Timing models: every port with its direction, the supplies, the library's name, and each port's arcs as its
    # mode constrains it. Ports that drive nothing or are held by a tie cell have no arc.
    models = [(mode, corner) for corner in args.corners for mode in args.modes]
    if any(present[f"Liberty {mode} {corner}"] for mode, corner in models):
        unused, tied = idle_ports(args.def_path)
        print(f"DEF {args.def_path}: {len(unused)} inputs drive nothing, {len(tied)} outputs held by a tie cell")
        fabric_scan = len([name for name in signals if name.startswith("scan_in[")]) - 1
    for mode, corner in models:
        what = f"Liberty {mode} {corner}"
        if not present[what]:
            continue
        cells, pins, pg_pins = read_liberty(files[what])
        report.result(cells == [top], f"{what}: cells {cells}")
        if report.differences(f"{what} pins", signals, pins):
            wrong = [f"{name} ({pins[name]}, DEF {pin[0]})" for name, pin in signals.items() if pins[name] != pin[0]]
            report.result(not wrong, f"{what}: {len(signals)} pins with the DEF's direction"
                          + (f"; {len(wrong)} differ, such as {', '.join(wrong[:5])}" if wrong else ""))
        report.result(pg_pins == supplies, f"{what}: supply pins {sorted(pg_pins)}, DEF {sorted(supplies)}")

        library, arcs, periods = read_model_arcs(files[what])
        report.result(library == f"{top}_{mode}_{corner}", f"{what}: library {library}")
        sdc = args.constraints / f"{top}_{mode}.sdc"
        clocks = clock_periods(sdc) if sdc.is_file() else {}
        report.result(bool(clocks), f"{what}: clocks {clocks} from {sdc}")
        wrong = []
        for clock, period in clocks.items():
            missing = {(clock, kind) for kind in CLOCK_ARCS} - arcs.get(clock, set())
            if missing or not 0 < periods.get(clock, 0) <= period:
                wrong.append(f"{clock} (minimum period {periods.get(clock)}, clock {period}"
                             + (f", without {', '.join(sorted(kind for _, kind in missing))})" if missing else ")"))
        report.result(not wrong, f"{what}: clock pins {', '.join(sorted(clocks))} with a minimum period within "
                      "the clock's and a pulse width" + (f"; {', '.join(wrong)}" if wrong else ""))
        wrong = []
        timed = 0
        for name, pin in signals.items():
            if name in clocks:
                continue
            expected = set() if name in unused or name in tied else expected_arcs(mode, name, pin[0], fabric_scan)
            found = arcs.get(name, set())
            timed += bool(expected)
            if found != expected:
                missing = sorted(f"{related} {kind}" for related, kind in expected - found)
                extra = sorted(f"{related} {kind}" for related, kind in found - expected)
                wrong.append(f"{name} (" + "; ".join(([f"without {', '.join(missing)}"] if missing else [])
                                                   + ([f"with {', '.join(extra)}"] if extra else [])) + ")")
        report.result(not wrong, f"{what}: {timed} ports with the arcs of their clock, the rest with none"
                      + (f"; {len(wrong)} differ, such as {', '.join(wrong[:5])}" if wrong else ""))

    # Parasitics: the design and its ports
    for corner in args.corners:
        what = f"SPEF {corner}"
        if not present[what]:
            continue
        design, ports = read_spef_ports(files[what])
        report.result(design == top, f"{what}: design {design}")
        if report.differences(f"{what} ports", signals, ports):
            wrong = [name for name, pin in signals.items() if ports[name] != pin[0]]
            report.result(not wrong, f"{what}: {len(signals)} ports with the DEF's direction"
                          + (f"; {len(wrong)} differ, such as {', '.join(wrong[:5])}" if wrong else ""))

    # Netlists: the logic one without fill, taps or supplies, the other with the supply ports too
    expected = {name: pin[0] for name, pin in signals.items()}
    for what, with_supplies in (("logic netlist", False), ("netlist with supplies", True)):
        if not present[what]:
            continue
        ports = verilog_ports(files[what], top)
        wanted = dict(expected, **{name: "inout" for name in supplies}) if with_supplies else expected
        if report.differences(f"{what} ports", wanted, ports):
            wrong = [name for name, direction in wanted.items() if ports[name] != direction]
            report.result(not wrong, f"{what}: {len(wanted)} ports with the DEF's direction"
                          + (f"; {len(wrong)} differ, such as {', '.join(wrong[:5])}" if wrong else ""))
        text = files[what].read_text()
        if with_supplies:
            for supply in sorted(supplies):
                joined = len(re.findall(r"\." + supply + r"\(" + supply + r"\)", text))
                report.result(joined == len(instances),
                              f"{what}: {supply} joined on {joined} of the DEF's {len(instances)} instances")
        else:
            fill = FILL_MASTERS.search(text)
            report.result(not fill, f"{what}: no filler or tap cell" + (f", found {fill.group(1)}" if fill else ""))

    # Scan chains: one a scan input, each flop an instance of the DEF
    if present["scan chains"]:
        chains = {}
        for line in files["scan chains"].read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                chains.setdefault(words[0], []).append(words[3])
        flops = [flop for chain in chains.values() for flop in chain]
        strangers = [flop for flop in flops if flop not in instances]
        scan_inputs = [name for name in signals if name.startswith("scan_in[")]
        report.result(len(chains) == len(scan_inputs) and flops and not strangers,
                      f"scan chains: {len(flops)} flops in {len(chains)} chains for {len(scan_inputs)} scan inputs"
                      + (f"; {len(strangers)} not in the DEF, such as {', '.join(strangers[:5])}" if strangers else ""))

    # Constraints: one generated file a mode, without the sign-off helper, with every exception of the mode and the
    # comment right above it as signed off
    for mode in args.modes:
        what = f"SDC {mode}"
        if not present[what]:
            continue
        source = args.constraints / f"{top}_{mode}.sdc"
        lines = files[what].read_text().splitlines()
        report.result(lines[0].startswith("# Hand-off constraints") and "Generated" in lines[0]
                      and str(source) in " ".join(lines[:8]), f"{what}: heading says it is generated from {source}")
        helper = [line for line in lines if not line.lstrip().startswith("#") and any(word in line for word in HELPER)]
        report.result(not helper, f"{what}: no use of the sign-off helper" + (f", found '{helper[0].strip()}'" if helper else ""))
        try:
            expected = signed_exceptions(source)
        except (OSError, ValueError) as error:
            report.result(False, f"{what}: {error}")
            continue
        found = commented_lines(lines)
        lost = [line for line, comment in expected if (line, comment) not in found]
        report.result(not lost, f"{what}: {len(expected)} exceptions and case analyses with their comments as signed off"
                      + (f"; {len(lost)} missing or with another comment, such as '{lost[0]}'" if lost else ""))

    print(f"handoff check, {views}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
