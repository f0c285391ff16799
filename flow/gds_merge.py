#!/usr/bin/env python3
import re
import sys

import klayout.db as db

METAL_LAYERS = (68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
USAGE = "usage: gds_merge.py TECH.lyt LAYERS.lyp OUT.gds DESIGN.def LEF.. -- GDS.."


def technology_layers(lyp):
    """Layer and datatype of every layer that the KLayout layer properties name."""
    with open(lyp) as stream:
        text = stream.read()
    layers = {(int(layer), int(datatype)) for layer, datatype in re.findall(r"<source>\s*(\d+)/(\d+)@\d+\s*</source>", text)}
    if not layers:
        sys.exit(f"{lyp}: no layers read")
    return layers


def main(argv):
    if "--" not in argv or len(argv) < 7:
        sys.exit(USAGE)
    split = argv.index("--")
    lyt, lyp, out, design = argv[1:5]
    lefs = argv[5:split]
    allowed = technology_layers(lyp)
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

    # The DEF reader draws placement blockages and some LEF purposes on
    # layers of its own, which no mask or deck knows. They are left out.
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) in allowed:
            continue
        cells = [cell for cell in layout.each_cell() if not cell.shapes(index).is_empty()]
        shapes = sum(cell.shapes(index).size() for cell in cells)
        names = ", ".join(sorted(cell.name for cell in cells)[:3])
        print(f"left out: layer {info.layer}/{info.datatype}, {shapes} shapes in {len(cells)} cells ({names})")
        layout.delete_layer(index)
    layout.write(out)
    print(f"{out}: top {top.name}, {len(keep)} cells")


if __name__ == "__main__":
    main(sys.argv)
