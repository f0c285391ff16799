#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

SETTINGS = [
    "utilization", "utilization_ceiling", "die_size", "aspect", "macro_master", "north_row", "south_row", "north_orient",
    "south_orient", "macro_gap", "edge_channel", "macro_halo", "macro_top_grid",
    "macro_top_offset", "west_pins", "east_pins", "south_pins", "clock_pin", "power_net",
    "ground_net", "signal_layers", "clock_layers", "scan_chains", "scan_last_forbidden",
    "tap_master", "cell_lef", "sram_lef", "scan_enable_port", "scan_max_fanout",
]
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
CHAIN_CELLS = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|dlygate\w*|dlymetal\w*|inv|clkinv)_")


def read_settings(path):
    names = " ".join(SETTINGS)
    script = (
        f"source {path}\n"
        f"foreach name {{{names}}} {{ puts \"$name\\t[set $name]\" }}\n"
    )
    env = dict(os.environ)
    env.setdefault("FLOW_BUILD", "build/flow")
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env, check=True).stdout
    values = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def tcl_list(text):
    return [braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", text)]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.pin_text = {}
        self.nets = {}
        self.special = {}
        self.blockages = []
        self.rows = []
        section = None
        entry = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                self.die = numbers
            elif words[0] == "ROW":
                self.rows.append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                if words[0] == "-":
                    entry = words
                else:
                    entry.extend(words)
                if entry and entry[-1] == ";":
                    self.take(section, entry)
                    entry = []

    def take(self, section, words):
        text = " ".join(words)
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            self.components[name] = (master, place and (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)))
        elif section == "PINS":
            name = words[1]
            self.pin_text[name] = " ".join(word for word in words[2:] if word != ";")
            for port in text.split("+ PORT")[1:] or [text]:
                layer = re.search(r"\+ LAYER (\S+)", port)
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", port)
                self.pins.setdefault(name, []).append((layer and layer.group(1), place and (int(place.group(2)), int(place.group(3)))))
        elif section == "NETS":
            name = words[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        elif section == "SPECIALNETS":
            name = words[1]
            self.special[name] = set(re.findall(r"(?:NEW|ROUTED|FIXED|COVER|SHIELD) (\w+) ", text))
        elif section == "BLOCKAGES":
            box = [int(n) for n in re.findall(r"-?\d+", text)]
            self.blockages.append(("SOFT" in words, box[-4:]))


class Checker:
    def __init__(self):
        self.failures = 0

    def verdict(self, name, ok, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {name:30s} {detail}")
        if not ok:
            self.failures += 1


def macro_boxes(design, sizes, master):
    width, height = sizes[master]
    boxes = {}
    for name, (cell, place) in design.components.items():
        if cell != master:
            continue
        _, x, y, orient = place
        boxes[name] = (x / design.dbu, y / design.dbu, x / design.dbu + width, y / design.dbu + height, orient)
    return boxes


def find_named(boxes, name):
    found = [key for key in boxes if re.search(rf"(^|[./]){re.escape(name)}([./]|$)", key)]
    return found[0] if len(found) == 1 else None


def check_floorplan(design, settings, sizes, check, die_area_limit):
    die_width = design.die[2] / design.dbu
    die_height = design.die[3] / design.dbu
    aspect = float(settings["aspect"])
    check.verdict("die aspect", abs(die_width / die_height - aspect) < 0.01 * aspect,
                  f"{die_width:.2f} x {die_height:.2f} um")
    held = [float(value) for value in tcl_list(settings["die_size"])]
    check.verdict("die held", abs(die_width - held[0]) < 0.001 and abs(die_height - held[1]) < 0.001,
                  f"{die_width:.2f} x {die_height:.2f} um, setting {held[0]:.2f} x {held[1]:.2f} um")
    if die_area_limit is not None:
        check.verdict("die area", die_width * die_height <= die_area_limit,
                      f"{die_width * die_height:,.0f} um2, limit {die_area_limit:,.0f} um2")

    # the rows give the outline of the core
    xs = [int(r[3]) / design.dbu for r in design.rows]
    ys = [int(r[4]) / design.dbu for r in design.rows]
    first = design.rows[0]
    site_width = float(first[first.index("STEP") + 1]) / design.dbu
    row_height = min(b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:]))
    core = (min(xs), min(ys), max(int(r[3]) / design.dbu + int(r[7]) * site_width for r in design.rows), max(ys) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    master = settings["macro_master"]
    halo = float(settings["macro_halo"])
    boxes = macro_boxes(design, sizes, master)
    width, height = sizes[master]
    halo_area = len(boxes) * (width + 2 * halo) * (height + 2 * halo)
    cell_area = 0.0
    for name, (cell, place) in design.components.items():
        if cell == master or cell == settings["tap_master"]:
            continue
        w, h = sizes[cell]
        cell_area += w * h
    utilization = cell_area / (core_area - halo_area)
    target = float(settings["utilization"])
    ceiling = float(settings["utilization_ceiling"])
    check.verdict("start utilization", utilization <= ceiling,
                  f"{utilization:.4f} of the area that macros and halos leave, target {target}, ceiling {ceiling}")
    return boxes


def check_macros(design, settings, sizes, boxes, check):
    north = tcl_list(settings["north_row"])
    south = tcl_list(settings["south_row"])
    gap = float(settings["macro_gap"])
    channel = float(settings["edge_channel"])
    grid = float(settings["macro_top_grid"])
    offset = float(settings["macro_top_offset"])
    die_height = design.die[3] / design.dbu
    check.verdict("macro count", len(boxes) == len(north) + len(south), f"{len(boxes)} of {settings['macro_master']}")
    for row, orient in ((north, settings["north_orient"]), (south, settings["south_orient"])):
        placed = []
        for name in row:
            key = find_named(boxes, name)
            if key is None:
                check.verdict(f"macro {name}", False, "not found")
                continue
            box = boxes[key]
            placed.append((name, box))
            check.verdict(f"orientation {name}", box[4] == DEF_ORIENT[orient], f"{box[4]}, wanted {DEF_ORIENT[orient]}")
            top_rest = (box[3] - offset) / grid
            check.verdict(f"top edge {name}", abs(top_rest - round(top_rest)) * grid < 0.01,
                          f"{box[3]:.2f} um, {offset} above a multiple of {grid}")
            if row is north:
                check.verdict(f"north channel {name}", die_height - box[3] >= channel - 0.01, f"{die_height - box[3]:.2f} um")
            else:
                check.verdict(f"south channel {name}", box[1] >= channel - 0.01, f"{box[1]:.2f} um")
        for (left, a), (right, b) in zip(placed, placed[1:]):
            check.verdict(f"gap {left} {right}", abs(b[0] - a[2] - gap) < 0.01 and a[1] == b[1], f"{b[0] - a[2]:.2f} um")
    south_west = find_named(boxes, south[0])
    west_north = find_named(boxes, north[0])
    if south_west and west_north:
        check.verdict("south-west corner", boxes[south_west][0] > boxes[west_north][2],
                      f"{south[0]} starts at x {boxes[south_west][0]:.2f} um")

    # halos free of cells, channels between macros kept by soft blockages
    halo = float(settings["macro_halo"])
    intruders = []
    for name, (cell, place) in design.components.items():
        if cell == settings["macro_master"] or place is None:
            continue
        x, y = place[1] / design.dbu, place[2] / design.dbu
        w, h = sizes[cell]
        for box in boxes.values():
            if x < box[2] + halo and x + w > box[0] - halo and y < box[3] + halo and y + h > box[1] - halo:
                intruders.append(name)
    check.verdict("halos free", not intruders, f"{len(intruders)} cells inside {halo} um of a macro {intruders[:3]}")
    soft = [box for is_soft, box in design.blockages if is_soft]
    expected = len(north) - 1 + len(south) - 1
    check.verdict("channel blockages", len(soft) == expected, f"{len(soft)} soft blockages, {expected} channels")


def side(design, point):
    """The die edge nearest to a pin's centre, if within 10 um."""
    x, y = point
    distances = {"west": x, "east": design.die[2] - x, "south": y, "north": design.die[3] - y}
    nearest = min(distances, key=distances.get)
    return nearest if distances[nearest] <= 10 * design.dbu else "inside"


def pin_side(design, name):
    shapes = design.pins.get(name)
    if not shapes or not shapes[0][1]:
        return None
    return side(design, shapes[0][1])


def check_pins(design, settings, boxes, check):
    signal_pins = [name for name in design.pins if name not in (settings["power_net"], settings["ground_net"])]
    for side, key in (("west", "west_pins"), ("east", "east_pins"), ("south", "south_pins")):
        patterns = tcl_list(settings[key])
        names = [n for n in signal_pins if any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), n) for p in patterns)]
        wrong = [n for n in names if pin_side(design, n) != side]
        check.verdict(f"pins {side}", names and not wrong, f"{len(names)} pins, misplaced {wrong[:4]}")
    clock = settings["clock_pin"]
    south = tcl_list(settings["south_row"])
    left = find_named(boxes, south[0])
    right = find_named(boxes, south[1])
    x = design.pins[clock][0][1][0] / design.dbu
    ok = pin_side(design, clock) == "south" and left and right and boxes[left][2] < x < boxes[right][0]
    check.verdict("clock pin", bool(ok), f"x {x:.2f} um between {south[0]} and {south[1]}")


