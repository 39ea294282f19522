#!/usr/bin/env python3
# ============================================================================
# def_splice.py : changed nets' wiring from a routed DEF
# ============================================================================
"""Replaces the wiring of the changed nets in the patched DEF by their
wiring in the routed DEF of the metal-only routing step. Only the routing
statements of those nets change, and every other byte of the patched DEF is
kept. The routed wiring may use only the open metals and cuts."""

import argparse
import re
import sys

OPEN_METALS = ["M2", "M3", "M4", "M5"]
OPEN_CUTS = ["V1", "V2", "V3", "V4"]

# A V1 via lands on an M1 pin, so its M1 enclosure is allowed
VIA_METALS = ["M1"] + OPEN_METALS

WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
TOKEN = re.compile(r"\S+")


def stop(message):
    print(f"def_splice: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lines(path):
    try:
        with open(path, encoding="utf-8") as stream:
            return stream.readlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def section(lines, name, path):
    """First and last line index of a DEF section, its header and END lines."""
    first = next((i for i, line in enumerate(lines) if re.match(rf"\s*{name}\s+\d+\s*;", line)), None)
    last = next((i for i, line in enumerate(lines) if re.match(rf"\s*END\s+{name}\b", line)), None)
    if first is None or last is None or last < first:
        stop(f"{path} has no {name} section")
    return first, last


def net_entries(lines, path):
    """{net: (first line, last line)} of each entry of the NETS section."""
    first, last = section(lines, "NETS", path)
    entries = {}
    index = first + 1
    while index < last:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            if lines[index].strip():
                stop(f"{path}:{index + 1}: no net entry starts here")
            index += 1
            continue
        start = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                stop(f"{path}: the entry of net {match.group(1)} has no end")
        entries[match.group(1)] = (start, index)
        index += 1
    declared = int(lines[first].split()[1])
    if declared != len(entries):
        stop(f"{path} declares {declared} nets and lists {len(entries)}")
    return entries


def via_layers(lef_paths, def_lines):
    """{via: [layers]} from the LEF VIA definitions and the DEF VIAS section."""
    layers = {}
    for path in lef_paths:
        name = None
        for line in read_lines(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and words[:1] == ["LAYER"]:
                layers[name].append(words[1].rstrip(";"))
            elif name and words[:2] == ["END", name]:
                name = None
    first = next((i for i, line in enumerate(def_lines) if re.match(r"\s*VIAS\s+\d+\s*;", line)), None)
    last = next((i for i, line in enumerate(def_lines) if re.match(r"\s*END\s+VIAS\b", line)), None)
    if first is None or last is None:
        return layers
    text = " ".join(def_lines[first + 1:last])
    for entry in text.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        given = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
        if given:
            layers[match.group(1)] = list(given.groups())
        else:
            layers[match.group(1)] = re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", match.group(2))
    return layers


# ----------------------------------------------------------------------------
# Net entries
# ----------------------------------------------------------------------------
def tokens(text):
    return [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)]


def wiring_spans(items):
    """Token index ranges [first, end) of each routing statement group."""
    spans = []
    index = 0
    while index < len(items):
        if items[index][0] == "+" and index + 1 < len(items) and items[index + 1][0] in WIRING_KEYWORDS:
            end = index + 2
            while end < len(items) and not (items[end][0] == "+" and end + 1 < len(items)
                                            and items[end + 1][0] not in WIRING_KEYWORDS):
                if items[end][0] == ";":
                    break
                end += 1
            spans.append((index, end))
            index = end
        else:
            index += 1
    return spans


def connections(items):
    """Sorted (instance, pin) pairs ahead of the first property."""
    pairs = []
    index = 2
    while index < len(items) and items[index][0] not in ("+", ";"):
        if items[index][0] == "(":
            close = next(i for i in range(index, len(items)) if items[i][0] == ")")
            pairs.append(tuple(item[0] for item in items[index + 1:close]))
            index = close
        index += 1
    return sorted(pairs)


def check_wiring(name, items, spans, layers_of):
    """Faults of a routed net's wiring, and its shape count by layer."""
    faults = []
    counts = {}
    for first, end in spans:
        layer = None
        previous_point = False
        index = first
        while index < end:
            word = items[index][0]
            if word in ("+", "NEW") or word in WIRING_KEYWORDS:
                layer = None
                previous_point = False
            elif layer is None:
                layer = word
            elif word == "(":
                if previous_point:
                    counts[layer] = counts.get(layer, 0) + 1
                    if layer not in OPEN_METALS:
                        faults.append(f"{name}: wire on {layer}")
                previous_point = True
                index = next(i for i in range(index, end) if items[i][0] == ")")
            elif word == "RECT":
                counts[layer] = counts.get(layer, 0) + 1
                if layer not in OPEN_METALS:
                    faults.append(f"{name}: patch on {layer}")
                index = next(i for i in range(index, end) if items[i][0] == ")")
            elif word in ("TAPER", "VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
                if word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 1
                elif word == "VIRTUAL":
                    index = next(i for i in range(index, end) if items[i][0] == ")")
                    previous_point = True
            elif re.fullmatch(r"N|S|E|W|FN|FS|FE|FW", word):
                pass
            else:
                via = layers_of.get(word)
                if via is None:
                    faults.append(f"{name}: via {word} is defined in neither the LEF nor the patched DEF")
                else:
                    cut = [layer_name for layer_name in via if layer_name.startswith("V")]
                    counts[word] = counts.get(word, 0) + 1
                    if not cut or any(layer_name not in OPEN_CUTS for layer_name in cut) or \
                            any(layer_name not in VIA_METALS + OPEN_CUTS for layer_name in via):
                        faults.append(f"{name}: via {word} on {' '.join(via)}")
                    # A path goes on from a via on its other metal
                    metals = [layer_name for layer_name in via if layer_name.startswith("M")]
                    if layer in metals and len(metals) == 2:
                        layer = metals[1 - metals.index(layer)]
                previous_point = True
            index += 1
    return faults, counts


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("patched", help="DEF of the patch step")
    parser.add_argument("routed", help="DEF of the routing step")
    parser.add_argument("nets", help="changed nets, one a line")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="technology LEF with the via definitions")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in read_lines(args.nets) if line.strip()]
    if not changed:
        stop(f"{args.nets} lists no net")
    patched = read_lines(args.patched)
    routed = read_lines(args.routed)
    patched_entries = net_entries(patched, args.patched)
    routed_entries = net_entries(routed, args.routed)
    layers_of = via_layers(args.lef, patched)

    faults = []
    replacement = {}
    for name in changed:
        if name not in patched_entries:
            faults.append(f"{name}: not in the patched DEF")
            continue
        if name not in routed_entries:
            faults.append(f"{name}: not in the routed DEF")
            continue
        first, last = patched_entries[name]
        old_text = "".join(patched[first:last + 1])
        first, last = routed_entries[name]
        new_text = "".join(routed[first:last + 1])
        old_items = tokens(old_text)
        new_items = tokens(new_text)
        if connections(old_items) != connections(new_items):
            faults.append(f"{name}: the routed DEF connects other pins")
            continue
        new_spans = wiring_spans(new_items)
        if not new_spans and len(connections(new_items)) > 1:
            faults.append(f"{name}: no wiring in the routed DEF")
        net_faults, counts = check_wiring(name, new_items, new_spans, layers_of)
        faults += net_faults

        # Old routing statements out, the routed ones in ahead of the end
        old_spans = wiring_spans(old_items)
        cut_points = [(old_items[first][1], old_items[end - 1][2]) for first, end in old_spans]
        kept = ""
        position = 0
        for start, end in cut_points:
            kept += old_text[position:start].rstrip(" ")
            position = end
        kept += old_text[position:]
        body, _, _ = kept.rstrip().rpartition(";")
        body = body.rstrip()
        wiring = [new_text[new_items[first][1]:new_items[end - 1][2]] for first, end in new_spans]
        if wiring:
            body += "\n      " + "\n      ".join(wiring)
        replacement[name] = body + " ;\n"
        shapes = " ".join(f"{key} {value}" for key, value in sorted(counts.items()))
        print(f"def_splice: {name}: {shapes or 'no wiring'}")

    if faults:
        for fault in faults:
            print(f"def_splice: {fault}", file=sys.stderr)
        stop(f"{len(faults)} faults, nothing written")

    starts = {patched_entries[name][0]: name for name in replacement}
    with open(args.output, "w", encoding="utf-8") as stream:
        index = 0
        while index < len(patched):
            name = starts.get(index)
            if name is None:
                stream.write(patched[index])
                index += 1
            else:
                stream.write(replacement[name])
                index = patched_entries[name][1] + 1
    print(f"def_splice: {len(replacement)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
