#!/usr/bin/env python3
# ============================================================================
# eco_frozen.py : frozen exceptions of an ECO level from its patch step
# ============================================================================
"""Writes the except list of the [frozen] table: every start cell that the
patch step removed (dead gates, a placement change) and every register it
added (a new sink of the clock tree), as the sign-off prints them. For a
metal-only change it lists instead the nets whose V1 vias changed with their
M1 enclosures inside the pins' M1, which the sign-off counts as M1 changes.
The list sits between two marker lines of the configuration, which it
replaces."""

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
    parser.add_argument("--new", help="cells the patch step added")
    parser.add_argument("--removed", help="start cells the patch step removed")
    parser.add_argument("--v1-nets", help="nets whose V1 vias changed inside their pins' M1")
    args = parser.parse_args()

    if args.v1_nets:
        if args.new or args.removed:
            raise SystemExit("eco_frozen: --v1-nets goes alone")
        listed = names(args.v1_nets, lambda name: True)
        comment = [f"# {len(listed)} nets whose V1 vias are new, gone or moved on their pins. Each",
                   "# via's M1 enclosure lies inside the pin's own M1, so the M1 mask is",
                   "# unchanged (scripts/held_layers.py); the sign-off counts such a via as M1."]
        registers, removed = listed, []
    elif args.new and args.removed:
        registers = names(args.new, lambda name: not name.startswith("eco_rank_"))
        removed = names(args.removed, lambda name: True)
        comment = [f"# {len(registers)} new registers, each a new sink of the clock tree, and",
                   f"# {len(removed)} start gates that the patch left without a load"]
    else:
        raise SystemExit("eco_frozen: give --new and --removed, or --v1-nets")
    for name in registers + removed:
        if '"' in name or "\\" in name:
            raise SystemExit(f"eco_frozen: {name} cannot be written as a TOML string")

    lines = [BEGIN] + comment + ["except = ["]
    lines += [f'  "{name}",' for name in registers + removed]
    lines += ["]", END]

    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        raise SystemExit(f"eco_frozen: {args.config} has no except list between the marker lines")
    text = pattern.sub(lambda match: "\n".join(lines), text)
    open(args.config, "w").write(text)
    print(f"eco_frozen: {len(registers) + len(removed)} names written to {args.config}")


if __name__ == "__main__":
    sys.exit(main())
