#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import traceback
import xml.etree.ElementTree as ElementTree


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0
        self.errors = 0
        self.opened = []
        self.not_opened = []

    def section(self, title):
        print(f"\n{title}")

    def ok(self, item, text):
        print(f"  ok     {item:<30} {text}")

    def miss(self, item, text):
        self.misses += 1
        print(f"  MISS   {item:<30} {text}")

    def error(self, item, text):
        self.errors += 1
        print(f"  ERROR  {item:<30} {text}")

    def note(self, item, text):
        print(f"  note   {item:<30} {text}")

    def open(self, path):
        self.opened.append(path)

    def skip(self, path, reason):
        self.not_opened.append((path, reason))


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as problem:
        raise Unreadable(f"{path}: {problem}")


# set contents

def check_files(report, folder, expected):
    report.section("set contents")
    present = {}
    for name in expected:
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            report.miss(name, "missing")
        elif not os.path.isfile(path):
            report.miss(name, "not a file")
        elif os.path.getsize(path) == 0:
            report.miss(name, "empty")
        else:
            present[name] = path
            report.ok(name, f"{os.path.getsize(path):,} bytes")

    listed = set(expected)
    extra = sorted(set(os.listdir(folder)) - listed - {"SHA256SUMS"}) if os.path.isdir(folder) else []
    for name in extra:
        report.note(name, "in the folder but not a file of the set, not checked")

    sums_path = os.path.join(folder, "SHA256SUMS")
    if not os.path.isfile(sums_path):
        report.miss("SHA256SUMS", "missing")
        return present
    try:
        lines = read_text(sums_path).splitlines()
    except Unreadable as problem:
        report.error("SHA256SUMS", str(problem))
        return present
    report.open(sums_path)

    sums = {}
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"([0-9a-f]{64}) [ *](\S+)", line)
        if not match:
            report.error("SHA256SUMS", f"line {number} not read: {line!r}")
            continue
        sums[match.group(2)] = match.group(1)

    matched = 0
    for name in expected:
        if name not in sums:
            report.miss(f"sha256 {name}", "not listed in SHA256SUMS")
            continue
        if name not in present:
            continue
        digest = hashlib.sha256()
        with open(present[name], "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() == sums[name]:
            matched += 1
        else:
            report.miss(f"sha256 {name}", f"{digest.hexdigest()[:12]}... against {sums[name][:12]}... listed")
    for name in sorted(set(sums) - listed):
        report.miss(f"sha256 {name}", "listed in SHA256SUMS but not a file of the set")
    if matched == len(expected):
        report.ok("SHA256SUMS", f"all {matched} files match")
    return present


# LEF

LEF_TOP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "NAMESCASESENSITIVE", "CLEARANCEMEASURE"}
LEF_MACRO = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "FIXEDMASK"}
LEF_PIN = {"DIRECTION", "USE", "SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR",
           "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
LEF_BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE"}


def lef_statements(text):
    statement = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if not statement and words[0] in LEF_BLOCKS and not words[-1].endswith(";"):
            yield number, words
            continue
        for word in words:
            if word.endswith(";"):
                word = word[:-1]
                if word:
                    statement.append(word)
                yield number, statement
                statement = []
            else:
                statement.append(word)
    if statement:
        raise Unreadable(f"statement without end: {' '.join(statement)}")


def lef_number(word, unread):
    try:
        return float(word)
    except ValueError:
        raise unread


def read_lef(path, top):
    macros = {}
    context = []
    macro = pin = layer = None
    try:
        statements = list(lef_statements(read_text(path)))
    except Unreadable as problem:
        raise Unreadable(f"{path}: {problem}")
    for number, words in statements:
        keyword = words[0]
        where = context[-1] if context else "top"
        unread = Unreadable(f"{path}: line {number} not read: {' '.join(words)}")

        if keyword == "END":
            if not context and words[1:] == ["LIBRARY"]:
                continue
            if not context:
                raise unread
            context.pop()
            layer = None
        elif where == "top":
            if keyword in ("UNITS", "PROPERTYDEFINITIONS", "SITE"):
                context.append(keyword)
            elif keyword == "MACRO" and len(words) == 2:
                context.append("MACRO")
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
                macros[words[1]] = macro
            elif keyword not in LEF_TOP:
                raise unread
        elif where in ("UNITS", "PROPERTYDEFINITIONS", "SITE"):
            continue
        elif where == "MACRO":
            if keyword == "PIN" and len(words) == 2:
                context.append("PIN")
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS" and len(words) == 1:
                context.append("OBS")
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = tuple(lef_number(word, unread) for word in words[1:4:2])
            elif keyword == "ORIGIN" and len(words) == 3:
                macro["origin"] = tuple(lef_number(word, unread) for word in words[1:3])
            elif keyword not in LEF_MACRO:
                raise unread
        elif where == "PIN":
            if keyword == "PORT" and len(words) == 1:
                context.append("PORT")
            elif keyword == "DIRECTION" and len(words) >= 2:
                pin["direction"] = words[1]
            elif keyword == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif keyword not in LEF_PIN and not keyword.startswith("ANTENNA"):
                raise unread
        elif where in ("PORT", "OBS"):
            if keyword == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif keyword == "RECT":
                numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
                if len(numbers) != 4 or layer is None:
                    raise unread
                rect = tuple(lef_number(word, unread) for word in numbers)
                if where == "PORT":
                    pin["rects"].append((layer, rect))
                else:
                    macro["obs"].append((layer, rect))
            elif keyword in ("POLYGON", "PATH", "VIA"):
                # shapes of these kinds would escape the rectangle checks below
                raise Unreadable(f"{path}: line {number}: {keyword} geometry is not read by this check")
            elif keyword not in ("WIDTH", "CLASS"):
                raise unread
        else:
            raise unread
    if context:
        raise Unreadable(f"{path}: {context[-1]} not closed")
    if top not in macros:
        raise Unreadable(f"{path}: no MACRO {top}")
    if macros[top]["size"] is None:
        raise Unreadable(f"{path}: MACRO {top} has no SIZE")
    return macros[top]


def routing_layers(tech_lef):
    layers = []
    current = None
    for line in read_text(tech_lef).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            current = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and current:
            layers.append(current)
    if not layers:
        raise Unreadable(f"{tech_lef}: no routing layer")
    return layers


# GDS layer numbers from the platform's KLayout technology

def read_layer_map(lyt):
    try:
        root = ElementTree.parse(lyt).getroot()
    except (OSError, ElementTree.ParseError) as problem:
        raise Unreadable(f"{lyt}: {problem}")
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text:
        raise Unreadable(f"{lyt}: no lefdef layer map")
    layers = {}
    for name, number, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        layers[name] = (int(number), int(datatype))
    if not layers:
        raise Unreadable(f"{lyt}: layer map not read")
    return layers


def read_technology_layers(lyp):
    try:
        text = read_text(lyp)
    except Unreadable as problem:
        raise Unreadable(f"{lyp}: {problem}")
    layers = {(int(layer), int(datatype)) for layer, datatype in re.findall(r"<source>\s*(\d+)/(\d+)@\d+\s*</source>", text)}
    if not layers:
        raise Unreadable(f"{lyp}: no layer read")
    return layers


def layer_numbers(layer_map, layer, purpose):
    key = f"{layer}.{purpose}"
    if key not in layer_map:
        raise Unreadable(f"no GDS layer for {key} in the layer map")
    return layer_map[key]


def check_lef_gds(report, lef_path, gds_path, top, lyt, tech_lef, lyp):
    report.section("LEF against GDS")
    try:
        import klayout.db as db
    except ImportError as problem:
        report.error("klayout", f"module not found ({problem}); run with $PYTHON_EXE")
        report.skip(gds_path, "no klayout module")
        return None

    try:
        macro = read_lef(lef_path, top)
        report.open(lef_path)
    except Unreadable as problem:
        report.error("LEF", str(problem))
        report.skip(gds_path, "LEF not read")
        return None
    try:
        layer_map = read_layer_map(lyt)
        report.open(lyt)
        layers = routing_layers(tech_lef)
        report.open(tech_lef)
        technology = read_technology_layers(lyp)
        report.open(lyp)
    except Unreadable as problem:
        report.error("layers", str(problem))
        report.skip(gds_path, "layer map not read")
        return macro

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as problem:
        report.error("GDS", f"{gds_path}: {problem}")
        return macro
    report.open(gds_path)
    try:
        compare_lef_gds(report, db, layout, macro, top, layer_map, layers, technology)
    except Unreadable as problem:
        report.error("LEF against GDS", str(problem))
    return macro


def compare_lef_gds(report, db, layout, macro, top, layer_map, layers, technology):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        report.miss("top cell", f"top cells {', '.join(tops) or 'none'}, {top} expected")
        cell = layout.cell(top) if layout.has_cell(top) else None
        if cell is None:
            return
    cell = layout.cell(top)
    dbu = layout.dbu

    def to_dbu(value):
        return int(round(value / dbu))

    # outline
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    lef_box = db.Box(to_dbu(-origin_x), to_dbu(-origin_y), to_dbu(width - origin_x), to_dbu(height - origin_y))
    boundary_layer = layer_numbers(layer_map, "prBoundary", "boundary")
    boundary_index = layout.find_layer(*boundary_layer)
    boundary = db.Region(cell.shapes(boundary_index)) if boundary_index is not None else db.Region()
    if boundary.is_empty():
        report.miss("outline", f"no boundary shape on {boundary_layer[0]}/{boundary_layer[1]} in {top}")
        gds_box = cell.bbox()
        source = "cell extent"
    else:
        gds_box = boundary.bbox()
        source = f"boundary {boundary_layer[0]}/{boundary_layer[1]}"
        if boundary.count() != 1 or not boundary.is_box():
            report.miss("outline", f"boundary layer holds {boundary.count()} shapes, one rectangle expected")
    lef_text = f"LEF {width:.3f} x {height:.3f} um"
    gds_text = f"GDS {source} {gds_box.width() * dbu:.3f} x {gds_box.height() * dbu:.3f} um at ({gds_box.left * dbu:.3f}, {gds_box.bottom * dbu:.3f})"
    if gds_box == lef_box:
        report.ok("outline", f"{lef_text}, {gds_text}")
    else:
        report.miss("outline", f"{lef_text} at ({-origin_x:.3f}, {-origin_y:.3f}), {gds_text}")
    extent = cell.bbox()
    if not lef_box.contains(extent.p1) or not lef_box.contains(extent.p2):
        report.miss("extent", f"GDS shapes reach {extent.to_dtype(dbu)}, outside the LEF outline")
    else:
        report.ok("extent", "every GDS shape lies inside the LEF outline")

    # layers of every cell against the technology's own
    strangers = []
    used = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        cells = [each for each in layout.each_cell() if not each.shapes(index).is_empty()]
        if not cells:
            continue
        used += 1
        if (info.layer, info.datatype) not in technology:
            shapes = sum(each.shapes(index).size() for each in cells)
            strangers.append(f"{info.layer}/{info.datatype} ({shapes} shapes in {len(cells)} cells, "
                             f"{', '.join(sorted(each.name for each in cells)[:2])})")
    if strangers:
        report.miss("layers", f"layers that the technology does not define: {'; '.join(strangers)}")
    else:
        report.ok("layers", f"all {used} layers with shapes are layers of the technology")

    # pin labels and shapes inside the LEF rectangles
    texts = {}
    shapes = {}
    used = set()
    for pin in macro["pins"].values():
        for layer, _ in pin["rects"]:
            used.add(layer)
    for layer in sorted(used):
        found = []
        for purpose in ("label", "pin", "drawing"):
            number, datatype = layer_numbers(layer_map, layer, purpose)
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                found.append((shape.text_string, shape.text_pos, f"{number}/{datatype}"))
        texts[layer] = found
        indexes = {}
        for purpose in ("pin", "drawing"):
            number, datatype = layer_numbers(layer_map, layer, purpose)
            index = layout.find_layer(number, datatype)
            if index is not None:
                indexes[f"{number}/{datatype}"] = index
        shapes[layer] = indexes

    placed = 0
    used_datatypes = set()
    for name, pin in sorted(macro["pins"].items()):
        if not pin["rects"]:
            report.miss(f"pin {name}", "LEF pin has no rectangle")
            continue
        problems = []
        labelled = False
        for layer, rect in pin["rects"]:
            box = db.Box(to_dbu(rect[0] - origin_x), to_dbu(rect[1] - origin_y),
                         to_dbu(rect[2] - origin_x), to_dbu(rect[3] - origin_y))
            inside = [(position, datatype) for text, position, datatype in texts[layer]
                      if text == name and box.contains(position)]
            if inside:
                labelled = True
                used_datatypes.update(datatype for _, datatype in inside)
            covered = []
            for key, index in shapes[layer].items():
                nearby = db.Region()
                for shape in cell.shapes(index).each_overlapping(box):
                    if not shape.is_text():
                        nearby.insert(shape.polygon)
                if (db.Region(box) - nearby).is_empty():
                    covered.append(key)
            if not covered:
                problems.append(f"no pin shape covers {layer} {rect}")
            else:
                used_datatypes.update(covered)
        if not labelled:
            elsewhere = [f"{layer} ({position.x * dbu:.3f}, {position.y * dbu:.3f})"
                         for layer in texts for text, position, _ in texts[layer] if text == name]
            where = f", label found at {', '.join(elsewhere[:3])}" if elsewhere else ", no label of that name"
            problems.insert(0, f"no label inside its LEF rectangle on {pin['rects'][0][0]}{where}")
        if problems:
            report.miss(f"pin {name}", "; ".join(problems))
        else:
            placed += 1
    total = len(macro["pins"])
    if placed == total:
        report.ok("pins", f"{placed} of {total}: label and pin shape inside the LEF rectangle, on GDS layers "
                  + " ".join(sorted(used_datatypes, key=lambda key: tuple(int(part) for part in key.split("/")))))
    else:
        report.note("pins", f"{placed} of {total} pins placed as in the LEF")

    # drawn routing layers under obstructions
    covered_layers = []
    for layer in layers:
        drawn = []
        for purpose in ("drawing", "pin"):
            index = layout.find_layer(*layer_numbers(layer_map, layer, purpose))
            if index is not None and not cell.bbox(index).empty():
                drawn.append(index)
        if not drawn:
            report.note(f"obstruction {layer}", "layer not drawn in the GDS")
            continue
        cover = db.Region()
        for obs_layer, rect in macro["obs"]:
            if obs_layer == layer:
                cover.insert(db.Box(to_dbu(rect[0] - origin_x), to_dbu(rect[1] - origin_y),
                                    to_dbu(rect[2] - origin_x), to_dbu(rect[3] - origin_y)))
        for pin in macro["pins"].values():
            for pin_layer, rect in pin["rects"]:
                if pin_layer == layer:
                    cover.insert(db.Box(to_dbu(rect[0] - origin_x), to_dbu(rect[1] - origin_y),
                                        to_dbu(rect[2] - origin_x), to_dbu(rect[3] - origin_y)))
        cover.merge()
        holes = db.Region(lef_box) - cover
        outside = db.Region()
        for index in drawn:
            extent = cell.bbox(index)
            if not lef_box.contains(extent.p1) or not lef_box.contains(extent.p2):
                outside.insert(extent)
        uncovered = db.Region()
        for hole in holes.each():
            hole_region = db.Region(hole)
            for index in drawn:
                found = db.Region()
                shapes_in_hole = cell.begin_shapes_rec_overlapping(index, hole.bbox())
                while not shapes_in_hole.at_end():
                    shape = shapes_in_hole.shape()
                    if shape.is_box() or shape.is_polygon() or shape.is_path():
                        found.insert(shape.polygon.transformed(shapes_in_hole.trans()))
                    shapes_in_hole.next()
                uncovered += found & hole_region
        uncovered.merge()
        if uncovered.is_empty() and outside.is_empty():
            covered_layers.append(layer)
        else:
            where = uncovered.bbox().to_dtype(dbu) if not uncovered.is_empty() else outside.bbox().to_dtype(dbu)
            report.miss(f"obstruction {layer}",
                        f"{uncovered.area() * dbu * dbu:.3f} um2 of GDS shapes under no LEF obstruction or pin, within {where}")
    if covered_layers:
        report.ok("obstructions", f"GDS shapes on {' '.join(covered_layers)} lie under LEF obstructions or pins")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: line {line}: character {text[position]!r} not read")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            tokens.append((line, token))
        line += token.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][0] if tokens else 0
        raise Unreadable(f"{path}: line {line}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position][1]
        if expected is not None and token != expected:
            fail(f"{expected!r} expected, {token!r} found")
        position += 1
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def arguments():
        values = []
        take("(")
        while peek() != ")":
            values.append(unquote(take()))
            if peek() == ",":
                take(",")
        take(")")
        return values

    def body(group):
        take("{")
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                words = []
                while peek() not in (";", "}", None) and not (len(words) and tokens[position][0] != tokens[position - 1][0]):
                    words.append(unquote(take()))
                if peek() == ";":
                    take(";")
                group.attributes[name] = " ".join(words)
            elif peek() == "(":
                values = arguments()
                if peek() == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        take(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                fail(f"attribute or group expected after {name!r}")
        take("}")

    kind = take()
    library = Group(kind, arguments())
    body(library)
    if position != len(tokens):
        fail("text after the library group")
    if kind != "library":
        raise Unreadable(f"{path}: starts with {kind}, not library")
    return library


def numbers(text):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"numbers not read: {text!r}")


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            raise Unreadable(f"{group.kind}: template {group.args[0]} not defined")
        self.variables = []
        self.indexes = []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            own = group.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            if not own:
                raise Unreadable(f"{group.kind}: no index_{axis}")
            self.variables.append(variable)
            self.indexes.append(numbers(own[0][0]))
        rows = group.complex.get("values")
        if not rows:
            raise Unreadable(f"{group.kind}: no values")
        self.values = [numbers(row) for row in rows[0]]
        shape = [len(index) for index in self.indexes]
        if len(shape) == 0 and self.values != [[self.values[0][0]]]:
            raise Unreadable(f"{group.kind}: scalar table with several values")
        if len(shape) == 1 and (len(self.values) != 1 or len(self.values[0]) != shape[0]):
            raise Unreadable(f"{group.kind}: {len(self.values[0])} values for {shape[0]} index points")
        if len(shape) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            raise Unreadable(f"{group.kind}: values do not fill the {shape[0]} x {shape[1]} table")
        if len(shape) > 2:
            raise Unreadable(f"{group.kind}: three-axis tables are not read by this check")

    def at(self, point):
        # axes named in point are interpolated, the others give every index point
        if not self.variables:
            return [self.values[0][0]]
        grid = self.values if len(self.variables) == 2 else [[value] for value in self.values[0]]
        rows = self.axis(0, point, grid)
        results = []
        for row in rows:
            if len(self.variables) == 2:
                results.extend(self.axis(1, point, [[value] for value in row]))
            else:
                results.extend(row)
        return [value[0] if isinstance(value, list) else value for value in results]

    def axis(self, axis, point, grid):
        variable = self.variables[axis]
        index = self.indexes[axis]
        if variable not in point:
            return grid
        target = point[variable]
        if len(index) == 1:
            return [grid[0]]
        upper = next((position for position, value in enumerate(index) if value >= target), len(index) - 1)
        upper = max(upper, 1)
        lower = upper - 1
        weight = (target - index[lower]) / (index[upper] - index[lower])
        return [[low + weight * (high - low) for low, high in zip(grid[lower], grid[upper])]]


def templates_of(library):
    return {template.args[0]: template for template in library.children("lu_table_template")}


def bus_widths(library):
    widths = {}
    for bus_type in library.children("type"):
        attributes = bus_type.attributes
        try:
            start = int(attributes["bit_from"])
            end = int(attributes["bit_to"])
        except (KeyError, ValueError):
            raise Unreadable(f"bus type {bus_type.args} without bit_from and bit_to")
        widths[bus_type.args[0]] = (start, end)
    return widths


def liberty_pins(library, top):
    cells = [cell for cell in library.children("cell") if cell.args[:1] == [top]]
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells named {top}")
    cell = cells[0]
    widths = bus_widths(library)
    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.children("pg_pin")}
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        name = bus.args[0]
        bus_type = bus.attributes.get("bus_type")
        if bus_type not in widths:
            raise Unreadable(f"bus {name} of unknown type {bus_type}")
        start, end = widths[bus_type]
        inner = {pin.args[0]: pin for pin in bus.children("pin")}
        for bit in range(min(start, end), max(start, end) + 1):
            bit_name = f"{name}[{bit}]"
            pin = inner.get(bit_name) or inner.get(f"{name}[{bit}:{bit}]")
            if pin is None:
                # arcs on the bus group serve every bit
                pin = Group("pin", [bit_name])
                pin.attributes = dict(bus.attributes)
                pin.groups = list(bus.groups)
            else:
                merged = dict(bus.attributes)
                merged.update(pin.attributes)
                pin.attributes = merged
                pin.groups = pin.groups + [group for group in bus.groups if group.kind == "timing"]
            pins[bit_name] = pin
    return pins, supplies


