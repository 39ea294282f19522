#!/usr/bin/env python3
# ============================================================================
# views_lef.py : block abstract with the supply straps opened
# ============================================================================
"""Rewrite the tool's abstract so that the chip can route over the block.

usage: views_lef.py ABSTRACT STRAPS OUTPUT

ABSTRACT is the output of write_abstract_lef -bloat_occupied_layers, STRAPS
the M8 and M9 supply straps of the layout and the macros that reach M8, one
per line:
NET USE LAYER X1 Y1 X2 Y2 (microns).
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from level import level

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
PIN_LAYER = "M9"
STRAP_LAYER = "M8"


def read_straps(path):
    straps = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            net, use, layer = fields[:3]
            box = [float(value) for value in fields[3:7]]
            straps.append((net, use, layer, box))
    return straps


def rect(box):
    return "RECT " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box) + " ;"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    abstract, straps_path, output = sys.argv[1:]
    straps = read_straps(straps_path)
    pin_nets = sorted({net for net, _, layer, _ in straps if layer == PIN_LAYER})
    if not pin_nets or not any(layer == STRAP_LAYER for _, _, layer, _ in straps):
        sys.exit(f"views_lef.py: no {PIN_LAYER} or {STRAP_LAYER} straps in {straps_path}")

    lines = open(abstract).read().splitlines()
    top = level("top")
    macros = [line.split()[1] for line in lines if re.match(r"MACRO \S+$", line.strip())]
    if macros != [top]:
        sys.exit(f"views_lef.py: {abstract} holds {' '.join(macros) or 'no macro'}, the level's top is {top}")
    result = []
    index = 0
    seen_pins = set()
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()

        # Supply pins: only the M9 straps, where the chip's grid lands
        match = re.match(r"PIN (\S+)$", stripped)
        if match and match.group(1) in pin_nets:
            net = match.group(1)
            end = next(at for at in range(index, len(lines)) if lines[at].strip() == f"END {net}")
            block = lines[index:end + 1]
            header = [text for text in block if re.match(r"\s*(DIRECTION|USE|SHAPE)\b", text)]
            result.append(line)
            result.extend(header)
            result.append("    PORT")
            result.append(f"      LAYER {PIN_LAYER} ;")
            for strap_net, _, layer, box in straps:
                if strap_net == net and layer == PIN_LAYER:
                    result.append("        " + rect(box))
            result.append("    END")
            result.append(f"  END {net}")
            seen_pins.add(net)
            index = end + 1
            continue

        # Obstructions: M1 to M7 and the implants as the tool wrote them,
        # M8 only at the straps, M9 open
        if stripped == "OBS":
            end = next(at for at in range(index, len(lines)) if lines[at].strip() == "END")
            result.append(line)
            layer = None
            for text in lines[index + 1:end]:
                layer_match = re.match(r"\s*LAYER (\S+) ;", text)
                if layer_match:
                    layer = layer_match.group(1)
                if layer in (STRAP_LAYER, PIN_LAYER):
                    continue
                result.append(text)
            result.append(f"    LAYER {STRAP_LAYER} ;")
            for _, _, strap_layer, box in straps:
                if strap_layer == STRAP_LAYER:
                    result.append("     " + rect(box))
            result.append(lines[end])
            index = end + 1
            continue

        result.append(line)
        index += 1

    missing = set(pin_nets) - seen_pins
    if missing:
        sys.exit(f"views_lef.py: no pin for {' '.join(sorted(missing))} in {abstract}")
    if not any(text.strip() == "OBS" for text in result):
        sys.exit(f"views_lef.py: no obstructions in {abstract}")
    for layer in SIGNAL_LAYERS:
        if not any(text.strip() == f"LAYER {layer} ;" for text in result):
            sys.exit(f"views_lef.py: {layer} is not blocked in {abstract}")

    with open(output, "w") as handle:
        handle.write("\n".join(result) + "\n")


if __name__ == "__main__":
    main()
