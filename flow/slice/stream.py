"""Slice GDS from the routed DEF and the kit's cell layouts: stream.py DEF GDS"""

import glob
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TOP = "link_slice"
SRAMS = ["fakeram_256x64", "fakeram7_128x64"]


def reader_options(cells):
    """The platform's KLayout technology, with every LEF given by its full path.

    The technology names its LEF relative to the DEF's folder, and a DEF read
    from anywhere else loses its vias with only a warning.
    """
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef = os.path.join(PLATFORM, "lef")
    config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] \
        + sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef"))) \
        + [os.path.join(lef, f"{sram}.lef") for sram in SRAMS]
    config.read_lef_with_def = False

    # Cells come from the kit's GDS alone. The SRAMs have no layout in the
    # platform, so they stay empty cells and count as black boxes. The reader
    # keeps no reference to the cells' layout, which the caller must hold.
    config.macro_layouts = [cells]
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def cut_counts(layout, cell):
    """Cuts on each via layer from V1 to V5, the slice's top via, counted flat through the hierarchy."""
    counts = {}
    for name, number in (("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55)):
        index = layout.find_layer(number, 0)
        counts[name] = 0 if index is None else db.Region(cell.begin_shapes_rec(index)).count()
    return counts


def main(def_path, gds_path):
    cells = db.Layout()
    for path in sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        cells.read(path)
    layout = db.Layout()
    layout.read(def_path, reader_options(cells))
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"stream: no cell {TOP} in {def_path}")

    missing = [cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.name not in SRAMS and cell.cell_index() != top.cell_index()
               and cell.parent_cells() > 0 and "_ASAP7_75t_" in cell.name]
    if missing:
        sys.exit(f"stream: cells without layout: {', '.join(sorted(missing)[:5])}")

    # A via layer without cuts means the vias were lost on the way.
    cuts = cut_counts(layout, top)
    print("stream: cuts " + ", ".join(f"{name} {count}" for name, count in cuts.items()))
    empty = [name for name, count in cuts.items() if count == 0]
    if empty:
        sys.exit(f"stream: no cuts on {', '.join(empty)}")
    layout.write(gds_path)


if __name__ == "__main__":
    main(*sys.argv[1:3])
