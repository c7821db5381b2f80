"""Opens the slice abstract's obstructions at its pins: slice_abstract.py IN.lef OUT.lef

The abstract blocks each routing layer over the whole slice, pins included, so
the router at the top could reach no pin without a short. On every pin layer
the blocked rectangle is cut back at each pin to a notch as wide as the pin
plus the clearance on either side, from the slice's edge to just inside the
pin, and the rest of the layer stays blocked. Notches that nearly meet are
joined into one.
"""

import re
import sys

# The obstruction counts as wide metal, which wants 0.072 um to a minimum-width wire. Notches closer
# than a wire pitch are joined, since the sliver between them would be wide metal too.
CLEARANCE = 0.08
JOIN = 0.1


def parse(text):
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
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    return pins, float(size.group(1)), float(size.group(2))


def cut(box, notches):
    """The rectangle box less notches that each touch one of its edges, as rectangles."""
    x0, y0, x1, y1 = box
    depth = {"west": 0.0, "east": 0.0, "south": 0.0, "north": 0.0}
    for side, (a, b, c, d) in notches:
        extent = {"west": c - x0, "east": x1 - a, "south": d - y0, "north": y1 - b}[side]
        depth[side] = max(depth[side], extent)
    core = (x0 + depth["west"], y0 + depth["south"], x1 - depth["east"], y1 - depth["north"])
    pieces = [core]
    strips = {
        "north": (x0, core[3], x1, y1),
        "south": (x0, y0, x1, core[1]),
        "west": (x0, core[1], core[0], core[3]),
        "east": (core[2], core[1], x1, core[3]),
    }
    for side, strip in strips.items():
        if strip[2] <= strip[0] or strip[3] <= strip[1]:
            continue
        horizontal = side in ("north", "south")
        low, high = (strip[0], strip[2]) if horizontal else (strip[1], strip[3])
        gaps = sorted((a, c) if horizontal else (b, d) for where, (a, b, c, d) in notches if where == side)
        position = low
        for gap_low, gap_high in gaps + [(high, high)]:
            if gap_low > position:
                if horizontal:
                    pieces.append((position, strip[1], min(gap_low, high), strip[3]))
                else:
                    pieces.append((strip[0], position, strip[2], min(gap_low, high)))
            position = max(position, gap_high)
        # A notch shallower than the strip leaves blockage behind it
        for a, b, c, d in (box for where, box in notches if where == side):
            if side == "north" and b > strip[1]:
                pieces.append((a, strip[1], c, b))
            elif side == "south" and d < strip[3]:
                pieces.append((a, d, c, strip[3]))
            elif side == "west" and c < strip[2]:
                pieces.append((c, b, strip[2], d))
            elif side == "east" and a > strip[0]:
                pieces.append((strip[0], b, a, d))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def join(notches):
    """Notches on one edge whose gap is under JOIN, merged."""
    merged = []
    for side in ("north", "south", "west", "east"):
        horizontal = side in ("north", "south")
        boxes = sorted((box for where, box in notches if where == side), key=lambda box: box[0] if horizontal else box[1])
        current = None
        for box in boxes:
            if current is None:
                current = list(box)
            elif horizontal and box[0] - current[2] < JOIN:
                current = [current[0], min(current[1], box[1]), max(current[2], box[2]), max(current[3], box[3])]
            elif not horizontal and box[1] - current[3] < JOIN:
                current = [min(current[0], box[0]), current[1], max(current[2], box[2]), max(current[3], box[3])]
            else:
                merged.append((side, tuple(current)))
                current = list(box)
        if current is not None:
            merged.append((side, tuple(current)))
    return merged


def main(source, target):
    text = open(source).read()
    pins, width, height = parse(text)
    obs_start = text.index("  OBS\n")
    obs_end = text.index("  END\n", obs_start)
    lines = []
    layer = None
    opened = 0
    for line in text[obs_start:obs_end].splitlines()[1:]:
        found = re.match(r"\s+LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            lines.append(line)
            continue
        found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
        layer_pins = [box for name, where, box in pins if where == layer]
        if not found or not layer_pins:
            lines.append(line)
            continue
        box = tuple(float(value) for value in found.groups())
        notches = []
        for a, b, c, d in layer_pins:
            if b >= height - 1.0:
                notches.append(("north", (a - CLEARANCE, b - CLEARANCE, c + CLEARANCE, box[3])))
            elif d <= 1.0:
                notches.append(("south", (a - CLEARANCE, box[1], c + CLEARANCE, d + CLEARANCE)))
            elif a <= 1.0:
                notches.append(("west", (box[0], b - CLEARANCE, c + CLEARANCE, d + CLEARANCE)))
            elif c >= width - 1.0:
                notches.append(("east", (a - CLEARANCE, b - CLEARANCE, box[2], d + CLEARANCE)))
            else:
                sys.exit(f"slice_abstract: a pin on {layer} lies inside the slice at {a} {b}")
        opened += len(notches)
        notches = join(notches)
        for piece in cut(box, notches):
            lines.append("     RECT  %.4f %.4f %.4f %.4f ;" % piece)
    if not opened:
        sys.exit("slice_abstract: no obstruction lay over a pin")
    out = text[:obs_start] + "  OBS\n" + "\n".join(lines) + "\n" + text[obs_end:]
    open(target, "w").write(out)
    print(f"slice_abstract: {opened} pins opened")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
