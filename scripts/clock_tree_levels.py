#!/usr/bin/env python3
"""Two clock tree tables of scripts/clock_tree_levels.tcl compared level by level."""
import argparse
import csv
import re
import statistics
from collections import defaultdict


def read_table(path):
    with open(path) as handle:
        return {row["net"]: row for row in csv.DictReader(handle)}


def def_layer_lengths(path, nets):
    """Wire length in um per layer of the named nets, from the NETS section of a routed DEF."""
    lengths = defaultdict(lambda: defaultdict(float))
    units = 1000.0
    inside = False
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    current = name if name in nets else None
                if current is not None:
                    text.append((current, stripped))
    statements = defaultdict(list)
    for net, line in text:
        statements[net].append(line)
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for net, lines in statements.items():
        joined = " ".join(lines)
        for piece in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", joined)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            if "RECT" in piece.split("(")[0]:
                continue
            previous = None
            for match in point.finditer(piece):
                x, y = match.group(1), match.group(2)
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                lengths[net][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
    return lengths


def guide_layer_lengths(path, nets, gcell):
    """Approximate wire length in um per layer from global-route guides: each guide's long side less one gcell."""
    lengths = defaultdict(lambda: defaultdict(float))
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                current = words[0].replace("\\", "") if words[0].replace("\\", "") in nets else None
            elif len(words) == 5 and current is not None:
                x1, y1, x2, y2 = (float(value) for value in words[:4])
                span = max(x2 - x1, y2 - y1) / 1000.0
                lengths[current][words[4]] += max(span - gcell, 0.0)
    return lengths


def summary(values):
    if not values:
        return "-"
    return f"{statistics.mean(values):6.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("measured")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--guide")
    parser.add_argument("--gcell", type=float, default=1.62, help="gcell size in um for --guide")
    parser.add_argument("--labels", default="estimate,measured")
    options = parser.parse_args()
    first_label, second_label = options.labels.split(",")

    estimate = read_table(options.estimate)
    measured = read_table(options.measured)
    common = [net for net in estimate if net in measured]
    lengths = {}
    if options.def_file:
        lengths = def_layer_lengths(options.def_file, set(common))
    elif options.guide:
        lengths = guide_layer_lengths(options.guide, set(common), options.gcell)

    levels = defaultdict(list)
    for net in common:
        levels[int(float(estimate[net]["level"]))].append(net)

    layers = sorted({layer for net in lengths for layer in lengths[net]})
    print(f"Clock tree by level: {first_label} against {second_label}, delays in ps (mean over the level's nets)")
    print(f"{len(common)} nets in both, {len(estimate) - len(common)} only in the first, "
          f"{len(measured) - len(common)} only in the second")
    print()
    header = (f"{'level':>5} {'nets':>5} {'leaf':>5} {'cell':>6} {'cell':>6} {'wire':>6} {'wire':>6} "
              f"{'d wire':>7} {'d wire':>7} {'d wire':>7} {'arrive':>7} {'arrive':>7}")
    labels = (f"{'':>5} {'':>5} {'nets':>5} {first_label[:6]:>6} {second_label[:6]:>6} {first_label[:6]:>6} "
              f"{second_label[:6]:>6} {'mean':>7} {'min':>7} {'max':>7} {first_label[:7]:>7} {second_label[:7]:>7}")
    if layers:
        header += "  wire um per net by layer (" + second_label + ")"
        labels += "  " + " ".join(f"{layer:>6}" for layer in layers)
    print(header)
    print(labels)
    for level in sorted(levels):
        nets = levels[level]
        leaves = sum(1 for net in nets if int(float(estimate[net]["sinks"])) > 0)
        cell_first = [float(estimate[net]["cell_delay"]) for net in nets]
        cell_second = [float(measured[net]["cell_delay"]) for net in nets]
        wire_first = [float(estimate[net]["wire_max"]) for net in nets]
        wire_second = [float(measured[net]["wire_max"]) for net in nets]
        delta = [second - first for first, second in zip(wire_first, wire_second)]
        arrive_first = [float(estimate[net]["driver_arrival"]) for net in nets]
        arrive_second = [float(measured[net]["driver_arrival"]) for net in nets]
        line = (f"{level:>5} {len(nets):>5} {leaves:>5} {summary(cell_first)} {summary(cell_second)} "
                f"{summary(wire_first)} {summary(wire_second)} {statistics.mean(delta):7.1f} {min(delta):7.1f} "
                f"{max(delta):7.1f} {statistics.mean(arrive_first):7.1f} {statistics.mean(arrive_second):7.1f}")
        if layers:
            per_layer = [sum(lengths.get(net, {}).get(layer, 0.0) for net in nets) / len(nets) for layer in layers]
            line += "  " + " ".join(f"{value:6.1f}" for value in per_layer)
        print(line)

    # Change of each sink net's arrival, split by the kind of net on its way from the root
    def kind(net):
        if int(float(estimate[net]["buffers"])) == 0:
            return "macro pin nets" if int(float(estimate[net]["sinks"])) == 1 and "macro" in net else "leaf nets"
        return "trunks with a rule" if measured[net]["rule"] != "-" else "trunks without a rule"

    shares = {}
    for net in common:
        if int(float(estimate[net]["buffers"])) > 0:
            continue
        share = defaultdict(float)
        step = net
        while step != "-" and step in measured:
            share[kind(step)] += (float(measured[step]["cell_delay"]) - float(estimate[step]["cell_delay"])
                                  + float(measured[step]["wire_max"]) - float(estimate[step]["wire_max"]))
            step = estimate[step]["parent"]
        shares[net] = share
    print()
    print(f"Change from {first_label} to {second_label} at the sink nets, by the kind of net that adds it (ps)")
    for name in ("trunks with a rule", "trunks without a rule", "leaf nets", "macro pin nets"):
        values = [share.get(name, 0.0) for share in shares.values()]
        print(f"  {name:<22} {min(values):7.1f} to {max(values):7.1f}")
    totals = [sum(share.values()) for share in shares.values()]
    print(f"  {'all':<22} {min(totals):7.1f} to {max(totals):7.1f}")

    # Skew at the registers behind leaf nets, each leaf's arrival being its driver's plus its wire
    print()
    for label, table in ((first_label, estimate), (second_label, measured)):
        leaf = [float(table[net]["driver_arrival"]) + float(table[net]["wire_max"])
                for net in common if int(float(table[net]["sinks"])) > 0 and int(float(table[net]["buffers"])) == 0]
        early = [float(table[net]["driver_arrival"]) + float(table[net]["wire_min"])
                 for net in common if int(float(table[net]["sinks"])) > 0 and int(float(table[net]["buffers"])) == 0]
        print(f"{label}: leaf nets {len(leaf)}, sinks arrive {min(early):.1f} to {max(leaf):.1f} ps "
              f"(spread {max(leaf) - min(early):.1f} ps)")


if __name__ == "__main__":
    main()
