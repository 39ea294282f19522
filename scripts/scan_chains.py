#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : traces and shifts every scan chain of a netlist
# ============================================================================
import argparse
import hashlib
import os
import re
import signal
import subprocess
import time

from checks_common import (IDENT, cell_models, failed, figure, level_setting, passed, read_netlist, read_text,
                           run_guarded)

CHAINS = 16
MAX_CHAIN = 1300
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC)")
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^INVx")
MONITOR_OUTPUTS = ("code", "strobe")
# Spare flip-flops of the spare cell clusters, which no chain holds
SPARE_FLOP = re.compile(r"^spare_\d{3}_sdf_\d+$")
CLOCK_TO_OUTPUT_NS = 0.005

# On the release 1.2 netlist of cbs4 the build took 171 s alone and 337 s with
# its four jobs sharing one core, and the shift took 8 s. The limits allow
# over four times the shared build and fifteen times the shift, for runs
# beside other levels' sign-offs.
BUILD_LIMIT_S = 1500
SHIFT_LIMIT_S = 120


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top):
        parsed = read_netlist(path, top)
        self.ports = parsed["ports"]
        self.widths = parsed["widths"]
        self.instances = {i["name"]: i for i in parsed["instances"]}
        self.alias = {}
        for left, right in parsed["assigns"]:
            self.alias[left] = right
        self.loads = {}
        self.driver = {}
        for instance in parsed["instances"]:
            for pin, bits in instance["pins"].items():
                if len(bits) != 1:
                    continue
                net = self.net(bits[0])
                if self.is_output(instance["master"], pin):
                    self.driver[net] = (instance["name"], pin)
                else:
                    self.loads.setdefault(net, []).append((instance["name"], pin))
        # Buses on macros count as drivers too, for the synchronizer search
        for instance in parsed["instances"]:
            if instance["master"] == "margin_monitor":
                for pin in MONITOR_OUTPUTS:
                    for bit in instance["pins"].get(pin, []):
                        self.driver[self.net(bit)] = (instance["name"], pin)
        self.port_loads = {}
        for left, right in parsed["assigns"]:
            self.port_loads.setdefault(self.net(right), []).append(left)

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    @staticmethod
    def is_output(master, pin):
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "code", "strobe")

    def output_net(self, name):
        pins = self.instances[name]["pins"]
        for pin in ("QN", "Q", "Y"):
            if pin in pins and len(pins[pin]) == 1:
                return self.net(pins[pin][0]), pin
        return None, None


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def scan_targets(netlist, start_net, port_name):
    """Scan inputs and the scan-out port reached from a net through buffers."""
    found = []
    inversions = {start_net: 0}
    queue = [start_net]
    while queue:
        net = queue.pop()
        if net == port_name:
            found.append(("port", port_name, inversions[net]))
        for left in netlist.port_loads.get(net, []):
            if left == port_name:
                found.append(("port", port_name, inversions[net]))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.instances[name]["master"]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions[net]))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                out, _ = netlist.output_net(name)
                if out is not None and out not in inversions:
                    inversions[out] = inversions[net] + (1 if INVERTER.match(master) else 0)
                    queue.append(out)
    return found


def trace_chain(netlist, index):
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    flops = []
    inversions = 0
    net = netlist.net(scan_in)
    while True:
        targets = scan_targets(netlist, net, scan_out)
        if len(targets) != 1:
            where = flops[-1] if flops else scan_in
            names = ", ".join(t[1] for t in targets) or "nothing"
            return None, f"chain {index}: after {where} the scan path reaches {names}"
        kind, name, path_inversions = targets[0]
        inversions += path_inversions
        if kind == "port":
            return (flops, inversions % 2), None
        if name in flops or len(flops) > 10 * MAX_CHAIN:
            return None, f"chain {index}: loops at {name}"
        flops.append(name)
        net, pin = netlist.output_net(name)
        if net is None:
            return None, f"chain {index}: {name} has no output"
        if pin == "QN":
            inversions += 1


