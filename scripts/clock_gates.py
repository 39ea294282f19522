#!/usr/bin/env python3
# ============================================================================
# clock_gates.py : gated flip-flops by unit and gates by group size
# ============================================================================
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\(([^()]*)\)\s*,?\s*$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_cells(path):
    cells = []
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot run: {error}")
    for line in lines:
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "wire", "input", "output"):
            current = {"cell": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
            cells.append(current)
            continue
        if current is not None:
            match = PIN.match(line)
            if match:
                current["pins"][match.group(1)] = match.group(2).strip()
            elif line.strip() == ");":
                current = None
    return cells


# Unit of a register: the lane's sub-unit, or the block's unit
def unit_of(name, prefix):
    name = name[len(prefix):] if name.startswith(prefix) else name
    lane = re.match(r"gen_lane\[\d+\]\.u_lane\.(u_\w+)", name)
    if lane:
        return "lane " + lane.group(1)[2:]
    block = re.match(r"(u_\w+)", name)
    return block.group(1)[2:] if block else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="u_cbs.")
    parser.add_argument("--inferred", default="clockgate$", help="name start of the inferred gates")
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    gates = {}
    for cell in cells:
        if cell["cell"].startswith("ICG"):
            if "GCLK" not in cell["pins"]:
                fail(f"cannot run: clock gate {cell['name']} has no GCLK pin")
            gates[cell["pins"]["GCLK"]] = cell["name"]
    if not gates:
        fail("cannot run: the netlist holds no clock gate")

    flops = [cell for cell in cells if re.match(r"^(DFF|SDF)", cell["cell"])]
    if not flops:
        fail("cannot run: the netlist holds no flip-flop")
    by_unit = defaultdict(Counter)
    group = Counter()
    for flop in flops:
        clock = flop["pins"].get("CLK")
        if clock is None:
            fail(f"cannot run: flip-flop {flop['name']} has no CLK pin")
        gate = gates.get(clock)
        kind = "ungated"
        if gate is not None:
            kind = "inferred" if gate.startswith(args.inferred) else "instantiated"
            group[gate] += 1
        by_unit[unit_of(flop["name"], args.prefix)][kind] += 1

    print(f"{'unit':<20} {'flip-flops':>10} {'inferred':>9} {'instantiated':>12} {'ungated':>8}")
    total = Counter()
    for unit in sorted(by_unit):
        counts = by_unit[unit]
        total.update(counts)
        print(f"{unit:<20} {sum(counts.values()):>10} {counts['inferred']:>9} {counts['instantiated']:>12} {counts['ungated']:>8}")
    print(f"{'all':<20} {sum(total.values()):>10} {total['inferred']:>9} {total['instantiated']:>12} {total['ungated']:>8}")

    inferred = [count for gate, count in group.items() if gate.startswith(args.inferred)]
    sizes = Counter(inferred)
    print()
    print(f"inferred gates {len(inferred)}, instantiated gates {len(gates) - len(inferred)}")
    print("flip-flops behind one inferred gate: " + ", ".join(f"{size}: {sizes[size]}" for size in sorted(sizes)))
    print(f"FIGURE inferred_gates {len(inferred)}")
    print(f"FIGURE inferred_gated_flops {total['inferred']}")


if __name__ == "__main__":
    main()
