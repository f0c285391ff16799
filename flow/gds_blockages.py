#!/usr/bin/env python3
import re
import sys

import klayout.db as db

USAGE = "usage: gds_blockages.py IN.gds DESIGN.def LAYER/DATATYPE OUT.gds"


def placement_blockages(path):
    boxes = []
    section = False
    statement = ""
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            dbu = int(words[3])
        elif words[:1] == ["BLOCKAGES"]:
            section = True
        elif words[:2] == ["END", "BLOCKAGES"]:
            break
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                if "+ PLACEMENT" in statement or "- PLACEMENT" in statement:
                    numbers = [int(n) for n in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
                    boxes.append(numbers[:4])
                statement = ""
    return dbu, boxes


def main(argv):
    if len(argv) != 5:
        sys.exit(USAGE)
    source, design, layer, out = argv[1:]
    number, datatype = (int(part) for part in layer.split("/"))
    dbu, boxes = placement_blockages(design)
    if not boxes:
        sys.exit(f"{design}: no placement blockage")
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    index = layout.layer(number, datatype)
    scale = 1.0 / (dbu * layout.dbu)
    for x1, y1, x2, y2 in boxes:
        top.shapes(index).insert(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
    layout.write(out)
    print(f"{out}: {len(boxes)} placement blockages on {number}/{datatype} in {top.name}")


if __name__ == "__main__":
    main(sys.argv)
