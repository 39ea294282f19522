#!/usr/bin/env python3
# ============================================================================
# def_trim.py : trim nets that only lost pins, keep their pin vias
# ============================================================================
"""Trims the wiring of changed nets that only lost pins in the patched DEF
and run on held layers, so that their other wiring stays as in the base. The
V1 via on each lost pin moves to the pin's present net, and the branch that
served the pin is cut back on the open layers up to the rest of the net.
Every other changed net is listed for the router."""

import argparse
import collections
import re
import sys

from held_layers import placed

OPEN_METALS = {"M2", "M3", "M4", "M5"}
OPEN_CUTS = {"V2", "V3", "V4"}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
TOKEN = re.compile(r"\S+")


def stop(message):
    print(f"def_trim: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path, encoding="utf-8") as stream:
            return stream.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# LEF: layer widths, via shapes, pin shapes
# ----------------------------------------------------------------------------
def rects(body, dbu):
    return [tuple(round(float(value) * dbu) for value in rect)
            for rect in re.findall(r"\bRECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]


def read_lefs(paths, dbu):
    widths, vias, masters = {}, {}, {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"\bTYPE\s+ROUTING\b", match.group(2)):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(2), re.M)
                if width:
                    widths[match.group(1)] = round(float(width.group(1)) * dbu)
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            shapes = collections.defaultdict(list)
            for layer, body in re.findall(r"\bLAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|$)", match.group(2), re.S):
                shapes[layer] += rects(body, dbu)
            vias[match.group(1)] = dict(shapes)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                shapes = []
                for layer, layer_body in re.findall(r"\bLAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|\bEND\b)", pin_body, re.S):
                    shapes += [(layer, rect) for rect in rects(layer_body, dbu)]
                pins[pin] = shapes
            masters[match.group(1)] = (round(float(size.group(1)) * dbu), round(float(size.group(2)) * dbu), pins)
    return widths, vias, masters


def def_via_shapes(text):
    """Shapes of the DEF VIAS section's vias given by rectangles."""
    vias = {}
    section = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match or "VIARULE" in match.group(2):
                continue
            shapes = collections.defaultdict(list)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2)):
                shapes[layer].append((int(x1), int(y1), int(x2), int(y2)))
            vias[match.group(1)] = dict(shapes)
    return vias


# ----------------------------------------------------------------------------
# DEF net entries
# ----------------------------------------------------------------------------
def net_entries(text, path):
    """{net: (start, end)} character spans of the NETS section's entries."""
    section = re.search(r"^\s*NETS\s+\d+\s*;[^\n]*\n(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not section:
        stop(f"{path} has no NETS section")
    entries = {}
    position = section.start(1)
    name = None
    for line in section.group(1).splitlines(keepends=True):
        if name is None:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name, start = match.group(1), position
            elif line.strip():
                stop(f"{path}: no net entry starts at '{line.strip()[:60]}'")
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (start, position + len(line.rstrip()))
            name = None
        position += len(line)
    if name is not None:
        stop(f"{path}: the entry of {name} has no end")
    return entries


def connections(body):
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+", 1)[0]))


def statements(body):
    """(keyword, [statement text]) of each wiring group of a net entry."""
    words = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(body)]
    groups = []
    current = None
    start = None
    index = 0
    while index < len(words):
        word = words[index][0]
        following = words[index + 1][0] if index + 1 < len(words) else ""
        if word == "+" or word == "NEW" or word == ";":
            if current is not None and start is not None:
                current[1].append(body[start:words[index - 1][2]])
                start = None
            if word == "+" and following in WIRING_KEYWORDS:
                current = (following, [])
                groups.append(current)
                start = words[index + 2][1]
                index += 2
                continue
            if word == "+":
                current = None
            elif word == "NEW" and current is not None:
                start = words[index + 1][1]
        index += 1
    return groups