# SDC, read by Tcl with every command replaced by a recorder

SDC_READER = r"""
rename source tcl_source
rename unknown tcl_unknown
proc unknown {args} { error "command not read: [lindex $args 0]" }
set records {}
proc record {args} { lappend ::records $args }
proc collection {kind items} { join [list @$kind {*}$items] \x1f }
proc get_ports {args} { collection ports [lindex $args end] }
proc get_clocks {args} { collection clocks [lindex $args end] }
proc get_pins {args} { collection pins [lindex $args end] }
proc get_lib_cells {args} { collection lib_cells [lindex $args end] }
proc all_inputs {} { collection all_inputs {} }
proc all_outputs {} { collection all_outputs {} }
proc all_clocks {} { collection all_clocks {} }
proc current_design {} { collection design {} }
proc at_mean_arrival {clock} { list -clock $clock -reference_pin @mean_arrival }
proc source {path} { record source $path }
foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
                 set_load set_max_transition set_input_delay set_output_delay set_max_delay set_min_delay
                 set_false_path set_multicycle_path set_propagated_clock set_input_transition
                 set_clock_latency set_clock_transition set_max_fanout set_max_capacitance set_units
                 set_clock_groups} {
  proc $command {args} "record $command {*}\$args"
}
if {[catch {tcl_source [lindex $argv 0]} message]} {
  puts stderr $message
  exit 3
}
foreach entry $records {
  puts [llength $entry]
  foreach word $entry { puts [string map [list \\ \\\\ \n \\n] $word] }
}
"""


