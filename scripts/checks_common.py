# ============================================================================
# checks_common.py : readers and verdict lines for the project's checks
# ============================================================================
import glob
import os
import re
import sys

import level

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def figure(name, value):
    if isinstance(value, float):
        value = f"{value:.3f}"
    print(f"FIGURE {name} {value}", flush=True)


def passed(reason):
    print(f"PASS {reason}", flush=True)
    sys.exit(0)


def failed(reason):
    print(f"FAIL {reason}", flush=True)
    sys.exit(1)


def run_guarded(main):
    # A crash or an unreadable input is a failure, never a silent exit.
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        failed(f"cannot run: {type(error).__name__}: {error}")


def level_setting(name):
    """A value of the level setting; an unset one fails the check."""
    try:
        return level.level(name)
    except SystemExit as stop:
        if isinstance(stop.code, str):
            failed(f"cannot run: {stop.code}")
        raise


def read_text(path):
    if not os.path.isfile(path):
        failed(f"cannot run: missing file {path}")
    with open(path, encoding="utf-8", errors="replace") as stream:
        return stream.read()


# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        failed("cannot run: FLOW_HOME is not set")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    files += sorted(glob.glob(os.path.join(lef_dir, "fakeram*.lef")))
    if not files:
        failed(f"cannot run: no LEF files in {lef_dir}")
    return files


def read_lef_masters(paths):
    """Return {master: (width_um, height_um, class)} and {site: (w, h)}."""
    masters = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                           kind.group(1) if kind else "")
        for match in re.finditer(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return masters, sites


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def cell_models(masters, work):
    """Kit cell models read in place, with wrappers for the LVT and SLVT names."""
    cell_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not files:
        failed(f"cannot run: no cell models in {cell_dir}")
    headers = {}
    for path in files:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^module\s+(\S+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                outputs |= {p.strip() for p in declaration.group(1).split(",")}
            ports = [p.strip() for p in match.group(2).split(",") if p.strip()]
            headers[match.group(1)] = (ports, outputs)

    wrappers = []
    for master in sorted(masters):
        flavour = re.search(r"_ASAP7_75t_(L|SL|SRAM)$", master)
        if not flavour:
            continue
        base = master[: flavour.start()] + "_ASAP7_75t_R"
        if base not in headers:
            failed(f"cannot run: no model for {master}")
        ports, outputs = headers[base]
        lines = [f"module {master} ({', '.join(ports)});"]
        lines += [f"  {'output' if p in outputs else 'input'} {p};" for p in ports]
        lines.append(f"  {base} base_cell ({', '.join(f'.{p}({p})' for p in ports)});")
        lines.append("endmodule")
        wrappers.append("\n".join(lines))
    wrapper_file = os.path.join(work, "flavour_wrappers.v")
    with open(wrapper_file, "w") as stream:
        stream.write("\n\n".join(wrappers) + "\n")
    return files + [wrapper_file]


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
STDCELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def is_standard_cell(master):
    return bool(STDCELL.search(master))


def is_physical_only(master):
    return bool(PHYSICAL_ONLY.match(master))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    text = read_text(path)
    design = {"path": path}

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        failed(f"cannot run: no UNITS line in {path}")
    design["dbu"] = int(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        failed(f"cannot run: no DIEAREA in {path}")
    points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) != 2:
        failed(f"cannot run: DIEAREA of {path} is not a rectangle")
    design["die"] = (points[0][0], points[0][1], points[1][0], points[1][1])

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+))?\s*;",
                             text, re.M):
        rows.append({"site": match.group(2), "x": int(match.group(3)), "y": int(match.group(4)),
                     "count_x": int(match.group(6) or 1), "count_y": int(match.group(7) or 1),
                     "step_x": int(match.group(8) or 0), "step_y": int(match.group(9) or 0)})
    design["rows"] = rows

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        failed(f"cannot run: no COMPONENTS section in {path}")
    components = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            failed(f"cannot run: unparsed component in {path}: {entry[:80]}")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        name = match.group(1).replace("\\", "")
        components.append({"name": name, "master": match.group(2),
                           "status": place.group(1) if place else "UNPLACED",
                           "x": int(place.group(2)) if place else None,
                           "y": int(place.group(3)) if place else None,
                           "orient": place.group(4) if place else None})
    if len(components) != int(section.group(1)):
        failed(f"cannot run: {path} declares {section.group(1)} components and lists {len(components)}")
    design["components"] = components
    return design


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def _bits(expression, widths):
    """Expand a connection to a list of single-bit net names, MSB first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(f"unparsed concatenation {expression[:60]}")
        bits = []
        for part in _split_top(expression[1:-1]):
            bits += _bits(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        if constant.group(2) == "h":
            digits = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{d}" for d in digits]
    selected = re.fullmatch(r"(" + IDENT + r")\s*\[\s*(\d+)\s*\]", expression)
    if selected:
        return [f"{selected.group(1).strip()}[{int(selected.group(2))}]"]
    ranged = re.fullmatch(r"(" + IDENT + r")\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
    if ranged:
        name, high, low = ranged.group(1).strip(), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    plain = re.fullmatch(IDENT, expression)
    if plain:
        name = expression.strip()
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]
    raise ValueError(f"unparsed connection {expression[:60]}")


def _split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [p for p in parts if p.strip()]


def read_netlist(path, top=None):
    """Return ports, instances and assigns of one flat module."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = list(re.finditer(r"\bmodule\s+(" + IDENT + r")\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b",
                               text, re.S))
    if not modules:
        failed(f"cannot run: no module in {path}")
    chosen = [m for m in modules if top is None or m.group(1) == top]
    if len(chosen) != 1:
        failed(f"cannot run: expected one module {top or ''} in {path}, found {len(chosen)}")
    body = chosen[0].group(3)

    widths = {}
    ports = {}
    statements = [s.strip() for s in body.split(";")]
    for statement in statements:
        declaration = re.match(r"(input|output|inout|wire)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)",
                               statement, re.S)
        if not declaration:
            continue
        for name in declaration.group(4).split(","):
            name = name.strip()
            if not name:
                continue
            if declaration.group(2) is not None:
                widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
            if declaration.group(1) != "wire":
                ports[name] = declaration.group(1)

    instances = []
    assigns = []
    for statement in statements:
        if not statement or re.match(r"(input|output|inout|wire|reg)\b", statement):
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
        if assign:
            left = _bits(assign.group(1), widths)
            right = _bits(assign.group(2), widths)
            if len(left) != len(right):
                raise ValueError(f"assign of unequal widths: {statement[:80]}")
            assigns += list(zip(left, right))
            continue
        instance = re.match(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise ValueError(f"unparsed statement in {path}: {statement[:80]}")
        pins = {}
        for pin in re.finditer(r"\.\s*(" + IDENT + r")\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)",
                               instance.group(3).strip(), re.S):
            pins[pin.group(1)] = _bits(pin.group(2), widths)
        instances.append({"master": instance.group(1), "name": instance.group(2).lstrip("\\"),
                          "pins": pins})
    return {"ports": ports, "widths": widths, "instances": instances, "assigns": assigns}
