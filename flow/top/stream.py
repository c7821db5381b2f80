"""Top GDS from the routed DEF, the kit's cell layouts and the slice's GDS: stream.py DEF SLICE_GDS GDS"""

import glob
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TOP = "egress_merger"
SLICE = "link_slice"
SLICE_COUNT = 8


def reader_options(cells, slice_lef):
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
        + [os.path.abspath(slice_lef)]
    config.read_lef_with_def = False

    # Cells and the slice come from their GDS alone. The reader keeps no
    # reference to these layouts, which the caller must hold.
    config.macro_layouts = [cells]
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def main(def_path, slice_gds, slice_lef, gds_path):
    # The slice's GDS holds its own copies of the kit's cells, and its SRAMs
    # as empty cells. Cells of one name are kept once, from the kit.
    cells = db.Layout()
    for path in sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        cells.read(path)
    slice_options = db.LoadLayoutOptions()
    slice_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    cells.read(slice_gds, slice_options)
    if cells.cell(SLICE) is None or cells.cell(SLICE).is_empty():
        sys.exit(f"stream: {slice_gds} has no layout of {SLICE}")

    layout = db.Layout()
    layout.read(def_path, reader_options(cells, slice_lef))
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"stream: no cell {TOP} in {def_path}")

    missing = [cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.parent_cells() > 0
               and ("_ASAP7_75t_" in cell.name or cell.name == SLICE)]
    if missing:
        sys.exit(f"stream: cells without layout: {', '.join(sorted(missing)[:5])}")

    slice_cell = layout.cell(SLICE)
    placements = sum(1 for instance in top.each_inst() if instance.cell_index == slice_cell.cell_index())
    if placements != SLICE_COUNT:
        sys.exit(f"stream: {placements} placements of {SLICE}, expected {SLICE_COUNT}")

    # A via layer without cuts means the vias were lost on the way. V6 is the
    # top's own signal via, V7 and V8 its grid's.
    counts = {}
    for name, number in (("V1", 21), ("V4", 45), ("V6", 65), ("V7", 75), ("V8", 85)):
        index = layout.find_layer(number, 0)
        counts[name] = 0 if index is None else db.Region(top.begin_shapes_rec(index)).count()
    print("stream: cuts " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    empty = [name for name, count in counts.items() if count == 0]
    if empty:
        sys.exit(f"stream: no cuts on {', '.join(empty)}")
    print(f"stream: {placements} placements of {SLICE}, {len(list(layout.each_cell()))} cells")
    layout.write(gds_path)


if __name__ == "__main__":
    main(*sys.argv[1:5])