def read_sdc(path):
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=SDC_READER, capture_output=True,
                                text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as problem:
        raise Unreadable(f"{path}: tclsh: {problem}")
    if result.returncode != 0:
        raise Unreadable(f"{path}: {result.stderr.strip() or 'tclsh exit ' + str(result.returncode)}")
    lines = result.stdout.split("\n")
    records = []
    position = 0
    try:
        while position < len(lines) and lines[position] != "":
            count = int(lines[position])
            words = lines[position + 1:position + 1 + count]
            if len(words) != count:
                raise ValueError
            records.append([word.replace("\\n", "\n").replace("\\\\", "\\") for word in words])
            position += 1 + count
    except ValueError:
        raise Unreadable(f"{path}: commands not read back from tclsh")
    return records


def expand_ports(collection, ports, directions):
    items = collection.split("\x1f")
    kind = items[0]
    if kind == "@all_inputs":
        return [port for port in ports if directions[port] == "input"]
    if kind == "@all_outputs":
        return [port for port in ports if directions[port] == "output"]
    if kind != "@ports":
        raise Unreadable(f"port list not read: {' '.join(items)}")
    chosen = []
    for pattern in items[1:]:
        expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
        found = [port for port in ports if re.fullmatch(expression, port)]
        if not found:
            raise Unreadable(f"pattern {pattern} matches no port")
        chosen.extend(found)
    return chosen


