#!/usr/bin/env python3
# ============================================================================
# power_split.py : sign-off power split by macro, register and clock class
# ============================================================================
import argparse
import csv
import glob
import gzip
import json
import os
import re
import sys
import tomllib

from checks_common import failed, read_netlist, run_guarded

TABLE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
MACRO_KINDS = {
    "fakeram7_64x256": "Gram bank",
    "fakeram_256x64": "hypothesis table",
    "fakeram7_256x32": "survivor list",
    "margin_monitor": "margin monitor",
}
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
# Hold repair names the buffers that it inserts holdN
HOLD_BUFFER = re.compile(r"^hold\d+$")
TOLERANCE = 0.001
MACRO_TOLERANCE = 0.01

# The last lines of the activity file apply the table to the design's pins
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_APPLIER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]
CSV_COLUMNS = ("level", "item", "count", "power_mw", "clock_duty_pct", "ce_in_duty_pct")


def need_file(path):
    if not os.path.isfile(path):
        failed(f"cannot run: missing file {path}")
    return path


def open_text(path):
    need_file(path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="utf-8", errors="replace")
    return open(path, encoding="utf-8", errors="replace")


# ----------------------------------------------------------------------------
# Sign-off outputs
# ----------------------------------------------------------------------------
def read_table(path):
    rows = {}
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for column in TABLE_COLUMNS:
            if column not in header:
                failed(f"cannot run: {path} has no column {column} (header: {' '.join(header)})")
        index = {column: header.index(column) for column in TABLE_COLUMNS}
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                row = {"cell": fields[index["cell"]]}
                for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
                    row[column[:-2]] = float(fields[index[column]]) * 1e3
            except ValueError:
                failed(f"cannot run: unparsed line {number} of {path}: {line.strip()[:100]}")
            name = fields[index["instance"]]
            if not name or name in rows:
                failed(f"cannot run: unparsed line {number} of {path}: empty or repeated instance")
            if abs(row["internal"] + row["switching"] + row["leakage"] - row["total"]) > 1e-6 * max(1.0, row["total"]):
                failed(f"cannot run: line {number} of {path}: total_w is not the sum of its parts")
            rows[name] = row
    if not rows:
        failed(f"cannot run: {path} holds no instance")
    return rows


def read_activity(path):
    activity = {}
    tail = []
    with open_text(path) as stream:
        for number, line in enumerate(stream, start=1):
            text = line.strip()
            match = ACTIVITY_LINE.match(text)
            if match and not tail:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    failed(f"cannot run: unparsed line {number} of {path}: {text[:100]}")
                continue
            if text:
                tail.append((number, text))
    for position, (number, text) in enumerate(tail):
        if position >= len(ACTIVITY_APPLIER) or text != ACTIVITY_APPLIER[position]:
            failed(f"cannot run: unparsed line {number} of {path}: {text[:100]}")
    if not activity:
        failed(f"cannot run: {path} holds no activity")
    return activity


def read_macro_power(config):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    found = {}
    pending = [config]
    while pending:
        path = pending.pop()
        with open(need_file(path), "rb") as stream:
            data = tomllib.load(stream)
        found.update(data.get("power", {}).get("macro_mw", {}))
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append(include if os.path.isfile(include)
                           else os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(config))), include))
    if not found:
        failed(f"cannot run: no power.macro_mw in {config} or its includes")
    return found


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\"()]*?)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
VALUES = re.compile(r"^\s*values\s*\(\s*\"([^\"]*)\"")
UNIT = re.compile(r"^\s*(capacitive_load_unit)\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)")
SCALES = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9, "v": 1.0, "mv": 1e-3}


