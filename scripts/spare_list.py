#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare cells of a final DEF, with place and state
# ============================================================================
"""Writes one CSV row for every spare cell (spare_NNN_KIND or
spare_NNN_KIND_I) of a final DEF: its cluster, kind, master, lower-left
corner and centre in um, orientation and state. A spare is free when every
input is on a tie net (spare_NNN_low or spare_NNN_high) and no output has a
net, and used when an output drives a net other than a tie net. Clock pins
do not count, because the spare flip-flops are sinks of the clock tree. A
cluster's tie cell is listed with the state tie while it drives a tie net."""

import argparse
import collections
import csv
import os
import re
import sys

SPARE = re.compile(r"^spare_(\d{3})_([a-z0-9]+)(?:_(\d+))?$")
TIE_NET = re.compile(r"^spare_\d{3}_(?:low|high)$")
ROTATED = ("E", "W", "FE", "FW")
COLUMNS = ("name", "cluster", "kind", "master", "x_um", "y_um", "centre_x_um", "centre_y_um", "orientation", "state")
STATES = ("free", "used", "tie")
SHOWN = 20


def stop(message):
    print(f"spare_list: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as stream:
            return stream.readlines()
    except (OSError, UnicodeDecodeError) as error:
        stop(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


# ----------------------------------------------------------------------------
# LEF: class, size and signal pins of each master
# ----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_lines(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": None, "size": None, "inputs": [], "outputs": []}
                pin = None
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT":
                    masters[name]["inputs"].append(pin["name"])
                elif pin["use"] == "SIGNAL" and pin["direction"] in ("OUTPUT", "INOUT"):
                    masters[name]["outputs"].append(pin["name"])
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# ----------------------------------------------------------------------------
# DEF: units, spare placements, spare pin nets
# ----------------------------------------------------------------------------
def statements(lines, start):
    """Statements of a DEF section from line start, up to its END line."""
    text = []
    for number in range(start, len(lines)):
        line = lines[number]
        if line.lstrip().startswith("END "):
            yield None, number
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text), number
            text = []
    yield "", len(lines)


def read_def(path):
    lines = read_lines(path)
    units = None
    spares = {}
    pins = collections.defaultdict(dict)
    sections = set()
    number = 0
    while number < len(lines):
        words = lines[number].split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words and words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
            section = words[0]
            declared = int(words[1])
            read = 0
            for statement, number in statements(lines, number + 1):
                if statement is None:
                    break
                if not statement.strip():
                    stop(f"{section} of {path} is not closed")
                read += 1
                if section == "COMPONENTS":
                    component(statement, spares, path)
                else:
                    connections(statement, pins)
            if read != declared:
                stop(f"{read} of {declared} {section} read from {path}")
            sections.add(section)
        number += 1
    if units is None or sections != {"COMPONENTS", "NETS"}:
        stop(f"no UNITS, COMPONENTS or NETS in {path}")
    return units, spares, pins


def component(statement, spares, path):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        stop(f"unreadable component in {path}: {statement.strip()[:120]}")
    name, master = words[1], words[2]
    if not name.startswith("spare_"):
        return
    match = SPARE.match(name)
    place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    if not match:
        stop(f"{name} in {path} does not follow spare_NNN_KIND or spare_NNN_KIND_I")
    if not place:
        stop(f"spare {name} in {path} is not placed")
    spares[name] = (match.group(1), match.group(2), master, int(place.group(1)), int(place.group(2)), place.group(3))


# Only the connections ahead of the first '+' count, since the wiring that
# follows holds bracketed points too
def connections(statement, pins):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        stop(f"unreadable net: {statement.strip()[:120]}")
    net = words[1]
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            stop(f"unreadable connection of net {net}: {' '.join(words[index:index + 4])}")
        instance, pin = words[index + 1], words[index + 2]
        if instance.startswith("spare_"):
            pins[instance][pin] = net
        index += 4


# ----------------------------------------------------------------------------
# State of one spare
# ----------------------------------------------------------------------------
def state(master, pins):
    """Returns the state, or None and the reason it cannot be decided."""
    inputs = {pin: pins.get(pin) for pin in master["inputs"]}
    outputs = [pins[pin] for pin in master["outputs"] if pin in pins]
    if not master["outputs"]:
        return None, "its master has no output pin"
    open_inputs = sorted(pin for pin, net in inputs.items() if net is None)
    if open_inputs:
        return None, f"input {', '.join(open_inputs)} on no net"
    tied = [pin for pin, net in inputs.items() if TIE_NET.match(net)]
    if master["class"] in ("CORE TIELOW", "CORE TIEHIGH"):
        if not outputs:
            return "free", None
        return ("tie" if all(TIE_NET.match(net) for net in outputs) else "used"), None
    if any(TIE_NET.match(net) for net in outputs):
        return None, f"output on tie net {outputs[0]}"
    if outputs:
        return "used", None
    if len(tied) == len(inputs):
        return "free", None
    signal = sorted(f"{pin} on {net}" for pin, net in inputs.items() if not TIE_NET.match(net))
    return None, f"no output net, but {', '.join(signal)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("definition", metavar="def", help="final DEF")
    parser.add_argument("csv", help="spare list to write")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    units, spares, pins = read_def(args.definition)
    if not spares:
        stop(f"no spare cell in {args.definition}")

    # Place and state
    rows = []
    undecided = []
    for name in sorted(spares):
        cluster, kind, master_name, x, y, orient = spares[name]
        master = masters.get(master_name)
        if not master or not master["size"] or master["class"] is None:
            stop(f"master {master_name} of {name} is in no LEF, or has no CLASS or SIZE")
        width, height = master["size"]
        if orient in ROTATED:
            width, height = height, width
        found, reason = state(master, pins.get(name, {}))
        if found is None:
            undecided.append(f"{name} ({master_name}): {reason}")
            continue
        left, bottom = x / units, y / units
        rows.append((name, cluster, kind, master_name, f"{left:.3f}", f"{bottom:.3f}",
                     f"{left + width / 2:.3f}", f"{bottom + height / 2:.3f}", orient, found))
    if undecided:
        for line in undecided[:SHOWN]:
            print(f"spare_list: undecided {line}", file=sys.stderr)
        stop(f"the state of {len(undecided)} spare cells in {args.definition} cannot be decided")

    # List, written whole or not at all
    partial = args.csv + ".new"
    with open(partial, "w", newline="", encoding="utf-8") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    os.replace(partial, args.csv)

    # Counts by kind and state
    counts = collections.Counter((row[2], row[9]) for row in rows)
    kinds = sorted({row[2] for row in rows})
    print(f"{'kind':<8}" + "".join(f"{column:>7}" for column in STATES + ("total",)))
    for kind in kinds:
        figures = [counts[kind, column] for column in STATES]
        print(f"{kind:<8}" + "".join(f"{figure:>7}" for figure in figures + [sum(figures)]))
    totals = [sum(counts[kind, column] for kind in kinds) for column in STATES]
    print(f"{'total':<8}" + "".join(f"{figure:>7}" for figure in totals + [sum(totals)]))
    clusters = len({row[1] for row in rows})
    print(f"spare_list: {len(rows)} spare cells in {clusters} clusters from {args.definition}: "
          + ", ".join(f"{figure} {column}" for column, figure in zip(STATES, totals)))


if __name__ == "__main__":
    main()