def synchronizer_first_stages(netlist):
    """Registers whose data input is fed, through logic only, by the monitor or rst_n."""
    stages = set()
    for name, instance in netlist.instances.items():
        if not REGISTER.match(instance["master"]) or "D" not in instance["pins"]:
            continue
        queue = [netlist.net(instance["pins"]["D"][0])]
        seen = set()
        while queue and len(seen) < 200:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == "rst_n":
                stages.add(name)
                break
            source = netlist.driver.get(net)
            if source is None:
                continue
            master = netlist.instances[source[0]]["master"]
            if master == "margin_monitor":
                stages.add(name)
                break
            if REGISTER.match(master) or master.startswith("fakeram"):
                continue
            for pin, bits in netlist.instances[source[0]]["pins"].items():
                if pin != source[1] and len(bits) == 1:
                    queue.append(netlist.net(bits[0]))
    return stages


# ----------------------------------------------------------------------------
# Clock-to-output delay
# ----------------------------------------------------------------------------
# The kit's flop models switch their output in zero time. A flop whose output
# reaches a clock through logic (a clock gate enable, for example) is then
# evaluated with the clock logic, ahead of the other flops, and the next flop
# in its chain samples the new value, so the chain shifts short. These flops
# are wrapped with a 5 ps output delay, far below half the shift period, to
# remove the race. The simulator settles the clock logic before it updates
# any other flop, so the rest keep the kit model. Wrapping every flop gave
# the same shift lengths at cbs4 and cbs4_fast, but made the build 2.5 times
# and the shift 18 times longer.
def clock_cone_flops(netlist):
    """Scan flops whose output reaches a clock, set or reset pin through logic."""
    queue = []
    for instance in netlist.instances.values():
        master = instance["master"]
        if master.startswith("ICG"):
            controls = [p for p in instance["pins"] if p != "GCLK"]
        elif REGISTER.match(master):
            controls = [p for p in instance["pins"] if p not in ("D", "SI", "SE", "Q", "QN")]
        elif master.startswith("fakeram") or master == "margin_monitor":
            controls = [p for p in instance["pins"] if p.lower() == "clk"]
        else:
            continue
        for pin in controls:
            queue += [netlist.net(bit) for bit in instance["pins"][pin]]

    cone = set()
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            continue
        name, output = source
        master = netlist.instances[name]["master"]
        if SCAN_FLOP.match(master):
            cone.add(name)
        if FLOP.match(master) or master.startswith("fakeram") or master == "margin_monitor":
            continue
        for pin, bits in netlist.instances[name]["pins"].items():
            if pin != output and len(bits) == 1:
                queue.append(netlist.net(bits[0]))
    return cone


