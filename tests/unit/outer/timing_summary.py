#!/usr/bin/env python3
"""Summarize the unit synthesis and timing runs of the outer SISO."""
import os
import re
import sys

RECURSION_BUDGET_NS = 9.5
STAGES = ('mapped', 'buffered', 'sized')


def report_blocks(text):
    """Split a timing log into (stage, path name, arrival, setup) entries."""
    entries = []
    stage = None
    name = None
    arrival = None
    in_path = False
    for line in text.splitlines():
        if line.startswith('Startpoint:'):
            in_path = True
            arrival = None
            continue
        if line.startswith('== '):
            stage = line[3:].strip()
            name = 'all registers'
            continue
        match = re.match(r'recursion (\S+): (\d+) registers', line)
        if match:
            name = match.group(1)
            continue
        if not in_path:
            continue
        match = re.match(r'\s*(-?[\d.]+)\s+data arrival time', line)
        if match and arrival is None:
            arrival = float(match.group(1))
            continue
        match = re.match(r'\s*(-?[\d.]+)\s+[\d.]+\s+library setup time', line)
        if match and arrival is not None:
            entries.append((stage, name, arrival, -float(match.group(1))))
            in_path = False
    return entries


def cell_count(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'design hierarchy.*?\n\s+(\d+)\s+([\d.E+]+)\s+\S+', text, re.S)
    if match:
        return int(match.group(1)), float(match.group(2))
    match = re.search(r'^\s+(\d+)\s+([\d.E+]+)\s+cells$', text, re.M)
    if match:
        return int(match.group(1)), float(match.group(2))
    raise ValueError(f"no cell count in {path}")


def main():
    folder = sys.argv[1]
    failures = []
    rows = []
    for design in ('acs', 'siso'):
        path = os.path.join(folder, f'{design}.timing')
        if not os.path.exists(path):
            failures.append(f'{path} missing')
            continue
        with open(path) as handle:
            text = handle.read()
        if 'Error' in text:
            failures.append(f'{path} reports an error')
        entries = report_blocks(text)
        names = ['all registers'] if design == 'acs' else ['all registers', 'u_forward', 'u_warmup', 'u_backward']
        for stage in STAGES:
            for name in names:
                found = [entry for entry in entries if entry[0] == stage and entry[1] == name]
                if len(found) != 1:
                    failures.append(f'{design} {stage} {name}: {len(found)} reports')
                    continue
                _, _, arrival, setup = found[0]
                delay = arrival + setup
                recursion = design == 'acs' or name != 'all registers'
                budget = RECURSION_BUDGET_NS if recursion else None
                verdict = ''
                if budget is not None:
                    verdict = 'met' if delay <= budget else 'MISSED'
                    if delay > budget and stage in ('mapped', 'sized'):
                        failures.append(f'{design} {stage} {name}: {delay:.3f} ns over {budget} ns')
                label = 'recursion' if design == 'acs' else name
                rows.append((design, stage, label, arrival, setup, delay, verdict))

    print(f"{'unit':6} {'stage':9} {'path':15} {'arrival':>8} {'setup':>6} {'reg-reg':>8}")
    for design, stage, label, arrival, setup, delay, verdict in rows:
        print(f"{design:6} {stage:9} {label:15} {arrival:8.3f} {setup:6.3f} {delay:8.3f} {verdict}")

    for design in ('acs', 'siso'):
        try:
            cells, area = cell_count(os.path.join(folder, f'{design}.stat'))
            print(f"{design}: {cells} cells, {area:.0f} um2")
        except (OSError, ValueError) as error:
            failures.append(str(error))

    for failure in failures:
        print(f"  {failure}")
    print('TIMING PASS' if not failures else f'TIMING FAIL: {len(failures)} findings')
    return 0 if not failures else 1


if __name__ == '__main__':
    sys.exit(main())
