"""Abstract against its layout: check_lef.py LEF DEF --blocked M1-M7 --supply M8,M9"""

import argparse
import re
import sys

TOLERANCE = 1e-4


def layer_range(text):
    if "-" in text:
        low, high = (int(name[1:]) for name in text.split("-"))
        return [f"M{level}" for level in range(low, high + 1)]
    return text.split(",")


def read_def(path):
    units = None
    points = None
    pins = set()
    in_pins = False
    with open(path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif points is None and line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                points = list(zip(values[0::2], values[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                found = re.match(r"\s+- (\S+) \+ NET \S+( \+ SPECIAL)?", line)
                if found and not found.group(2):
                    pins.add(found.group(1).replace("\\", ""))
    if units is None or points is None:
        sys.exit(f"check_lef: no UNITS or DIEAREA in {path}")
    return points, pins


def read_lef(path):
    """Shapes as (owner, layer, box), owner being a pin name or OBS, with the size and each pin's use."""
    shapes = []
    uses = {}
    size = None
    unparsed = []
    owner = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            owner = words[1]
        elif words[0] == "OBS":
            owner = "OBS"
        elif words[0] == "USE" and owner not in (None, "OBS"):
            uses[owner] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [float(value) for value in words[1:] if value not in (";", "MASK")]
            if len(values) != 4 or owner is None or layer is None:
                unparsed.append(number)
                continue
            x0, y0, x1, y1 = values
            shapes.append((owner, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            unparsed.append(number)
    return shapes, uses, size, unparsed


def inside_polygon(x, y, points):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def grid_cells(points):
    """The die's bounding box cut at every vertex coordinate, as (cell, inside the outline)."""
    xs = sorted({x for x, y in points})
    ys = sorted({y for x, y in points})
    return [((x0, y0, x1, y1), inside_polygon((x0 + x1) / 2, (y0 + y1) / 2, points))
            for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]


def outside(box, points, cells, overhang):
    """True where box reaches past the bounding box by more than overhang or overlaps a cell outside the outline."""
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    reach = overhang + TOLERANCE
    if box[0] < min(xs) - reach or box[1] < min(ys) - reach or box[2] > max(xs) + reach or box[3] > max(ys) + reach:
        return True
    for cell, inner in cells:
        if inner:
            continue
        if min(box[2], cell[2]) - max(box[0], cell[0]) > TOLERANCE and \
                min(box[3], cell[3]) - max(box[1], cell[1]) > TOLERANCE:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--blocked", required=True, type=layer_range)
    parser.add_argument("--supply", required=True, type=layer_range)
    parser.add_argument("--overhang", type=float, default=0.0, help="reach allowed past the bounding box, um")
    options = parser.parse_args()

    points, def_pins = read_def(options.def_file)
    cells = grid_cells(points)
    outline_area = sum((x1 - x0) * (y1 - y0) for (x0, y0, x1, y1), inner in cells if inner)
    shapes, uses, size, unparsed = read_lef(options.lef)
    failures = 0

    def figure(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed

    figure("parsed", not unparsed and shapes,
           f"{len(shapes)} shapes read" if not unparsed else f"lines {unparsed[:5]} not read as rectangles")

    # Outline and notch
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    figure("size", size is not None and abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
           f"SIZE {size} against the die's {width:g} by {height:g}")
    stray = [(owner, layer, box) for owner, layer, box in shapes if outside(box, points, cells, options.overhang)]
    layers = sorted({layer for owner, layer, box in stray})
    figure("outline", not stray,
           f"every shape inside the outline of {len(points)} corners"
           + (f", {options.overhang:g} um past its edges allowed" if options.overhang else "") if not stray else
           f"{len(stray)} shapes outside the outline on {' '.join(layers)}, first {stray[0][0]} {stray[0][1]} {stray[0][2]}")

    # Obstructions
    for layer in options.blocked:
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for owner, where, box in shapes
                   if owner == "OBS" and where == layer)
        figure(f"blocked_{layer}", area >= 0.95 * outline_area,
               f"{100 * area / outline_area:.1f}% of the outline obstructed")
    for layer in options.supply:
        if layer in options.blocked:
            continue
        count = sum(1 for owner, where, box in shapes if owner == "OBS" and where == layer)
        figure(f"free_{layer}", count == 0, f"{count} obstructions")

    # Pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        for layer in options.supply:
            count = sum(1 for owner, where, box in shapes if owner == net and where == layer)
            figure(f"supply_{net}_{layer}", uses.get(net) == use and count > 0,
                   f"USE {uses.get(net)}, {count} shapes")
    lef_pins = {owner for owner, layer, box in shapes if owner != "OBS" and uses.get(owner) == "SIGNAL"}
    missing = sorted(def_pins - lef_pins)
    extra = sorted(lef_pins - def_pins)
    figure("signal_pins", not missing and not extra,
           f"{len(lef_pins)} of the layout's {len(def_pins)}" +
           (f", missing {missing[:3]}" if missing else "") + (f", not in the layout {extra[:3]}" if extra else ""))

    if failures:
        print(f"check_lef: {failures} checks failed on {options.lef}")
        sys.exit(1)
    print(f"check_lef: {options.lef} passed")


if __name__ == "__main__":
    main()
