#!/usr/bin/env python3
# ============================================================================
# views_check.py : hand-off views held to the signed-off block
# ============================================================================
"""Judge the records of the read-back sessions and the hand-off files.

usage: views_check.py HANDOFF RECORDS SIGNOFF_REPORT SIGNOFF_SPEF DEF

Prints one line for each finding and ends with 'views-check: PASS' or with
'views-check: FAIL' and exit status 1. A missing file, record or figure is
a miss.
"""

import hashlib
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from level import lanes, level, outline

TOP = level("top")
PREFIX = level("prefix")
OUTLINE_UM = outline()
OUTLINE_TOLERANCE_UM = 0.0005
# The stream-out writes the die area on this layer of the kit's layer map
GDS_DIE_LAYER = (235, 0)

CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
PERIOD_PS = float(level("period"))
SLACK_TOLERANCE_PS = 0.02 * PERIOD_PS
# The model may be pessimistic against the netlist by up to this much
MODEL_OPTIMISM_PS = 2.0
MODEL_PESSIMISM_PS = 20.0
PORT_LOAD_FF = 4.0
MISSES_SHOWN = 50

# Edge and layer of each signal port, by name
EDGES = [
    (r"^(clk|rst_n|in_\w+)$", "west", "M4"),
    (r"^rpt_\w+$", "east", "M4"),
    (r"^mon_\w+$", "south", "M5"),
    (r"^scan_\w+$", "north", "M5"),
]

# Budgets of mode func in ps, by port name: (direction, max delay)
BUDGETS = [
    (r"^in_(valid|first|last|data)$", "input", 356.0),
    (r"^in_ready$", "output", 356.0),
    (r"^rpt_ready$", "input", 489.0),
    (r"^rpt_(valid|data)$", "output", 489.0),
    (r"^mon_data$", "output", 400.0),
]
UNCERTAINTY_PS = {"setup": 25.0, "hold": 8.0}

# Eight Gram banks, a table and a list for each lane, and the monitor
MACROS = {"fakeram7_64x256": 8, "fakeram_256x64": lanes(), "fakeram7_256x32": lanes(), "margin_monitor": 1}

HANDOFF_FILES = (
    [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", "margin_monitor.lef", "margin_monitor.v",
     "margin_monitor_stim_pkg.sv"]
    + [f"{TOP}_{corner}.lib" for corner in CORNERS]
    + [f"{TOP}_{corner}.spef" for corner in CORNERS]
    + [f"margin_monitor_{corner}.lib" for corner in CORNERS]
    + [f"{TOP}_{mode}.sdc" for mode in MODES]
)

misses = []


def report(text):
    print(text)