def read_liberty(paths, cells, macro=False):
    """Pins, directions and roles of every cell; the clock pin energy of macros."""
    for path in paths:
        stack = []
        capacitance, voltage = None, None
        cell = pin = None
        with open_text(path) as stream:
            for line in stream:
                unit = UNIT.match(line)
                if unit:
                    capacitance = float(unit.group(2)) * SCALES[unit.group(3).lower()]
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip()
                    stack.append(kind)
                    if kind == "cell":
                        # A macro view replaces any other view of the same cell
                        if macro or name not in cells:
                            cells[name] = {"pins": {}, "sequential": False, "gate": False,
                                           "macro": macro, "clock_energy": []}
                        cell = cells[name]
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin = cell["pins"].setdefault(name, {"direction": None, "clock": False, "function": None})
                    elif kind in ("ff", "latch") and cell is not None:
                        cell["sequential"] = True
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if key == "voltage_unit":
                            voltage = float(re.match(r"[\d.]+", value).group()) * SCALES[re.sub(r"[\d.]", "", value).lower()]
                        elif key == "clock_gating_integrated_cell" and cell is not None:
                            cell["gate"] = True
                        elif pin is not None and len(stack) == 3 and key in ("direction", "function"):
                            pin[key] = value
                        elif pin is not None and len(stack) == 3 and key == "clock" and value == "true":
                            pin["clock"] = True
                    values = VALUES.match(line)
                    if values and pin is not None and pin["clock"] and "internal_power" in stack \
                            and stack[-1] in ("rise_power", "fall_power"):
                        cell["clock_energy"].append((stack[-1], [float(v) for v in values.group(1).split(",")],
                                                     (capacitance or 0.0) * (voltage or 0.0) ** 2))
                stack += ["?"] * (line.count("{") - (1 if group else 0))
                for _ in range(line.count("}")):
                    if stack:
                        finished = stack.pop()
                        if finished in ("pin", "bus") and len(stack) == 2:
                            pin = None
                        elif finished == "cell":
                            cell = None
                        elif finished == "library":
                            capacitance, voltage = None, None
    return cells


def pin_roles(cells, name):
    cell = cells.get(name)
    if cell is None:
        failed(f"cannot run: no Liberty view of cell {name}")
    return cell


def is_repeater(cell):
    inputs = [p for p in cell["pins"].values() if p["direction"] == "input"]
    outputs = [p for p in cell["pins"].values() if p["direction"] == "output"]
    if cell["sequential"] or cell["gate"] or len(inputs) != 1 or len(outputs) != 1:
        return False
    function = (outputs[0]["function"] or "").replace(" ", "").replace("(", "").replace(")", "")
    return function.lstrip("!") in [n for n, p in cell["pins"].items() if p["direction"] == "input"]


def clock_pin(cell):
    for name, pin in cell["pins"].items():
        if pin["clock"]:
            return name
    return None


def output_pins(cell):
    return [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]


# ----------------------------------------------------------------------------
# Clock network of the netlist
# ----------------------------------------------------------------------------
def connectivity(netlist, cells):
    driver, sinks = {}, {}
    alias = {}
    for left, right in netlist["assigns"]:
        alias[left] = right
    for instance in netlist["instances"]:
        cell = pin_roles(cells, instance["master"])
        for pin, bits in instance["pins"].items():
            direction = cell["pins"].get(pin, {}).get("direction")
            for bit in bits:
                if direction == "output":
                    driver[bit] = (instance, pin)
                else:
                    sinks.setdefault(bit, []).append((instance, pin))
    return driver, sinks, alias


