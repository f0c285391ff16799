#!/usr/bin/env python3
"""Put one timing path, as several timing sessions report it, side by side.

Each input is a log of report_checks -format full_clock_expanded -fields
{fanout cap slew net} for the same start and end point, given as NAME=LOG.
The first path in each log is taken. Capacitance is printed in fF.
"""
import re
import sys

ROW = re.compile(r'^\s*(?:(\d+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)')
PIN = re.compile(r'^\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)')
TERM = re.compile(r'^\s+([-\d.]+)\s+([-\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)')
SLACK = re.compile(r'^\s+([-\d.]+)\s+slack')


def read_path(name, path):
    with open(path) as log:
        lines = log.read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith('Startpoint:')), None)
    if start is None:
        sys.exit(f'{path}: no path')
    rows, terms, slack, edge = [], {}, None, 0
    for line in lines[start:]:
        if 'clock clk (rise edge)' in line:
            edge += 1
        m = ROW.match(line)
        if m:
            fanout, cap, slew, delay, time, _, pin = m.groups()
            rows.append((edge, pin, float(cap), float(delay), float(time)))
            continue
        m = PIN.match(line)
        if m:
            slew, delay, time, _, pin = m.groups()
            rows.append((edge, pin, 0.0, float(delay), float(time)))
            continue
        m = TERM.match(line)
        if m:
            terms[m.group(3)] = float(m.group(1))
            continue
        m = SLACK.match(line)
        if m:
            slack = float(m.group(1))
            break
    if slack is None:
        sys.exit(f'{path}: no slack line')
    return rows, terms, slack


def main():
    runs = []
    for argument in sys.argv[1:]:
        name, path = argument.split('=', 1)
        runs.append((name, read_path(name, path)))
    # capacitance in pF from one tool and fF from another: scale values below 1 fF by 1000
    def femto(value, scale):
        return value * scale
    scales = []
    for name, (rows, _, _) in runs:
        caps = [cap for _, _, cap, _, _ in rows if cap > 0]
        scales.append(1000.0 if caps and max(caps) < 1.0 else 1.0)
    names = [name for name, _ in runs]
    base = runs[0][1][0]
    width = max(len(pin) for _, pin, _, _, _ in base)
    header = f"{'pin':<{width}} " + ' '.join(f'{n + " ns":>12} {n + " fF":>12}' for n in names)
    print(header)
    for index, (edge, pin, _, _, _) in enumerate(base):
        cells = []
        for (name, (rows, _, _)), scale in zip(runs, scales):
            if index >= len(rows) or rows[index][1] != pin:
                sys.exit(f'{name}: path differs at {pin}')
            cells.append(f'{rows[index][3]:12.4f} {femto(rows[index][2], scale):12.2f}')
        label = ('launch ' if edge == 1 else 'capture ') + pin
        print(f'{label:<{width + 8}} ' + ' '.join(cells))
    print()
    def launch_latency(rows):
        clock = [r for r in rows if r[0] == 1 and r[1].endswith('/CLK')]
        return clock[0][4] if clock else float('nan')
    def capture_latency(rows, period):
        clock = [r for r in rows if r[0] == 2 and r[1].endswith('/CLK')]
        return clock[0][4] - period if clock else float('nan')
    def data(rows):
        launch = [r for r in rows if r[0] == 1 and r[1].endswith('/CLK')][0][4]
        end = [r for r in rows if r[0] == 1][-1][4]
        return end - launch
    period = float(next(r[4] for r in base if r[0] == 2) - next(r[3] for r in base if r[0] == 2))
    summary = [
        ('launch clock latency', lambda rows, terms, slack: launch_latency(rows)),
        ('capture clock latency', lambda rows, terms, slack: capture_latency(rows, period)),
        ('data path', lambda rows, terms, slack: data(rows)),
        ('data path wire load', lambda rows, terms, slack: None),
        ('common-path credit', lambda rows, terms, slack: terms.get('clock reconvergence pessimism')),
        ('uncertainty', lambda rows, terms, slack: terms.get('clock uncertainty')),
        ('setup time', lambda rows, terms, slack: terms.get('library setup time')),
        ('slack', lambda rows, terms, slack: slack),
    ]
    print(f"{'term':<24} " + ' '.join(f'{n:>12}' for n in names))
    for label, value in summary:
        cells = []
        for (name, (rows, terms, slack)), scale in zip(runs, scales):
            if label == 'data path wire load':
                launch = [i for i, r in enumerate(rows) if r[0] == 1 and r[1].endswith('/CLK')][0]
                total = sum(r[2] for r in rows[launch + 1:] if r[0] == 1) * scale
                cells.append(f'{total:9.2f} fF')
            else:
                result = value(rows, terms, slack)
                cells.append(f'{result:12.4f}' if result is not None else f'{"-":>12}')
        print(f'{label:<24} ' + ' '.join(cells))


if __name__ == '__main__':
    main()
