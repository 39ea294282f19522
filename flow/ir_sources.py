#!/usr/bin/env python3
# ============================================================================
# ir_sources.py : IR feed points on the M9 straps under the bumps
# ============================================================================
"""Print the [power] sources of the sign-off configuration.

Each rail is fed by the chip's bumps on a square lattice. Every M9 strap of
the rail that passes under a bump's pad gets feed points along its centre
line, inside the pad and the die.
"""

import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
STEP = 4.0
ORIGIN = {"VDD": (12.5, 21.12), "VSS": (37.5, 46.12)}


def m9_straps(def_path):
    """Centre x of each vertical M9 strap, by net, from the DEF's special nets."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for match in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x1 = float(match.group(2)) / units
            x2 = x1 if match.group(4) == "*" else float(match.group(4)) / units
            if x1 == x2:
                straps.setdefault(net, set()).add(round(x1, 3))
    return die, {net: sorted(xs) for net, xs in straps.items()}


def feed_points(die, straps, net):
    x0, y0, x1, y1 = die
    origin_x, origin_y = ORIGIN[net]
    points = []
    bump_y = origin_y
    while bump_y < y1:
        bump_x = origin_x
        while bump_x < x1:
            for x in straps.get(net, []):
                if abs(x - bump_x) > PAD / 2:
                    continue
                y = bump_y - PAD / 2
                while y <= bump_y + PAD / 2 + 1e-6:
                    if y0 <= y <= y1:
                        points.append((x, round(y, 3)))
                    y += STEP
            bump_x += PITCH
        bump_y += PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()

    die, straps = m9_straps(args.def_file)
    for net in ("VDD", "VSS"):
        points = feed_points(die, straps, net)
        if not points:
            sys.exit(f"no M9 strap of {net} lies under a bump")
        cells = [f'["M9", {x:7.3f}, {y:7.3f}]' for x, y in points]
        rows = [", ".join(cells[at:at + 4]) for at in range(0, len(cells), 4)]
        print(f"sources.{net} = [")
        print(",\n".join(f"  {row}" for row in rows))
        print("]")


if __name__ == "__main__":
    main()