def trace_clock(net, driver, alias, cells):
    """Walk back through repeaters to a clock gate or a port: (kind, name)."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in driver:
            instance, pin = driver[net]
            cell = cells[instance["master"]]
            if cell["gate"]:
                return "gate", instance["name"]
            if is_repeater(cell):
                source = [p for p, v in cell["pins"].items() if v["direction"] == "input"][0]
                net = instance["pins"][source][0]
                continue
            return "logic", instance["name"]
        if net in alias:
            net = alias[net]
            continue
        return "port", net
    return "loop", net


def clock_network(ports, sinks, alias, cells):
    """Repeaters and gates reached from the clock ports through repeaters and gates,
    and the repeaters whose fan-out holds macro clock pins alone."""
    reverse = {}
    for left, right in alias.items():
        reverse.setdefault(right, []).append(left)
    repeaters, gates = set(), set()
    queue = list(ports)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        queue += reverse.get(net, [])
        for instance, pin in sinks.get(net, []):
            cell = cells[instance["master"]]
            if cell["gate"] and pin == clock_pin(cell):
                gates.add(instance["name"])
            elif is_repeater(cell):
                repeaters.add(instance["name"])
            else:
                continue
            for output in output_pins(cell):
                queue += instance["pins"].get(output, [])

    # Macro branches
    verdicts = {}

    def feeds_macros_only(instance):
        name = instance["name"]
        if name not in verdicts:
            verdicts[name] = False
            cell = cells[instance["master"]]
            nets = [bit for output in output_pins(cell) for bit in instance["pins"].get(output, [])]
            loads = [load for net in nets for load in sinks.get(net, [])]
            verdicts[name] = bool(loads) and all(
                (cells[load["master"]]["macro"] and pin == clock_pin(cells[load["master"]]))
                or (load["name"] in repeaters and feeds_macros_only(load))
                for load, pin in loads)
        return verdicts[name]

    branches = set()
    for net in seen:
        for instance, pin in sinks.get(net, []):
            if instance["name"] in repeaters and feeds_macros_only(instance):
                branches.add(instance["name"])
    return repeaters, gates, branches


# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------
def split(args):
    folder = args.signoff
    table = read_table(args.table or os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(args.activity or os.path.join(folder, "activity", "activity.tcl"))
    with open(need_file(args.report or os.path.join(folder, "report.json"))) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            failed(f"cannot run: report.json of {folder} has no figure {key}")
    macro_mw = read_macro_power(args.config)

    macro_libs = sorted(glob.glob(os.path.join(folder, "power", "*.lib")))
    if not macro_libs:
        failed(f"cannot run: no macro Liberty in {folder}/power")
    cells = read_liberty(args.liberty, {})
    cells = read_liberty(macro_libs, cells, macro=True)
    netlist = read_netlist(need_file(args.netlist), report.get("top"))
    driver, sinks, alias = connectivity(netlist, cells)
    instances = {instance["name"]: instance for instance in netlist["instances"]}

    if args.clock not in activity:
        failed(f"cannot run: no activity of the clock port {args.clock}")
    clock_rate = activity[args.clock][0]
    repeaters, gates, branches = clock_network([args.clock], sinks, alias, cells)

    # Instances of the table by class
    parts = {}
    notes = []
    duties = []
    macro_fixed = 0.0

    def add(item, row, count=1, power=None):
        entry = parts.setdefault(item, {"count": 0, "power": 0.0})
        entry["count"] += count
        entry["power"] += row["total"] if power is None else power

    leakage_cells = 0.0
    for name, row in table.items():
        master = row["cell"]
        if name not in instances:
            if PHYSICAL_ONLY.match(master):
                add("physical cells (fill, decap, tap)", row)
                leakage_cells += row["leakage"]
                continue
            failed(f"cannot run: instance {name} ({master}) of the table is not in {args.netlist}")
        cell = pin_roles(cells, master)
        if instances[name]["master"] != master:
            failed(f"cannot run: {name} is {master} in the table and {instances[name]['master']} in the netlist")

        if cell["macro"] and master not in macro_mw:
            failed(f"cannot run: macro {master} has no power.macro_mw in {args.config}")
        if master in macro_mw:
            fixed = macro_mw[master]
            macro_fixed += fixed
            kind = MACRO_KINDS.get(master, master)
            pin = clock_pin(cell)
            if pin is None:
                add(f"{kind}, table power", row)
                add(f"{kind}, fixed (power.macro_mw)", row, count=0, power=fixed)
                continue
            key = f"{name}.{pin}"
            if key not in activity or f"{name}.ce_in" not in activity:
                failed(f"cannot run: no activity of {key} or {name}.ce_in")
            if not cell["clock_energy"]:
                failed(f"cannot run: no internal energy of the clock pin of {master}")
            energies = [e * scale for _, values, scale in cell["clock_energy"] for e in values]
            if max(energies) - min(energies) > 1e-6 * max(energies):
                notes.append(f"{master}: the clock pin energy varies with slew, the mean is taken")
            energy = sum(energies) / len(energies)
            clock = energy * activity[key][0] * 1e3
            other = row["internal"] + row["switching"] - clock
            add(f"{kind}, clock pin", row, power=clock)
            add(f"{kind}, other pins", row, count=0, power=other)
            add(f"{kind}, fixed (power.macro_mw)", row, count=0, power=fixed)
            add(f"{kind}, leakage", row, count=0, power=row["leakage"])
            duties.append((kind, name, activity[key][0] / clock_rate, activity[f"{name}.ce_in"][1],
                           energy, other, fixed))
            continue

        leakage_cells += row["leakage"]
        if cell["gate"]:
            add("clock gates" if name in gates else "clock gates, off the clock network", row)
        elif cell["sequential"]:
            pin = clock_pin(cell)
            if pin is None or pin not in instances[name]["pins"]:
                failed(f"cannot run: register {name} ({master}) has no connected clock pin")
            source = trace_clock(instances[name]["pins"][pin][0], driver, alias, cells)
            if source[0] == "gate":
                add("flip-flops, gated", row)
            elif source == ("port", args.clock):
                add("flip-flops, ungated", row)
            elif source[0] == "port":
                add(f"flip-flops, clocked from port {source[1]}", row)
            else:
                add(f"flip-flops, clocked from {source[0]}", row)
                if not any(note.startswith("flip-flops clocked from") for note in notes):
                    notes.append(f"flip-flops clocked from {source[0]}, such as {name} from {source[1]}")
        elif name in branches:
            add("clock buffers, macro clock pins", row)
        elif name in repeaters:
            add("clock buffers, register tree", row)
        elif HOLD_BUFFER.match(name):
            add("other logic, hold buffers", row)
        else:
            add("other logic, the rest", row)

    missing = set(instances) - set(table)
    if missing:
        failed(f"cannot run: {len(missing)} instances of the netlist are not in the table, "
               f"such as {sorted(missing)[0]}")

    ranked = sorted(parts.items(), key=lambda item: rank(item[0]))
    parts = dict(ranked)
    table_total = sum(row["total"] for row in table.values())
    total = table_total + macro_fixed
    macro_total = sum(row["total"] for row in table.values() if row["cell"] in macro_mw) + macro_fixed
    return {
        "level": report.get("name", "?"),
        "parts": parts,
        "duties": duties,
        "notes": notes,
        "table_total": table_total,
        "macro_fixed": macro_fixed,
        "total": total,
        "macro_total": macro_total,
        "leakage_cells": leakage_cells,
        "figures": figures,
        "clock_rate": clock_rate,
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
ORDER = [kind for kind in MACRO_KINDS.values()] + [
    "flip-flops, gated", "flip-flops, ungated", "flip-flops", "clock gates", "clock buffers, register tree",
    "clock buffers, macro clock pins", "other logic, hold buffers", "other logic", "physical cells"]


def rank(item):
    for position, prefix in enumerate(ORDER):
        if item.startswith(prefix):
            return position
    return len(ORDER)


def kinds_in(duties):
    return sorted({kind for kind, *_ in duties}, key=rank)


def rows_of(result):
    """CSV rows: the split, then duties by kind and by instance."""
    level = result["level"]
    rows = []
    for item, entry in result["parts"].items():
        rows.append([level, item, entry["count"], f"{entry['power']:.4f}", "", ""])
    for kind in kinds_in(result["duties"]):
        chosen = [d for d in result["duties"] if d[0] == kind]
        rows.append([level, f"{kind}, duty (mean)", len(chosen), "",
                     f"{100 * sum(d[2] for d in chosen) / len(chosen):.3f}",
                     f"{100 * sum(d[3] for d in chosen) / len(chosen):.3f}"])
    for kind, name, clock, enable, *_ in result["duties"]:
        rows.append([level, f"duty {name}", 1, "", f"{100 * clock:.3f}", f"{100 * enable:.3f}"])
    rows.append([level, "leakage of all standard cells", "", f"{result['leakage_cells']:.4f}", "", ""])
    rows.append([level, "total", "", f"{result['total']:.4f}", "", ""])
    rows.append([level, "sign-off power_mw", "", f"{result['figures']['power_mw']:.4f}", "", ""])
    return rows


def group_sum(parts, prefix):
    chosen = [e for item, e in parts.items() if item.startswith(prefix)]
    return sum(e["power"] for e in chosen)


def text_of(result, verdict):
    parts = result["parts"]
    lines = [f"Power split of {result['level']}, sign-off power check (mW)", ""]
    rule = "-" * 64

    lines += [rule, f"{'part':<44}{'count':>8}{'mW':>12}", rule]
    for item, entry in parts.items():
        count = entry["count"] if entry["count"] else ""
        lines.append(f"{item:<44}{count!s:>8}{entry['power']:>12.3f}")
    lines.append(rule)

    flops = {k: v for k, v in parts.items() if k.startswith("flip-flops")}
    flop_count = sum(v["count"] for v in flops.values())
    gated = parts.get("flip-flops, gated", {"count": 0, "power": 0.0})
    sram_clock = sum(v["power"] for k, v in parts.items() if k.endswith(", clock pin"))
    srams = kinds_in(result["duties"])
    sram_count = len(result["duties"])
    sram_rest = sum(v["power"] for k, v in parts.items()
                    if k.split(", ")[0] in srams and not k.endswith(", clock pin"))
    monitor = sum(v["power"] for k, v in parts.items() if k.split(", ")[0] not in srams
                  and (k.endswith("table power") or k.endswith("(power.macro_mw)")))
    def count(prefix):
        return sum(v["count"] for k, v in parts.items() if k.startswith(prefix))

    hold = parts.get("other logic, hold buffers", {"count": 0, "power": 0.0})
    summary = [
        (f"{sram_count} SRAM macros, clock pin", sram_clock),
        (f"{sram_count} SRAM macros, fixed, other pins and leakage", sram_rest),
        ("margin monitor", monitor),
        (f"{flop_count} flip-flops, {gated['count']} gated", group_sum(parts, "flip-flops")),
        (f"{count('clock gates')} clock gates", group_sum(parts, "clock gates")),
        (f"{count('clock buffers, register tree')} clock buffers, register tree",
         group_sum(parts, "clock buffers, register tree")),
        (f"{count('clock buffers, macro clock pins')} clock buffers, macro clock pins",
         group_sum(parts, "clock buffers, macro clock pins")),
        (f"other logic, hold buffers {hold['power']:.3f} mW included",
         group_sum(parts, "other logic") + group_sum(parts, "physical")),
    ]
    lines += ["", "In the classes of the plan's power table:", rule]
    for item, power in summary:
        lines.append(f"{item:<52}{power:>12.3f}")
    lines.append(rule)
    lines.append(f"{'total':<52}{sum(power for _, power in summary):>12.3f}")
    lines.append(f"{'leakage of all standard cells':<52}{result['leakage_cells']:>12.3f}")
    if flop_count:
        lines.append(f"{'gated share of the flip-flops':<52}{100 * gated['count'] / flop_count:>11.1f}%")

    lines += ["", f"Macro clock duty (clk toggles over the block clock's, {result['clock_rate']:.4g}/s) "
              "and ce_in duty (static probability), in %:", rule,
              f"{'macro':<52}{'clock':>6}{'ce_in':>6}", rule]
    for kind in kinds_in(result["duties"]):
        chosen = [d for d in result["duties"] if d[0] == kind]
        clocks = [100 * d[2] for d in chosen]
        enables = [100 * d[3] for d in chosen]
        lines.append(f"{kind + f' ({len(chosen)}), mean':<52}{sum(clocks) / len(clocks):>6.1f}"
                     f"{sum(enables) / len(enables):>6.2f}")
        lines.append(f"{'  range':<40}{min(clocks):>6.1f}-{max(clocks):<5.1f}"
                     f"{min(enables):>6.2f}-{max(enables):.2f}")
        for _, name, clock, enable, *_ in chosen:
            lines.append(f"{'  ' + name:<52}{100 * clock:>6.1f}{100 * enable:>6.2f}")
    lines.append(rule)

    lines += ["", "Macro fixed power against the table:"]
    for kind in kinds_in(result["duties"]):
        chosen = [d for d in result["duties"] if d[0] == kind]
        energy, other, fixed = chosen[0][4], sum(d[5] for d in chosen) / len(chosen), chosen[0][6]
        line = (f"  {kind}: clock pin {energy * 1e12:.3f} pJ per edge; internal and switching less the "
                f"clock pin {other:.4f} mW per macro, power.macro_mw {fixed:.3f} mW")
        if abs(other - fixed) > MACRO_TOLERANCE * fixed:
            line += " (differ by more than 1%)"
        lines.append(line)
    outside = result["figures"]["power_mw"] - result["table_total"]
    lines.append(f"  power.macro_mw in all {result['macro_fixed']:.3f} mW; sign-off power_mw less the table "
                 f"{outside:.3f} mW")
    if abs(outside - result["macro_fixed"]) <= TOLERANCE * result["figures"]["power_mw"]:
        lines.append("  The table holds no fixed macro power: the sign-off adds power.macro_mw to the table's "
                     "total, so the fixed part is taken from power.macro_mw.")
    for note in result["notes"]:
        lines.append(f"  note: {note}")

    lines += ["", f"table {result['table_total']:.4f} + power.macro_mw {result['macro_fixed']:.4f} = "
              f"{result['total']:.4f} mW; sign-off power_mw {result['figures']['power_mw']:.4f} mW",
              f"macros {result['macro_total']:.4f} mW; sign-off macro_power_mw "
              f"{result['figures']['macro_power_mw']:.4f} mW", verdict]
    return "\n".join(lines) + "\n"


def verdict_of(result):
    power = result["figures"]["power_mw"]
    macros = result["figures"]["macro_power_mw"]
    split_total = sum(entry["power"] for entry in result["parts"].values())
    if abs(split_total - result["total"]) > TOLERANCE * power:
        return False, f"FAIL the parts add up to {split_total:.4f} mW, not {result['total']:.4f} mW"
    if abs(result["total"] - power) > TOLERANCE * power:
        return False, f"FAIL totals: split {result['total']:.4f} mW, sign-off power_mw {power:.4f} mW (over 0.1% apart)"
    if abs(result["macro_total"] - macros) > TOLERANCE * macros:
        return False, (f"FAIL totals: macros {result['macro_total']:.4f} mW, sign-off macro_power_mw "
                       f"{macros:.4f} mW (over 0.1% apart)")
    return True, f"PASS split {result['total']:.4f} mW, sign-off power_mw {power:.4f} mW, within 0.1%"


def compare(paths):
    levels, values, order = [], {}, []
    for path in paths:
        with open(need_file(path), newline="") as stream:
            reader = csv.DictReader(stream)
            if reader.fieldnames is None or any(c not in reader.fieldnames for c in CSV_COLUMNS):
                failed(f"cannot run: {path} lacks the columns {', '.join(CSV_COLUMNS)}")
            level = None
            for row in reader:
                level = row["level"]
                if row["item"].startswith("duty "):
                    continue
                if row["item"] not in order:
                    order.append(row["item"])
                values[(path, row["item"])] = row
            if level is None:
                failed(f"cannot run: {path} holds no rows")
            levels.append(level)

    width = 18
    rule = "-" * (46 + 3 * width)
    print(f"{'part':<46}" + "".join(f"{level:>{width}}" for level in levels) + f"{'change mW':>{width}}")
    print(rule)
    for item in order:
        cells = []
        for path in paths:
            row = values.get((path, item))
            if row is None:
                cells.append("-")
            elif row["power_mw"]:
                count = f"{row['count']} " if row["count"] and row["count"] not in ("0", "1") else ""
                cells.append(f"{count}{float(row['power_mw']):.3f}")
            else:
                cells.append(f"{float(row['clock_duty_pct']):.1f}% / {float(row['ce_in_duty_pct']):.2f}%")
        powers = [values.get((path, item), {}).get("power_mw") for path in paths]
        change = f"{float(powers[1]) - float(powers[0]):+.3f}" if all(powers) else ""
        print(f"{item:<46}" + "".join(f"{c:>{width}}" for c in cells) + f"{change:>{width}}")
    print(rule)
    print("count and mW, or clock duty / ce_in duty for the macro kinds")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", nargs="?", help="sign-off output folder of a level")
    parser.add_argument("netlist", nargs="?", help="the level's final netlist")
    parser.add_argument("--config", help="the level's sign-off configuration")
    parser.add_argument("--liberty", nargs="+", default=[], help="standard cell Liberty files")
    parser.add_argument("--clock", default="clk", help="the block clock port")
    parser.add_argument("--table", help="power table, by default power/instances.tsv of the folder")
    parser.add_argument("--activity", help="activity, by default activity/activity.tcl of the folder")
    parser.add_argument("--report", help="sign-off report, by default report.json of the folder")
    parser.add_argument("--text", help="plain-text report to write")
    parser.add_argument("--csv", help="CSV to write")
    parser.add_argument("--compare", nargs=2, metavar="CSV", help="print two levels' CSVs side by side")
    args = parser.parse_args()

    if args.compare:
        compare(args.compare)
        return
    if not (args.signoff and args.netlist and args.config and args.liberty):
        failed("cannot run: give the sign-off folder, the netlist, --config and --liberty")
    if not os.path.isdir(args.signoff):
        failed(f"cannot run: missing folder {args.signoff}")

    result = split(args)
    good, verdict = verdict_of(result)
    text = text_of(result, verdict)
    sys.stdout.write(text)
    for path, write in ((args.text, lambda s: s.write(text)),
                        (args.csv, lambda s: csv.writer(s).writerows([CSV_COLUMNS] + rows_of(result)))):
        if path:
            os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
            with open(path, "w", newline="") as stream:
                write(stream)
    sys.exit(0 if good else 1)


run_guarded(main)
