#!/usr/bin/env python3
"""Power of a sign-off run by kind of cell, by unit and by register group.

Reads the instance table of sign-off's power check (power/instances.tsv)
and the routed DEF that it was computed on. Every cell of the clock
network (buffers, inverters and clock gates from the clock port to the
register and SRAM clock pins) is shared out evenly over the clock pins
below it, so each unit and register group carries its part of the tree.
"""

import argparse
import collections
import re
import sys

MACRO_PREFIX = "sky130_sram_"
CLOCK_GATE = re.compile(r"__s?dlclkp_")
CLOCK_BUFFER = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf\w*|buf|inv)_\d+$")
REGISTER = re.compile(r"__(s?dfxtp|s?dfrtp|s?dfstp|s?dfbbn|s?dfrbp|s?dfxbp|sdfsbp|dfsbp|edfxtp|sedfxtp)_\d+$")
FILLER = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")


def read_instances(path):
    cells = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: cannot read line")
            cells[fields[0]] = (fields[1], float(fields[-1]))
    if not cells:
        sys.exit(f"{path}: no instances")
    return cells


def read_def(path):
    """Masters and net connections of a DEF, with name escapes removed."""
    masters = {}
    pins = {}
    nets = collections.defaultdict(list)
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                statement = ""
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.replace("\\", "").split()
            statement = ""
            if section == "components" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "nets" and words[0] == "-":
                net = words[1]
                for match in re.finditer(r"\( (\S+) (\S+)", " ".join(words[2:])):
                    instance, pin = match.groups()
                    nets[net].append((instance, pin))
                    pins[(instance, pin)] = net
    if not masters or not nets:
        sys.exit(f"{path}: no components or nets")
    return masters, pins, nets


def clock_network(masters, pins, nets, clock_port):
    """Parent of each clock cell and the clock pins that each cell drives."""
    roots = [net for net, loads in nets.items() if ("PIN", clock_port) in loads]
    if len(roots) != 1:
        sys.exit(f"clock port {clock_port}: found on {len(roots)} nets")
    parent = {}
    sinks = collections.defaultdict(list)
    pending = [(None, roots[0])]
    while pending:
        driver, net = pending.pop()
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            master = masters.get(instance, "")
            if master.startswith(MACRO_PREFIX):
                if pin.startswith("clk"):
                    sinks[driver].append((instance, pin))
                continue
            if REGISTER.search(master) and pin == "CLK":
                sinks[driver].append((instance, pin))
                continue
            output = None
            if CLOCK_GATE.search(master) and pin == "CLK":
                output = "GCLK"
            elif CLOCK_BUFFER.search(master) and pin == "A":
                output = "Y" if "inv" in master else "X"
            if output is None or instance in parent:
                continue
            parent[instance] = driver
            next_net = pins.get((instance, output))
            if next_net:
                pending.append((instance, next_net))
    return parent, sinks


def register_group(instance):
    name = re.sub(r"\$.*", "", instance)
    return re.sub(r"\[\d+\]", "[]", name)


def unit_of(instance):
    return instance.split(".")[0] if "." in instance else "top level"


def breakdown(instances_path, def_path, clock_port, macro_mw):
    cells = read_instances(instances_path)
    masters, pins, nets = read_def(def_path)
    parent, sinks = clock_network(masters, pins, nets, clock_port)

    # clock pins below each clock cell, counted from the leaves up
    below = collections.defaultdict(list)
    for driver, leaves in sinks.items():
        node = driver
        while node is not None:
            below[node].extend(leaves)
            node = parent[node]
    missing = [node for node in parent if node not in cells]
    if missing:
        sys.exit(f"{len(missing)} clock cells of the DEF are not in the power table, e.g. {missing[0]}")

    kinds = collections.Counter()
    units = collections.defaultdict(lambda: [0.0, 0.0, 0])
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    tree_share = collections.defaultdict(float)
    for node in parent:
        leaves = below.get(node, [])
        power = cells[node][1]
        if not leaves:
            tree_share[("", "")] += power
            continue
        for leaf in leaves:
            tree_share[leaf] += power / len(leaves)

    for instance, (master, power) in cells.items():
        unit = unit_of(instance)
        if master.startswith(MACRO_PREFIX):
            kind = "SRAM (Liberty)"
        elif instance in parent:
            kind = "clock tree"
        elif REGISTER.search(master):
            kind = "registers"
        elif FILLER.search(master):
            kind = "fill, taps and diodes"
        elif BUFFER.search(master):
            kind = "other buffers"
        else:
            kind = "combinational"
        kinds[kind] += power
        if kind != "clock tree":
            units[unit][0] += power
        if kind == "registers":
            group = groups[register_group(instance)]
            group[0] += 1
            group[1] += power
            group[2] += tree_share[(instance, "CLK")]
            units[unit][1] += tree_share[(instance, "CLK")]
            units[unit][2] += 1
        elif kind == "SRAM (Liberty)":
            for pin in ("clk0", "clk1"):
                units[unit][1] += tree_share[(instance, pin)]
    macros = sum(1 for master in masters.values() if master.startswith(MACRO_PREFIX))
    kinds["SRAM (limits' allowance)"] = macros * macro_mw / 1000.0
    unattributed = tree_share[("", "")]
    return kinds, units, groups, unattributed