def sdc_budgets(records, ports, directions):
    clocks = {}
    budgets = {}
    sources = []
    loads = {}
    for words in records:
        command = words[0]
        if command == "source":
            sources.append(words[1])
        elif command == "set_load":
            if len(words) != 3 or not re.fullmatch(r"[0-9.]+", words[1]):
                raise Unreadable(f"set_load not read: {' '.join(words)}")
            for port in expand_ports(words[2], ports, directions):
                loads[port] = float(words[1])
        elif command == "create_clock":
            name = period = None
            index = 1
            while index < len(words):
                if words[index] == "-name":
                    name = words[index + 1]
                    index += 2
                elif words[index] == "-period":
                    period = float(words[index + 1])
                    index += 2
                else:
                    index += 1
            if name is None or period is None:
                raise Unreadable(f"create_clock not read: {words}")
            clocks[name] = period
        elif command in ("set_input_delay", "set_output_delay"):
            clock = reference = bound = value = None
            target = None
            index = 1
            while index < len(words):
                word = words[index]
                if word == "-clock":
                    clock = words[index + 1]
                    index += 2
                elif word == "-reference_pin":
                    reference = words[index + 1]
                    index += 2
                elif word in ("-max", "-min"):
                    bound = word[1:]
                    index += 1
                elif word.startswith("@"):
                    target = word
                    index += 1
                elif re.fullmatch(r"-?[0-9.]+", word):
                    value = float(word)
                    index += 1
                else:
                    raise Unreadable(f"{command}: option {word} not read")
            if clock is None or bound is None or value is None or target is None:
                raise Unreadable(f"{command} not read: {words}")
            kind = "input" if command == "set_input_delay" else "output"
            for port in expand_ports(target, ports, directions):
                budgets[(kind, port, bound)] = (value, clock, reference)
    return clocks, budgets, sources, loads


