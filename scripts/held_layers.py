#!/usr/bin/env python3
# ============================================================================
# held_layers.py : held layers, cells and fill against the base DEF
# ============================================================================
"""Compares the result of a metal-only change with its base DEF. Every cell
and fill cell must keep its master, place and orientation, every shape on a
held layer must stay, and only the changed nets may have other wiring. The
open layers are M2 to M5 and V1 to V4; every other layer is held. The M1
enclosure of a V1 via counts as held metal unless it lies inside an M1 shape
of the cell under it, where the mask does not change."""

import argparse
import collections
import re

from checks_common import failed, figure, passed, read_def, read_text, run_guarded

OPEN_LAYERS = {"M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SHOWN = 20


# ----------------------------------------------------------------------------
# LEF: via layers and shapes, cell M1 shapes
# ----------------------------------------------------------------------------
def read_lefs(paths, dbu):
    vias = {}
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            shapes = collections.defaultdict(list)
            for layer, body in re.findall(r"\bLAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|$)", match.group(2), re.S):
                for rect in re.findall(r"\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
                    shapes[layer].append(tuple(round(float(value) * dbu) for value in rect))
            vias[match.group(1)] = dict(shapes)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            rects = []
            for layer, shapes in re.findall(r"\bLAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|\bEND\b)", body, re.S):
                if layer != "M1":
                    continue
                for rect in re.findall(r"\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
                    rects.append(tuple(round(float(value) * dbu) for value in rect))
            if size:
                cells[match.group(1)] = (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu), rects)
    return vias, cells


def placed(rect, width, height, x, y, orient):
    """A master's rectangle at its place, by the DEF orientation rules."""
    x1, y1, x2, y2 = rect
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FW":
            point = (py, px)
        elif orient == "FE":
            point = (height - py, width - px)
        else:
            failed(f"cannot run: orientation {orient}")
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


# ----------------------------------------------------------------------------
# DEF wiring
# ----------------------------------------------------------------------------
def def_vias(path):
    """{via: [layers]} of the DEF VIAS section."""
    text = read_text(path)
    section = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", text, re.M | re.S)
    layers = {}
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            given = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
            found = list(given.groups()) if given else re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", match.group(2))
            layers[match.group(1)] = found
    return layers


def entries(path, section, required):
    """(name, tokens) of each entry of a NETS or SPECIALNETS section."""
    inside = False
    name = None
    words = []
    with open(path, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            if not inside:
                if re.match(rf"\s*{section}\s+\d+\s*;", line):
                    inside = True
                continue
            if re.match(rf"\s*END\s+{section}\b", line):
                if name is not None:
                    failed(f"cannot run: {path}: the entry of {name} has no end")
                return
            for word in line.split():
                if name is None:
                    if word != "-":
                        failed(f"cannot run: {path}: unparsed word {word} in {section}")
                    name = ""
                    continue
                if name == "":
                    name = word
                    continue
                if word == ";":
                    yield name, words
                    name = None
                    words = []
                else:
                    words.append(word)
    if not inside:
        if required:
            failed(f"cannot run: {path} has no {section} section")
        return
    failed(f"cannot run: {path}: {section} has no end")


def statements(words):
    """Routing statements of a net entry, each from its layer on, and the
    RECT and POLYGON shapes of a special net."""
    found = []
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "+" and following in WIRING_KEYWORDS:
            index += 3 if following == "SHIELD" else 2
            current = []
            found.append(current)
            continue
        if word == "+" and following in ("RECT", "POLYGON"):
            close = index + 2
            while close < len(words) and words[close] != "+":
                close += 1
            found.append([following] + words[index + 2:close])
            current = None
            index = close
            continue
        if word == "+" and following not in ("SHAPE", "STYLE", "MASK"):
            current = None
        elif word == "NEW" and current is not None:
            current = []
            found.append(current)
        elif current is not None:
            current.append(word)
        index += 1
    return found


def wiring(words, via_layers):
    """Drawn objects of a net's wiring, each with the layers it lies on."""
    objects = []
    for statement in statements(words):
        if statement[0] in ("RECT", "POLYGON"):
            objects.append(((statement[0].lower(), statement[1], tuple(statement[2:])), (statement[1],)))
            continue
        layer = statement[0]
        index = 1
        while index < len(statement) and statement[index] != "(":
            index += 1
        settings = tuple(statement[1:index])
        last = None
        while index < len(statement):
            word = statement[index]
            if word == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                here = (x, y) + tuple(values[2:])
                if last is not None and not (index > 0 and statement[index - 1] == "VIRTUAL"):
                    objects.append((("wire", layer, tuple(sorted([last, here])), settings), (layer,)))
                last = here
                index = close
            elif word == "RECT":
                close = statement.index(")", index)
                objects.append((("patch", layer, last, tuple(statement[index + 2:close]), settings), (layer,)))
                index = close
            elif word in ("MASK",):
                index += 1
            elif word == "VIRTUAL":
                pass
            elif word in via_layers:
                extra = []
                while index + 1 < len(statement) and (
                        re.fullmatch(r"N|S|E|W|FN|FS|FE|FW", statement[index + 1])
                        or statement[index + 1] in ("DO", "BY", "STEP")
                        or re.fullmatch(r"-?\d+", statement[index + 1])):
                    index += 1
                    extra.append(statement[index])
                objects.append((("via", word, last, tuple(extra)), tuple(via_layers[word])))
                metals = [name for name in via_layers[word] if name.startswith("M")]
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
            else:
                failed(f"cannot run: unparsed routing word {word} on {layer}")
            index += 1
    return objects


def net_shapes(path, via_layers):
    """{(section, net): Counter of drawn objects}"""
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for name, words in entries(path, section, section == "NETS"):
            nets[(section, name)] = collections.Counter(wiring(words, via_layers))
    return nets


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("base", help="DEF of the base")
    parser.add_argument("result", help="DEF after the change")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("--changed", help="nets that may be routed again, one a line")
    parser.add_argument("--v1-nets", help="write the nets whose V1 vias changed inside their pins' M1")
    args = parser.parse_args()

    base = read_def(args.base)
    result = read_def(args.result)
    dbu = base["dbu"]
    vias, cells = read_lefs(args.lef, dbu)
    via_layers = {name: sorted(shapes) for name, shapes in vias.items()}
    base_vias = dict(via_layers, **def_vias(args.base))
    result_vias = dict(via_layers, **def_vias(args.result))
    changed = set()
    if args.changed:
        changed = {line.strip() for line in read_text(args.changed).splitlines() if line.strip()}

    faults = []

    # Cells and fill
    before = {cell["name"]: cell for cell in base["components"]}
    after = {cell["name"]: cell for cell in result["components"]}
    for name in sorted(before.keys() - after.keys()):
        faults.append(f"cell {name} removed")
    for name in sorted(after.keys() - before.keys()):
        faults.append(f"cell {name} added")
    for name in sorted(before.keys() & after.keys()):
        old, new = before[name], after[name]
        for item in ("master", "status", "x", "y", "orient"):
            if old[item] != new[item]:
                faults.append(f"cell {name}: {item} {old[item]} became {new[item]}")
    figure("cells_compared", len(before))

    # Wiring, net by net
    base_nets = net_shapes(args.base, base_vias)
    result_nets = net_shapes(args.result, result_vias)
    rerouted = []
    held = collections.Counter()
    for key in sorted(base_nets.keys() | result_nets.keys()):
        old = base_nets.get(key, collections.Counter())
        new = result_nets.get(key, collections.Counter())
        if old == new:
            continue
        rerouted.append(key)
        section, name = key
        if name not in changed or section == "SPECIALNETS":
            faults.append(f"{section.lower()} {name}: wiring changed, and the net is not a changed net")
        for sign, difference in (("-", old - new), ("+", new - old)):
            for drawn, layers in difference.elements():
                for layer in layers:
                    if layer not in OPEN_LAYERS:
                        held[(sign, layer, drawn, name)] += 1
    figure("nets_rerouted", len(rerouted))

    # V1 enclosures on M1 that lie inside a cell's own M1 shape
    grid = collections.defaultdict(list)
    step = 5 * dbu
    for cell in result["components"]:
        if cell["x"] is None or cell["master"] not in cells:
            continue
        width, height, rects = cells[cell["master"]]
        span = max(width, height)
        for gx in range(cell["x"] // step, (cell["x"] + span) // step + 1):
            for gy in range(cell["y"] // step, (cell["y"] + span) // step + 1):
                grid[(gx, gy)].append(cell)

    def covered(rect):
        for cell in grid.get((rect[0] // step, rect[1] // step), []):
            width, height, rects = cells[cell["master"]]
            for shape in rects:
                box = placed(shape, width, height, cell["x"], cell["y"], cell["orient"])
                if box[0] <= rect[0] and box[1] <= rect[1] and box[2] >= rect[2] and box[3] >= rect[3]:
                    return True
        return False

    enclosures = 0
    v1_vias = collections.defaultdict(lambda: {"+": [], "-": []})
    for (sign, layer, drawn, name), number in sorted(held.items(), key=str):
        if drawn[0] == "via" and layer == "M1" and drawn[1] in vias and drawn[2] is not None \
                and "V1" in vias[drawn[1]]:
            x, y = (int(value) for value in drawn[2][:2])
            boxes = [(x + a, y + b, x + c, y + d) for a, b, c, d in vias[drawn[1]].get("M1", [])]
            if boxes and all(covered(box) for box in boxes):
                enclosures += number
                v1_vias[(drawn[1], x, y)][sign].extend([name] * number)
                continue
        where = " ".join(str(part) for part in drawn[1:] if part not in ((), None))
        faults.append(f"{layer} {sign}{drawn[0]} {where} of {name}")
    figure("held_shape_differences", sum(held.values()))
    figure("v1_enclosures_inside_cell_m1", enclosures)

    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    if len(faults) > SHOWN:
        print(f"  ... and {len(faults) - SHOWN} more")
    if faults:
        failed(f"{len(faults)} differences from {args.base} on held layers, cells or other nets")
    if args.v1_nets:
        # A via that only passes to another net at the same place is no
        # change of the layout
        v1_nets = set()
        for signs in v1_vias.values():
            surplus = len(signs["+"]) - len(signs["-"])
            v1_nets.update(signs["+"] if surplus > 0 else signs["-"] if surplus < 0 else [])
        with open(args.v1_nets, "w", encoding="utf-8") as stream:
            stream.write("".join(f"{name}\n" for name in sorted(v1_nets)))
    passed(f"{len(before)} cells and every held layer as in {args.base}; "
           f"{len(rerouted)} changed nets routed again")


if __name__ == "__main__":
    run_guarded(main)