def milliwatts(value):
    return f"{value * 1000.0:.2f}"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF it was computed on")
    parser.add_argument("--before-power", help="the same table of an earlier run, for a comparison")
    parser.add_argument("--before-def")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--macro-mw", type=float, default=5.0)
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    arguments = parser.parse_args()

    after = breakdown(arguments.power, arguments.def_path, arguments.clock, arguments.macro_mw)
    before = None
    if arguments.before_power:
        if not arguments.before_def:
            sys.exit("--before-power needs --before-def")
        before = breakdown(arguments.before_power, arguments.before_def, arguments.clock, arguments.macro_mw)

    kinds, units, groups, unattributed = after
    total = sum(kinds.values())
    print(f"Total {total * 1000.0:.1f} mW, of which clock cells without a clock pin below them {milliwatts(unattributed)} mW.")
    print()

    order = ["registers", "clock tree", "combinational", "other buffers", "fill, taps and diodes",
             "SRAM (Liberty)", "SRAM (limits' allowance)"]
    rows = []
    for kind in order:
        row = [kind, milliwatts(kinds[kind])]
        if before:
            row = [kind, milliwatts(before[0][kind]), milliwatts(kinds[kind]),
                   f"{(kinds[kind] - before[0][kind]) * 1000.0:+.2f}"]
        rows.append(row)
    header = ["Kind", "mW"] if not before else ["Kind", "Before mW", "After mW", "Change mW"]
    if before:
        rows.append(["total", f"{sum(before[0].values()) * 1000.0:.2f}", milliwatts(total),
                     f"{(total - sum(before[0].values())) * 1000.0:+.2f}"])
    else:
        rows.append(["total", milliwatts(total)])
    print(table(rows, header))
    print()

    rows = []
    names = sorted(set(units) | (set(before[1]) if before else set()),
                   key=lambda name: -(units[name][0] + units[name][1]) if name in units else 0)
    for name in names:
        cells_mw, tree_mw, registers = units.get(name, [0.0, 0.0, 0])
        row = [name, registers, milliwatts(cells_mw), milliwatts(tree_mw), milliwatts(cells_mw + tree_mw)]
        if before:
            old = before[1].get(name, [0.0, 0.0, 0])
            row = [name, old[2], registers, milliwatts(old[0] + old[1]), milliwatts(cells_mw + tree_mw),
                   f"{(cells_mw + tree_mw - old[0] - old[1]) * 1000.0:+.2f}"]
        rows.append(row)
    if before:
        header = ["Unit", "Registers before", "Registers after", "Before mW", "After mW", "Change mW"]
    else:
        header = ["Unit", "Registers", "Cells mW", "Clock tree mW", "Total mW"]
    print(table(rows, header))
    print()

    def largest(table):
        return sorted(table, key=lambda name: -(table[name][1] + table[name][2]))[:arguments.groups]

    # the largest groups of either run, since a change can rename a group
    listed = largest(groups)
    if before:
        listed = largest(before[2]) + [name for name in listed if name not in before[2]]
    rows = []
    for name in listed:
        count, own, tree = groups.get(name, [0, 0.0, 0.0])
        row = [name, count, milliwatts(own), milliwatts(tree), milliwatts(own + tree)]
        if before:
            old = before[2].get(name, [0, 0.0, 0.0])
            row = [name, old[0], count, milliwatts(old[1] + old[2]), milliwatts(own + tree),
                   f"{(own + tree - old[1] - old[2]) * 1000.0:+.2f}"]
        rows.append(row)
    if before:
        header = ["Register group", "Registers before", "Registers after", "Before mW", "After mW", "Change mW"]
    else:
        header = ["Register group", "Registers", "Registers mW", "Clock tree mW", "Total mW"]
    print(table(rows, header))


if __name__ == "__main__":
    main()
