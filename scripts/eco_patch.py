#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch between two synthesized netlists
# ============================================================================
"""Finds what a functional ECO must change in a placed block.

The old and new netlists come from one synthesis script, so registers, clock
gates and macros keep their names while gate and net names do not. The
endpoints whose function differs (input pins of registers and macros, and
output ports) come from an equivalence check of the two netlists, and each
one's fan-in cone in the new netlist is copied into the block, down to
registers, macros and ports. New registers are added with their cones. A
gate of a cone is reused where the old netlist has a gate with the same
structural key (cell type and the keys of its inputs, down to ports and
sequential cells) that is still in the block.

Writes the patch as a Tcl dict for flow/rank_eco.tcl and prints a summary by kind.
"""

import argparse
import collections
import hashlib
import re
import sys

# ----------------------------------------------------------------------------
# Netlist and LEF reading
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01]|\d+|[(),;.{}:\[\]]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0).strip()


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Returns ports {name: direction} and instances {name: (master, {pin: net})}."""
    stream = list(tokens(open(path).read()))
    ports, instances = {}, {}
    position = 0
    keywords = {"module", "endmodule", "wire", "input", "output", "inout", "assign"}
    while position < len(stream):
        word = stream[position]
        if word in ("input", "output", "inout"):
            direction = word
            position += 1
            width = None
            if stream[position] == "[":
                high, low = int(stream[position + 1]), int(stream[position + 3])
                width = (high, low)
                position += 5
            while stream[position] != ";":
                if stream[position] != ",":
                    name = clean(stream[position])
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{name}[{bit}]"] = direction
                    else:
                        ports[name] = direction
                position += 1
        elif word == "assign":
            raise SystemExit(f"eco_patch: {path} holds an assign statement, which this reader does not take")
        elif word in ("module", "wire"):
            while stream[position] != ";":
                position += 1
        elif word in keywords:
            pass
        elif re.match(r"[A-Za-z]", word) and position + 2 < len(stream) and stream[position + 2] == "(":
            master, name = word, clean(stream[position + 1])
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] == ".":
                    pin = stream[position + 1]
                    assert stream[position + 2] == "("
                    if stream[position + 3] == ")":
                        position += 4
                        continue
                    if stream[position + 3] == "{":
                        # A bus pin, most significant bit first
                        position += 4
                        bits = []
                        while stream[position] != "}":
                            if stream[position] != ",":
                                bits.append(clean(stream[position]))
                            position += 1
                        for index, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = net
                        position += 2
                        continue
                    pins[pin] = clean(stream[position + 3])
                    if stream[position + 4] != ")":
                        raise SystemExit(f"eco_patch: {path}: cannot read pin {pin} of {name}")
                    position += 5
                elif stream[position] == ",":
                    position += 1
                else:
                    raise SystemExit(f"eco_patch: {path}: cannot read instance {name} at '{stream[position]}'")
            instances[name] = (master, pins)
        position += 1
    if not instances:
        raise SystemExit(f"eco_patch: {path} holds no instance")
    return ports, instances


def read_directions(lef_paths):
    """Returns {master: {pin: direction}} from LEF files."""
    masters = {}
    for path in lef_paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                masters[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return masters


# ----------------------------------------------------------------------------
# Structural keys
# ----------------------------------------------------------------------------
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram|margin_monitor)")


class Design:
    def __init__(self, path, directions):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise SystemExit(f"eco_patch: no LEF gives the pins of {master} ({name})")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {master} has no pin {pin} in its LEF ({name})")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.key = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def inputs(self, name):
        master, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items()
                      if self.directions[master][pin] != "output")

    def net_key(self, net):
        """Key of a net, computed without recursion."""
        if net in self.key:
            return self.key[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.key:
                stack.pop()
                continue
            if re.fullmatch(r"\d+'b[01]", current):
                self.key[current] = "const:" + current[-1]
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.key[current] = "undriven"
                stack.pop()
            elif driver[0] == "port":
                self.key[current] = "port:" + driver[1]
                stack.pop()
            elif self.sequential(driver[0]):
                self.key[current] = f"seq:{driver[0]}:{driver[1]}"
                stack.pop()
            else:
                pending = [n for _, n in self.inputs(driver[0]) if n not in self.key]
                if pending:
                    stack.extend(pending)
                    continue
                master = self.instances[driver[0]][0]
                text = master + ":" + driver[1] + "(" + ",".join(
                    f"{pin}={self.key[n]}" for pin, n in self.inputs(driver[0])) + ")"
                self.key[current] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
        return self.key[net]

    def endpoints(self):
        """Input pins of sequential cells and macros, and output ports: {endpoint: net}."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if self.sequential(name):
                for pin, net in pins.items():
                    if self.directions[master][pin] != "output":
                        found[(name, pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                found[("port", name)] = name
        return found


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def tcl_word(value):
    """A value as one Tcl word: dicts and lists as lists, names in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(k)} {tcl_word(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if any(c in text for c in "{}\\\n"):
        raise SystemExit(f"eco_patch: the name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def read_points(path):
    """Changed endpoints, one a line: 'pin INSTANCE PIN' or 'port NAME'."""
    points = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "pin" and len(words) == 3:
            points.append((words[1], words[2]))
        elif words[0] == "port" and len(words) == 2:
            points.append(("port", words[1]))
        else:
            raise SystemExit(f"eco_patch: {path}: cannot read '{line.strip()}'")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("old", help="synthesized netlist of the start block")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("block", help="netlist of the start block's final layout")
    parser.add_argument("--points", required=True,
                        help="endpoints whose function differs between the two netlists")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch, as a Tcl dict")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Design(args.old, directions)
    new = Design(args.new, directions)
    _, block = read_netlist(args.block)

    # Old gates by key; only those still in the block can be reused
    reusable = {}
    for net, driver in old.driver.items():
        if driver[0] == "port" or old.sequential(driver[0]):
            continue
        key = old.net_key(net)
        if driver[0] in block and key not in reusable:
            reusable[key] = {"kind": "pin", "inst": driver[0], "pin": driver[1]}

    new_sequential = sorted(n for n in new.instances if new.sequential(n))
    added = [n for n in new_sequential if n not in block]
    kept = sorted(n for n in old.instances if old.sequential(n) and n not in new.instances)
    for name in added:
        if not new.instances[name][0].startswith("DFF"):
            raise SystemExit(f"eco_patch: {name} is a new sequential cell other than a flip-flop; "
                             "new clock gates, latches and macros are not handled")

    new_endpoints = new.endpoints()
    changed = []
    for endpoint in read_points(args.points):
        if endpoint[0] in added:
            continue
        if endpoint not in new_endpoints:
            raise SystemExit(f"eco_patch: changed endpoint {endpoint} is not in the new netlist")
        if endpoint[0] != "port" and endpoint[0] not in block:
            raise SystemExit(f"eco_patch: changed endpoint {endpoint} is not in the block")
        changed.append((endpoint, new_endpoints[endpoint]))

    # New cones, gate by gate, in an order in which inputs come first
    gates, net_ref = [], {}

    def reference(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_ref:
                stack.pop()
                continue
            key = new.net_key(current)
            driver = new.driver.get(current)
            if key.startswith("const:"):
                net_ref[current] = {"kind": "const", "value": int(key[-1])}
            elif driver is None:
                raise SystemExit(f"eco_patch: net {current} of the new netlist has no driver")
            elif driver[0] == "port":
                net_ref[current] = {"kind": "port", "name": driver[1]}
            elif new.sequential(driver[0]):
                kind = "new_register" if driver[0] in added else "pin"
                if kind == "pin" and driver[0] not in block:
                    raise SystemExit(f"eco_patch: {driver[0]} is read by new logic but is not in the block")
                net_ref[current] = {"kind": kind, "inst": driver[0], "pin": driver[1]}
            elif key in reusable:
                net_ref[current] = reusable[key]
            elif new.instances[driver[0]][0].startswith("BUF"):
                # Buffers of synthesis are left out, as the layout flow removes them
                source = new.inputs(driver[0])[0][1]
                if source not in net_ref:
                    stack.append(source)
                    continue
                net_ref[current] = net_ref[source]
            else:
                pending = [n for _, n in new.inputs(driver[0]) if n not in net_ref]
                if pending:
                    stack.extend(pending)
                    continue
                name = f"eco_rank_{len(gates):04d}"
                gates.append({"name": name, "master": new.instances[driver[0]][0],
                              "source": driver[0], "output": driver[1],
                              "inputs": {pin: net_ref[n] for pin, n in new.inputs(driver[0])}})
                net_ref[current] = {"kind": "gate", "inst": name, "pin": driver[1]}
            stack.pop()
        return net_ref[net]

    registers = []
    for name in added:
        master, pins = new.instances[name]
        clock = new.driver.get(pins["CLK"])
        if clock is None or (clock[0] != "port" and not new.instances[clock[0]][0].startswith("ICG")):
            raise SystemExit(f"eco_patch: the clock of new register {name} comes from neither the port nor a clock gate")
        registers.append({"name": name, "master": master,
                          "clock": {"kind": "port", "name": clock[1]} if clock[0] == "port"
                          else {"kind": "gate", "inst": clock[0], "pin": clock[1]},
                          "inputs": {pin: reference(net) for pin, net in new.inputs(name) if pin != "CLK"}})

    reconnect = []
    for (inst, pin), net in changed:
        if pin in ("CLK", "GCLK"):
            raise SystemExit(f"eco_patch: the clock of {inst} changed, which the patch does not handle")
        reconnect.append({"inst": inst, "pin": pin, "driver": reference(net)})

    patch = {"registers_added": registers, "registers_kept": kept,
             "gates_added": gates, "reconnect": reconnect}
    with open(args.out, "w") as out:
        out.write(tcl_word(patch)[1:-1] + "\n")

    units = collections.Counter(re.sub(r"\.[^.]*$", "", r["name"]) for r in registers)
    print(f"eco_patch: registers added {len(registers)}")
    for unit, count in sorted(units.items()):
        print(f"eco_patch:   {count:4d} in {unit}")
    print(f"eco_patch: registers of the start block that the new netlist lacks, kept {len(kept)}")
    for name in kept:
        print(f"eco_patch:   {name}")
    print(f"eco_patch: endpoints reconnected {len(reconnect)}")
    for item in reconnect:
        print(f"eco_patch:   {item['inst']}/{item['pin']}")
    masters = collections.Counter(re.sub(r"x[0-9p]+f?_ASAP7.*", "", g["master"]) for g in gates)
    reused = {(ref["inst"], ref["pin"]) for ref in net_ref.values()
              if ref["kind"] == "pin" and ref["inst"] in old.instances and not old.sequential(ref["inst"])}
    print(f"eco_patch: gates added {len(gates)} ({', '.join(f'{m} {c}' for m, c in sorted(masters.items()))})")
    print(f"eco_patch: gates of the start block reused {len(reused)}")


if __name__ == "__main__":
    sys.exit(main())
