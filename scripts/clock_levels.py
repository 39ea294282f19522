#!/usr/bin/env python3
# ============================================================================
# clock_levels.py : clock insertion split into buffers and wires
# ============================================================================
"""Usage: clock_levels.py LOG

Reads the log of flow/clock_levels.tcl and prints the capture clock path of
the mean register: its buffer levels, buffer delay and wire delay."""
import re
import sys

from level import level


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    found = re.search(r'^Clock path to the mean register: (\S+)$(.*?)^Clock skew:$(.*)', text, re.M | re.S)
    if not found:
        sys.exit('clock_levels: no clock path in the log')
    pin, body, skew = found.groups()
    if not pin.startswith(level('prefix')):
        sys.exit('clock_levels: the mean register %s lies outside the block (prefix %s)' % (pin, level('prefix')))
    capture = body.split('data arrival time', 1)
    if len(capture) != 2:
        sys.exit('clock_levels: no capture clock path for ' + pin)
    cells = wires = 0.0
    levels = []
    for line in capture[1].splitlines():
        if not re.match(r'\s+-?[\d.]+\s+-?[\d.]+\s+[\^v] ', line):
            continue
        delay, _time, _edge, name = line.split()[:4]
        if name == pin:
            wires += float(delay)
            break
        if name == 'clk' or name.endswith(('/A', '/CLK')):
            wires += float(delay)
        else:
            cells += float(delay)
            master = re.search(r'\((\S+)\)', line)
            levels.append(master.group(1).replace('_ASAP7_75t_R', '') if master else name)
    else:
        sys.exit('clock_levels: the clock path does not reach ' + pin)
    total = cells + wires
    print('mean register %s: %.1f ps in %d levels, buffers %.1f ps, wires %.1f ps (%.0f%%)'
          % (pin, total, len(levels), cells, wires, 100 * wires / total))
    print('  levels: ' + ', '.join(levels))
    latencies = re.findall(r'^\s*(-?[\d.]+)\s+source latency (\S+)', skew, re.M)
    skews = re.findall(r'^\s*(-?[\d.]+)\s+(?:setup|hold) skew', skew, re.M)
    if skews:
        print('  tree skew: ' + ', '.join(skews) + ' ps')


if __name__ == '__main__':
    main()
