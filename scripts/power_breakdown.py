#!/usr/bin/env python3
"""Standard-cell power of one sign-off run by module, cell class, threshold voltage, clock rate and register"""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from area_breakdown import CheckError, Netlist, attribute, plain, read_layout, tree_root  # noqa: E402
from cell_breakdown import read_lef  # noqa: E402
from eco_changes import DefError  # noqa: E402

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

CLOCK_TREE = re.compile(r"^(clkbuf|clkload|macro_clock_buffer)")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SETUP_REPAIR = re.compile(r"^(rebuffer|remap|split|clone|gate_sizing)\d+$")
SLEW_REPAIR = re.compile(r"^load_slew\d+$")
SYNTHESIZED = re.compile(r"^_\d+_(_\d+)?$")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")

HOLD_CLASSES = ["input port", "macro data pin", "scan input SI", "register to register", "other"]
CLASSES = (["clock tree buffers", "clock gates", "flops"] + [f"hold, {c}" for c in HOLD_CLASSES]
           + ["setup repair", "slew repair", "port buffers", "scan_en tree", "logic"])
RATE_BINS = ["full rate", "over 0.5", "0.1 to 0.5", "0.01 to 0.1", "under 0.01"]
FULL_RATE = 0.99


def read_report(run):
    path = run / "report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise CheckError(f"{path}: no figures section")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)) or isinstance(figures.get(name), bool):
            raise CheckError(f"{path}: no figure {name}")
    return figures


