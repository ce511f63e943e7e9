#!/usr/bin/env python3
"""Opens a block abstract's obstruction over its supply pins: python3 abstract_supply_pins.py TOP IN.lef OUT.lef

On every layer that carries a supply pin shape, the obstruction becomes what it covered less those shapes, so a
chip router can land on the pins from above. Every other layer keeps its obstruction as written.
"""

import sys
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}


def subtract(box, holes):
    """Parts of box outside every hole, as x slabs whose free y spans are merged across equal neighbours"""
    x0, y0, x1, y1 = box
    holes = [hole for hole in holes if hole[0] < x1 and hole[2] > x0 and hole[1] < y1 and hole[3] > y0]
    edges = sorted({x0, x1} | {min(max(x, x0), x1) for hole in holes for x in (hole[0], hole[2])})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        spans = [(max(hole[1], y0), min(hole[3], y1)) for hole in holes if hole[0] < right and hole[2] > left]
        free = []
        bottom = y0
        for low, high in sorted(spans):
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == free:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def microns(value, units):
    decimals = len(str(units)) - 1
    return f"{value / units:.{decimals}f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.splitlines()[0])
    top, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    lines = source.read_text().splitlines()

    units = None
    supply_shapes = {}
    pin = None
    use = None
    shapes = []
    layer = None
    inside = False
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[:2] == ["MACRO", top]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", top]:
            break
        elif words[0] == "PIN":
            pin, use, shapes = words[1], "SIGNAL", []
        elif pin and words[:2] == ["END", pin]:
            if use in SUPPLY_USES:
                for shape_layer, box in shapes:
                    supply_shapes.setdefault(shape_layer, []).append(box)
            pin = None
        elif pin and words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            shapes.append((layer, tuple(round(float(value) * units) for value in words[1:5])))
        elif words == ["OBS"]:
            obs_start = number
        elif obs_start is not None and obs_end is None and words == ["END"]:
            obs_end = number
    if units is None or obs_start is None or obs_end is None:
        sys.exit(f"{source}: no units, or no obstruction section in macro {top}")
    if not supply_shapes:
        sys.exit(f"{source}: macro {top} has no supply pin shapes")

    # Obstruction section, layer by layer
    section = []
    for line in lines[obs_start + 1:obs_end]:
        words = line.replace(";", " ").split()
        if words and words[0] == "LAYER":
            section.append([line, []])
        elif words and words[0] == "RECT" and section:
            section[-1][1].append(tuple(round(float(value) * units) for value in words[1:5]))
        else:
            sys.exit(f"{source}: obstruction line not read: {line.strip()}")

    rewritten = [lines[obs_start]]
    for layer_line, boxes in section:
        layer = layer_line.split()[1]
        holes = supply_shapes.get(layer, [])
        opened = [part for box in boxes for part in subtract(box, holes)] if holes else boxes
        if holes:
            print(f"{layer}: {len(boxes)} obstruction rectangles become {len(opened)}, "
                  f"clear of {len(holes)} supply pin shapes")
        if opened:
            rewritten.append(layer_line)
            for box in opened:
                rewritten.append("     RECT  " + " ".join(microns(value, units) for value in box) + " ;")

    header = f"# Obstructions opened over the supply pins by scripts/{Path(__file__).name}"
    target.write_text("\n".join([header] + lines[:obs_start] + rewritten + lines[obs_end:]) + "\n")


if __name__ == "__main__":
    main()