def delayed_flops(path, netlist, cone, work):
    pins = {}
    for name in cone:
        instance = netlist.instances[name]
        pins.setdefault(instance["master"], set()).update(instance["pins"])

    renamed = []

    def rename(match):
        if match.group(4).lstrip("\\") not in cone:
            return match.group(0)
        renamed.append(match.group(4))
        return f"{match.group(1)}{match.group(2)}_delayed{match.group(3)}{match.group(4)}"

    text = read_text(path)
    text = re.sub(r"^(\s*)(SDF[HL]x\d+_ASAP7_75t_\w+)(\s+)(" + IDENT + ")", rename, text, flags=re.M)
    if len(renamed) != len(cone):
        failed(f"cannot run: renamed {len(renamed)} scan flop instances of {len(cone)} in {path}")
    netlist_copy = os.path.join(work, "delayed_netlist.v")
    with open(netlist_copy, "w") as stream:
        stream.write(text)

    wrappers = ["`timescale 1ns/1ps"]
    for master, used in sorted(pins.items()):
        ports = sorted(used)
        outputs = [p for p in ports if p in ("Q", "QN")]
        if not outputs:
            failed(f"cannot run: {master} has no output in {path}")
        lines = [f"module {master}_delayed ({', '.join(ports)});"]
        lines += [f"  {'output' if p in outputs else 'input'} {p};" for p in ports]
        lines += [f"  wire {p}_now;" for p in outputs]
        connections = ", ".join(f".{p}({p}_now)" if p in outputs else f".{p}({p})" for p in ports)
        lines.append(f"  {master} flop ({connections});")
        lines += [f"  assign #{CLOCK_TO_OUTPUT_NS} {p} = {p}_now;" for p in outputs]
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    wrapper_file = os.path.join(work, "delayed_flops.v")
    with open(wrapper_file, "w") as stream:
        stream.write("\n\n".join(wrappers) + "\n")
    return netlist_copy, wrapper_file


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
def write_bench(netlist, top, cycles, work):
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    connections = []
    for port, direction in netlist.ports.items():
        width = netlist.widths.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  integer log;")
    lines.append("  initial begin")
    for port, direction in netlist.ports.items():
        if direction == "input":
            lines.append(f"    {port} = '0;")
    lines += ["    rst_n = 1'b1;", "    scan_en = 1'b1;", "    clk = 1'b0;",
              f"    log = $fopen(\"{work}/shift.txt\", \"w\");"]
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      #5 clk = 1'b0;")
    lines.append("      scan_in = $urandom;")
    lines.append("      $fdisplay(log, \"%h %h\", scan_in, scan_out);")
    lines.append("      #5 clk = 1'b1;")
    lines.append("    end")
    lines += ["    $fclose(log);", "    $finish;", "  end", "endmodule"]
    bench = os.path.join(work, "scan_bench.sv")
    with open(bench, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return bench


def measured_delays(path, cycles):
    """For each chain, the delays and polarities at which scan_out repeats scan_in."""
    inputs, outputs = [], []
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if len(fields) != 2 or re.search(r"[^0-9a-fA-F]", "".join(fields)):
                failed(f"cannot run: unparsed line {number} of {path}: {line.strip()}")
            inputs.append(int(fields[0], 16))
            outputs.append(int(fields[1], 16))
    if len(inputs) != cycles:
        failed(f"cannot run: the simulation logged {len(inputs)} of {cycles} cycles")
    result = {}
    for chain in range(CHAINS):
        source = [(word >> chain) & 1 for word in inputs]
        sink = [(word >> chain) & 1 for word in outputs]
        matches = []
        for delay in range(1, cycles - 64):
            for polarity in (0, 1):
                if all(sink[t] == source[t - delay] ^ polarity for t in range(delay, cycles)):
                    matches.append((delay, polarity))
        result[chain] = matches
    return result


def build_stamp(command, sources):
    """Digest of the build command, the simulator version and every source."""
    digest = hashlib.sha256()
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True)
    digest.update(" ".join(command).encode())
    digest.update(version.stdout.encode())
    for source in sources:
        with open(source, "rb") as stream:
            digest.update(stream.read())
    return digest.hexdigest()


