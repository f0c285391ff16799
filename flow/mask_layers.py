#!/usr/bin/env python3
"""List the GDS layers that differ between two revisions of a layout.

Only the areas around top-cell items without a match in the other revision
are XORed. An instance matches when its cell has the same content at every
level and the same transformation, and a shape matches when it is identical.
Everything outside those areas is the same in both files, so the result is
that of a full XOR of the flattened top cell. Merged polygons are compared,
and text orientation, size and font are not.

Exit status is 0 when no layer below met1 differs, 1 when one does and 2 when
the comparison could not be made. The contact layer mcon counts as below met1
because the base wafers are held after mcon.
"""

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# layers from met1 up
UPPER_LAYERS = {"met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"}
TILE_UM = 200.0
# a layer with more boxes than this is compared whole
WINDOW_LIMIT = 50000


class CannotRun(Exception):
    pass


def layer_names(lyp):
    try:
        root = ElementTree.parse(lyp).getroot()
    except (OSError, ElementTree.ParseError) as problem:
        raise CannotRun(f"{lyp}: {problem}")
    names = {}
    for node in root.iter("properties"):
        source = node.findtext("source") or ""
        found = re.match(r"\s*(\d+)/(\d+)(@\d+)?\s*$", source)
        if not found:
            continue
        name = (node.findtext("name") or "").split(" - ")[0].strip()
        key = (int(found.group(1)), int(found.group(2)))
        if name and key not in names:
            names[key] = name
    if not names:
        raise CannotRun(f"{lyp}: no layer read")
    return names


def is_upper(name):
    return name.split(".")[0] in UPPER_LAYERS


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CannotRun(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as problem:
        raise CannotRun(f"{path}: {problem}")
    if not layout.has_cell(top_name):
        raise CannotRun(f"{path}: no cell {top_name}")
    return layout, layout.cell(top_name)


def shape_key(shape):
    if shape.is_text():
        return "T" + str(shape.text)
    if shape.is_polygon() or shape.is_box() or shape.is_path() or shape.is_simple_polygon():
        return "P" + str(shape.polygon)
    return "S" + str(shape)


def instance_key(instance, signatures):
    # transformation and array vectors
    array = instance.cell_inst
    text = str(array).split(" ", 1)[1]
    if array.is_complex():
        # add the exact angle and magnification, which str() rounds
        trans = array.cplx_trans
        text += repr((trans.angle, trans.mag, trans.is_mirror()))
    return signatures[array.cell_index], text


def cell_signatures(layout, top):
    """Content hash of every cell below the top cell."""
    below = set(top.called_cells())
    layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    signatures = {}
    for index in layout.each_cell_bottom_up():
        if index not in below:
            continue
        cell = layout.cell(index)
        parts = []
        for layer, info in layers:
            keys = sorted(shape_key(shape) for shape in cell.shapes(layer).each())
            if keys:
                parts.append((info.layer, info.datatype, keys))
        # sort by layer number because the two files can list layers in different orders
        parts.sort()
        parts.append(sorted(instance_key(instance, signatures) for instance in cell.each_inst()))
        signatures[index] = hashlib.sha256(repr(parts).encode()).hexdigest()
    return signatures


def top_items(layout, top):
    signatures = cell_signatures(layout, top)
    instances = [instance_key(instance, signatures) for instance in top.each_inst()]
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] = {shape_key(shape): shape.bbox() for shape in top.shapes(index).each()}
    return instances, shapes


def unmatched_boxes(layout, top, instances, unmatched, shapes, other_shapes, boxes):
    """Add to boxes, per layer, the box of every top-cell item that the other revision lacks."""
    layers = {index: layout.get_info(index) for index in layout.layer_indexes()}
    cell_layers = {}
    for instance, key in zip(top.each_inst(), instances):
        if key not in unmatched:
            continue
        cell = instance.cell_index
        if cell not in cell_layers:
            child = layout.cell(cell)
            cell_layers[cell] = [index for index in layers if not child.bbox(index).empty()]
        for index in cell_layers[cell]:
            boxes.setdefault((layers[index].layer, layers[index].datatype), []).append(instance.bbox(index))
    for layer, keyed in shapes.items():
        others = other_shapes.get(layer, {})
        for key, box in keyed.items():
            if key not in others:
                boxes.setdefault(layer, []).append(box)


def flat_shapes(layout, top, index, window):
    if window is None:
        return top.begin_shapes_rec(index)
    return db.RecursiveShapeIterator(layout, top, index, window, False)


