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
net of a cone is taken from the block instead where a net of the block has
the same value under random states of the registers and ports, so only new
logic is added.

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


def read_functions(lib_paths):
    """Returns {master: {output pin: Python expression}} from Liberty files."""
    import gzip
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


# ----------------------------------------------------------------------------
# Structural keys and signatures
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

    def simulate(self, functions, leaf_value, mask):
        """Value of every net under random leaf values, as bit-parallel integers."""
        value = {}
        order = []
        state = {}
        for net in list(self.driver) + [n for n in self.loads if n not in self.driver]:
            if net in state:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if state.get(current) == 2:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None or driver[0] == "port" or self.sequential(driver[0]):
                    state[current] = 2
                    order.append(current)
                    stack.pop()
                    continue
                pending = [n for _, n in self.inputs(driver[0]) if state.get(n) != 2]
                if pending and state.get(current) != 1:
                    state[current] = 1
                    stack.extend(pending)
                    continue
                state[current] = 2
                order.append(current)
                stack.pop()
        for net in order:
            driver = self.driver.get(net)
            if re.fullmatch(r"\d+'b[01]", net):
                value[net] = mask if net.endswith("1") else 0
            elif driver is None:
                value[net] = 0
            elif driver[0] == "port" or self.sequential(driver[0]):
                value[net] = leaf_value(driver)
            else:
                master = self.instances[driver[0]][0]
                function = functions.get(master, {}).get(driver[1])
                if function is None:
                    raise SystemExit(f"eco_patch: no Liberty function for {master}/{driver[1]}")
                names = {pin: value[n] for pin, n in self.inputs(driver[0])}
                value[net] = mask if function.strip() == "1" else eval(function, {}, names) & mask
        return value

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


def cone_netlist(path, design, outputs, inputs=()):
    """Writes the fan-in cones of outputs {port: net} of a design as a module
    'cones' whose inputs are its sequential cells' outputs and ports, and
    the names given in inputs; returns the input names it needs."""
    instances, leaves = set(), {}
    stack = list(outputs.values())
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or re.fullmatch(r"\d+'b[01]", net):
            continue
        if driver[0] == "port" or design.sequential(driver[0]):
            leaves[net] = "leaf_" + re.sub(r"\W", "_", f"{driver[0]}__{driver[1]}")
            continue
        instances.add(driver[0])
        stack += [n for _, n in design.inputs(driver[0])]

    def name(net):
        if net in leaves:
            return leaves[net]
        if re.fullmatch(r"\d+'b[01]", net):
            return net
        return "\\" + net + " "

    names = sorted(set(leaves.values()) | set(inputs))
    if path is None:
        return names
    lines = ["module cones(" + ", ".join(names + sorted(outputs)) + ");"]
    lines += [f"  input {leaf};" for leaf in names]
    lines += [f"  output {port};" for port in sorted(outputs)]
    wires = {n for inst in instances for n in design.instances[inst][1].values()} - set(leaves)
    lines += [f"  wire {name(n)};" for n in sorted(wires) if not re.fullmatch(r"\d+'b[01]", n)]
    for inst in sorted(instances):
        master, pins = design.instances[inst]
        lines.append(f"  {master} \\{inst} (" + ", ".join(f".{pin}({name(n)})" for pin, n in sorted(pins.items())) + ");")
    lines += [f"  assign {port} = {name(net)};" for port, net in sorted(outputs.items())]
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return names


def write_cones(folder, new, start, matched, net_ref):
    """Both sides of every functional match, for the equivalence checker."""
    import os
    os.makedirs(folder, exist_ok=True)
    golden, candidate, index = {}, {}, []
    for number, net in enumerate(matched):
        ref = net_ref[net]
        port = f"match_{number}"
        golden[port] = net
        candidate[port] = start.instances[ref["inst"]][1][ref["pin"]]
        index.append(f"{port} {net}")
    inputs = set(cone_netlist(None, new, golden)) | set(cone_netlist(None, start, candidate))
    cone_netlist(os.path.join(folder, "golden.v"), new, golden, inputs)
    cone_netlist(os.path.join(folder, "candidate.v"), start, candidate, inputs)
    open(os.path.join(folder, "matches.txt"), "w").write("\n".join(index) + "\n")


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
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, for the cells' functions")
    parser.add_argument("--out", required=True, help="patch, as a Tcl dict")
    parser.add_argument("--banned", help="nets of the new netlist whose functional match failed its proof")
    parser.add_argument("--cones", help="folder for the two netlists that prove each functional match")
    args = parser.parse_args()
    banned = set()
    if args.banned:
        banned = {line.strip() for line in open(args.banned) if line.strip()}

    directions = read_directions(args.lef)
    old = Design(args.old, directions)
    new = Design(args.new, directions)
    start = Design(args.block, directions)
    block = start.instances

    # Functional reuse: a net of the new netlist whose value under 16,384
    # random states of the registers, macros and ports equals that of a net
    # of the start block is taken from the block. The block is simulated
    # itself, with scan_en low, because its repairs reuse gate and net names
    # for other functions (an inverter of synthesis can end up as the second
    # half of an inverter pair). A net that is 0 or 1 in nearly every state
    # (a decode of several fields, say) looks like a constant or like any
    # other rare decode, so it is never matched and its gates are copied.
    # The equivalence check of the result with the new netlist stands
    # behind every match.
    functions = read_functions(args.lib)
    width = 16384
    rare = width // 256
    mask = (1 << width) - 1
    seeds = {}

    def leaf_value(driver):
        if driver == ("port", "scan_en"):
            return 0
        key = f"{driver[0]}/{driver[1]}"
        if key not in seeds:
            digest = b""
            counter = 0
            while len(digest) * 8 < width:
                digest += hashlib.sha256(f"{key}:{counter}".encode()).digest()
                counter += 1
            seeds[key] = int.from_bytes(digest[:width // 8], "little")
        return seeds[key]

    start_value = start.simulate(functions, leaf_value, mask)
    new_value = new.simulate(functions, leaf_value, mask)

    # Gates first, buffers and inverters only where no gate has the value
    by_value = {}
    for repeaters in (False, True):
        for net, driver in start.driver.items():
            if driver[0] == "port" or start.sequential(driver[0]):
                continue
            if bool(re.match(r"(BUF|HB|INV)", start.instances[driver[0]][0])) != repeaters:
                continue
            by_value.setdefault(start_value[net], {"kind": "pin", "inst": driver[0], "pin": driver[1]})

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
    gates, net_ref, matched = [], {}, set()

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
            elif (new_value[current] in by_value and current not in banned
                  and rare <= bin(new_value[current]).count("1") <= width - rare):
                net_ref[current] = by_value[new_value[current]]
                matched.add(current)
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
    if args.cones:
        write_cones(args.cones, new, start, sorted(matched), net_ref)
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
              if ref["kind"] == "pin" and not start.sequential(ref["inst"])}
    print(f"eco_patch: gates added {len(gates)} ({', '.join(f'{m} {c}' for m, c in sorted(masters.items()))})")
    print(f"eco_patch: nets of the start block reused {len(reused)}")


if __name__ == "__main__":
    sys.exit(main())
