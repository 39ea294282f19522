#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin tables of the block from its final DEF
# ============================================================================
import argparse
import hashlib
import re
import sys
import textwrap

from level import level, outline

EDGES = ("west", "east", "south", "north")

# Coordinate that runs along the edge, and the order of the table
ALONG = {"west": (1, "south to north"), "east": (1, "south to north"),
         "south": (0, "west to east"), "north": (0, "west to east")}


def fail(reason):
    sys.exit(f"pin_table: {reason}")


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in {path}")
    return int(match.group(1)), match.group(2)


def um(value, dbu):
    return f"{value / dbu:.3f}"


def read_pins(text, path):
    declared, body = section(text, "PINS", path)
    pins = []
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        if not name or not direction:
            fail(f"unparsed pin in {path}: {entry[:80]}")
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            entry)
        place = re.findall(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        pins.append({"name": name.group(1).replace("\\", ""),
                     "direction": direction.group(1).lower(),
                     "use": use.group(1) if use else "SIGNAL",
                     "shapes": [(layer, *map(int, box)) for layer, *box in shapes],
                     "place": place})
    if len(pins) != declared:
        fail(f"{path} declares {declared} pins and lists {len(pins)}")
    return pins


def signal_pin(pin, die, path):
    if len(pin["shapes"]) != 1 or len(pin["place"]) != 1:
        fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes and {len(pin['place'])} placements")
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    px, py, orient = pin["place"][0]
    if orient != "N":
        fail(f"pin {pin['name']} is placed in orientation {orient}, which this script does not turn")
    box = (int(px) + x1, int(py) + y1, int(px) + x2, int(py) + y2)
    touching = [edge for edge, hit in zip(EDGES, (box[0] == die[0], box[2] == die[2],
                                                 box[1] == die[1], box[3] == die[3])) if hit]
    if len(touching) != 1:
        fail(f"pin {pin['name']} of {path} touches {len(touching)} edges")
    return {"name": pin["name"], "direction": pin["direction"], "layer": layer, "edge": touching[0],
            "box": box, "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)}


def read_straps(text, path, nets):
    """Return {(net, layer): [(x1, y1, x2, y2, width)]} of the supply stripes."""
    _, body = section(text, "SPECIALNETS", path)
    straps = {}
    net = None
    for line in body.splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s*SHAPE\s+STRIPE\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
        if not match or net not in nets:
            continue
        layer, width, x1, y1, x2, y2 = match.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        straps.setdefault((net, layer), []).append((x1, y1, x2, y2, int(width)))
    return straps


def port_names(pins):
    """Ports of a list of pin bits, buses as name[high:low]."""
    buses = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        buses.setdefault(base, []).append(bit)
    names = []
    for base in sorted(buses):
        bits = buses[base]
        if bits == [None]:
            names.append(base)
        elif None in bits or sorted(bits) != list(range(len(bits))):
            fail(f"bus {base} is not a plain vector from bit 0")
        else:
            names.append(f"{base}[{len(bits) - 1}:0]")
    return names


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF of the block")
    parser.add_argument("output", help="reStructuredText file to write")
    args = parser.parse_args()

    with open(args.def_file, "rb") as stream:
        raw = stream.read()
    digest = hashlib.sha256(raw).hexdigest()
    text = raw.decode()

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not design or not units or not die:
        fail(f"no DESIGN, UNITS or rectangular DIEAREA in {args.def_file}")
    dbu = int(units.group(1))
    die = tuple(map(int, die.groups()))
    if die[:2] != (0, 0):
        fail(f"the outline of {args.def_file} does not start at the origin")
    if design.group(1) != level("top"):
        fail(f"{args.def_file} holds {design.group(1)}, the level's top is {level('top')}")
    if any(abs(size / dbu - goal) > 0.0005 for size, goal in zip(die[2:], outline())):
        fail(f"the die of {args.def_file} is {um(die[2], dbu)} x {um(die[3], dbu)} um, "
             f"the level's outline {level('outline')}")

    pins = read_pins(text, args.def_file)
    signals = [signal_pin(pin, die, args.def_file) for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = {pin["name"]: pin for pin in pins if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        fail(f"{args.def_file} has no supply pins")

    # Summary by edge
    summary = []
    for edge in EDGES:
        on_edge = [pin for pin in signals if pin["edge"] == edge]
        if not on_edge:
            continue
        index, _ = ALONG[edge]
        along = sorted(pin["centre"][index] for pin in on_edge)
        summary.append((edge, ", ".join(sorted({pin["layer"] for pin in on_edge})), len(on_edge),
                        f"{um(along[0], dbu)} to {um(along[-1], dbu)}", ", ".join(port_names(on_edge))))

    # Signal pins by edge
    out = [f".. Generated by scripts/pin_table.py from the final DEF of {design.group(1)},",
           f"   sha256 {digest}.",
           "   Do not edit: run the script again on a new layout.",
           ""]
    out += textwrap.wrap(f"The {len(signals)} signal pins are grouped by edge as listed below. The span is "
                         "the range of pin centres along the edge, in um from the southwest corner.", 78)
    out.append("")
    out += [".. list-table::", "   :header-rows: 1", "   :widths: 10 8 8 22 52", "",
            "   * - Edge", "     - Layer", "     - Pins", "     - Span", "     - Ports"]
    for edge, layers, count, span, names in summary:
        out += [f"   * - {edge.capitalize()}", f"     - {layers}", f"     - {count}", f"     - {span}",
                f"     - ``{'``, ``'.join(names.split(', '))}``"]
    out.append("")
    counts = []
    for edge in EDGES:
        on_edge = [pin for pin in signals if pin["edge"] == edge]
        if not on_edge:
            continue
        index, order = ALONG[edge]
        on_edge.sort(key=lambda pin: (pin["centre"][index], pin["name"]))
        sizes = {(pin["box"][2] - pin["box"][0], pin["box"][3] - pin["box"][1]) for pin in on_edge}
        layers = sorted({pin["layer"] for pin in on_edge})
        fixed = {"west": "x = 0", "east": f"x = {um(die[2], dbu)}",
                 "south": "y = 0", "north": f"y = {um(die[3], dbu)}"}[edge]
        if len(sizes) == 1:
            (width, height), = sizes
            shape = f"Every pin is {um(width, dbu)} x {um(height, dbu)} um on {' and '.join(layers)}."
        else:
            shape = f"The pins lie on {' and '.join(layers)} and differ in size."
        out += textwrap.wrap(f"The {edge} edge ({fixed}) carries the {len(on_edge)} pins below, "
                             f"listed from {order}. {shape} The coordinates are the centres of the pin "
                             f"shapes, in um from the southwest corner.", 78)
        out.append("")
        rows = [(pin["name"], pin["direction"], pin["layer"], um(pin["centre"][0], dbu), um(pin["centre"][1], dbu))
                for pin in on_edge]
        out += simple_table(("Pin", "Direction", "Layer", "x", "y"), rows)
        out.append("")
        counts.append(f"{edge} {len(on_edge)}")

    # Supply straps on the top layer of each supply pin
    rows = []
    for name in sorted(supplies):
        layers = sorted({shape[0] for shape in supplies[name]["shapes"]}, key=lambda layer: int(layer[1:]))
        top = layers[-1]
        straps = read_straps(text, args.def_file, {name}).get((name, top), [])
        vertical = [strap for strap in straps if strap[0] == strap[2]]
        if not vertical or len(vertical) != len(straps):
            fail(f"{name} has no vertical stripes on {top}, or other shapes there")
        centres = sorted(strap[0] for strap in vertical)
        widths = {strap[4] for strap in vertical}
        spans = {(min(strap[1], strap[3]), max(strap[1], strap[3])) for strap in vertical}
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if len(widths) != 1 or len(spans) != 1 or len(steps) > 1:
            fail(f"the {top} stripes of {name} differ in width, length or pitch")
        (width,), ((low, high),) = widths, spans
        if low > die[1] or high < die[3]:
            fail(f"the {top} stripes of {name} do not run the full height of the block")
        pitch = um(steps.pop(), dbu) if steps else "none"
        rows.append((name, top, len(centres), um(width, dbu), um(centres[0], dbu), um(centres[-1], dbu), pitch,
                     f"{um(low, dbu)} to {um(high, dbu)}"))
        counts.append(f"{name} {len(centres)} straps on {top}")
    out += textwrap.wrap("The supply pins are the vertical straps listed below. Each strap runs the full "
                         "height of the block, and the strap centres lie at the first x plus a whole "
                         "number of pitches.", 78)
    out.append("")
    out += simple_table(("Net", "Layer", "Straps", "Width", "First x", "Last x", "Pitch", "y"), rows)

    with open(args.output, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"pin_table: {len(signals)} signal pins ({', '.join(counts)}) written to {args.output}")


if __name__ == "__main__":
    main()
