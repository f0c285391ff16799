#!/usr/bin/env python3
"""Compare the li1-to-met1 contacts of two DEF files by place and via.

Every contact in the regular and the special wiring counts. Exit status is
0 when both files have the same contacts, 1 when they differ and 2 when a
file could not be read.
"""

import argparse
import collections
import re
import sys

SECTIONS = ("NETS", "SPECIALNETS")
CONTACT = re.compile(r"L1M1\w*$")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


class Unreadable(Exception):
    pass


def statements(path):
    """Routing statements of the net sections, as token lists whose first
    token is NEW or the wiring status."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as problem:
        raise Unreadable(f"{path}: {problem}")
    for section in SECTIONS:
        match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
        if not match:
            raise Unreadable(f"{path}: no {section} section")
        for entry in match.group(1).split(";"):
            tokens = re.findall(r"\(|\)|[^\s()]+", entry)
            current = None
            for index, token in enumerate(tokens):
                starts = token == "NEW" or (token in WIRING and index > 0 and tokens[index - 1] == "+")
                ends = token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in WIRING
                if starts or ends or token == "+":
                    if current:
                        yield current
                    current = [token] if starts else None
                elif current is not None:
                    current.append(token)
            if current:
                yield current


def contacts(path):
    """Contacts as a count of (x, y, via)."""
    found = collections.Counter()
    for tokens in statements(path):
        x = y = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                try:
                    close = tokens.index(")", index)
                except ValueError:
                    raise Unreadable(f"{path}: unclosed point in {' '.join(tokens[:12])}")
                values = tokens[index + 1:close]
                if len(values) < 2:
                    raise Unreadable(f"{path}: point not read in {' '.join(tokens[:12])}")
                try:
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                except ValueError:
                    raise Unreadable(f"{path}: point not read in {' '.join(tokens[:12])}")
                index = close + 1
                continue
            if token == "RECT":
                # a patch: ( dx1 dy1 dx2 dy2 ) relative to the last point
                try:
                    close = tokens.index(")", index)
                except ValueError:
                    raise Unreadable(f"{path}: unclosed patch in {' '.join(tokens[:12])}")
                index = close + 1
                continue
            if CONTACT.match(token):
                if x is None or y is None:
                    raise Unreadable(f"{path}: contact {token} without a point")
                found[(x, y, token)] += 1
            index += 1
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the changed layout")
    parser.add_argument("--report", help="also write the result here")
    args = parser.parse_args(argv)

    lines = []
    try:
        before = contacts(args.base)
        after = contacts(args.eco)
    except Unreadable as problem:
        print(f"ERROR {problem}")
        return 2
    missing = before - after
    added = after - before
    lines.append(f"contacts in the base  {sum(before.values())}")
    lines.append(f"contacts in the ECO   {sum(after.values())}")
    lines.append(f"in the same place     {sum((before & after).values())}")
    lines.append(f"gone from the base    {sum(missing.values())}")
    lines.append(f"new in the ECO        {sum(added.values())}")
    for (x, y, via), count in sorted(missing.items())[:20]:
        lines.append(f"  gone {via} at {x} {y}" + (f" x{count}" if count > 1 else ""))
    for (x, y, via), count in sorted(added.items())[:20]:
        lines.append(f"  new  {via} at {x} {y}" + (f" x{count}" if count > 1 else ""))
    same = not missing and not added
    lines.append("CONTACTS SAME" if same else "CONTACTS DIFFER")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
