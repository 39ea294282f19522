#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global route overflow drawn over the floorplan
# ============================================================================
"""Usage: congestion_map.py DEF CONGESTION_RPT PNG TITLE

Draws the die, the macros of the DEF and every gcell of the global router's
congestion report, coloured by its overflow, and writes a PNG. Runs in a
Python that has the klayout module."""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def macros(def_path):
    units = 1000
    die = None
    found = []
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
                found.append((match.group(1), match.group(2), int(match.group(3)) / units,
                              int(match.group(4)) / units))
    if die is None:
        sys.exit('congestion_map: no DIEAREA in ' + def_path)
    return die, found


SIZES = {'fakeram7_64x256': (33.25, 46.8), 'fakeram_256x64': (16.72, 42.0),
         'fakeram7_256x32': (8.36, 42.0), 'margin_monitor': (10.0, 8.0)}


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    die, placed = macros(sys.argv[1])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('map')
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    label_layer = layout.layer(3, 0)
    levels = [layout.layer(10 + level, 0) for level in range(3)]

    top.shapes(outline).insert(db.DBox(*die))
    for name, master, x, y in placed:
        width, height = SIZES[master]
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))

    edges = 0
    total = 0
    with open(sys.argv[2]) as report:
        for entry in report.read().split('violation type:')[1:]:
            overflow = re.search(r'congestion:(\d+)', entry)
            box = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', entry)
            if not overflow or not box:
                sys.exit('congestion_map: unreadable entry in the report')
            value = int(overflow.group(1))
            edges += 1
            total += value
            level = 0 if value < 2 else (1 if value < 5 else 2)
            top.shapes(levels[level]).insert(db.DBox(*[float(v) for v in box.groups()]))
    top.shapes(label_layer).insert(db.DText('%s: %d tracks on %d gcells' % (sys.argv[4], total, edges),
                                            db.DTrans(die[0] + 2, die[3] + 4)))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-font', '3')
    view.set_config('default-text-size', '5')
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = 'map'
    styles = [(1, '#000000', 1), (2, '#606060', 0), (3, '#000000', 0),
              (10, '#f0c000', 0), (11, '#f07000', 0), (12, '#d00000', 0)]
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
    print('%s: %d tracks of overflow on %d gcells' % (sys.argv[4], total, edges))


if __name__ == '__main__':
    main()
