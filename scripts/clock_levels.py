#!/usr/bin/env python3
# ============================================================================
# clock_levels.py : clock insertion split into buffers and wires
# ============================================================================
"""Usage: clock_levels.py LOG

Reads the log of flow/clock_levels.tcl and prints, for each register, the
capture clock path's buffer levels, buffer delay and wire delay."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    summary = re.search(r'^Clock pins: .*$', text, re.M)
    if not summary:
        sys.exit('clock_levels: no arrival summary in the log')
    print(summary.group(0))
    reports = re.split(r'^Clock path to the (\w+) register: (\S+)$', text, flags=re.M)[1:]
    if len(reports) != 6:
        sys.exit('clock_levels: expected two clock paths')
    for label, pin, body in zip(reports[0::3], reports[1::3], reports[2::3]):
        capture = body.split('data arrival time', 1)[-1]
        lines = [line for line in capture.splitlines() if re.match(r'\s+[-\d.]+\s+[-\d.]+\s+[\^v] ', line)]
        cells = wires = 0.0
        levels = []
        for line in lines:
            delay, _time, _edge, name = line.split()[:4]
            if name.endswith('/CLK') and name == pin:
                wires += float(delay)
                break
            if name == 'clk' or name.endswith(('/A', '/CLK')):
                wires += float(delay)
            else:
                cells += float(delay)
                levels.append(line.split('(')[-1].rstrip(')') if '(' in line else name)
        if not lines:
            sys.exit('clock_levels: no capture clock path for ' + pin)
        total = cells + wires
        print('%s register %s: %.1f ps in %d levels, buffers %.1f ps, wires %.1f ps (%.0f%%)'
              % (label, pin, total, len(levels), cells, wires, 100 * wires / total))
        print('  levels: ' + ', '.join(levels))


if __name__ == '__main__':
    main()