def arcs_of(pin, kind, related="clk"):
    # the model writes early times in a second group marked with an sdf_cond
    late = []
    early = []
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type", "combinational") != kind:
            continue
        if related is not None and timing.attributes.get("related_pin") != related:
            continue
        (early if "sdf_cond" in timing.attributes else late).append(timing)
    return late, early or late


def arc_values(timings, tables, templates, point):
    values = []
    for timing in timings:
        for name in tables:
            for group in timing.children(name):
                values.extend(Table(group, templates).at(point))
    return values


def check_liberty(report, libs, sdcs, ports, directions, top, corners):
    report.section("Liberty against SDC")
    modes = {}
    for mode, path in sdcs.items():
        try:
            records = read_sdc(path)
            modes[mode] = sdc_budgets(records, ports, directions)
            report.open(path)
        except Unreadable as problem:
            report.error(f"SDC {mode}", str(problem))
    for mode, (clocks, budgets, sources, loads) in sorted(modes.items()):
        for source in sources:
            report.miss(f"SDC {mode}", f"sources {source}, which is not in the set")
        references = sorted({entry[2] or "the clock pin" for entry in budgets.values()})
        pins = [reference.split("\x1f") for reference in references]
        if references == ["@mean_arrival"]:
            pass
        elif len(pins) == 1 and pins[0][0] == "@pins" and len(pins[0]) == 2 and pins[0][1].endswith("/CLK"):
            # a register clock pin that stands for the mean arrival must exist in the netlist
            instance = pins[0][1][:-len("/CLK")]
            netlist = os.path.join(os.path.dirname(sdcs[mode]), f"{top}.v")
            try:
                with open(netlist) as handle:
                    found = ("\\" + instance + " ") in handle.read()
            except OSError as problem:
                report.error(f"SDC {mode}", f"{netlist}: {problem}")
                found = None
            if found is False:
                report.miss(f"SDC {mode}", f"reference pin {pins[0][1]} is not a register of the netlist")
            elif found:
                report.ok(f"SDC {mode} reference", f"port budgets from the clock pin of {instance}")
        else:
            shown = ", ".join(" ".join(words) for words in pins)
            report.miss(f"SDC {mode}", f"port budgets measured from {shown}, not one register's clock pin near the mean arrival")
        if len(clocks) != 1:
            report.error(f"SDC {mode}", f"{len(clocks)} clocks, one expected")
        else:
            name, period = next(iter(clocks.items()))
            report.ok(f"SDC {mode}", f"clock {name} {period:g} ns, {len(budgets)} port budgets")
    modes = {mode: entry for mode, entry in modes.items() if len(entry[0]) == 1}
    if "func" not in modes:
        for path in libs.values():
            report.skip(path, "no functional SDC to judge it by")
        return None

    liberty_ports = {}
    for corner in corners:
        path = libs.get(corner)
        if path is None:
            continue
        try:
            library = read_liberty(path)
            pins, supplies = liberty_pins(library, top)
            templates = templates_of(library)
            report.open(path)
            liberty_ports[corner] = ({name: pin.attributes.get("direction") for name, pin in pins.items()}, supplies)
            judge_corner(report, corner, pins, templates, modes)
        except Unreadable as problem:
            report.error(f"Liberty {corner}", str(problem))
    return liberty_ports


