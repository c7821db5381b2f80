"""GDS against its layout: check_gds.py GDS DEF [--block NAME:COUNT] [--empty PATTERN]"""

import argparse
import collections
import fnmatch
import re
import sys

import klayout.db as db


def read_def(path):
    design = None
    units = None
    die = None
    masters = collections.Counter()
    in_components = False
    with open(path) as source:
        for line in source:
            if design is None and line.startswith("DESIGN "):
                design = line.split()[1]
            elif units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*- (\S+) (\S+)", line)
                if found:
                    masters[found.group(2)] += 1
    if design is None or die is None or not masters:
        sys.exit(f"check_gds: no DESIGN, DIEAREA or COMPONENTS in {path}")
    return design, die, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--block", action="append", default=[], help="NAME:COUNT of a hardened block")
    parser.add_argument("--empty", action="append", default=[], help="masters that may have no layout")
    options = parser.parse_args()

    design, die, masters = read_def(options.def_file)
    layout = db.Layout()
    layout.read(options.gds)
    failures = 0

    def figure(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed

    tops = [cell.name for cell in layout.top_cells()]
    figure("top_cell", tops == [design], f"top cells {tops}, layout {design}")
    top = layout.cell(design)
    if top is None:
        print(f"check_gds: no cell {design} in {options.gds}")
        sys.exit(1)

    # Extent
    box = top.dbbox()
    margin = 1.0
    figure("extent", not box.empty() and box.left >= die[0] - margin and box.bottom >= die[1] - margin
           and box.right <= die[2] + margin and box.top <= die[3] + margin,
           f"({box.left:g} {box.bottom:g}) to ({box.right:g} {box.top:g}) against the die's {die}")

    # Placements by master
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.cell_inst.size()
    wrong = sorted(name for name in masters if placed[name] != masters[name])
    figure("placements", not wrong,
           f"{sum(masters.values())} placements of {len(masters)} masters as in the layout" if not wrong else
           "; ".join(f"{name} {placed[name]} in GDS, {masters[name]} in layout" for name in wrong[:5]))

    # Masters with layout
    empty = sorted(name for name in masters
                   if layout.cell(name) is None or layout.cell(name).is_empty()
                   or layout.cell(name).dbbox().empty())
    allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in options.empty)]
    unexpected = [name for name in empty if name not in allowed]
    figure("master_layouts", not unexpected,
           f"{len(masters) - len(empty)} masters drawn" + (f", {' '.join(allowed)} empty as allowed" if allowed else "")
           if not unexpected else f"{len(unexpected)} masters without layout, first {unexpected[:5]}")

    # Hardened blocks
    for entry in options.block:
        name, count = entry.split(":")
        cell = layout.cell(name)
        shapes = 0
        leaves = 0
        if cell is not None:
            for layer in layout.layer_indexes():
                shapes += cell.begin_shapes_rec(layer).at_end() is False
            leaves = sum(1 for _ in cell.each_child_cell())
        figure(f"block_{name}", cell is not None and placed[name] == int(count) and shapes > 0 and leaves > 0,
               f"{placed[name]} placements of {count}, drawn on {shapes} layers with {leaves} child cells, "
               f"{cell.dbbox() if cell is not None else 'no cell'}")

    if failures:
        print(f"check_gds: {failures} checks failed on {options.gds}")
        sys.exit(1)
    print(f"check_gds: {options.gds} passed")


if __name__ == "__main__":
    main()
