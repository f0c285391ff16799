#!/usr/bin/env python3
import sys

import klayout.db as db

METAL_LAYERS = (68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
USAGE = "usage: gds_merge.py TECH.lyt OUT.gds DESIGN.def LEF.. -- GDS.."


def main(argv):
    if "--" not in argv or len(argv) < 6:
        sys.exit(USAGE)
    split = argv.index("--")
    lyt, out, design = argv[1:4]
    lefs = argv[4:split]
    gds_files = argv[split + 1:]

    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    # macros and cells come as empty cells, to be filled from their GDS
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(design, options)
    top_name = layout.top_cell().name
    for path in gds_files:
        layout.read(path)
    top = layout.cell(top_name)

    # a cell that no GDS filled would leave a hole in the layout
    missing = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
    if missing:
        sys.exit(f"no GDS for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # The DEF's pins come on the pin datatype only; a drawing copy makes the
    # metal under them real.
    for layer_number in METAL_LAYERS:
        pin = layout.find_layer(layer_number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(layer_number, DRAWING_DATATYPE)
        top.shapes(drawing).insert(top.shapes(pin))

    keep = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)
    layout.write(out)
    print(f"{out}: top {top.name}, {len(keep)} cells")


if __name__ == "__main__":
    main(sys.argv)