def check_supply(design, settings, check):
    for net in (settings["power_net"], settings["ground_net"]):
        layers = design.special.get(net, set())
        check.verdict(f"supply {net}", {"met1", "met4", "met5"} <= layers, f"layers {sorted(layers)}")
        shapes = design.pins.get(net, [])
        sides = {side(design, point) for _, point in shapes if point}
        on_met5 = all(layer == "met5" for layer, _ in shapes)
        check.verdict(f"supply pins {net}", shapes and on_met5 and sides == {"west", "east"},
                      f"{len(shapes)} pins on {sorted({l for l, _ in shapes})}, sides {sorted(sides)}")
    signal = settings["signal_layers"]
    check.verdict("signal layers", signal == "met1-met4", signal)
    top = int(settings["clock_layers"].split("-")[-1][3:])
    check.verdict("clock layers", top <= 4, settings["clock_layers"])


def check_chains(design, settings, check):
    drivers = {}
    sinks = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if pin in ("Q", "X", "Y"):
                drivers[inst] = net
            sinks.setdefault(net, []).append((inst, pin))
    scan_flops = {name for name, (cell, _) in design.components.items() if re.search(r"__s(e)?df", cell)}
    chains = int(settings["scan_chains"])
    forbidden = tcl_list(settings["scan_last_forbidden"])
    pin_net = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_net[pin] = net
    def next_flop(net, index):
        """The next chain flop behind a net, through buffers; None at scan_out[index]."""
        frontier = [net]
        visited = set()
        found = []
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if ("PIN", f"scan_out[{index}]") in design.nets[current]:
                return None
            for inst, pin in sinks.get(current, []):
                if pin == "SCD":
                    found.append(inst)
                elif pin == "A" and CHAIN_CELLS.search(design.components[inst][0]) and inst in drivers:
                    frontier.append(drivers[inst])
        if len(found) != 1:
            raise ValueError(f"{len(found)} scan inputs behind net {net}")
        return found[0]

    seen = set()
    lengths = []
    problems = []
    for index in range(chains):
        net = pin_net.get(f"scan_in[{index}]")
        order = []
        try:
            while net is not None and len(order) <= len(scan_flops):
                flop = next_flop(net, index)
                if flop is None:
                    break
                order.append(flop)
                net = drivers.get(flop)
            if net is None:
                problems.append(f"chain {index} does not reach scan_out[{index}]")
        except ValueError as error:
            problems.append(f"chain {index} after {len(order)} flops: {error}")
        if order and any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), order[-1].replace("\\", "")) for p in forbidden):
            problems.append(f"chain {index} ends on {order[-1]}")
        seen.update(order)
        lengths.append(len(order))
    check.verdict("scan chains", not problems, "; ".join(problems[:4]))
    check.verdict("scan balance", lengths and max(lengths) - min(lengths) <= 1, f"lengths {min(lengths)} to {max(lengths)}")
    check.verdict("scan flops chained", seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops")

    # every scan enable hangs on a buffer tree from the port
    limit = int(settings["scan_max_fanout"])
    enables = {(inst, pin) for net, terms in design.nets.items() for inst, pin in terms if pin == "SCE"}
    reached = set()
    widest = 0
    frontier = [pin_net[settings["scan_enable_port"]]]
    while frontier:
        net = frontier.pop()
        loads = [(inst, pin) for inst, pin in sinks.get(net, []) if pin not in ("Q", "X", "Y")]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if pin == "SCE":
                reached.add((inst, pin))
            elif pin == "A" and CHAIN_CELLS.search(design.components[inst][0]) and inst in drivers:
                frontier.append(drivers[inst])
    check.verdict("scan enable tree", reached == enables and widest <= limit,
                  f"{len(reached)} of {len(enables)} enables, largest fanout {widest}, limit {limit}")


def check_reference(design, reference, master, check):
    """Die, macro placements and pins against the DEF of an earlier release."""
    check.verdict("die as reference", design.die == reference.die, f"{design.die} against {reference.die}")
    macros = {name: place for name, (cell, place) in design.components.items() if cell == master}
    expected = {name: place for name, (cell, place) in reference.components.items() if cell == master}
    moved = sorted(name for name in set(macros) | set(expected) if macros.get(name) != expected.get(name))
    check.verdict("macros as reference", bool(expected) and not moved,
                  f"{len(expected)} macros, {len(moved)} differ {moved[:3]}")
    names = set(design.pin_text) | set(reference.pin_text)
    differ = sorted(name for name in names if design.pin_text.get(name) != reference.pin_text.get(name))
    check.verdict("pins as reference", bool(reference.pin_text) and not differ,
                  f"{len(reference.pin_text)} pins, {len(differ)} differ {differ[:3]}")


REGIONS = ["band", "south_west", "north_channel", "south_channel", "west_of_north", "east_of_rows"]


def check_densities(path, limit, check):
    """Each region's density at placement, from the placement stage's report."""
    try:
        lines = [line.split() for line in open(path) if line.strip()]
    except OSError as error:
        check.verdict("region densities", False, f"no report: {error}")
        return
    if not lines or lines[0] != ["region", "rows", "um2", "cells", "um2", "density"]:
        check.verdict("region densities", False, f"{path} has no header")
        return
    densities = {}
    for words in lines[1:]:
        try:
            name, rows, cells, density = words[0], float(words[1]), float(words[2]), float(words[3])
        except (IndexError, ValueError):
            check.verdict("region densities", False, f"unparsed line {' '.join(words)!r} in {path}")
            continue
        if len(words) != 4 or name in densities:
            check.verdict("region densities", False, f"unparsed or repeated line {' '.join(words)!r} in {path}")
            continue
        densities[name] = density
        check.verdict(f"density {name}", density <= limit,
                      f"{density:.3f} ({cells:,.0f} of {rows:,.0f} um2 of rows), limit {limit}")
    missing = [name for name in REGIONS if name not in densities]
    check.verdict("regions reported", not missing, f"{len(densities)} regions, missing {missing}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules of the block, on its DEFs and layout settings.")
    parser.add_argument("floorplan_def")
    parser.add_argument("placed_def")
    parser.add_argument("settings")
    parser.add_argument("--die-area-limit", type=float, help="largest die area in um2")
    parser.add_argument("--reference", help="DEF of an earlier release whose die, macros and pins must recur")
    parser.add_argument("--densities", help="region density report of the placement stage")
    parser.add_argument("--density-limit", type=float, default=0.60, help="largest density of a region at placement")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    sizes = read_lef_sizes([settings["cell_lef"], settings["sram_lef"]])
    check = Checker()
    floorplan = Def(args.floorplan_def)
    boxes = check_floorplan(floorplan, settings, sizes, check, args.die_area_limit)
    placed = Def(args.placed_def)
    boxes = macro_boxes(placed, sizes, settings["macro_master"])
    check_macros(placed, settings, sizes, boxes, check)
    check_pins(placed, settings, boxes, check)
    check_supply(placed, settings, check)
    check_chains(placed, settings, check)
    if args.densities:
        check_densities(args.densities, args.density_limit, check)
    if args.reference:
        check_reference(placed, Def(args.reference), settings["macro_master"], check)
    print(f"{check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