def shapes_of(statement, widths, vias):
    """(layer, rect) shapes of one routing statement."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    width = widths.get(layer)
    shapes = []
    last = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if last is not None:
                if width is None:
                    stop(f"no width of layer {layer}")
                half = width // 2
                ends = []
                for px, py, ext in (last, point):
                    ends.append((px, py, half if ext is None else ext))
                (ax, ay, ae), (bx, by, be) = sorted(ends)
                if ay == by:
                    shapes.append((layer, (ax - ae, ay - half, bx + be, by + half)))
                elif ax == bx:
                    shapes.append((layer, (ax - half, ay - ae, bx + half, by + be)))
                else:
                    stop(f"diagonal wire in '{statement}'")
            last = point
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
            shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            index = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in vias:
            for via_layer, boxes in vias[word].items():
                for x1, y1, x2, y2 in boxes:
                    shapes.append((via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
            index += 1
        else:
            stop(f"unparsed word {word} in '{statement}'")
    return shapes


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("base", help="final DEF of the base")
    parser.add_argument("patched", help="DEF of the patch step")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("-o", "--output", required=True, help="trimmed DEF")
    parser.add_argument("--route", required=True, help="nets left for the router, one a line")
    args = parser.parse_args()

    changed = [line.strip() for line in read_text(args.nets).splitlines() if line.strip()]
    if not changed:
        stop(f"{args.nets} lists no net")
    base_text = read_text(args.base)
    text = read_text(args.patched)
    dbu = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    widths, vias, masters = read_lefs(args.lef, dbu)
    vias.update(def_via_shapes(text))
    base_entries = net_entries(base_text, args.base)
    entries = net_entries(text, args.patched)

    # Cells' places, and every pin's present net
    components = {}
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", section.group(1)):
        components[name] = (master, int(x), int(y), orient)
    owner = {}
    for name, (start, end) in entries.items():
        for pin in connections(text[start:end]):
            owner[pin] = name

    def pin_shapes(pin):
        instance, terminal = pin
        if instance == "PIN" or instance not in components:
            return None
        master, x, y, orient = components[instance]
        if master not in masters or terminal not in masters[master][2]:
            stop(f"no LEF shapes of {master} pin {terminal}")
        width, height, pins = masters[master]
        return [(layer, placed(rect, width, height, x, y, orient)) for layer, rect in pins[terminal]]

    trimmed = {}
    moved = collections.defaultdict(list)
    route = []
    for name in changed:
        if name not in entries:
            stop(f"{name} is not in {args.patched}")
        body = text[entries[name][0]:entries[name][1]]
        if name not in base_entries:
            route.append(name)
            continue
        before = connections(base_text[base_entries[name][0]:base_entries[name][1]])
        after = connections(body)
        lost = before - after
        if not lost or not after <= before or any(pin[0] == "PIN" for pin in before):
            route.append(name)
            continue

        # Only wiring on held layers is worth keeping, since the router
        # settles spacing best with the whole net free
        groups = statements(body)
        items = [(keyword, statement, shapes_of(statement, widths, vias))
                 for keyword, group in groups for statement in group]
        if not any(layer not in OPEN_METALS | OPEN_CUTS | {"M1", "V1"} for _, _, shapes in items for layer, _ in shapes):
            route.append(name)
            continue
        terminals = [shape for pin in after for shape in pin_shapes(pin)]
        lost_shapes = {pin: pin_shapes(pin) for pin in lost}

        # V1 vias on lost pins go to the pins' present nets
        keep = [True] * len(items)
        for index, (keyword, statement, shapes) in enumerate(items):
            cuts = [rect for layer, rect in shapes if layer == "V1"]
            if not cuts:
                continue
            for pin, pin_rects in lost_shapes.items():
                if any(layer == "M1" and touch(cut, rect) for cut in cuts for layer, rect in pin_rects):
                    keep[index] = False
                    if pin in owner:
                        moved[owner[pin]].append(statement)
                    else:
                        print(f"def_trim: {name}: via on {pin[0]}/{pin[1]} dropped, the pin has no net")

        # Dead branches cut back on the open layers
        def held(shapes):
            return any(layer not in OPEN_METALS and layer not in OPEN_CUTS for layer, _ in shapes)

        def neighbours(first, second):
            return any(a_layer == b_layer and a_layer.startswith("M") and touch(a, b)
                       for a_layer, a in items[first][2] for b_layer, b in items[second][2])

        def on_terminal(index):
            return any(layer == pin_layer and touch(rect, pin_rect)
                       for layer, rect in items[index][2] for pin_layer, pin_rect in terminals)

        links = {index: {other for other in range(len(items)) if other != index and neighbours(index, other)}
                 for index in range(len(items))}

        def joined(members, without):
            """Whether the kept items in members meet without the item given."""
            members = [other for other in members if keep[other] and other != without]
            if len(members) < 2:
                return True
            seen = {members[0]}
            frontier = [members[0]]
            while frontier:
                index = frontier.pop()
                for other in links[index]:
                    if keep[other] and other != without and other not in seen:
                        seen.add(other)
                        frontier.append(other)
            return all(other in seen for other in members)

        # From the moved vias outward, an item goes when it serves no pin,
        # lies on open layers, and its neighbours meet without it
        frontier = [other for index in range(len(items)) if not keep[index] for other in links[index]]
        while frontier:
            index = frontier.pop()
            if not keep[index] or held(items[index][2]) or on_terminal(index):
                continue
            if joined(links[index], index):
                keep[index] = False
                frontier += [other for other in links[index] if keep[other]]

        # The rest must stay one piece that reaches every remaining pin
        remaining = [index for index in range(len(items)) if keep[index]]
        seen = set(remaining[:1])
        frontier = list(seen)
        while frontier:
            index = frontier.pop()
            for other in links[index]:
                if keep[other] and other not in seen:
                    seen.add(other)
                    frontier.append(other)
        if seen != set(remaining):
            stop(f"{name}: the trimmed wiring falls apart")
        for pin in after:
            shapes = pin_shapes(pin)
            if not any(layer == pin_layer and touch(rect, pin_rect)
                       for index in remaining for layer, rect in items[index][2] for pin_layer, pin_rect in shapes):
                stop(f"{name}: the trimmed wiring misses {pin[0]}/{pin[1]}")

        cut_layers = collections.Counter()
        for index in range(len(items)):
            if not keep[index]:
                cut_layers.update({layer for layer, _ in items[index][2]})
        text_groups = collections.defaultdict(list)
        order = []
        for index, (keyword, statement, shapes) in enumerate(items):
            if keep[index]:
                if keyword not in text_groups:
                    order.append(keyword)
                text_groups[keyword].append(statement)
        wiring_start = re.search(r"\+\s*(?:%s)\b" % "|".join(WIRING_KEYWORDS), body)
        if re.search(r"\+\s*(?!(?:%s)\b)[A-Z]" % "|".join(WIRING_KEYWORDS), body[wiring_start.start():]):
            stop(f"{name}: attributes after its wiring")
        wiring = ""
        for keyword in order:
            wiring += f"\n      + {keyword} " + "\n      NEW ".join(text_groups[keyword])
        trimmed[name] = body[:wiring_start.start()].rstrip() + wiring + " ;"
        summary = " ".join(f"{layer} {count}" for layer, count in sorted(cut_layers.items()))
        print(f"def_trim: {name}: {len(lost)} pins lost, {len(items) - len(remaining)} of {len(items)} "
              f"statements out ({summary})")

    # Moved vias join the pins' present nets
    faults = [f"{name}: a via moves to it, and it is not routed" for name in moved if name not in route]
    if faults:
        stop("; ".join(faults))
    replacement = dict(trimmed)
    for name, moved_statements in moved.items():
        body = text[entries[name][0]:entries[name][1]].rstrip()
        body = body[:-1].rstrip()
        lead = "NEW" if statements(body + " ;") else "+ ROUTED"
        for statement in moved_statements:
            body += f"\n      {lead} {statement}"
            lead = "NEW"
        replacement[name] = body + " ;"

    output = []
    position = 0
    for name in sorted(replacement, key=lambda net: entries[net][0]):
        start, end = entries[name]
        output.append(text[position:start])
        leading = re.match(r"\s*", text[start:end]).group()
        output.append(leading + replacement[name].lstrip())
        position = end
    output.append(text[position:])
    with open(args.output, "w", encoding="utf-8") as stream:
        stream.write("".join(output))
    with open(args.route, "w", encoding="utf-8") as stream:
        stream.write("".join(f"{name}\n" for name in route))
    print(f"def_trim: {len(trimmed)} nets trimmed, {sum(len(v) for v in moved.values())} pin vias moved to "
          f"{len(moved)} nets, {len(route)} nets left for the router")


if __name__ == "__main__":
    main()