def run_limited(command, log_path, limit, step):
    """Run a step in its own process group, and fail when it ends badly or late."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            failed(f"cannot run: the {step} passed its {limit} s limit, see {log_path}")
    if status != 0:
        failed(f"cannot run: the {step} failed (exit {status}), see {log_path}")
    return time.monotonic() - start


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched structural Verilog netlist")
    parser.add_argument("--top", help="top module, by default the level's")
    parser.add_argument("--model", action="append", default=[], help="macro simulation model")
    parser.add_argument("--work", required=True, help="scratch folder for the simulation")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if args.top is None:
        args.top = level_setting("top")

    netlist = Netlist(args.netlist, args.top)
    for port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            failed(f"cannot run: the netlist has no port {port}")

    # Trace
    chains = {}
    misses = []
    for index in range(CHAINS):
        chain, error = trace_chain(netlist, index)
        if error:
            misses.append(error)
        else:
            chains[index] = chain
    if misses:
        figure("scan_chains", len(chains))
        failed("; ".join(misses[:4]) + (f"; and {len(misses) - 4} more" if len(misses) > 4 else ""))

    first_stages = synchronizer_first_stages(netlist)
    scan_flops = [n for n, i in netlist.instances.items() if SCAN_FLOP.match(i["master"])]
    spare_flops = [n for n in scan_flops if SPARE_FLOP.match(n)]
    chained = {name for flops, _ in chains.values() for name in flops}
    in_chains = sum(len(flops) for flops, _ in chains.values())
    print(f"synchronizer first stages found: {len(first_stages)}")
    print(f"scan flops {len(scan_flops)}, in chains {in_chains}, spare flops outside the chains "
          f"{len(set(spare_flops) - chained)}")
    for index, (flops, parity) in chains.items():
        print(f"chain {index:2d}: {len(flops):5d} flops, {'inverting' if parity else 'non-inverting'}, "
              f"last {flops[-1] if flops else '-'}")

    # Shift
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = longest + 200
    bench = write_bench(netlist, args.top, cycles, args.work)
    masters = {i["master"] for i in netlist.instances.values()}
    cone = clock_cone_flops(netlist)
    print(f"scan flops with a clock-to-output delay: {len(cone)}")
    netlist_copy, wrapper_file = delayed_flops(args.netlist, netlist, cone, args.work)
    sources = [bench, netlist_copy, wrapper_file] + args.model + cell_models(masters, args.work)

    # Build
    # C++ without optimization, because the build dominates the run time
    objects = os.path.join(args.work, "obj")
    build = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_bench",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--Mdir", objects, "-o", "scan_bench"] + sources
    stamp = build_stamp(build, sources)
    stamp_file = os.path.join(objects, "sources.sha256")
    binary = os.path.join(objects, "scan_bench")
    if os.path.isfile(binary) and os.path.isfile(stamp_file) and read_text(stamp_file).strip() == stamp:
        print(f"simulator build: skipped, sources unchanged (sha256 {stamp[:12]})")
    else:
        if os.path.isfile(stamp_file):
            os.remove(stamp_file)
        seconds = run_limited(build, os.path.join(args.work, "build.log"), BUILD_LIMIT_S, "simulator build")
        print(f"simulator build: {seconds:.0f} s")
        with open(stamp_file, "w") as stream:
            stream.write(stamp + "\n")

    # Run
    shift_log = os.path.join(args.work, "shift.txt")
    if os.path.isfile(shift_log):
        os.remove(shift_log)
    run = [binary, "+verilator+rand+reset+2", "+verilator+seed+7"]
    seconds = run_limited(run, os.path.join(args.work, "run.log"), SHIFT_LIMIT_S, "shift simulation")
    print(f"shift simulation: {cycles} cycles, {seconds:.0f} s")
    delays = measured_delays(shift_log, cycles)

    # Judge
    for index, (flops, parity) in chains.items():
        expected = (len(flops), parity)
        if delays[index] != [expected]:
            seen = ", ".join(f"{d} cycles{' inverted' if p else ''}" for d, p in delays[index]) or "no match"
            misses.append(f"chain {index} shifts as {seen}, traced {len(flops)} flops"
                          f"{' inverted' if parity else ''}")
        if len(flops) > MAX_CHAIN:
            misses.append(f"chain {index} has {len(flops)} flops, above {MAX_CHAIN}")
        if flops and flops[-1] in first_stages:
            misses.append(f"chain {index} ends on synchronizer first stage {flops[-1]}")
    unchained = len(scan_flops) - len(spare_flops) - len(chained - set(spare_flops))
    spares_chained = sorted(chained & set(spare_flops))
    figure("scan_chains", sum(1 for i in chains if delays[i] == [(len(chains[i][0]), chains[i][1])]))
    figure("scan_longest_chain", longest)
    figure("scan_flops_unchained", unchained)
    figure("scan_spare_flops", len(spare_flops) - len(spares_chained))
    if unchained:
        misses.append(f"{unchained} scan flops are in no chain")
    if spares_chained:
        misses.append(f"{len(spares_chained)} spare flops are in a chain, first {spares_chained[0]}")
    if misses:
        failed("; ".join(misses[:4]) + (f"; and {len(misses) - 4} more" if len(misses) > 4 else ""))
    passed(f"all {CHAINS} chains shift through exactly their traced length, longest {longest} flops")


run_guarded(main)