def judge_corner(report, corner, pins, templates, modes):
    clock = pins.get("clk")
    if clock is None or clock.attributes.get("clock") != "true":
        report.miss(f"{corner} clk", "clk is not a clock pin")
        return
    report.ok(f"{corner} clk", "clock pin")

    # period against the model's limits
    for mode, (clocks, _, _, _) in sorted(modes.items()):
        period = next(iter(clocks.values()))
        minimum = max(arc_values(arcs_of(clock, "minimum_period")[0], ("rise_constraint", "fall_constraint"), templates, {}) or [None])
        pulse = max(arc_values(arcs_of(clock, "min_pulse_width")[0], ("rise_constraint", "fall_constraint"), templates, {}) or [None])
        if minimum is None or pulse is None:
            report.miss(f"{corner} period {mode}", "no minimum_period or min_pulse_width arc on clk")
        elif minimum > period or pulse > period / 2:
            report.miss(f"{corner} period {mode}", f"minimum period {minimum:.3f} ns, pulse {pulse:.3f} ns, "
                        f"against {period:g} ns")
        else:
            report.ok(f"{corner} period {mode}", f"minimum period {minimum:.3f} ns, pulse {pulse:.3f} ns, "
                      f"against {period:g} ns")

    # The mean clock arrival is not in the set, so the tree's earliest and
    # latest arrivals bound it, each at the same clock slew as the arcs.
    tree_early = arcs_of(clock, "min_clock_tree_path", None)[0]
    tree_late = arcs_of(clock, "max_clock_tree_path", None)[0]
    if not tree_early or not tree_late:
        report.miss(f"{corner} clock tree", "no min_clock_tree_path or max_clock_tree_path on clk")
        return
    slews = sorted({value for timing in tree_early for group in timing.children("cell_rise")
                    for value in Table(group, templates).indexes[0]})
    early = {slew: min(arc_values(tree_early, ("cell_rise",), templates, {"input_net_transition": slew})) for slew in slews}
    late = {slew: max(arc_values(tree_late, ("cell_rise",), templates, {"input_net_transition": slew})) for slew in slews}
    report.ok(f"{corner} clock tree", f"arrival {early[slews[0]]:.3f} to {late[slews[0]]:.3f} ns at an ideal clock edge, "
              f"{early[slews[-1]]:.3f} to {late[slews[-1]]:.3f} ns at a {slews[-1]:g} ns slew")

    missing = []
    unbudgeted = []
    for mode, (clocks, budgets, _, loads) in sorted(modes.items()):
        period = next(iter(clocks.values()))
        margins = []
        for port in sorted({port for _, port, _ in budgets}, key=port_order):
            pin = pins.get(port)
            if pin is None:
                continue
            if ("input", port, "max") in budgets:
                setup = arcs_of(pin, "setup_rising")[0]
                hold = arcs_of(pin, "hold_rising")[0]
                if not setup or not hold:
                    if mode == "func":
                        missing.append(f"{port} {'setup' if not setup else 'hold'}")
                    continue
                latest = budgets[("input", port, "max")][0]
                earliest = budgets.get(("input", port, "min"), (0.0,))[0]
                for slew in slews:
                    point = {"related_pin_transition": slew}
                    required = max(arc_values(setup, ("rise_constraint", "fall_constraint"), templates, point))
                    held = max(arc_values(hold, ("rise_constraint", "fall_constraint"), templates, point))
                    margins.append((period - late[slew] - latest - required, port, "setup", slew))
                    margins.append((early[slew] + earliest - held, port, "hold", slew))
            if ("output", port, "max") in budgets:
                late_arcs, early_arcs = arcs_of(pin, "rising_edge")
                if not late_arcs:
                    if mode == "func":
                        missing.append(f"{port} clock to output")
                    continue
                latest = budgets[("output", port, "max")][0]
                earliest = budgets.get(("output", port, "min"), (0.0,))[0]
                load = loads.get(port)
                if load is None:
                    raise Unreadable(f"SDC {mode}: no set_load on {port}")
                for slew in slews:
                    point = {"input_net_transition": slew, "total_output_net_capacitance": load}
                    slowest = max(arc_values(late_arcs, ("cell_rise", "cell_fall"), templates, point))
                    fastest = min(arc_values(early_arcs, ("cell_rise", "cell_fall"), templates, point))
                    margins.append((period + early[slew] - latest - slowest, port, "setup", slew))
                    margins.append((fastest - late[slew] + earliest, port, "hold", slew))
        if mode == "func":
            budgeted = {port for _, port, _ in budgets}
            for name, pin in sorted(pins.items(), key=lambda item: port_order(item[0])):
                if name != "clk" and name not in budgeted:
                    kinds = sorted({timing.attributes.get("timing_type", "combinational") for timing in pin.children("timing")})
                    unbudgeted.append(f"{name} {'/'.join(kinds) or 'no arc'}")
        if not margins:
            report.note(f"{corner} margin {mode}", "no port with both a budget and an arc")
            continue
        for check in ("setup", "hold"):
            of_check = [entry for entry in margins if entry[2] == check]
            margin, port, _, slew = min(of_check)
            text = f"worst {margin:+.3f} ns at {port}, clock slew {slew:g} ns, over {len({entry[1] for entry in of_check})} ports"
            if margin < 0:
                report.miss(f"{corner} {mode} {check}", text)
            else:
                report.ok(f"{corner} {mode} {check}", text)
    if missing:
        report.miss(f"{corner} arcs", f"{len(missing)} missing: {', '.join(missing[:8])}")
    else:
        report.ok(f"{corner} arcs", "setup and hold on every budgeted input, rising_edge on every budgeted output")
    if unbudgeted:
        report.note(f"{corner} other inputs", "; ".join(unbudgeted))


def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# netlist

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;:.=#]", re.S)


def verilog_tokens(text, path):
    pieces = VERILOG_TOKEN.findall(text)
    if sum(map(len, pieces)) != len(text):
        position = 0
        for piece in pieces:
            if not text.startswith(piece, position):
                break
            position += len(piece)
        line = text.count("\n", 0, position) + 1
        raise Unreadable(f"{path}: line {line}: text not read: {text[position:position + 20]!r}")
    tokens = []
    line = 1
    for piece in pieces:
        first = piece[0]
        if first.isspace() or piece.startswith("/*"):
            line += piece.count("\n")
        elif not piece.startswith("//"):
            tokens.append((line, piece[1:] if first == "\\" else piece))
    return tokens


