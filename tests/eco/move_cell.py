#!/usr/bin/env python3
"""Copy a GDS with one top-cell instance moved in x.

The moved instance draws poly, so the copy changes layers below mcon and the
mask layer comparison must fail on it.
"""

import argparse
import sys

import klayout.db as db

# poly drawing
POLY = (66, 20)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", help="input GDS")
    parser.add_argument("out", help="output GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--dx", type=float, default=0.46, help="distance in um (default one placement site)")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as problem:
        sys.exit(f"{args.gds}: {problem}")
    if not layout.has_cell(args.top):
        sys.exit(f"{args.gds}: no cell {args.top}")
    top = layout.cell(args.top)
    poly = layout.find_layer(*POLY)
    if poly is None:
        sys.exit(f"{args.gds}: no poly layer {POLY[0]}/{POLY[1]}")

    candidates = [(instance.cell.name, instance.trans.disp.x, instance.trans.disp.y, instance)
                  for instance in top.each_inst() if not instance.cell.bbox(poly).empty()]
    if not candidates:
        sys.exit(f"{args.top}: no instance of a cell with poly")
    name, x, y, instance = min(candidates, key=lambda item: item[:3])
    dx = round(args.dx / layout.dbu)
    label = instance.property(1) if instance.has_prop_id() else None
    instance.transform(db.Trans(dx, 0))
    layout.write(args.out)
    print(f"moved {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um"
          f"{f' ({label})' if label is not None else ''} by {dx * layout.dbu:.3f} um in x, into {args.out}")


if __name__ == "__main__":
    main()
