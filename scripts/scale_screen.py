#!/usr/bin/env python3
# ============================================================================
# scale_screen.py : random-state screen of the zero-scale cut patch
# ============================================================================
"""Compares every register's next state and output port in the patched
netlist with the target netlist under 4,096 random states, with scan_en low
and the scan outputs left out.

A uniform random state almost never decodes a good commit, so the states
are steered: in three quarters of them the register and port values are
first chosen, by random backward justification through the patched
netlist's gates, so that the goal nets written by the cut script hold
(a decoded commit, a zero snr, or both), and the rest is random. The
screen fails when either netlist differs at an endpoint, or when too few
states reach a commit with a zero snr."""

import argparse
import hashlib
import itertools
import random
import re
import sys

from eco_patch import Design, read_directions, read_functions

WIDTH = 4096
ATTEMPTS = 40


def truth_rows(function, pins):
    """Input rows of a cell as (output, {pin: value}), every combination."""
    rows = []
    for values in itertools.product((0, 1), repeat=len(pins)):
        names = dict(zip(pins, values))
        if function.strip() in ("0", "1"):
            output = int(function.strip())
        else:
            output = eval(function, {}, names) & 1
        rows.append((output, names))
    return rows


class Justifier:
    """Chooses leaf values that give nets wanted values, by random descent."""

    def __init__(self, design, functions):
        self.design = design
        self.functions = functions
        self.rows = {}

    def cell_rows(self, inst, pin):
        master = self.design.instances[inst][0]
        key = (master, pin)
        if key not in self.rows:
            pins = [p for p, _ in self.design.inputs(inst)]
            self.rows[key] = truth_rows(self.functions[master][pin], pins)
        return self.rows[key]

    def set(self, net, value, leaves, fixed, rng, budget):
        if net in fixed:
            return fixed[net] == value
        if re.fullmatch(r"\d+'b[01]", net):
            return int(net[-1]) == value
        budget[0] -= 1
        if budget[0] < 0:
            return False
        driver = self.design.driver.get(net)
        if driver is None:
            return value == 0
        if driver == ("port", "scan_en"):
            return value == 0
        if driver[0] == "port" or self.design.sequential(driver[0]):
            if leaves.get(driver, value) != value:
                return False
            leaves[driver] = value
            fixed[net] = value
            return True
        inputs = self.design.inputs(driver[0])
        # Rows that agree with pins on one net and with nets already set
        rows = []
        for output, names in self.cell_rows(driver[0], driver[1]):
            if output != value:
                continue
            chosen = {}
            if all(chosen.setdefault(n, names[p]) == names[p] and fixed.get(n, names[p]) == names[p]
                   for p, n in inputs):
                rows.append(names)
        rng.shuffle(rows)
        for names in rows[:4]:
            saved_leaves, saved_fixed = dict(leaves), dict(fixed)
            if all(self.set(n, names[p], leaves, fixed, rng, budget) for p, n in inputs):
                fixed[net] = value
                return True
            leaves.clear()
            leaves.update(saved_leaves)
            fixed.clear()
            fixed.update(saved_fixed)
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("target", help="synthesized netlist of the patched RTL")
    parser.add_argument("patched", help="netlist with the cut patch")
    parser.add_argument("--goals", required=True, help="goal nets of the cut script")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--minimum", type=float, default=0.05,
                        help="share of states that must reach a commit with a zero snr")
    args = parser.parse_args()

    goals = {}
    for line in open(args.goals):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or words[2] not in ("0", "1"):
            raise SystemExit(f"scale_screen: {args.goals}: cannot read '{line.strip()}'")
        goals.setdefault(words[0], []).append((words[1], int(words[2])))
    if set(goals) != {"commit", "zero"}:
        raise SystemExit(f"scale_screen: {args.goals} must list commit and zero goals")

    directions = read_directions(args.lef)
    functions = read_functions(args.lib)
    target = Design(args.target, directions)
    patched = Design(args.patched, directions)
    for kind, items in goals.items():
        for net, _ in items:
            if net not in patched.driver:
                raise SystemExit(f"scale_screen: goal net {net} is not driven in {args.patched}")

    # Steered states
    justifier = Justifier(patched, functions)
    plans = [("commit", "zero"), ("commit",), ("zero",), ()]
    ones, zeros = {}, {}
    missed = 0
    for state in range(WIDTH):
        wanted = [item for kind in plans[state % 4] for item in goals[kind]]
        rng = random.Random(state)
        for _ in range(ATTEMPTS):
            leaves, fixed, budget = {}, {}, [4000]
            if all(justifier.set(net, value, leaves, fixed, rng, budget) for net, value in wanted):
                break
        else:
            missed += 1
            leaves = {}
        for driver, value in leaves.items():
            target_map = ones if value else zeros
            target_map[driver] = target_map.get(driver, 0) | (1 << state)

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
                digest += hashlib.sha256(f"scale:{key}:{counter}".encode()).digest()
                counter += 1
            word = int.from_bytes(digest[:WIDTH // 8], "little")
            set_bits, clear_bits = ones.get(driver, 0), zeros.get(driver, 0)
            seeds[key] = (word & ~(set_bits | clear_bits) & mask) | set_bits
        return seeds[key]

    target_value = target.simulate(functions, leaf_value, mask)
    patched_value = patched.simulate(functions, leaf_value, mask)

    reached = {}
    for kind, items in goals.items():
        word = mask
        for net, value in items:
            word &= patched_value[net] if value else ~patched_value[net] & mask
        reached[kind] = word
    both = bin(reached["commit"] & reached["zero"]).count("1")

    compared, differing, missing = 0, [], []
    for (inst, pin), net in sorted(target.endpoints().items()):
        if inst == "port":
            if pin.startswith("scan_out"):
                continue
            other = pin
        elif inst not in patched.instances:
            missing.append(inst)
            continue
        else:
            other = patched.instances[inst][1].get(pin)
            if pin == "CLK" or other is None:
                continue
        compared += 1
        if target_value[net] != patched_value.get(other):
            differing.append(f"{inst}/{pin}")

    print(f"scale_screen: {WIDTH} states, {missed} left random after {ATTEMPTS} attempts; "
          f"commit decoded in {bin(reached['commit']).count('1')}, zero snr in {bin(reached['zero']).count('1')}, "
          f"both in {both}")
    print(f"scale_screen: {compared} endpoints compared, {len(differing)} differ, "
          f"{len(missing)} missing from the patched netlist")
    for name in differing[:20] + missing[:20]:
        print(f"scale_screen:   {name}")
    if both < args.minimum * WIDTH:
        print(f"scale_screen: fewer than {args.minimum:.0%} of the states reach a commit with a zero snr")
        return 1
    return 1 if differing or missing or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
