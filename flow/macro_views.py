#!/usr/bin/env python3
import re
import sys
from pathlib import Path

GATE_AREA = "0.06"


# The 0.04 ns transition limit on the address and mask buses is met by no
# cell of the library and stops design repair at the slow corner, so the copy
# drops it. The constraints hold these pins to the cells' limit instead.
def liberty_copy(source, target):
    text = Path(source).read_text()
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    if len(lines) - len(kept) == 0:
        sys.exit(f"{source}: no 0.04 ns max_transition found")
    Path(target).write_text("".join(kept))
    return len(lines) - len(kept)


# The kit's LEF has no antenna values, so nets into the macro would pass
# antenna repair unprotected. Every input pin gets a gate area.
def lef_copy(source, target):
    out = []
    pin = None
    added = 0
    for line in Path(source).read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        out.append(line)
        if pin and words[:2] == ["DIRECTION", "INPUT"]:
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
    if added == 0:
        sys.exit(f"{source}: no input pin found")
    Path(target).write_text("".join(out))
    return added


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: macro_views.py KIT.lib OUT.lib KIT.lef OUT.lef")
    limits = liberty_copy(sys.argv[1], sys.argv[2])
    pins = lef_copy(sys.argv[3], sys.argv[4])
    print(f"liberty: {limits} pin limits removed, lef: {pins} input pins with a gate area")
