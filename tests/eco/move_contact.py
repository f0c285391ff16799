#!/usr/bin/env python3
"""Copy a GDS with one mcon contact moved in x.

Contacts from the routing are top-cell instances of via cells such as
VIA_L1M1_PR, so the contact moves with its li1 and met1 squares. The copy
changes mcon and the mask layer comparison must fail on it.
"""

import argparse
import sys

import klayout.db as db

# li1, mcon and met1 drawing
LI1 = (67, 20)
MCON = (67, 44)
MET1 = (68, 20)


def mcon_region(layout, top, mcon, window):
    shapes = db.RecursiveShapeIterator(layout, top, mcon, window, False)
    return db.Region(shapes).merged() & db.Region(window)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="input GDS")
    parser.add_argument("out", help="output GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--dx", type=float, default=0.34, help="distance in um (default one met1 pitch)")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as problem:
        sys.exit(f"{args.gds}: {problem}")
    if not layout.has_cell(args.top):
        sys.exit(f"{args.gds}: no cell {args.top}")
    top = layout.cell(args.top)
    mcon = layout.find_layer(*MCON)
    if mcon is None:
        sys.exit(f"{args.gds}: no mcon layer {MCON[0]}/{MCON[1]}")

    # via cells with mcon
    allowed = {index for index in (layout.find_layer(*layer) for layer in (LI1, MCON, MET1)) if index is not None}
    via_cells = set()
    for cell in layout.each_cell():
        if cell.bbox(mcon).empty() or cell.child_cells() > 0:
            continue
        if all(index in allowed for index in layout.layer_indexes() if not cell.shapes(index).is_empty()):
            via_cells.add(cell.cell_index())

    candidates = sorted(((instance.trans.disp.x, instance.trans.disp.y, instance.cell.name, instance)
                         for instance in top.each_inst() if instance.cell_index in via_cells),
                        key=lambda item: item[:3])
    if not candidates:
        sys.exit(f"{args.top}: no instance of a via cell with mcon")
    dx = round(args.dx / layout.dbu)
    if dx == 0:
        sys.exit(f"--dx {args.dx}: less than one database unit")

    # skip a contact whose move leaves mcon unchanged, such as one stacked on another
    for x, y, name, instance in candidates:
        box = instance.bbox(mcon)
        window = (box + box.moved(dx, 0)).enlarged(1, 1)
        before = mcon_region(layout, top, mcon, window)
        instance.transform(db.Trans(dx, 0))
        if not (before ^ mcon_region(layout, top, mcon, window)).is_empty():
            break
        instance.transform(db.Trans(-dx, 0))
    else:
        sys.exit(f"{args.top}: no contact of {len(candidates)} changes mcon when moved by {args.dx} um")

    layout.write(args.out)
    print(f"moved {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um by {dx * layout.dbu:.3f} um in x, "
          f"into {args.out}")


if __name__ == "__main__":
    main()
