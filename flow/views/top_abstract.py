"""Top abstract with the L outline and the grid's pins: top_abstract.py RAW.lef FINAL.def OUT.lef STAMP

The router's abstract blocks every layer over the bounding box, the notch included, and gives only the M9
straps as supply pins, so the obstructions are redrawn here and the supply pins taken from the layout.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "top"))
from slice_abstract import CLEARANCE, cut, join  # noqa: E402

SUPPLY_LAYERS = ("M8", "M9")
FREE_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
BLOCKED_METALS = tuple(f"M{level}" for level in range(1, 8))
EDGE = 1.0


def outline_rectangles(points):
    """A rectilinear outline as rectangles, one for each run of equal horizontal slabs."""
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    levels = sorted({y for (x, y) in points})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in edges if y0 < middle < y1)
        spans = tuple(zip(crossings[0::2], crossings[1::2]))
        if slabs and slabs[-1][2] == low and slabs[-1][3] == spans:
            slabs[-1][2] = high
        else:
            slabs.append([low, low, high, spans])
    return [(x0, slab[1], x1, slab[2]) for slab in slabs for x0, x1 in slab[3]]


def read_def(path):
    """DIEAREA points and the supply straps on M8 and M9, in microns."""
    units = None
    points = None
    straps = {}
    net = None
    use = {}
    in_special = False
    with open(path) as source:
        for line in source:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
            if points is None and line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                points = list(zip(values[0::2], values[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if not in_special:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            found = re.match(r"\s+- (\S+)", line)
            if found:
                net = found.group(1)
            found = re.search(r"\+ USE (POWER|GROUND)", line)
            if found and net:
                use[net] = found.group(1)
            found = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) .*?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if not found or found.group(1) not in SUPPLY_LAYERS or found.group(2) == "0":
                continue
            layer, width, x0, y0, x1, y1 = found.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (float(value) / units for value in (x0, y0, x1, y1))
            half = float(width) / units / 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            elif x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                sys.exit(f"top_abstract: a diagonal strap on {layer} in {path}")
            straps.setdefault(net, {}).setdefault(layer, []).append(box)
    if units is None or points is None:
        sys.exit(f"top_abstract: no UNITS or DIEAREA in {path}")
    return points, straps, use


def signal_pins(text):
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s+LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
            if found:
                pins.append((name, layer, tuple(float(value) for value in found.groups())))
    return pins


def inside(box, piece):
    return box[0] >= piece[0] - 1e-6 and box[1] >= piece[1] - 1e-6 and box[2] <= piece[2] + 1e-6 \
        and box[3] <= piece[3] + 1e-6


def opened(piece, pins):
    """One piece of the outline, cut back at the pins on its edges."""
    notches = []
    for name, (a, b, c, d) in pins:
        if not inside((a, b, c, d), piece):
            continue
        if b >= piece[3] - EDGE:
            notches.append(("north", (a - CLEARANCE, b - CLEARANCE, c + CLEARANCE, piece[3])))
        elif d <= piece[1] + EDGE:
            notches.append(("south", (a - CLEARANCE, piece[1], c + CLEARANCE, d + CLEARANCE)))
        elif a <= piece[0] + EDGE:
            notches.append(("west", (piece[0], b - CLEARANCE, c + CLEARANCE, d + CLEARANCE)))
        elif c >= piece[2] - EDGE:
            notches.append(("east", (a - CLEARANCE, b - CLEARANCE, piece[2], d + CLEARANCE)))
        else:
            sys.exit(f"top_abstract: pin {name} lies inside the outline at {a} {b}")
    return cut(piece, join(notches)), len(notches)


def supply_pin(net, use, layers):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        lines += ["        RECT  %.4f %.4f %.4f %.4f ;" % box for box in sorted(layers[layer])]
    lines += ["    END", f"  END {net}"]
    return "\n".join(lines) + "\n"


def main(raw_path, def_path, out_path, stamp):
    text = open(raw_path).read()
    if not text.startswith("# generated-by:"):
        sys.exit(f"top_abstract: {raw_path} does not begin with the writer's line")
    points, straps, use = read_def(def_path)
    pieces = outline_rectangles(points)

    # Signal pins stay as written, and each must lie inside the outline
    pins = signal_pins(text)
    for name, layer, box in pins:
        if not any(inside(box, piece) for piece in pieces):
            sys.exit(f"top_abstract: pin {name} on {layer} lies outside the outline")

    # Supply pins from the straps
    for net, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        layers = straps.get(net, {})
        if use.get(net) != kind or any(not layers.get(layer) for layer in SUPPLY_LAYERS):
            sys.exit(f"top_abstract: {net} has no {kind} straps on both {' and '.join(SUPPLY_LAYERS)}")
        found = re.search(rf"^  PIN {net}\n.*?^  END {net}\n", text, re.S | re.M)
        if not found:
            sys.exit(f"top_abstract: no pin {net} in {raw_path}")
        text = text[:found.start()] + supply_pin(net, kind, layers) + text[found.end():]

    # Obstructions
    obs_start = text.index("  OBS\n")
    obs_end = text.index("  END\n", obs_start)
    layers = [line.split()[1] for line in text[obs_start:obs_end].splitlines() if line.strip().startswith("LAYER")]
    missing = [layer for layer in BLOCKED_METALS if layer not in layers]
    if missing:
        sys.exit(f"top_abstract: the raw abstract leaves {' '.join(missing)} unblocked")
    lines = ["  OBS"]
    notch_count = 0
    for layer in layers:
        if layer in FREE_LAYERS:
            continue
        lines.append(f"    LAYER {layer} ;")
        layer_pins = [(name, box) for name, where, box in pins if where == layer]
        for piece in pieces:
            boxes, count = opened(piece, layer_pins)
            notch_count += count
            lines += ["     RECT  %.4f %.4f %.4f %.4f ;" % box for box in boxes]
    text = text[:obs_start] + "\n".join(lines) + "\n" + text[obs_end:]

    text = stamp + text[text.index("\n"):]
    open(out_path, "w").write(text)
    strap_count = sum(len(boxes) for layers in straps.values() for boxes in layers.values())
    print(f"top_abstract: {len(pieces)} outline rectangles, {len(pins)} signal pin shapes, {notch_count} openings, "
          f"{strap_count} supply straps on {' and '.join(SUPPLY_LAYERS)}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: top_abstract.py RAW.lef FINAL.def OUT.lef STAMP")
    main(*sys.argv[1:])
