#!/usr/bin/env python3
"""Cut the cells of one ECO scaler out of the flat routed netlist into a
module with the scaler's own ports, for a check of the scaler alone."""

import argparse
import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def netlist_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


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


def read_cells(path):
    with open(path) as source:
        text = source.read()
    cells = []
    statement = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((\s*\..*?)\)\s*;", re.M | re.S)
    for found in statement.finditer(text):
        master, instance, body = found.groups()
        pins = [(pin, plain(net)) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + NAME + r")\s*\)", body)]
        cells.append((master, plain(instance), pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--scaler", required=True, help="instance path, such as u_inner_siso.u_scale2")
    parser.add_argument("--register", required=True, help="register that drives the scaler")
    parser.add_argument("--module", required=True)
    parser.add_argument("--input", required=True, help="input port of the module")
    parser.add_argument("--output", required=True, help="output port of the module")
    parser.add_argument("--repeaters", default=r"sky130_fd_sc_hd__(buf|clkbuf)_\d+",
                        help="cells that may stand between the register and the scaler")
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    cells = read_cells(args.netlist)
    output_net = re.compile(re.escape(f"{args.scaler}.{args.output}") + r"\[(\d+)\]$")

    # The scaler's cells are spares that keep their own names, so they are
    # found as the drivers of the scaler's nets.
    site = []
    for master, instance, pins in cells:
        drives_site = any(pin in outputs.get(master, ()) and net.startswith(args.scaler + ".") for pin, net in pins)
        if instance.startswith(args.scaler + ".") or drives_site:
            site.append((master, instance, pins))
    if not site:
        sys.exit(f"{args.netlist}: no cell of {args.scaler}")
    for master, instance, _ in site:
        if master not in outputs:
            sys.exit(f"{instance}: cell {master} is not in {args.liberty}")

    # every outside input is a bit of the register
    register_bits = {}
    flop = re.compile(re.escape(args.register) + r"\[(\d+)\]\$\w+$")
    for master, instance, pins in cells:
        found = flop.match(instance)
        if found:
            for pin, net in pins:
                if pin in outputs.get(master, ()) and pin == "Q":
                    register_bits[net] = int(found.group(1))

    # A buffer that a repair put between a register bit and the scaler
    # joins the site, and so does a buffer ahead of it; any other driver of
    # an outside input fails below.
    repeater = re.compile(args.repeaters)
    drivers = {}
    for master, instance, pins in cells:
        for pin, net in pins:
            if pin in outputs.get(master, ()):
                drivers[net] = (master, instance, pins)
    buffers = 0
    while True:
        driven = {net for master, _, pins in site for pin, net in pins if pin in outputs[master]}
        read = {net for master, _, pins in site for pin, net in pins if pin not in outputs[master]}
        joined = False
        for net in sorted(read - driven):
            if net in register_bits or net not in drivers:
                continue
            cell = drivers[net]
            if repeater.fullmatch(cell[0]) and cell not in site:
                site.append(cell)
                buffers += 1
                joined = True
        if not joined:
            break

    renames = {}
    for net in sorted(read - driven):
        if net not in register_bits:
            sys.exit(f"{args.scaler}: input net {net} is not an output of {args.register}")
        renames[net] = f"{args.input}[{register_bits[net]}]"
    for net in driven:
        found = output_net.match(net)
        if found:
            renames[net] = f"{args.output}[{found.group(1)}]"

    input_bits = sorted(int(name.split("[")[1][:-1]) for name in renames.values() if name.startswith(args.input + "["))
    output_bits = sorted(int(name.split("[")[1][:-1]) for name in renames.values() if name.startswith(args.output + "["))
    for port, bits in ((args.input, input_bits), (args.output, output_bits)):
        if bits != list(range(len(bits))) or not bits:
            sys.exit(f"{args.scaler}: bits of {port} found: {bits}")

    inner = sorted((driven | read) - set(renames))
    with open(args.out, "w") as out:
        out.write(f"// cells of {args.scaler} cut from {args.netlist} by tests/eco/site_netlist.py\n")
        out.write(f"module {args.module} ({args.input}, {args.output});\n")
        out.write(f" input [{len(input_bits) - 1}:0] {args.input};\n")
        out.write(f" output [{len(output_bits) - 1}:0] {args.output};\n")
        for net in inner:
            out.write(f" wire {netlist_name(net)};\n")
        for master, instance, pins in site:
            connections = ", ".join(f".{pin}({renames.get(net) or netlist_name(net)})" for pin, net in pins)
            out.write(f" {master} {netlist_name(instance)} ({connections});\n")
        out.write("endmodule\n")
    print(f"{args.scaler}: {len(site)} cells ({buffers} buffers ahead of it), {len(input_bits)} inputs, {len(output_bits)} outputs")


if __name__ == "__main__":
    main()
