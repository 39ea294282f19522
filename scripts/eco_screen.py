#!/usr/bin/env python3
# ============================================================================
# eco_screen.py : random-state screen of a patched block against its netlist
# ============================================================================
"""Compares every register's next state in the patched block with the new
netlist under 4,096 random states of the registers, macros and ports, with
scan_en low. It is a quick screen after the patch step, ahead of routing and
sign-off, whose equivalence check is the proof. Registers of the block that
the new netlist lacks are listed and not compared."""

import argparse
import hashlib
import sys

from eco_patch import Design, read_directions, read_functions

WIDTH = 4096


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("block", help="netlist of the patched block")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.lib)
    new = Design(args.new, directions)
    block = Design(args.block, directions)
    mask = (1 << WIDTH) - 1
    seeds = {}

    def leaf_value(driver):
        if driver == ("port", "scan_en"):
            return 0
        key = f"{driver[0]}/{driver[1]}"
        if key not in seeds:
            digest = b""
            counter = 0
            while len(digest) * 8 < WIDTH:
                digest += hashlib.sha256(f"screen:{key}:{counter}".encode()).digest()
                counter += 1
            seeds[key] = int.from_bytes(digest[:WIDTH // 8], "little")
        return seeds[key]

    new_value = new.simulate(functions, leaf_value, mask)
    block_value = block.simulate(functions, leaf_value, mask)

    compared, differing, missing = 0, [], []
    for (inst, pin), net in sorted(new.endpoints().items()):
        if inst == "port":
            if pin.startswith("scan_out"):
                continue
            other = pin
        elif inst not in block.instances:
            missing.append(inst)
            continue
        else:
            other = block.instances[inst][1].get(pin)
            if pin == "CLK" or other is None:
                continue
        compared += 1
        if new_value[net] != block_value.get(other):
            differing.append(f"{inst}/{pin}")
    extra = sorted(n for n in block.instances if block.sequential(n) and n not in new.instances)

    print(f"eco_screen: {compared} endpoints compared, {len(differing)} differ, "
          f"{len(missing)} missing from the block")
    for name in extra:
        print(f"eco_screen: register of the block only, not compared: {name}")
    for name in differing[:20] + missing[:20]:
        print(f"eco_screen:   {name}")
    return 1 if differing or missing or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