def xor_area(layouts, tops, layer, window, threads):
    """XOR area in dbu^2, inside the window if one is given."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layouts[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    for name, layout, top in zip("ab", layouts, tops):
        index = layout.find_layer(*layer)
        processor.input(name, db.Region() if index is None else flat_shapes(layout, top, index, window))
    result = db.Region()
    processor.output("o", result)
    if window is None:
        processor.queue("_output(o, a ^ b)")
    else:
        processor.frame = window.bbox().to_dtype(layouts[0].dbu)
        processor.input("w", window)
        processor.queue("_output(o, (a ^ b) & w)")
    processor.execute("mask layer XOR")
    return result.area()


def text_set(layout, top, layer, window):
    index = layout.find_layer(*layer)
    if index is None:
        return set()
    found = set()
    shapes = flat_shapes(layout, top, index, window)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(args):
    names = layer_names(args.layers)
    layouts, tops = [], []
    for path in (args.base, args.eco):
        layout, top = read_layout(path, args.top)
        layouts.append(layout)
        tops.append(top)
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        raise CannotRun(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")

    present = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    unnamed = sorted(layer for layer in present if layer not in names)
    if unnamed:
        raise CannotRun("layers that the layer properties do not name: " + " ".join(f"{l}/{d}" for l, d in unnamed))

    items = [top_items(layout, top) for layout, top in zip(layouts, tops)]
    keys = [set(instances) for instances, _ in items]
    boxes = {}
    for side in (0, 1):
        unmatched = keys[side] - keys[1 - side]
        unmatched_boxes(layouts[side], tops[side], items[side][0], unmatched,
                        items[side][1], items[1 - side][1], boxes)

    dbu = layouts[0].dbu
    rows = []
    whole = []
    for layer in sorted(present):
        window = db.Region()
        for box in boxes.get(layer, []):
            window.insert(box.enlarged(1, 1))
        area, texts = 0, 0
        if len(boxes.get(layer, [])) > WINDOW_LIMIT:
            window = None
            whole.append(layer)
        if window is None or not window.is_empty():
            area = xor_area(layouts, tops, layer, window, args.threads)
            base_texts, eco_texts = (text_set(layout, top, layer, window) for layout, top in zip(layouts, tops))
            texts = len(base_texts ^ eco_texts)
        rows.append((names[layer], layer, area * dbu * dbu, area > 0 or texts > 0, texts))
    return rows, len(keys[0] ^ keys[1]), whole


def report(args, rows, unmatched, whole):
    lines = [f"mask layers: {args.base} against {args.eco}, top cell {args.top}",
             "method: merged polygons of the flattened top cell XORed on each layer; "
             "texts compared as sets of (string, x, y)",
             f"top-cell instances without a match in the other revision: {unmatched}; layers compared whole: "
             f"{' '.join(f'{l}/{d}' for l, d in whole) or 'none'}, the others inside the boxes of unmatched items",
             "",
             f"{'layer':<22} {'gds':<8} {'level':<11} result"]
    for name, (layer, datatype), area, differs, texts in rows:
        level = "met1 and up" if is_upper(name) else "below met1"
        result = "same"
        if differs:
            details = []
            if area > 0:
                details.append(f"XOR {area:.4f} um2")
            if texts:
                details.append(f"{texts} texts")
            result = "differs  " + ", ".join(details)
        lines.append(f"{name:<22} {f'{layer}/{datatype}':<8} {level:<11} {result}")
    changed = [row for row in rows if row[3]]
    lower = [row for row in changed if not is_upper(row[0])]
    lines.append("")
    lines.append("mask list: " + (", ".join(f"{name} {l}/{d}" for name, (l, d), *_ in changed) or "none, nothing differs"))
    for name, (layer, datatype), *_ in lower:
        lines.append(f"FAIL  {name} {layer}/{datatype} differs")
    if lower:
        lines.append(f"verdict: FAIL, layers below met1 differ ({len(lower)} of {len(rows)} compared), "
                     "the revision is not metal-only")
    elif changed:
        lines.append(f"verdict: PASS, {len(changed)} of {len(rows)} compared layers differ, all at or above met1")
    else:
        lines.append("verdict: PASS, nothing differs")
    return "\n".join(lines) + "\n", 1 if lower else 0


def error_report(args, problem):
    return f"mask layers: {args.base} against {args.eco}\nERROR  {problem}\nverdict: ERROR, not compared\n"


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two revisions.")
    parser.add_argument("base", help="GDS of the base revision")
    parser.add_argument("eco", help="GDS of the ECO revision")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--layers", required=True, help="PDK layer properties file (.lyp)")
    parser.add_argument("-o", "--output", help="also write the report to this file")
    parser.add_argument("--threads", type=int, default=4, help="XOR threads")
    args = parser.parse_args()
    start = time.time()
    try:
        if args.threads < 1:
            raise CannotRun(f"--threads {args.threads}: must be 1 or more")
        if args.output and os.path.exists(args.output):
            os.remove(args.output)
        text, status = report(args, *compare(args))
    except Exception as problem:
        kind = "" if isinstance(problem, CannotRun) else type(problem).__name__ + ": "
        text, status = error_report(args, f"{kind}{problem}"), 2
    if args.output:
        try:
            with open(args.output, "w") as stream:
                stream.write(text)
        except OSError as problem:
            text, status = error_report(args, f"{args.output}: {problem}"), 2
    sys.stdout.write(text)
    print(f"mask layers: {time.time() - start:.0f} s", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
