#!/usr/bin/env python3
# ============================================================================
# eco_frozen.py : frozen exceptions of an ECO level from its patch step
# ============================================================================
"""Writes the except list of the [frozen] table: every start cell that the
patch step removed (dead gates, a placement change) and every register it
added (a new sink of the clock tree), as the sign-off prints them. The list
sits between two marker lines of the configuration, which it replaces."""

import argparse
import re
import sys

BEGIN = "# except list: written by scripts/eco_frozen.py (make eco-frozen)"
END = "# end of the except list"


def names(path, keep):
    found = []
    for line in open(path):
        name = line.strip().replace("\\[", "[").replace("\\]", "]")
        if name and keep(name):
            found.append(name)
    if not found:
        raise SystemExit(f"eco_frozen: {path} lists nothing")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("config")
    parser.add_argument("--new", required=True, help="cells the patch step added")
    parser.add_argument("--removed", required=True, help="start cells the patch step removed")
    args = parser.parse_args()

    registers = names(args.new, lambda name: not name.startswith("eco_rank_"))
    removed = names(args.removed, lambda name: True)
    for name in registers + removed:
        if '"' in name or "\\" in name:
            raise SystemExit(f"eco_frozen: {name} cannot be written as a TOML string")

    lines = [BEGIN,
             f"# {len(registers)} new registers, each a new sink of the clock tree, and",
             f"# {len(removed)} start gates that the patch left without a load",
             "except = ["]
    lines += [f'  "{name}",' for name in registers + removed]
    lines += ["]", END]

    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        raise SystemExit(f"eco_frozen: {args.config} has no except list between the marker lines")
    text = pattern.sub(lambda match: "\n".join(lines), text)
    open(args.config, "w").write(text)
    print(f"eco_frozen: {len(registers)} registers and {len(removed)} removed cells written to {args.config}")


if __name__ == "__main__":
    sys.exit(main())