def miss(text):
    misses.append(text)
    if len(misses) <= MISSES_SHOWN:
        print(f"MISS {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_records(path):
    """Records of one session; a session that did not reach its end is a miss."""
    if not path.exists():
        miss(f"{path.name}: no records")
        return []
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[-1] != ["end"]:
        log = path.with_suffix(".log")
        errors = [line.strip() for line in log.read_text().splitlines()
                  if re.match(r"(Error|\[ERROR)", line)] if log.exists() else []
        miss(f"{path.name}: records end early{': ' + errors[0] if errors else ''}")
        return lines[:-1]
    return lines


# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------
def parse_floats(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", text)]


def parse_liberty(path):
    """{pin: (capacitance, [(timing_type, early, {table: (variables, indices, values)})])}"""
    text = path.read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [parse_floats(index) for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[match.group(1)] = (variables, indices)
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        groups = []
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", match.group(2), re.S):
            body = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", body)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\) \{(.*?)\}", body, re.S):
                name, template, content = table.groups()
                if template == "scalar":
                    tables[name] = ([], [], parse_floats(re.search(r'values\("([^"]*)"', content).group(1)))
                    continue
                variables, indices = templates[template]
                own = [parse_floats(index) for index in re.findall(r'index_\d\("([^"]*)"\)', content)]
                indices = own or indices
                rows = [parse_floats(row) for row in re.findall(r'"([^"]*)"', content.split("values", 1)[1])]
                tables[name] = (variables, indices, rows)
            groups.append((kind.group(1) if kind else "", "sdf_cond" in body, tables))
        capacitance = re.search(r"\n      capacitance : ([0-9.]+);", match.group(2))
        pins[match.group(1)] = (float(capacitance.group(1)) if capacitance else 0.0, groups)
    return pins


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


def lookup(table, load):
    """Table value with every slew at 0 and the total output load at load."""
    variables, indices, rows = table
    if not variables:
        return rows[0]
    at = [load if variable == "total_output_net_capacitance" else 0.0 for variable in variables]
    if len(variables) == 1:
        return interpolate(indices[0], rows[0], at[0])
    column = [interpolate(indices[1], row, at[1]) for row in rows]
    return interpolate(indices[0], column, at[0])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_files(handoff, final, report_path, extraction, signoff):
    for name in HANDOFF_FILES:
        path = handoff / name
        if not path.exists() or path.stat().st_size == 0:
            miss(f"{name}: missing or empty")
    inputs = signoff.get("inputs", {})
    report(f"sign-off run {report_path}: verdict {signoff.get('verdict')}")
    for name, view in ((f"{TOP}.def", None), (f"{TOP}.gds", f"{TOP}.gds"), (f"{TOP}.v", f"{TOP}.v")):
        source = final / name
        # An ECO's run also reads its start layout, whose DEF has the same name
        keys = ([key for key in inputs if key == str(source)]
                or [key for key in inputs if key.endswith(f"final/{name}")])
        if keys:
            if not source.exists() or sha256(source) != inputs[keys[0]]:
                miss(f"{source} is not the layout that sign-off read ({keys[0]})")
            else:
                report(f"provenance {name}: sha256 equals the sign-off input {keys[0]}")
        if view and (handoff / view).exists() and source.exists() and sha256(handoff / view) != sha256(source):
            miss(f"{view} differs from {source}")
    for corner in CORNERS:
        view = handoff / f"{TOP}_{corner}.spef"
        source = extraction / f"{corner.upper()}.spef"
        if view.exists() and source.exists() and sha256(view) != sha256(source):
            miss(f"{view.name} differs from the sign-off extraction {source}")


def check_sdc(handoff):
    for mode in MODES:
        path = handoff / f"{TOP}_{mode}.sdc"
        if not path.exists():
            continue
        text = path.read_text()
        for word in ("source", "/opt/signoff", "at_mean_arrival", "mean_clock_arrival"):
            found = [number for number, line in enumerate(text.splitlines(), 1) if word in line]
            if found:
                miss(f"{path.name}: '{word}' on line {found[0]}")
        delays = re.findall(r"^set_(input|output)_delay ([0-9.]+) .*-reference_pin", text, re.M)
        report(f"sdc {path.name}: {len(text.splitlines())} lines, {len(delays)} port delays with a concrete value "
               "and a reference register, no source, no /opt/signoff")
        for command in ("create_clock", "set_propagated_clock", "set_clock_uncertainty", "set_timing_derate",
                        "set_case_analysis", "set_load", "set_driving_cell"):
            if not re.search(rf"^{command} ", text, re.M):
                miss(f"{path.name}: no {command}")
        if not delays:
            miss(f"{path.name}: no port delays")
        outside = sorted({name for name in re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)
                          if not name.startswith(PREFIX)})
        if outside:
            miss(f"{path.name}: reference pin {outside[0]} lies outside the block's prefix '{PREFIX}'")


def def_die(path):
    """Die of the DEF in um, from its header."""
    units = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                corners = [float(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(corners) != 4 or corners[:2] != [0, 0]:
                    miss(f"def: {path.name} has no units or no die from the origin: {line.strip()}")
                    return None
                return corners[2] / units, corners[3] / units
            elif fields[:1] == ["COMPONENTS"]:
                break
    miss(f"def: no DIEAREA in {path}")
    return None


def check_outline(records, gds, definition):
    """The abstract's size against the GDS die, the DEF die and the level's outline."""
    size = [line for line in records if line[0] == "size"]
    lef = (float(size[0][1]), float(size[0][2])) if size else None
    die = def_die(definition) if definition.exists() else None
    if not definition.exists():
        miss(f"def: no {definition}")
    shown = lambda box: f"{box[0]:.3f} x {box[1]:.3f}" if box else "none"
    report(f"outline {TOP}: level {shown(OUTLINE_UM)} um, lef {shown(lef)}, def {shown(die)}, gds {shown(gds)}")
    for name, box in (("lef: size", lef), ("def: die", die), ("gds: die", gds)):
        if box is None or any(abs(value - goal) > OUTLINE_TOLERANCE_UM for value, goal in zip(box, OUTLINE_UM)):
            miss(f"{name} {shown(box)} um is not the level's outline {shown(OUTLINE_UM)} um")
    for name, box in (("DEF die", die), ("GDS die", gds)):
        if lef and box and any(abs(value - other) > OUTLINE_TOLERANCE_UM for value, other in zip(lef, box)):
            miss(f"lef: size {shown(lef)} um differs from the {name} {shown(box)} um")


def check_lef(records, ports):
    width, height = OUTLINE_UM
    pins = {}
    for line in records:
        if line[0] == "pin":
            pins.setdefault(line[1], []).append((line[2], line[3], line[4], [float(value) for value in line[5:9]]))

    # Signal pins
    placed = {}
    for port in ports:
        if port not in pins:
            miss(f"lef: no pin {port}")
            continue
        expected = next(((edge, layer) for pattern, edge, layer in EDGES if re.match(pattern, base_name(port))), None)
        if expected is None:
            miss(f"lef: no edge is planned for {port}")
            continue
        for _, _, layer, (x1, y1, x2, y2) in pins[port]:
            edge = ("west" if x1 <= 0.001 else "east" if x2 >= width - 0.001
                    else "south" if y1 <= 0.001 else "north" if y2 >= height - 0.001 else "inside")
            if (edge, layer) != expected:
                miss(f"lef: {port} on {layer} at the {edge} edge, planned {expected[1]} at the {expected[0]}")
            placed.setdefault(expected, set()).add(port)
    for (edge, layer), names in sorted(placed.items()):
        report(f"lef pins {edge:5} {layer}: {len(names)}")

    # Supply pins on M9 straps across the whole block
    for net in ("VDD", "VSS"):
        shapes = pins.get(net, [])
        layers = sorted({layer for _, _, layer, _ in shapes})
        full = [box for _, _, _, box in shapes if box[1] <= 0 and box[3] >= height]
        report(f"lef pins {net}: {len(shapes)} rectangles on {' '.join(layers) or 'nothing'}, "
               f"{len(full)} across the full height")
        if layers != ["M9"] or not shapes or len(full) != len(shapes):
            miss(f"lef: {net} pins must be M9 straps across the block")
    extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
    if extra:
        miss(f"lef: pins without a port: {' '.join(extra[:5])}")

    # Obstructions
    blocked = {}
    for line in records:
        if line[0] == "obstruction":
            x1, y1, x2, y2 = [float(value) for value in line[2:6]]
            blocked.setdefault(line[1], []).append((x2 - x1) * (y2 - y1))
    for index in range(1, 10):
        layer = f"M{index}"
        share = sum(blocked.get(layer, [])) / (width * height)
        report(f"lef obstruction {layer}: {len(blocked.get(layer, []))} rectangles, {100 * share:.1f}% of the block")
        if index <= 7 and share < 0.999:
            miss(f"lef: {layer} is not blocked over the whole block")
        if index == 8 and not 0 < share < 0.5:
            miss(f"lef: M8 must be blocked at the straps only")
        if index == 9 and share > 0:
            miss(f"lef: M9 is blocked")


def check_models(records, ports, directions):
    arcs = {corner: {} for corner in CORNERS}
    model_ports = {corner: set() for corner in CORNERS}
    for line in records:
        if line[0] == "model_port":
            model_ports[line[1]].add(line[2])
        elif line[0] == "model_arc":
            arcs[line[1]].setdefault(line[4], set()).add((line[2], line[3]))
    inputs = [port for port in ports if directions[port] == "input" and port not in ("clk", "scan_en")]
    outputs = [port for port in ports if directions[port] == "output"]
    for corner in CORNERS:
        counts = ", ".join(f"{len(pairs)} {role}" for role, pairs in sorted(arcs[corner].items()))
        report(f"liberty {TOP}_{corner}: {len(model_ports[corner])} ports, {counts}")
        for port in ports:
            if port not in model_ports[corner] and base_name(port) not in model_ports[corner]:
                miss(f"{TOP}_{corner}.lib: no port {port}")
        setup = {target for _, target in arcs[corner].get("setup", set())}
        hold = {target for _, target in arcs[corner].get("hold", set())}
        launch = {target for _, target in arcs[corner].get("Reg_Clk_to_Q", set())}
        for port in inputs:
            if port not in setup:
                miss(f"{TOP}_{corner}.lib: no setup arc at {port}")
        for port in inputs:
            if port not in hold and not re.match(r"^(rst_n|scan_in\[\d+\])$", port):
                miss(f"{TOP}_{corner}.lib: no hold arc at {port}")
        for port in outputs:
            if port not in launch:
                miss(f"{TOP}_{corner}.lib: no clock-to-output arc at {port}")
        if arcs[corner] != arcs[CORNERS[0]]:
            miss(f"{TOP}_{corner}.lib: arcs differ from {TOP}_{CORNERS[0]}.lib")
    for role, pairs in sorted(arcs[CORNERS[0]].items()):
        for source, target in sorted(pairs)[:2]:
            report(f"liberty arc {role:12} {source} -> {target}")


def model_figures(handoff):
    """Per port and corner: worst setup, hold, latest and earliest output delay at zero slew."""
    figures = {}
    for corner in CORNERS:
        path = handoff / f"{TOP}_{corner}.lib"
        try:
            pins = parse_liberty(path)
        except (OSError, KeyError, AttributeError, ValueError, IndexError, TypeError) as error:
            miss(f"{path.name}: cannot read its tables ({error})")
            continue
        for pin, (capacitance, groups) in pins.items():
            for kind, early, tables in groups:
                values = {name: lookup(table, PORT_LOAD_FF + capacitance) for name, table in tables.items()
                          if name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
                if not values:
                    continue
                if kind == "setup_rising":
                    figures[(corner, pin, "setup")] = max(values.values())
                elif kind == "hold_rising":
                    figures[(corner, pin, "hold")] = max(values.values())
                elif kind == "rising_edge":
                    key = "earliest" if early else "latest"
                    figures[(corner, pin, key)] = (min if early else max)(values.values())
    return figures


def check_budgets(handoff, records_folder):
    """The model's port arcs against the budgets of the constraints.

    For a budget B counted from the reference register's clock arrival L
    (late for setup, early for hold), uncertainty U and the constraints' own
    derates on the model's delay arcs, the model gives the chip these slacks:
      input setup   T - U - B - L - setup arc
      input hold    L - U - hold arc
      output setup  T - U - B + L - late derate x latest delay
      output hold   early derate x earliest delay - L - U
    Each must equal the netlist's own port slack, timed without driving
    cells as the model was written.
    """
    figures = model_figures(handoff)
    func = handoff / f"{TOP}_func.sdc"
    constraints = func.read_text() if func.exists() else ""
    derates = dict(re.findall(r"^set_timing_derate -(early|late) ([0-9.]+)$", constraints, re.M))
    if set(derates) != {"early", "late"}:
        miss(f"{func.name}: no early and late derate for the design")
        return
    early_derate, late_derate = float(derates["early"]), float(derates["late"])
    for corner in CORNERS:
        records = read_records(records_folder / f"time_model_{corner}.txt")
        reference = [line for line in records if line[0] == "reference"]
        if len(reference) != 1:
            miss(f"time_model_{corner}: {len(reference)} reference registers, one expected")
            continue
        if not reference[0][1].startswith(PREFIX):
            miss(f"time_model_{corner}: reference register {reference[0][1]} lies outside the prefix '{PREFIX}'")
        if "none" in reference[0][2:4]:
            miss(f"time_model_{corner}: no clock arrival at the reference register {reference[0][1]}")
            continue
        early, late = float(reference[0][2]), float(reference[0][3])
        report(f"budget {corner}: reference register clock arrival {early:.1f} ps early, {late:.1f} ps late")
        worst = {}
        for line in records:
            if line[0] != "port":
                continue
            port, direction = line[1], line[2]
            budget = next((value for pattern, kind, value in BUDGETS
                           if re.match(pattern, base_name(port)) and kind == direction), None)
            if budget is None:
                continue
            setup_slack, hold_slack = float(line[3]), float(line[4])
            if direction == "input":
                setup_arc = figures.get((corner, port, "setup"))
                hold_arc = figures.get((corner, port, "hold"))
                if setup_arc is None or hold_arc is None:
                    miss(f"{TOP}_{corner}.lib: no setup or hold arc at {port}")
                    continue
                model_setup = PERIOD_PS - UNCERTAINTY_PS["setup"] - budget - late - setup_arc
                model_hold = early - UNCERTAINTY_PS["hold"] - hold_arc
                arcs = (setup_arc, hold_arc)
            else:
                latest = figures.get((corner, port, "latest"))
                earliest = figures.get((corner, port, "earliest"))
                if latest is None or earliest is None:
                    miss(f"{TOP}_{corner}.lib: no clock-to-output arc at {port}")
                    continue
                model_setup = PERIOD_PS - UNCERTAINTY_PS["setup"] - budget + late - late_derate * latest
                model_hold = early_derate * earliest - early - UNCERTAINTY_PS["hold"]
                arcs = (latest, earliest)
            for side, model, netlist in (("setup", model_setup, setup_slack), ("hold", model_hold, hold_slack)):
                if not -MODEL_PESSIMISM_PS <= model - netlist <= MODEL_OPTIMISM_PS:
                    miss(f"{TOP}_{corner}.lib {port} {side}: the model gives {model:.1f} ps of slack "
                         f"against the budget, the netlist {netlist:.1f} ps")
                group = (base_name(port), direction, budget, side)
                low, high = worst.get(group, (None, None, None, None, math.inf, -math.inf))[4:]
                if group not in worst or model < worst[group][0]:
                    worst[group] = (model, netlist, port, arcs, low, high)
                worst[group] = worst[group][:4] + (min(low, model - netlist), max(high, model - netlist))
        for (name, direction, budget, side), (model, netlist, port, arcs, low, high) in sorted(worst.items()):
            if direction == "input":
                arc = f"{side} arc {arcs[0] if side == 'setup' else arcs[1]:6.1f}"
            else:
                arc = f"clock-to-output {arcs[0] if side == 'setup' else arcs[1]:6.1f}"
            report(f"budget {corner} {direction:6} {name:9} {budget:3.0f} ps {side:5}: {arc} ps, "
                   f"slack {model:6.1f} ps by the model, {netlist:6.1f} by the netlist ({port}), "
                   f"model less netlist {low:+.1f} to {high:+.1f}")


def check_timing(records_folder, signoff):
    slack_items = {item["name"]: item["text"] for item in signoff.get("checks", {}).get("slack", {}).get("items", [])}

    def signoff_slack(kinds, mode, corner):
        values = []
        for kind in kinds:
            text = slack_items.get(f"{kind}/{mode}/{corner.upper()}")
            match = re.match(r"(-?[0-9.]+) ns", text or "")
            if not match:
                miss(f"sign-off report: no item {kind}/{mode}/{corner.upper()}")
                return None
            values.append(1000 * float(match.group(1)))
        return min(values)

    directions = {}
    for mode in MODES:
        for corner in CORNERS:
            records = read_records(records_folder / f"time_{mode}_{corner}.txt")
            for line in records:
                if line[0] == "port":
                    directions[line[1]] = line[2]
                elif line[0] == "parasitics":
                    nets, unannotated, partial, loaded = (int(value) for value in line[1:5])
                    if partial or loaded:
                        miss(f"time {mode} {corner}: {loaded} loaded nets without parasitics, {partial} partly "
                             f"({' '.join(line[5:])})")
                elif line[0] == "path":
                    report(f"time {mode} {corner} worst {'setup' if line[1] == 'max' else 'hold'} path "
                           f"{line[2]} -> {line[3]}")
            worst = {line[1]: float(line[2]) for line in records if line[0] == "worst"}
            for side, kinds in (("setup", ("setup", "output_setup")), ("hold", ("hold", "output_hold"))):
                reference = signoff_slack(kinds, mode, corner)
                if side not in worst or reference is None or not math.isfinite(worst[side]):
                    miss(f"time {mode} {corner}: no worst {side} slack")
                    continue
                difference = worst[side] - reference
                report(f"time {mode:5} {corner} {side:5}: {worst[side]:7.2f} ps, sign-off {reference:7.2f} ps, "
                       f"difference {difference:+6.2f} ps (limit {SLACK_TOLERANCE_PS:.1f})")
                if abs(difference) > SLACK_TOLERANCE_PS:
                    miss(f"time {mode} {corner} {side}: {worst[side]:.2f} ps against sign-off's {reference:.2f} ps")
    return directions


def check_gds(handoff, netlist):
    """Returns the die drawn in the GDS, (width, height) in um."""
    try:
        import klayout.db as db
    except ImportError:
        miss("gds: no klayout module to read the GDS")
        return None
    path = handoff / f"{TOP}.gds"
    if not path.exists():
        return None
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        miss(f"gds: top cells {tops}, expected {TOP} alone")
        return None
    top = layout.top_cells()[0]
    box = top.dbbox()
    report(f"gds {TOP}: {box.width():.3f} x {box.height():.3f} um, {sum(1 for _ in top.each_child_cell())} cells")
    layer = layout.find_layer(*GDS_DIE_LAYER)
    dies = [shape.dbbox() for shape in top.shapes(layer).each()] if layer is not None else []
    die = None
    if len(dies) != 1 or dies[0].left != 0 or dies[0].bottom != 0:
        miss(f"gds: {len(dies)} die shapes on layer {GDS_DIE_LAYER[0]}/{GDS_DIE_LAYER[1]}, "
             "one from the origin expected")
    else:
        die = (dies[0].width(), dies[0].height())
    counts = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.bbox().empty():
            counts[cell.name] = counts.get(cell.name, 0) + instance.size()
    text = netlist.read_text() if netlist.exists() else ""
    macros = sorted(set(re.findall(r"^\s*(fakeram\w+|margin_monitor)\s", text, re.M)))
    for name in macros:
        instances = len(re.findall(rf"^\s*{name}\s", text, re.M))
        report(f"gds reference {name}: {counts.get(name, 0)} placements with no layout, {instances} in the netlist")
        if counts.get(name, 0) != instances:
            miss(f"gds: {name} is placed {counts.get(name, 0)} times as an empty reference, "
                 f"the netlist has {instances}")
    for name, expected in sorted(MACROS.items()):
        instances = len(re.findall(rf"^\s*{name}\s", text, re.M))
        if instances != expected:
            miss(f"netlist: {instances} instances of {name}, {expected} at {lanes()} lanes")
    unexpected = sorted(set(counts) - set(macros))
    if unexpected:
        miss(f"gds: cells without layout that are not macros: {' '.join(unexpected)}")
    if not macros:
        miss("gds: no macro references found")
    return die


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    handoff, records_folder = Path(sys.argv[1]), Path(sys.argv[2])
    report_path, extraction, definition = Path(sys.argv[3]), Path(sys.argv[4]), Path(sys.argv[5])
    try:
        signoff = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        signoff = {}
        miss(f"sign-off report {report_path}: {error}")

    def guarded(check, *arguments):
        try:
            return check(*arguments)
        except (IndexError, KeyError, ValueError, OSError) as error:
            miss(f"{check.__name__}: stopped on {type(error).__name__} {error}")

    guarded(check_files, handoff, definition.parent, report_path, extraction, signoff)
    guarded(check_sdc, handoff)
    directions = guarded(check_timing, records_folder, signoff) or {}
    ports = sorted(directions)
    if not ports:
        miss("time: no ports found in the netlist")
    read = read_records(records_folder / "read.txt")
    guarded(check_lef, read, ports)
    guarded(check_models, read, ports, directions)
    guarded(check_budgets, handoff, records_folder)
    gds = guarded(check_gds, handoff, handoff / f"{TOP}.v")
    guarded(check_outline, read, gds, definition)

    if misses:
        if len(misses) > MISSES_SHOWN:
            print(f"MISS and {len(misses) - MISSES_SHOWN} more")
        print(f"views-check: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("views-check: PASS")


if __name__ == "__main__":
    main()
