#!/usr/bin/env python3
# ============================================================================
# path_classes.py : failing endpoints and port paths by closure class
# ============================================================================
"""Usage: path_classes.py PATHS TITLE

PATHS holds lines of flow/path_dump.tcl ('endpoint START END SLACK' and
'port START END SLACK', slack in ps) or of flow/worst_paths.tcl ('START END
SLACK'). Prints two rst tables: the worst slack and the failing endpoints of
each class of the closure plan, and the worst slack of every port path."""
import re
import sys

from level import level

PREFIX = re.escape(level('prefix'))
LANE = PREFIX + r'gen_lane\[\d\]\.u_lane\.'

# Classes of the closure plan, by endpoint, first match wins
CLASSES = [
    ('scan outputs', lambda start, end: end.startswith('scan_out')),
    ('report skid from rpt_ready', lambda start, end: start == 'rpt_ready'),
    ('ingress from in_*', lambda start, end: start.startswith('in_')),
    ('other ports', lambda start, end: '/' not in start or '/' not in end),
    ('scan shift', lambda start, end: end.endswith('/SI')),
    ('RAM inputs', lambda start, end: re.search(r'\.u_ram/', end) is not None),
    ('ingress partial sums', lambda start, end: re.search(PREFIX + r'u_ingress\.partial_', end) is not None),
    ('lane column', lambda start, end: re.search(LANE + r'u_column\.', end) is not None),
    ('lane SNR', lambda start, end: re.search(LANE + r'u_snr\.', end) is not None),
    ('lane log2', lambda start, end: re.search(LANE + r'u_log2\.', end) is not None),
    ('lane rank and survivor', lambda start, end: re.search(LANE + r'u_(rank|survivor)\.', end) is not None),
    ('lane, other', lambda start, end: re.search(LANE, end) is not None),
    ('scorer core', lambda start, end: re.search(PREFIX + r'u_scorer\.u_core\.', end) is not None),
    ('scorer, other', lambda start, end: re.search(PREFIX + r'u_scorer\.', end) is not None),
    ('sorter merge', lambda start, end: re.search(PREFIX + r'u_sorter\.u_merge\.', end) is not None),
    ('other', lambda start, end: True),
]

# Port paths, by port name: inputs by start, outputs by end
PORTS = [
    ('rpt_ready', r'^rpt_ready$'),
    ('in_valid', r'^in_valid$'),
    ('in_first, in_last, in_data', r'^in_(first|last|data)'),
    ('rpt_valid, rpt_data', r'^rpt_(valid|data)'),
    ('in_ready', r'^in_ready$'),
    ('mon_data', r'^mon_data'),
    ('rst_n', r'^rst_n$'),
    ('scan_en, scan_in', r'^scan_(en|in)'),
    ('scan_out', r'^scan_out'),
]


def read(path):
    endpoints, ports = [], []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[0] in ('endpoint', 'port'):
                kind, start, end, slack = fields
            elif len(fields) == 3:
                kind = 'endpoint'
                start, end, slack = fields
            else:
                sys.exit('path_classes: unreadable line: ' + line.strip())
            row = (float(slack), start, end)
            (endpoints if kind == 'endpoint' else ports).append(row)
    return endpoints, ports


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    endpoints, ports = read(sys.argv[1])
    classes = {}
    for slack, start, end in endpoints:
        name = next(name for name, matches in CLASSES if matches(start, end))
        classes.setdefault(name, []).append((slack, end))

    print(sys.argv[2])
    print()
    print('Endpoints by class, failing ones counted, worst first:')
    print()
    rule = '=' * 28 + '  ' + '=' * 9 + '  ' + '=' * 7 + '  ' + '=' * 64
    print(rule)
    print('%-28s  %9s  %7s  %s' % ('Class', 'Failing', 'Worst', 'Worst endpoint'))
    print(rule)
    total = 0
    for name, _ in CLASSES:
        if name not in classes:
            continue
        rows = sorted(classes[name])
        failing = sum(1 for row in rows if row[0] < 0)
        total += failing
        print('%-28s  %9d  %7.1f  %s' % (name, failing, rows[0][0], rows[0][1][:64]))
    print('%-28s  %9d  %7s  %s' % ('all', total, '', ''))
    print(rule)
    print()

    print('Worst setup slack of each port path, in ps:')
    print()
    rule = '=' * 28 + '  ' + '=' * 7 + '  ' + '=' * 64
    print(rule)
    print('%-28s  %7s  %s' % ('Port', 'Slack', 'Worst path'))
    print(rule)
    for name, pattern in PORTS:
        rows = sorted(row for row in ports
                      if re.match(pattern, row[1]) or re.match(pattern, row[2]))
        if not rows:
            print('%-28s  %7s  %s' % (name, 'none', 'no timed path'))
            continue
        slack, start, end = rows[0]
        inner = end if re.match(pattern, start) else start
        print('%-28s  %7.1f  %s' % (name, slack, inner[:64]))
    print(rule)


if __name__ == '__main__':
    main()