def read_instances(run):
    """Power of every leaf instance in W, by instance name without escapes"""
    path = run / "power" / "instances.tsv"
    instances = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise CheckError(f"{path}: header is not {' '.join(INSTANCE_HEADER)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(f) for f in fields[2:]]
                if not all(math.isfinite(v) and v >= 0.0 for v in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number} unparsed: {line.strip()[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                raise CheckError(f"{path} line {number}: the parts do not add up to total_w")
            name = plain(fields[0])
            if name in instances:
                raise CheckError(f"{path} line {number}: {name} listed twice")
            instances[name] = (fields[1], *values)
    if not instances:
        raise CheckError(f"{path}: no instances")
    return instances


def read_activity(run):
    """Transitions per second and duty of every pin and port, by name without escapes"""
    path = run / "activity" / "activity.tcl"
    activity = {}
    depth = 0
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.rstrip("\n")
            # The file ends in the loop that applies the table; its lines are skipped by brace depth.
            if depth or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                if depth < 0:
                    raise CheckError(f"{path} line {number} unparsed: {text[:80]}")
                continue
            match = ACTIVITY.match(text)
            try:
                if not match:
                    raise ValueError
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise CheckError(f"{path} line {number} unparsed: {text[:80]}")
            activity[plain(match.group(1))] = (rate, duty)
    if depth:
        raise CheckError(f"{path}: the closing loop is cut short")
    if not activity:
        raise CheckError(f"{path}: no activity")
    return activity


def vt_of(master):
    match = VT.search(master)
    return match.group(1) if match else "other"


def output_pin(netlist, instance):
    pins = netlist.masters[netlist.master(instance)]["pins"]
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    return outputs[0] if len(outputs) == 1 else None


def hold_class(netlist, name):
    """Endpoint class of one hold buffer: the chain's root, then the pins its fan-out ends on"""
    root = name
    for _ in range(10000):
        inputs = netlist.inputs.get(root, [])
        source = netlist.driver.get(inputs[0][1]) if len(inputs) == 1 else None
        if source is None or source[0] == "PIN" or not HOLD.match(plain(source[0])):
            break
        root = source[0]
    if source and (source[0] == "PIN" or PORT_BUFFER.match(plain(source[0]))):
        return "input port"
    ends = netlist.endpoints(name)
    if any(i != "PIN" and netlist.is_macro(i) for i, _ in ends):
        return "macro data pin"
    if ends and all(pin == "SI" for i, pin in ends if i != "PIN") and any(i != "PIN" for i, _ in ends):
        return "scan input SI"
    if ends and all(i != "PIN" for i, _ in ends):
        return "register to register"
    return "other"


def class_of(netlist, name):
    """Cell class of one instance; None for a cell that no class takes"""
    master = netlist.master(name)
    cell_class = netlist.masters[master]["class"]
    base = VT.sub("", master)
    short = plain(name)
    if cell_class.startswith("BLOCK"):
        return "macros"
    if cell_class in ("CORE SPACER", "CORE WELLTAP") or cell_class.startswith("ENDCAP"):
        return "physical"
    if base.startswith("ICG"):
        return "clock gates"
    if "CLK" in netlist.masters[master]["pins"]:
        return "flops" if base.startswith(("SDF", "DFF")) else None
    if CLOCK_TREE.match(short):
        return "clock tree buffers"
    if HOLD.match(short):
        return "hold, " + hold_class(netlist, name)
    if PORT_BUFFER.match(short):
        return "port buffers"
    if base.startswith(("BUF", "INV", "HB")):
        source, _ = tree_root(netlist, name)
        if source == ("PIN", "scan_en"):
            return "scan_en tree"
    if SETUP_REPAIR.match(short):
        return "setup repair"
    if SLEW_REPAIR.match(short):
        return "slew repair"
    if SYNTHESIZED.match(short) or "." in short:
        return "logic"
    return None


def rate_bin(per_cycle):
    if per_cycle >= FULL_RATE * 2.0:
        return "full rate"
    if per_cycle > 0.5:
        return "over 0.5"
    if per_cycle >= 0.1:
        return "0.1 to 0.5"
    if per_cycle >= 0.01:
        return "0.01 to 0.1"
    return "under 0.01"


def register_of(name):
    """Register of a flop: its name without the synthesis suffix and bit indices, generate indices as []"""
    name = REGISTER_SUFFIX.sub("", plain(name))
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def clocked_by(netlist, gate):
    """Flops, macros, nested gates and tree buffers behind a clock gate's output"""
    flops, gates, buffers = [], [], []
    nets = list(netlist.outputs.get(gate, []))
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            master = netlist.master(load)
            if VT.sub("", master).startswith("ICG"):
                gates.append(load)
            elif netlist.is_sequential(load):
                flops.append(load)
            else:
                buffers.append(load)
                nets.extend(netlist.outputs.get(load, []))
    return flops, gates, buffers


def clock_root(netlist, instance, memo):
    """Clock port behind a flop or gate, through tree buffers, inverters and gates"""
    chain = []
    cell = instance
    root = None
    for _ in range(1000):
        if cell in memo:
            root = memo[cell]
            break
        chain.append(cell)
        pins = dict(netlist.inputs.get(cell, []))
        net = pins.get("CLK") if "CLK" in pins else pins.get(next(iter(pins), None))
        source = netlist.driver.get(net)
        if source is None:
            break
        if source[0] == "PIN":
            root = source[1]
            break
        cell = source[0]
    for cell in chain:
        memo[cell] = root
    return root


def sink_kinds(netlist, instance, is_tree, memo):
    """Kinds of clock pins that a tree buffer reaches through other tree buffers"""
    if instance in memo:
        return memo[instance]
    kinds = Counter()
    memo[instance] = kinds
    for net in netlist.outputs.get(instance, []):
        for load, _ in netlist.loads.get(net, []):
            if is_tree(load):
                kinds.update(sink_kinds(netlist, load, is_tree, memo))
            elif netlist.is_macro(load):
                kinds["macros"] += 1
            elif VT.sub("", netlist.master(load)).startswith("ICG"):
                kinds["gates"] += 1
            elif netlist.is_sequential(load):
                kinds["flops"] += 1
            else:
                kinds["other"] += 1
    return kinds


def mw(watts):
    return 1e3 * watts


def table(title, head, rows, note=None):
    print()
    print(title)
    line = f"{head[0]:50s}" + "".join(f" {h:>10s}" for h in head[1:])
    print(line)
    print("-" * len(line))
    for row in rows:
        cells = []
        for value in row[1:]:
            cells.append(f" {value:>10s}" if isinstance(value, str) else
                         f" {value:10d}" if isinstance(value, int) else f" {value:10.3f}")
        print(f"{row[0]:50s}" + "".join(cells))
    if note:
        print(note)


def power_row(label, members, instances, standard):
    parts = [sum(instances[m][i] for m in members) for i in (1, 2, 3, 4)]
    share = f"{100 * parts[3] / standard:.1f}%" if standard else "n/a"
    return [label, len(members)] + [mw(p) for p in parts] + [share]


POWER_HEAD = ["count", "internal", "switching", "leakage", "total", "share"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--run", required=True, help="sign-off run folder (report.json, power/, activity/)")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the run's database")
    parser.add_argument("--clock", default="clk", help="clock port whose cycle the rates are counted in")
    parser.add_argument("--registers", type=int, default=60, help="registers to list")
    parser.add_argument("--tolerance", type=float, default=0.005,
                        help="allowed difference of the instance sum from power_mw less macro_power_mw")
    options = parser.parse_args()
    run = Path(options.run)

    try:
        figures = read_report(run)
        instances = read_instances(run)
        activity = read_activity(run)
        masters = read_lef(options.lef)
        if not masters:
            raise CheckError("no cell masters read from the LEFs")
        design = read_layout(options.layout)
    except (OSError, DefError, CheckError, IndexError, ValueError) as error:
        print(f"power breakdown: FAIL, cannot read the inputs: {error}")
        return 1

    try:
        return report(options, run, figures, instances, activity, masters, design)
    except CheckError as error:
        print(f"power breakdown: FAIL, {error}")
        return 1


def report(options, run, figures, instances, activity, masters, design):
    # Database against the run
    unknown = sorted({m for m in design["components"].values() if m not in masters})
    if unknown:
        raise CheckError(f"{options.layout}: {len(unknown)} masters are in no LEF: {' '.join(unknown[:5])}")
    components = {plain(name): name for name in design["components"]}
    missing = [name for name in instances if name not in components]
    if missing:
        raise CheckError(f"{len(missing)} instances of instances.tsv are not in {options.layout}: {missing[0]}")
    if len(components) != len(instances):
        extra = next(name for name in components if name not in instances)
        raise CheckError(f"{len(components) - len(instances)} cells of {options.layout} are not in instances.tsv: "
                         f"{extra}")
    for name, entry in instances.items():
        if design["components"][components[name]] != entry[0]:
            raise CheckError(f"{name} is {entry[0]} in instances.tsv and {design['components'][components[name]]} "
                             f"in {options.layout}")

    # Standard-cell power against the report
    macro_cells = {n for n, e in instances.items() if masters[e[0]]["class"].startswith("BLOCK")}
    standard_sum = sum(e[4] for n, e in instances.items() if n not in macro_cells)
    standard = figures["power_mw"] - figures["macro_power_mw"]
    if standard <= 0 or abs(mw(standard_sum) - standard) > options.tolerance * standard:
        raise CheckError(f"instances.tsv sums to {mw(standard_sum):.3f} mW of standard cells and report.json gives "
                         f"power_mw less macro_power_mw = {standard:.3f} mW, more than "
                         f"{100 * options.tolerance:.1f}% apart")

    clock = activity.get(options.clock)
    if not clock or clock[0] <= 0:
        raise CheckError(f"activity.tcl gives no toggle rate for the clock {options.clock}")
    cycle_rate = clock[0] / 2.0

    netlist = Netlist(design, masters)
    by_name = {name: components[name] for name in instances}

    # Class of every cell
    classes = {}
    for name, instance in by_name.items():
        cell_class = class_of(netlist, instance)
        if cell_class is None:
            raise CheckError(f"no cell class takes {name} ({instances[name][0]})")
        classes[name] = cell_class

    def pin_rate(name, pins):
        for pin in pins:
            if f"{name}.{pin}" in activity:
                return activity[f"{name}.{pin}"]
        raise CheckError(f"{name} ({instances[name][0]}) has no activity on {' or '.join(pins)}")

    flops = [n for n, c in classes.items() if c == "flops"]
    gates = [n for n, c in classes.items() if c == "clock gates"]
    tree = [n for n, c in classes.items() if c == "clock tree buffers"]
    clock_rate = {}
    for name in flops:
        clock_rate[name] = pin_rate(name, ["CLK"])[0] / cycle_rate
    output_rate = {}
    for name in gates:
        pin_rate(name, ["ENA"])
        output_rate[name] = pin_rate(name, ["GCLK"])[0] / cycle_rate
    for name in tree:
        pin = output_pin(netlist, by_name[name])
        if pin is None:
            raise CheckError(f"{name} ({instances[name][0]}) has no single output pin")
        output_rate[name] = pin_rate(name, [pin])[0] / cycle_rate
    q_rate = {name: pin_rate(name, ["QN", "Q"])[0] / cycle_rate for name in flops}

    # A flop runs ungated when its clock pin toggles at the rate of the clock port behind it.
    roots = {}
    root_rate = {}
    for name in flops + gates:
        port = clock_root(netlist, by_name[name], roots)
        if port is None or port not in activity:
            raise CheckError(f"{name} ({instances[name][0]}) has no clock port behind its clock pin with activity")
        root_rate[name] = activity[port][0] / cycle_rate
    ungated = {n for n in flops if clock_rate[n] >= FULL_RATE * root_rate[n]}
    other_clocks = sorted({roots[by_name[n]] for n in flops} - {options.clock})

    cells = [n for n in instances if classes[n] not in ("macros", "physical")]
    module, _ = attribute(netlist, 0.5)
    module_of = {n: ".".join(module[by_name[n]].split(".")[:2]) for n in cells}

    print("Generated by scripts/power_breakdown.py (make power-breakdown)")
    print(f"run {run}, database {options.layout}")
    print(f"{len(cells)} standard cells with power, {len(macro_cells)} macros, "
          f"{sum(1 for c in classes.values() if c == 'physical')} fill, decap and tap cells, workload "
          f"{figures['workload_ns']:.1f} ns, {options.clock} at {cycle_rate / 1e9:.5f} GHz")

    # Sign-off groups
    table("Sign-off groups (report.json, mW)", ["group", "mW", "share"], [
        [label, figures[key], f"{100 * figures[key] / figures['power_mw']:.1f}%"] for label, key in (
            ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
            ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
            ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
            ("leakage", "leakage_power_mw"), ("all", "power_mw"))] + [
        ["standard cells (all less macro)", standard, f"{100 * standard / figures['power_mw']:.1f}%"],
        ["standard cells, sum of instances.tsv", mw(standard_sum),
         f"{100 * (mw(standard_sum) - standard) / standard:+.3f}%"]],
        "Shares are of all power, and the last row gives the sum's difference from the report's figure.")

    # Class
    rows = []
    for cell_class in CLASSES:
        members = [n for n in cells if classes[n] == cell_class]
        if members:
            rows.append(power_row(cell_class, members, instances, standard_sum))
    rows.append(power_row("all standard cells", cells, instances, standard_sum))
    table("Power by cell class (mW, share of standard-cell power)", ["class"] + POWER_HEAD, rows,
          "The clock tree holds the clkbuf, clkload and macro_clock_buffer cells. Hold buffers are classed by the "
          "driver of their chain (an input port or its buffer) and then by the pins their fan-out ends on. Setup "
          "repair holds the rebuffer, remap and split cells, slew repair the load_slew cells, and the scan_en tree "
          "the buffers and inverters behind the scan_en port. Logic is every synthesized or named cell left.")

    # Module
    modules = sorted(set(module_of.values()), key=lambda m: (m in ("shared", "top"), m == "top", m))
    rows = [power_row(m, [n for n in cells if module_of[n] == m], instances, standard_sum) for m in modules]
    table("Power by module (mW)", ["module"] + POWER_HEAD, rows,
          "A module row leaves out the modules below it. Registers and gates belong to the module in their name, "
          "any other cell to the module that holds most of the registers, macro pins and output ports its fan-out "
          "reaches (else shared), as in the area breakdown.")
    heads = {"clock tree buffers": "tree", "clock gates": "ICG", "flops": "flops", "hold": "hold",
             "setup repair": "setup", "slew repair": "slew", "port buffers": "ports", "scan_en tree": "scan_en",
             "logic": "logic"}
    rows = []
    for m in modules + ["all"]:
        total = Counter()
        for n in cells:
            if m in ("all", module_of[n]):
                total[classes[n].split(",")[0]] += instances[n][4]
        rows.append([m] + [mw(total[k]) for k in heads] + [mw(sum(total.values()))])
    table("Power by module and cell class (mW)", ["module"] + list(heads.values()) + ["total"], rows)

    # Threshold voltage
    rows = []
    for vt in ("L", "SL", "R", "other"):
        members = [n for n in cells if vt_of(instances[n][0]) == vt]
        if members:
            rows.append(power_row(vt, members, instances, standard_sum))
    table("Power by threshold voltage (mW)", ["Vt"] + POWER_HEAD, rows)

    # Clock network by rate
    rows = []
    for bin_name in RATE_BINS + ["all"]:
        row = [bin_name]
        for members in (tree, gates):
            chosen = [n for n in members if bin_name in ("all", rate_bin(output_rate[n]))]
            row += [len(chosen), mw(sum(instances[n][4] for n in chosen))]
        chosen = [n for n in flops if bin_name in ("all", rate_bin(clock_rate[n]))]
        row += [len(chosen), mw(sum(instances[n][4] for n in chosen))]
        rows.append(row)
    table(f"Clock network by the output's transitions per {options.clock} cycle (full rate is 2)",
          ["transitions", "buffers", "buffer mW", "gates", "gate mW", "flops", "flop mW"], rows,
          "Flops are binned by the transitions on their CLK pin. " + " ".join(
              f"The {port} tree runs at {activity[port][0] / cycle_rate:.2f} transitions per {options.clock} cycle."
              for port in other_clocks))

    is_tree = set(by_name[n] for n in tree).__contains__
    sinks = {}
    full = defaultdict(list)
    reached = defaultdict(Counter)
    for name in tree:
        if rate_bin(output_rate[name]) == "full rate":
            kinds = sink_kinds(netlist, by_name[name], is_tree, sinks)
            label = " and ".join(k for k in ("gates", "flops", "macros", "other") if kinds[k]) or "nothing"
            full[label].append(name)
            direct = Counter()
            for net in netlist.outputs.get(by_name[name], []):
                for load, _ in netlist.loads.get(net, []):
                    if not is_tree(load):
                        direct[class_of(netlist, load) if not netlist.is_macro(load) else "macros"] += 1
            reached[label].update(direct)
    rows = []
    for label in sorted(full, key=lambda k: -sum(instances[n][4] for n in full[k])):
        names = full[label]
        rows.append([label, len(names), mw(sum(instances[n][4] for n in names)), reached[label]["clock gates"],
                     reached[label]["flops"], reached[label]["macros"]])
    table("Full-rate clock tree buffers by the clock pins below them", ["reaches", "buffers", "mW", "gate pins",
          "flop pins", "macro pins"], rows,
          "A buffer is counted once, by every kind of clock pin it reaches through other tree buffers. The pin "
          "columns count the pins it drives directly.")

    # Clock gates
    behind = {name: clocked_by(netlist, by_name[name]) for name in gates}
    groups = defaultdict(list)
    for name in gates:
        groups[re.sub(r"\[\d+\]", "[]", name)].append(name)
    rows = []
    for pattern in sorted(groups, key=lambda p: -sum(instances[n][4] for g in groups[p]
                                                      for n in [g] + [plain(f) for f in behind[g][0]])):
        members = groups[pattern]
        listed = [(pattern, members)] if len(members) > 4 else [(n, [n]) for n in sorted(members)]
        for label, names in listed:
            enabled = [output_rate[n] / 2.0 for n in names]
            clocked = [plain(f) for n in names for f in behind[n][0]]
            buffers = [plain(b) for n in names for b in behind[n][2]]
            nested = sum(len(behind[n][1]) for n in names)
            span = f"{min(enabled):.4f}" if len(names) == 1 else f"{min(enabled):.3f}-{max(enabled):.3f}"
            rows.append([label, len(names), sum(enabled) / len(names), span, len(clocked),
                         mw(sum(instances[f][4] for f in clocked)), mw(sum(instances[n][4] for n in names)),
                         mw(sum(instances[b][4] for b in buffers)), nested])
    table("Clock gates: enabled fraction on the workload and the flops behind them",
          ["gate", "gates", "enabled", "range", "flops", "flop mW", "gate mW", "tree mW", "gates below"], rows,
          "Enabled: GCLK transitions per cycle over 2. A row of many gates gives the mean and the range. Flops "
          "and tree buffers are those the gate output reaches through clock buffers.")

    # Registers
    registers = defaultdict(list)
    for name in flops:
        registers[register_of(name)].append(name)
    ungated_names = [n for n in flops if n in ungated]
    rows = []
    summary = []
    for register, names in registers.items():
        free = [n for n in names if n in ungated]
        edges = sum(clock_rate[n] / 2.0 for n in names)
        changes = sum(q_rate[n] for n in names)
        held = 1.0 - changes / edges if edges > 0 else 0.0
        state = "no" if len(free) == len(names) else "yes" if not free else f"{len(names) - len(free)}"
        power = sum(instances[n][4] for n in names)
        summary.append((sum(instances[n][4] for n in free), power, register, len(names), state,
                        edges / len(names), changes / len(names), held))
    summary.sort(key=lambda s: (-s[0], -s[1], s[2]))
    for ungated_power, power, register, count, state, edges, changes, held in summary[:options.registers]:
        rows.append([register, count, state, edges, changes, mw(power), mw(ungated_power), f"{100 * held:.1f}%"])
    table(f"Registers by the power of their ungated flops, largest {options.registers} of {len(registers)}",
          ["register", "flops", "gated", "edges", "Q changes", "mW", "ungated mW", "held"], rows,
          "Gated: yes, no, or the number of gated flops. Edges and Q changes are per cycle and per flop, and held "
          "is the share of clock edges at which the value does not change.")
    gated_names = [n for n in flops if n not in ungated]
    rows = []
    for label, names in (("ungated", ungated_names), ("gated", gated_names), ("all", flops)):
        edges = sum(clock_rate[n] / 2.0 for n in names)
        changes = sum(q_rate[n] for n in names)
        held = f"{100 * (1.0 - changes / edges):.1f}%" if edges > 0 else "n/a"
        rows.append([label, len(names), mw(sum(instances[n][4] for n in names)),
                     f"{100 * sum(instances[n][4] for n in names) / standard_sum:.1f}%", held])
    table("Flops by clock", ["flops", "count", "mW", "share", "held"], rows)

    print()
    print(f"power breakdown: pass, standard cells {standard:.3f} mW of {figures['power_mw']:.3f} mW "
          f"(instances sum to {mw(standard_sum):.3f} mW), flops {mw(sum(instances[n][4] for n in flops)):.3f} mW, "
          f"clock tree and gates {mw(sum(instances[n][4] for n in tree + gates)):.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