def read_netlist(path, top):
    tokens = verilog_tokens(read_text(path), path)
    position = 0
    modules = {}

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][0] if tokens else 0
        raise Unreadable(f"{path}: line {line}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position][1]
        if expected is not None and token != expected:
            fail(f"{expected!r} expected, {token!r} found")
        position += 1
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def bits(name, width):
        if width is None:
            return [name]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]

    def expression(used):
        token = take()
        if token == "{":
            expression(used)
            while peek() == ",":
                take(",")
                expression(used)
            take("}")
        elif re.fullmatch(r"\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+", token):
            pass
        else:
            if peek() == "[":
                take("[")
                high = take()
                if peek() == ":":
                    take(":")
                    low = take()
                    take("]")
                    used.update(bits(token, (int(high), int(low))))
                    return
                take("]")
                used[f"{token}[{high}]"] += 1
            else:
                used[token] += 1

    while position < len(tokens):
        take("module")
        name = take()
        module = {"ports": {}, "order": [], "wires": set(), "used": collections.Counter(), "instances": 0}
        modules[name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                module["order"].append(take())
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                names = [take()]
                while peek() == ",":
                    take(",")
                    names.append(take())
                take(";")
                for net in names:
                    if keyword == "wire":
                        module["wires"].update(bits(net, width))
                    else:
                        for bit in bits(net, width):
                            module["ports"][bit] = keyword
            elif keyword == "assign":
                expression(module["used"])
                take("=")
                expression(module["used"])
                take(";")
            else:
                take()
                take("(")
                while peek() != ")":
                    take(".")
                    take()
                    take("(")
                    if peek() != ")":
                        expression(module["used"])
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module["instances"] += 1
        take("endmodule")
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")
    return modules[top]


# SPEF

SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
SPEF_NET = {"*CONN", "*CAP", "*RES", "*INDUC", "*END", "*I", "*P", "*N", "*L", "*S", "*D", "*C"}


def read_spef(path):
    nets = []
    names = {}
    ports = {}
    section = "header"
    escape = re.compile(r"\\(.)")
    try:
        stream = open(path, encoding="utf-8")
    except OSError as problem:
        raise Unreadable(f"{path}: {problem}")
    with stream:
        for number, line in enumerate(stream, 1):
            if section == "net" and not line.startswith("*"):
                continue
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if keyword == "*D_NET":
                if len(words) != 3:
                    raise Unreadable(f"{path}: line {number}: *D_NET not read")
                nets.append(words[1])
                section = "net"
            elif section == "net":
                if keyword not in SPEF_NET:
                    raise Unreadable(f"{path}: line {number} not read: {line.strip()[:60]}")
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword in ("*R_NET", "*D_PNET", "*R_PNET", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                raise Unreadable(f"{path}: line {number}: {keyword} is not read by this check")
            elif section == "header" and keyword in SPEF_HEADER:
                pass
            elif section == "names" and len(words) == 2 and keyword[:1] == "*" and keyword[1:].isdigit():
                names[keyword] = escape.sub(r"\1", words[1]) if "\\" in words[1] else words[1]
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports[keyword] = words[1]
            else:
                raise Unreadable(f"{path}: line {number} not read: {line.strip()[:60]}")

    def resolve(name):
        if name.startswith("*"):
            if name not in names:
                raise Unreadable(f"{path}: {name} not in the name map")
            return names[name]
        return escape.sub(r"\1", name)

    resolved = [resolve(name) for name in nets]
    directions = {resolve(name): direction for name, direction in ports.items()}
    return resolved, directions


def check_netlist_spef(report, netlist_path, spefs, top):
    report.section("netlist against SPEF")
    try:
        module = read_netlist(netlist_path, top)
    except Unreadable as problem:
        report.error("netlist", str(problem))
        for path in spefs.values():
            report.skip(path, "netlist not read")
        return None
    report.open(netlist_path)
    nets = set(module["ports"]) | module["wires"]
    undeclared = sorted(set(module["used"]) - nets)
    if undeclared:
        report.miss("netlist nets", f"{len(undeclared)} used but not declared: {', '.join(undeclared[:5])}")
    # a net on a single pin, such as an output that nothing reads, has no wire to extract
    single = {net for net in nets if module["used"][net] + (net in module["ports"]) <= 1}
    report.ok("netlist", f"module {top}: {len(module['ports'])} port bits, {len(nets):,} nets, "
              f"{module['instances']:,} instances")
    for corner, path in spefs.items():
        try:
            spef_nets, spef_ports = read_spef(path)
        except Unreadable as problem:
            report.error(f"SPEF {corner}", str(problem))
            continue
        report.open(path)
        listed = set(spef_nets)
        repeated = len(spef_nets) - len(listed)
        only_netlist = sorted(nets - listed - single)
        bare = sorted((nets - listed) & single)
        only_spef = sorted(listed - nets)
        if repeated:
            report.miss(f"SPEF {corner} nets", f"{repeated} nets listed twice")
        if only_netlist:
            report.miss(f"SPEF {corner} nets", f"{len(only_netlist)} netlist nets without *D_NET: {', '.join(only_netlist[:6])}")
        if only_spef:
            report.miss(f"SPEF {corner} nets", f"{len(only_spef)} *D_NET nets not in the netlist: {', '.join(only_spef[:6])}")
        if bare:
            report.note(f"SPEF {corner} nets", f"{len(bare)} netlist nets on a single pin have no *D_NET: {', '.join(bare[:4])}")
        if not (repeated or only_netlist or only_spef):
            report.ok(f"SPEF {corner} nets", f"{len(listed):,} *D_NET nets, every netlist net on two pins or more and no other")
        wrong = [port for port, direction in module["ports"].items()
                 if spef_ports.get(port) != {"input": "I", "output": "O", "inout": "B"}[direction]]
        extra = sorted(set(spef_ports) - set(module["ports"]))
        if wrong or extra:
            report.miss(f"SPEF {corner} ports", f"{len(wrong)} ports absent or of another direction "
                        f"({', '.join(wrong[:4])}), {len(extra)} not in the netlist")
        else:
            report.ok(f"SPEF {corner} ports", f"{len(spef_ports)} *PORTS entries, directions as in the netlist")
    return module


def check_ports(report, module, macro, liberty_ports):
    report.section("ports")
    if module is None:
        report.note("ports", "netlist not read, ports not compared")
        return
    netlist = module["ports"]
    supply_kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
    lef_supplies = None
    if macro is not None:
        lef_direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
        signal = {name: lef_direction.get(pin["direction"], pin["direction"])
                  for name, pin in macro["pins"].items() if pin["use"] not in supply_kinds}
        lef_supplies = {name: supply_kinds[pin["use"]] for name, pin in macro["pins"].items() if pin["use"] in supply_kinds}
        compare(report, "LEF", signal, netlist)
    else:
        report.note("LEF", "not read, ports not compared")
    for corner, (pins, supplies) in (liberty_ports or {}).items():
        compare(report, f"Liberty {corner}", pins, netlist)
        if lef_supplies is None:
            continue
        if supplies == lef_supplies:
            report.ok(f"Liberty {corner} supplies", ", ".join(f"{name} {kind}" for name, kind in sorted(supplies.items()))
                      + ", as the LEF's supply pins")
        else:
            report.miss(f"Liberty {corner} supplies", f"pg_pins {supplies}, LEF supply pins {lef_supplies}")


def compare(report, name, pins, netlist):
    only_view = sorted(set(pins) - set(netlist), key=port_order)
    only_netlist = sorted(set(netlist) - set(pins), key=port_order)
    other = sorted((port for port in set(pins) & set(netlist) if pins[port] != netlist[port]), key=port_order)
    if only_view or only_netlist or other:
        parts = []
        if only_netlist:
            parts.append(f"{len(only_netlist)} netlist ports missing ({', '.join(only_netlist[:4])})")
        if only_view:
            parts.append(f"{len(only_view)} not in the netlist ({', '.join(only_view[:4])})")
        if other:
            parts.append(f"{len(other)} of another direction ({', '.join(f'{port} {pins[port]}' for port in other[:4])})")
        report.miss(f"{name} ports", "; ".join(parts))
    else:
        report.ok(f"{name} ports", f"{len(pins)} port bits, names and directions as in the netlist")


def check_recursion(report, path):
    try:
        lines = [line.strip() for line in read_text(path).splitlines() if line.strip()]
    except Unreadable as problem:
        report.error("recursion", str(problem))
        return
    report.open(path)
    verdict = lines[-1] if lines else ""
    if verdict == "RECURSION EQUIVALENT":
        report.ok("recursion", verdict)
    elif verdict == "RECURSION FAIL":
        failures = [line for line in lines if line.startswith("failed:")]
        report.miss("recursion", f"{verdict}: {'; '.join(failures[:3]) or 'no reason given'}")
    else:
        report.error("recursion", f"{path}: last line {verdict!r} is no verdict")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+", help="file names of the set, without SHA256SUMS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit, which list its layers")
    args = parser.parse_args()

    report = Report()
    folder = args.folder
    top = args.top
    corners = args.corners.split()
    print(f"hand-off set {folder}, top {top}")

    expected = [os.path.basename(name) for name in args.files if os.path.basename(name) != "SHA256SUMS"]
    present = check_files(report, folder, expected)

    def member(name):
        if name not in expected:
            report.error(name, "not among the files of the set")
            return None
        if name not in present:
            report.skip(os.path.join(folder, name), "missing or empty")
            return None
        return present[name]

    gds = member(f"{top}.gds")
    lef = member(f"{top}.lef")
    netlist = member(f"{top}.v")
    sdcs = {mode: member(f"{top}_{mode}.sdc") for mode in args.modes.split()}
    libs = {corner: member(f"{top}_{corner}.lib") for corner in corners}
    spefs = {corner: member(f"{top}_{corner}.spef") for corner in corners}
    sdcs = {mode: path for mode, path in sdcs.items() if path}
    libs = {corner: path for corner, path in libs.items() if path}
    spefs = {corner: path for corner, path in spefs.items() if path}

    macro = None
    if lef and gds:
        macro = check_lef_gds(report, lef, gds, top, args.lyt, args.tech_lef, args.layers)
    else:
        report.section("LEF against GDS")
        report.note("LEF against GDS", "not compared, LEF or GDS missing")
        if lef:
            try:
                macro = read_lef(lef, top)
                report.open(lef)
            except Unreadable as problem:
                report.error("LEF", str(problem))

    module = None
    if netlist:
        module = check_netlist_spef(report, netlist, spefs, top)
    else:
        report.section("netlist against SPEF")
        report.note("netlist", "missing, nets not compared")
        for path in spefs.values():
            report.skip(path, "no netlist")

    liberty_ports = None
    if module is not None:
        ports = sorted(module["ports"], key=port_order)
        liberty_ports = check_liberty(report, libs, sdcs, ports, module["ports"], top, corners)
    else:
        report.section("Liberty against SDC")
        report.note("Liberty", "not judged, the port list comes from the netlist")
        for path in list(libs.values()) + list(sdcs.values()):
            report.skip(path, "no netlist")

    check_ports(report, module, macro, liberty_ports)

    recursion = "recursion_equivalence.txt"
    if recursion in expected:
        report.section("recursion equivalence")
        path = member(recursion)
        if path:
            check_recursion(report, path)

    for name in expected:
        path = os.path.join(folder, name)
        if name in present and path not in report.opened:
            report.skip(path, "checked for presence and checksum only, no check reads its content")

    print("\nopened")
    for path in report.opened:
        print(f"  {path}")
    opened = set(report.opened)
    skipped = [(path, reason) for path, reason in report.not_opened if path not in opened]
    print("not opened" + ("" if skipped else ": none"))
    for path, reason in skipped:
        print(f"  {path}: {reason}")
    print()
    if report.errors:
        print(f"HANDOFF ERROR: {report.errors} unread, {report.misses} misses")
        return 2
    if report.misses:
        print(f"HANDOFF FAIL: {report.misses} misses")
        return 1
    print("HANDOFF PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        # a crash is no verdict on the set
        traceback.print_exc()
        print("HANDOFF ERROR: the check stopped")
        sys.exit(2)
