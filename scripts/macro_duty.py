#!/usr/bin/env python3
# ============================================================================
# macro_duty.py : macro clock duty table from a workload run
# ============================================================================
"""Reads the log of a bench run with scripts/macro_duty.sv bound in, writes
each macro's clock duty against its ce duty, and exits 1 unless the run
passed and every macro's clock was enabled in every cycle with ce high."""

import argparse
import re
import sys

LINE = re.compile(r"^macro_duty: (bank|table|list) (\S+) cycles (\d+) ce (\d+) "
                  r"enable (\d+) edges (\d+) misses (\d+)$")
MACROS = {"bank": 8, "table": 4, "list": 4}


def place(path):
    """Short name of a wrapper instance: lane or bank index and kind."""
    lane = re.search(r"gen_lane\[(\d+)\]", path)
    bank = re.search(r"gen_bank\[(\d+)\]", path)
    if lane:
        return f"lane {lane.group(1)}"
    if bank:
        return f"bank {bank.group(1)}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="+test=workload")
    args = parser.parse_args()

    problems = []
    rows = []
    with open(args.log) as log:
        text = log.read().splitlines()
    if "BENCH PASS" not in text:
        problems.append("the bench run did not pass (no BENCH PASS line)")
    for line in text:
        if "Assertion failed" in line or line.startswith("%Error"):
            problems.append(f"simulator error: {line.strip()}")
        match = LINE.match(line)
        if match:
            kind, path = match.group(1), match.group(2)
            cycles, ce, enable, edges, misses = (int(value) for value in match.groups()[2:])
            rows.append((kind, place(path), cycles, ce, enable, edges, misses))

    for kind, count in MACROS.items():
        found = sum(1 for row in rows if row[0] == kind)
        if found != count:
            problems.append(f"{found} {kind} macros counted, {count} expected")
    for kind, name, cycles, ce, enable, edges, misses in rows:
        if cycles == 0:
            problems.append(f"{kind} {name}: no cycle counted")
        if misses:
            problems.append(f"{kind} {name}: {misses} cycles with ce high and the clock enable low")
        if edges != enable:
            problems.append(f"{kind} {name}: {edges} clock edges at the macro for {enable} enabled cycles")

    if problems:
        for problem in problems:
            print(f"macro-duty: FAIL, {problem}")
        return 1

    order = {"bank": 0, "table": 1, "list": 2}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(args.out, "w") as out:
        out.write(f"Macro clock duty of cbs4_lp in the bench run {args.run} "
                  f"(written by scripts/macro_duty.py)\n\n")
        out.write(f"{'kind':<6} {'macro':<8} {'cycles':>9} {'ce':>9} {'enable':>9} "
                  f"{'ce duty':>9} {'clock duty':>11} {'misses':>7}\n")
        for kind, name, cycles, ce, enable, edges, misses in rows:
            out.write(f"{kind:<6} {name:<8} {cycles:>9} {ce:>9} {enable:>9} "
                      f"{100.0 * ce / cycles:>8.2f}% {100.0 * enable / cycles:>10.2f}% {misses:>7}\n")
        out.write("\n")
        for kind in order:
            chosen = [row for row in rows if row[0] == kind]
            cycles = sum(row[2] for row in chosen)
            ce = sum(row[3] for row in chosen)
            enable = sum(row[4] for row in chosen)
            out.write(f"{kind:<6} {'all':<8} {cycles:>9} {ce:>9} {enable:>9} "
                      f"{100.0 * ce / cycles:>8.2f}% {100.0 * enable / cycles:>10.2f}% {0:>7}\n")
    with open(args.out) as table:
        sys.stdout.write(table.read())
    print(f"macro-duty: PASS, no cycle with ce high and the clock enable low, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
