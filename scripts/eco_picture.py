#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : ECO cells drawn over the start placement
# ============================================================================
"""Usage: eco_picture.py START_DEF ECO_DEF PNG LEVEL START_LEVEL LEF...

Compares the two placements by instance name and draws the die, the macros,
the start level's cells in light grey, the cells that only the ECO layout
holds (patch and repair) in red and the former places of the cells it no
longer holds as blue outlines. Fillers and decaps (LEF class CORE SPACER) are left
out, since the filler step names them afresh in every run. Runs in a
Python that has the klayout module."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1500
MARKER = 1.6
ROTATED = ('E', 'W', 'FE', 'FW')


def masters(lef_paths):
    found = {}
    for path in lef_paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    kind = None
                    size = None
                elif name and words[0] == 'CLASS':
                    kind = ' '.join(words[1:]).rstrip(' ;')
                elif name and words[0] == 'SIZE':
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == 'END' and len(words) > 1 and words[1] == name:
                    if kind is None or size is None:
                        sys.exit('eco_picture: no CLASS or SIZE for %s in %s' % (name, path))
                    found[name] = (kind,) + size
                    name = None
    return found


def placement(def_path, sizes):
    units = None
    die = None
    cells = {}
    statement = ''
    inside = False
    declared = None
    read = 0
    with open(def_path) as text:
        for line in text:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                die = [int(value) for value in re.findall(r'-?\d+', line)[:4]]
            elif line.startswith('COMPONENTS'):
                inside = True
                declared = int(line.split()[1])
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                statement += line
                if not statement.rstrip().endswith(';'):
                    continue
                match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)',
                                 statement.replace('\n', ' '))
                if not match:
                    sys.exit('eco_picture: unplaced or unreadable component in %s: %s'
                             % (def_path, statement.strip()[:120]))
                statement = ''
                read += 1
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit('eco_picture: master %s of %s is in no LEF' % (master, name))
                kind, width, height = sizes[master]
                if kind == 'CORE SPACER':
                    continue
                if orient in ROTATED:
                    width, height = height, width
                x = int(x) / units
                y = int(y) / units
                cells[name] = (kind, master, db.DBox(x, y, x + width, y + height))
    if units is None or die is None or not inside:
        sys.exit('eco_picture: no UNITS, DIEAREA or COMPONENTS in ' + def_path)
    if read != declared or not line.startswith('END COMPONENTS'):
        sys.exit('eco_picture: %d of %d components read from %s' % (read, declared, def_path))
    return [value / units for value in die], cells


# New and removed cells are a few hundred among tens of thousands, so each
# is drawn as a square of at least MARKER um about its centre
def marker(box):
    centre = box.center()
    half_width = max(box.width(), MARKER) / 2
    half_height = max(box.height(), MARKER) / 2
    return db.DBox(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)


# Text as polygons, so that no origin mark is drawn, returning its right end
def write(shapes, text, x, y, height):
    glyphs = db.TextGenerator.default_generator().text(text, 0.001, height / 0.8)
    shapes.insert(glyphs.moved(int(x * 1000), int(y * 1000)))
    return x + glyphs.bbox().right / 1000


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    start_def, eco_def, png, level, start_level = sys.argv[1:6]
    lefs = sys.argv[6:]
    for path in [start_def, eco_def] + lefs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit('eco_picture: no input ' + path)

    sizes = masters(lefs)
    die, start = placement(start_def, sizes)
    eco_die, eco = placement(eco_def, sizes)
    if die != eco_die:
        sys.exit('eco_picture: die %s of %s differs from %s of %s' % (die, start_def, eco_die, eco_def))
    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    if not added and not removed:
        sys.exit('eco_picture: the two placements hold the same cells')
    macros = [name for name, cell in eco.items() if cell[0] == 'BLOCK']
    if sorted(macros) != sorted(name for name, cell in start.items() if cell[0] == 'BLOCK'):
        sys.exit('eco_picture: the macros of the two placements differ')

    # Shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('eco')
    layers = {key: layout.layer(number, 0) for key, number in
              (('outline', 1), ('macro', 2), ('start', 3), ('removed', 4), ('added', 5), ('text', 6))}
    top.shapes(layers['outline']).insert(db.DBox(*die))
    for name in macros:
        top.shapes(layers['macro']).insert(eco[name][2])
    for name, (kind, master, box) in start.items():
        if kind != 'BLOCK':
            top.shapes(layers['start']).insert(box)
    for name in removed:
        top.shapes(layers['removed']).insert(marker(start[name][2]))
    for name in added:
        top.shapes(layers['added']).insert(marker(eco[name][2]))

    # Title and legend
    legend_y = die[1] - 7
    title = '%s: %d cells added, %d removed over the %s placement' % (level, len(added), len(removed), start_level)
    write(top.shapes(layers['text']), title, die[0], die[3] + 3, 4.0)
    entries = (('added', 'added by patch and repair'), ('removed', 'removed, former place'),
               ('start', 'placed cells of ' + start_level), ('macro', 'macros'))
    x = die[0]
    for key, text in entries:
        top.shapes(layers[key]).insert(db.DBox(x, legend_y - 1.5, x + 3, legend_y + 1.5))
        x = write(top.shapes(layers['text']), text, x + 5, legend_y - 1.3, 3.2) + 10
    note = 'Added and removed cells are drawn as squares of at least %.1f um about their centres.' % MARKER
    write(top.shapes(layers['text']), note, die[0], legend_y - 8, 2.6)

    # View
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = 'eco'
    styles = (('start', '#c8c8c8', '#c8c8c8', 0), ('macro', '#404040', '#404040', 1),
              ('outline', '#000000', '#000000', 1), ('added', '#e00000', '#700000', 0),
              ('removed', '#0050ff', '#0050ff', 1), ('text', '#000000', '#000000', 0))
    for key, fill, frame, pattern in styles:
        node = lay.LayerPropertiesNode()
        node.source = '%d/0@%d' % (layout.get_info(layers[key]).layer, index + 1)
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        node.width = 2 if key in ('macro', 'outline', 'removed') else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = db.DBox(die[0] - 4, legend_y - 12, die[2] + 4, die[3] + 9)
    view.zoom_box(area)
    view.save_image(png, WIDTH, int(WIDTH * area.height() / area.width()))
    print('%s: %d cells added, %d removed over %d standard cells and %d macros of %s (fillers and decaps left out)'
          % (level, len(added), len(removed), len(start) - len(macros), len(macros), start_level))


if __name__ == '__main__':
    main()
