#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst paths as an rst table, by class
# ============================================================================
"""Usage: worst_paths.py PATHS COUNT TITLE

PATHS holds one path a line (start, end, slack in ps) from
flow/worst_paths.tcl. Prints the COUNT worst as an rst table."""
import sys

from level import level

PREFIX = level('prefix')


def unit(name):
    if not name.startswith(PREFIX):
        return 'other'
    head = name[len(PREFIX):].split('.')[0]
    if head.startswith('gen_lane'):
        return 'lane'
    return {'u_sorter': 'sorter', 'u_scorer': 'scorer', 'u_ingress': 'ingress',
            'u_gram_store': 'Gram store', 'u_report': 'report',
            'u_monitor_if': 'monitor'}.get(head, 'other')


def path_class(start, end):
    if end.endswith('/SI') or start.startswith('scan_') or end.startswith('scan_'):
        return 'scan'
    if '/' not in start or '/' not in end:
        return 'ports'
    if '.u_ram/' in start:
        return 'RAM read'
    if '.u_ram/' in end:
        return 'RAM input (%s)' % unit(start)
    return unit(end)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    rows = []
    with open(sys.argv[1]) as paths:
        for line in paths:
            fields = line.split()
            if len(fields) != 3:
                sys.exit('worst_paths: unreadable line: ' + line.strip())
            rows.append((float(fields[2]), fields[0], fields[1]))
    count = int(sys.argv[2])
    if len(rows) < count:
        sys.exit('worst_paths: %d paths, %d asked for' % (len(rows), count))
    rows.sort()
    print(sys.argv[3])
    print()
    print('=====  ==================  ' + '=' * 60 + '  ' + '=' * 60)
    print('Slack  Class               Start' + ' ' * 57 + 'End')
    print('=====  ==================  ' + '=' * 60 + '  ' + '=' * 60)
    for slack, start, end in rows[:count]:
        print('%5.1f  %-18s  %-60s  %s' % (slack, path_class(start, end), start[:60], end[:60]))
    print('=====  ==================  ' + '=' * 60 + '  ' + '=' * 60)


if __name__ == '__main__':
    main()
