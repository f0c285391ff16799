#!/usr/bin/env python3
"""Copy a flat gate netlist with one net inverted at its driver."""

import argparse
import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def output_pins(liberty_path):
    pins = {}
    cell = None
    pin = None
    with open(liberty_path) as liberty:
        for line in liberty:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                pins[cell] = set()
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output\"?\s*;", line):
                pins[cell].add(pin)
    return pins


def netlist_name(net):
    # escaped names need the backslash and the closing space
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("net")
    parser.add_argument("out")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", default="sky130_fd_sc_hd__inv_1")
    parser.add_argument("--pins", default="A Y", help="input and output pin of the inverter")
    parser.add_argument("--name", default="eco_fault")
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    if args.cell not in outputs:
        sys.exit(f"{args.cell} is not in {args.liberty}")
    inverter_in, inverter_out = args.pins.split()

    with open(args.netlist) as source:
        text = source.read()
    target = netlist_name(args.net)
    if not re.search(r"\bwire\s+(?:\[\d+:\d+\]\s*)?" + re.escape(target) + r"\s*;", text):
        sys.exit(f"{args.netlist}: no wire {args.net}")

    # the one cell output that drives the net
    statement = re.compile(r"(^\s*(" + NAME + r")\s+(" + NAME + r")\s*\()(.*?)(\)\s*;)", re.M | re.S)
    drivers = []
    for found in statement.finditer(text):
        master, body = found.group(2), found.group(4)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        for pin in re.finditer(r"\.(\w+)\s*\(\s*" + re.escape(target) + r"\s*\)", body):
            if pin.group(1) in outputs.get(master, ()):
                drivers.append((found, pin))
    if re.search(r"\bassign\s+" + re.escape(target) + r"\s*=", text):
        sys.exit(f"{args.netlist}: {args.net} is driven by an assign statement")
    if len(drivers) != 1:
        sys.exit(f"{args.netlist}: {len(drivers)} cell outputs drive {args.net}, one expected")
    found, pin = drivers[0]

    inner = f"{args.name}_n"
    if re.search(r"\b" + re.escape(inner) + r"\b", text) or re.search(r"\b" + re.escape(args.name) + r"\b", text):
        sys.exit(f"{args.netlist}: the name {args.name} is in use")

    body_start = found.start(4)
    connection = text[body_start + pin.start():body_start + pin.end()]
    moved = connection.replace(target, inner)
    edited = text[:body_start + pin.start()] + moved + text[body_start + pin.end():]

    # the inverter goes in front of endmodule, and its net beside the target's
    ends = [end.start() for end in re.finditer(r"^\s*endmodule\b", edited, re.M)]
    if len(ends) != 1:
        sys.exit(f"{args.netlist}: {len(ends)} modules, one expected")
    inverter = f" {args.cell} {args.name} (.{inverter_in}({inner}),\n    .{inverter_out}({target}));\n"
    edited = edited[:ends[0]] + inverter + edited[ends[0]:]
    edited = re.sub(r"(\bwire\s+" + re.escape(target) + r"\s*;)", r"\1\n wire " + inner + ";", edited, count=1)

    with open(args.out, "w") as out:
        out.write(edited)
    instance = found.group(3).strip()
    print(f"{args.net}: driven by {instance} ({found.group(2)}) pin {pin.group(1)}, "
          f"now through {args.name} ({args.cell})")


if __name__ == "__main__":
    main()
