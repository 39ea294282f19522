#!/usr/bin/env python3
# ============================================================================
# usage_map.py : global route track usage drawn over the floorplan
# ============================================================================
"""Usage: usage_map.py DEF GUIDES PNG TITLE [X_FROM X_TO]

Counts the global router's guides in square bins and draws each bin's
track usage, the busier of its horizontal layers (M2, M4, M6) and vertical
layers (M3, M5, M7). Usage is the guides' length against the bin's raw
tracks: the macros' M1 to M4 obstructions are taken off, the supply straps
and the router's derating are not, so a bin at 100% here still has room.
With X_FROM and X_TO, prints the usage of each bin column in that range.
Runs in a Python that has the klayout module."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

BIN = 5.7
PITCH = {'M2': 0.036, 'M3': 0.036, 'M4': 0.048, 'M5': 0.048, 'M6': 0.064, 'M7': 0.064}
HORIZONTAL = ('M2', 'M4', 'M6')
SIZES = {'fakeram7_64x256': (33.25, 46.8), 'fakeram_256x64': (16.72, 42.0),
         'fakeram7_256x32': (8.36, 42.0), 'margin_monitor': (10.0, 8.0)}
OBSTRUCTED = ('M2', 'M3', 'M4')


def floorplan(def_path):
    units = 1000
    die = None
    macros = []
    with open(def_path) as text:
        for line in text:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = [value / units for value in numbers[:4]]
            match = re.match(r'\s+- (\S+) (fakeram\S*|margin_monitor) \+ (?:SOURCE \w+ \+ )?(?:FIXED|PLACED) '
                             r'\( (-?\d+) (-?\d+) \) (\S+)', line)
            if match:
                width, height = SIZES[match.group(2)]
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                macros.append((match.group(2), x, y, x + width, y + height))
    if die is None:
        sys.exit('usage_map: no DIEAREA in ' + def_path)
    if not macros:
        sys.exit('usage_map: no macros in ' + def_path)
    return die, macros


def overlap(low, high, start, end):
    return max(0.0, min(high, end) - max(low, start))


def main():
    if len(sys.argv) not in (5, 7):
        sys.exit(__doc__)
    die, macros = floorplan(sys.argv[1])
    columns = int(die[2] / BIN + 0.999)
    rows = int(die[3] / BIN + 0.999)
    demand = {layer: [[0.0] * rows for _ in range(columns)] for layer in PITCH}

    segments = 0
    with open(sys.argv[2]) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in PITCH:
                continue
            x1, y1, x2, y2 = (int(value) / 1000.0 for value in fields[:4])
            layer = fields[4]
            horizontal = layer in HORIZONTAL
            if (x2 - x1 if horizontal else y2 - y1) < 1.0:
                continue
            segments += 1
            along = (x1, x2) if horizontal else (y1, y2)
            across = (y1 + y2) / 2 if horizontal else (x1 + x2) / 2
            for step in range(int(along[0] / BIN), min(int(along[1] / BIN) + 1, columns if horizontal else rows)):
                length = overlap(step * BIN, (step + 1) * BIN, *along)
                other = min(int(across / BIN), (rows if horizontal else columns) - 1)
                column, row = (step, other) if horizontal else (other, step)
                demand[layer][column][row] += length
    if segments == 0:
        sys.exit('usage_map: no route segment in ' + sys.argv[2])

    usage = [[0.0] * rows for _ in range(columns)]
    for column in range(columns):
        for row in range(rows):
            box = (column * BIN, row * BIN, min((column + 1) * BIN, die[2]), min((row + 1) * BIN, die[3]))
            covered = sum(overlap(box[0], box[2], m[1], m[3]) * overlap(box[1], box[3], m[2], m[4])
                          for m in macros if m[0] != 'margin_monitor')
            free = 1.0 - covered / ((box[2] - box[0]) * (box[3] - box[1]))
            worst = 0.0
            for layers in (HORIZONTAL, ('M3', 'M5', 'M7')):
                horizontal = layers is HORIZONTAL
                length = sum(demand[layer][column][row] for layer in layers)
                span = (box[2] - box[0]) if horizontal else (box[3] - box[1])
                width = (box[3] - box[1]) if horizontal else (box[2] - box[0])
                tracks = sum(width / PITCH[layer] * (free if layer in OBSTRUCTED else 1.0) for layer in layers)
                if tracks > 0:
                    worst = max(worst, length / span / tracks)
            usage[column][row] = worst

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('map')
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    label_layer = layout.layer(3, 0)
    bands = [0.2, 0.35, 0.5, 0.65, 0.8]
    levels = [layout.layer(10 + level, 0) for level in range(len(bands))]
    for column in range(columns):
        for row in range(rows):
            level = sum(1 for band in bands if usage[column][row] >= band) - 1
            if level >= 0:
                top.shapes(levels[level]).insert(db.DBox(column * BIN, row * BIN,
                                                         min((column + 1) * BIN, die[2]), min((row + 1) * BIN, die[3])))
    top.shapes(outline).insert(db.DBox(*die))
    for master, x1, y1, x2, y2 in macros:
        top.shapes(macro_layer).insert(db.DBox(x1, y1, x2, y2))
    top.shapes(label_layer).insert(db.DText('%s, track usage from 20%% to 80%%' % sys.argv[4],
                                            db.DTrans(die[0] + 2, die[3] + 4)))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-font', '3')
    view.set_config('default-text-size', '5')
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = 'map'
    styles = [(10, '#fff2b0', 0), (11, '#f0d000', 0), (12, '#f09000', 0), (13, '#e04000', 0), (14, '#a00000', 0),
              (2, '#606060', 1), (1, '#000000', 1), (3, '#000000', 0)]
    for number, colour, pattern in styles:
        node = lay.LayerPropertiesNode()
        node.source = '%d/0@%d' % (number, index + 1)
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 5, die[1] - 5, die[2] + 5, die[3] + 12))
    view.save_image(sys.argv[3], 800, int(800 * (die[3] - die[1] + 17) / (die[2] - die[0] + 10)))

    everything = [value for column in usage for value in column]
    print('%s: %d route segments, bin usage mean %.0f%%, highest %.0f%%' %
          (sys.argv[4], segments, 100 * sum(everything) / len(everything), 100 * max(everything)))
    if len(sys.argv) == 7:
        start, end = float(sys.argv[5]), float(sys.argv[6])
        for column in range(int(start / BIN), min(int(end / BIN) + 1, columns)):
            values = usage[column]
            busiest = max(range(rows), key=lambda row: values[row])
            print('x %6.1f-%6.1f um: mean %3.0f%%, highest %3.0f%% at y %6.1f um, bins over 65%%: %d' %
                  (column * BIN, (column + 1) * BIN, 100 * sum(values) / rows, 100 * values[busiest],
                   busiest * BIN, sum(1 for value in values if value >= 0.65)))


if __name__ == '__main__':
    main()
