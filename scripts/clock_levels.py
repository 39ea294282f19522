#!/usr/bin/env python3
# ============================================================================
# clock_levels.py : clock insertion split into buffers and wires
# ============================================================================
"""Usage: clock_levels.py LOG

Reads the log of flow/clock_levels.tcl and prints the capture clock path of
the mean register (its buffer levels, buffer delay and wire delay), the
timer's clock skew, which includes the clock gates' enable checks, and the
register skew, the spread of the flip-flop clock-pin arrivals."""
import re
import sys

from level import level


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    found = re.search(r'^Clock path to the mean register: (\S+)$(.*?)^Clock skew with clock-gate checks:$(.*?)'
                      r'^Flip-flop clock arrivals: (\d+) pins$(.*)', text, re.M | re.S)
    if not found:
        sys.exit('clock_levels: no clock path, clock skew or flip-flop arrivals in the log')
    pin, body, skew, count, spread = found.groups()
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
    source = re.search(r'^\s*(-?[\d.]+)\s+source latency (\S+)', skew, re.M)
    target = re.search(r'^\s*(-?[\d.]+)\s+target latency (\S+)', skew, re.M)
    setup = re.search(r'^\s*(-?[\d.]+)\s+setup skew', skew, re.M)
    if not (source and target and setup):
        sys.exit('clock_levels: no setup skew with its source and target latency in the log')
    print('  skew with clock-gate checks: %s ps, source %s at %s ps, target %s at %.1f ps'
          % (setup.group(1), source.group(2), source.group(1), target.group(2), -float(target.group(1))))
    earliest = re.search(r'^earliest (-?[\d.]+) (\S+)$', spread, re.M)
    latest = re.search(r'^latest (-?[\d.]+) (\S+)$', spread, re.M)
    if not (earliest and latest) or int(count) == 0:
        sys.exit('clock_levels: no flip-flop clock arrivals in the log')
    print('  register skew: %.1f ps over %s flip-flop clock pins, earliest %s at %s ps, latest %s at %s ps'
          % (float(latest.group(1)) - float(earliest.group(1)), count,
             earliest.group(2), earliest.group(1), latest.group(2), latest.group(1)))


if __name__ == '__main__':
    main()
