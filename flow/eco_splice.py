#!/usr/bin/env python3
"""Put the routes of the changed nets into the edited DEF, with the base
contacts that they keep, and count what changed against the base layout."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_contacts  # noqa: E402


def sections(path):
    with open(path) as source:
        lines = source.readlines()
    return lines


def net_entries(lines, section):
    """Entries of a DEF section by name, with the range of lines of each."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if not inside:
            if re.match(rf"{section}\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith(f"END {section}"):
            if start is not None:
                sys.exit(f"{section}: entry {name} has no end")
            return entries
        if start is None:
            found = re.match(r"-\s+(\S+)", stripped)
            if not found:
                if stripped:
                    sys.exit(f"{section}: line {number + 1} starts no entry: {stripped[:60]}")
                continue
            start = number
            name = found.group(1)
        if stripped.endswith(";"):
            entries[name] = (start, number + 1)
            start = None
    sys.exit(f"no {section} section")


def components(lines):
    placed = {}
    for name, (start, end) in net_entries(lines, "COMPONENTS").items():
        text = " ".join(line.strip() for line in lines[start:end])
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not found:
            sys.exit(f"component {name} has no placement: {text[:80]}")
        placed[name] = found.group(2, 4, 5, 6)
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="DEF of the edited netlist, changed nets unrouted")
    parser.add_argument("routed", help="DEF in which the changed nets were routed")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("out")
    parser.add_argument("--held", required=True, help="contacts that the changed nets keep from the base")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.nets) as listing:
        changed = {line.strip() for line in listing if line.strip()}
    edited = sections(args.edited)
    routed = sections(args.routed)
    base = sections(args.base)
    edited_nets = net_entries(edited, "NETS")
    routed_nets = net_entries(routed, "NETS")

    # held contacts by net
    held = {}
    groups = set()
    with open(args.held) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 15:
                sys.exit(f"{args.held}: line {number} not read")
            name, x, y, via, kind = fields[0], fields[3], fields[4], fields[5], fields[6]
            if kind not in ("wire", "pad"):
                sys.exit(f"{args.held}: line {number}: kind {kind}")
            lines = held.setdefault(name, [])
            lines.append(f"      NEW li1 ( {x} {y} ) {via}\n")
            own = tuple(int(value) for value in fields[7:11])
            group = tuple(int(value) for value in fields[11:15])
            patches = []
            if group != own and (name, group) not in groups:
                groups.add((name, group))
                patches.append(group)
            for x1, y1, x2, y2 in patches:
                lines.append(f"      NEW met1 ( {x} {y} ) RECT ( {x1 - int(x)} {y1 - int(y)} {x2 - int(x)} {y2 - int(y)} )\n")

    # The connections of each changed net come from the edited layout, since
    # the route saw terminals in place of its li1 pins, and the wires from
    # the route, with the held contacts.
    replace = {}
    for name in changed:
        def_name = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in edited_nets else def_name
        if key not in edited_nets or key not in routed_nets:
            sys.exit(f"changed net {name} is missing from a DEF")
        start, end = routed_nets[key]
        text = "".join(routed[start:end])
        found = re.search(r"\+\s*ROUTED\b", text)
        if not found:
            sys.exit(f"changed net {name} has no route")
        wires = text[found.start():].rstrip()
        if not wires.endswith(";"):
            sys.exit(f"changed net {name}: route entry not read")
        wires = wires[:-1].rstrip() + "\n"
        edited_start, edited_end = edited_nets[key]
        connections = "".join(edited[edited_start:edited_end]).rstrip()
        if not connections.endswith(";") or re.search(r"\+\s*ROUTED\b", connections):
            sys.exit(f"changed net {name}: edited entry not read")
        entry = connections[:-1].rstrip() + "\n      " + wires.lstrip()
        entry += "".join(held.pop(name, [])) + "      ;\n"
        replace[edited_start] = (edited_end, [entry])
    if held:
        sys.exit(f"held contacts of nets that are not changed: {', '.join(sorted(held)[:5])}")
    for name, (start, end) in routed_nets.items():
        plain = name.replace("\\", "")
        if plain not in changed and name not in changed and re.search(r"\b(ROUTED|FIXED|COVER)\b", "".join(routed[start:end])):
            sys.exit(f"net {name} was routed but is not a changed net")

    spliced = []
    number = 0
    while number < len(edited):
        if number in replace:
            end, lines = replace[number]
            spliced.extend(lines)
            number = end
        else:
            spliced.append(edited[number])
            number += 1
    with open(args.out, "w") as out:
        out.writelines(spliced)

    # cells and nets against the base
    before = components(base)
    after = components(spliced)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    moved = sorted(name for name in set(before) & set(after) if before[name][1:] != after[name][1:])
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    base_nets = net_entries(base, "NETS")
    after_nets = net_entries(spliced, "NETS")
    rerouted = sorted(name for name in after_nets if name not in base_nets or
                      "".join(base[slice(*base_nets[name])]) != "".join(spliced[slice(*after_nets[name])]))
    with open(args.report, "w") as report:
        report.write(f"cells added    {len(added)}\n")
        report.write(f"cells removed  {len(removed)}\n")
        report.write(f"cells moved    {len(moved)}\n")
        report.write(f"cells resized  {len(resized)}\n")
        report.write(f"nets changed   {len(rerouted)} of {len(after_nets)} (routed here {len(changed)})\n")
        for title, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
            for name in names[:20]:
                report.write(f"  {title} {name}\n")
        unlisted = [name for name in rerouted if name.replace("\\", "") not in changed and name not in changed]
        for name in unlisted[:20]:
            report.write(f"  changed but not routed here: {name}\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())
    if added or removed or moved or resized or unlisted:
        sys.exit("the ECO changed cells or nets beyond its own")

    # every contact of the base in its place, and none new
    status = eco_contacts.main([args.base, args.out, "--report", args.report + ".contacts"])
    if status != 0:
        sys.exit("the ECO's contacts differ from the base's" if status == 1 else "contacts not compared")


if __name__ == "__main__":
    main()
