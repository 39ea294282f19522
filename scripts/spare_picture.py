#!/usr/bin/env python3
# ============================================================================
# spare_picture.py : spare cell clusters drawn over the placement
# ============================================================================
"""Usage: spare_picture.py DEF PNG LEVEL PREFIX LEF...

Draws the die, the macros, the placed cells in light grey, the registers of
the ingress, the report and the scorer's control in tints of their own, and
the spare cells, those of control clusters (which hold the drive-2 kinds) in
red and the others in blue, each cluster with a circle of the 15 um reach
about its centre. Fillers and decaps are left out. Runs in a Python that has
the klayout module."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from eco_picture import masters, placement, write

WIDTH = 1500
REACH_UM = 15.0
SPARE = re.compile(r'^spare_(\d{3})_(\w+?)(?:_\d+)?$')
UNITS = (('ingress', r'u_ingress\.', '#f2c879'), ('report', r'u_report\.', '#9fd89f'),
         ('scorer', r'u_scorer\.(?!u_core\.)', '#c9a8e8'))


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    def_path, png, level, prefix = sys.argv[1:5]
    lefs = sys.argv[5:]
    for path in [def_path] + lefs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit('spare_picture: no input ' + path)

    die, cells = placement(def_path, masters(lefs))
    clusters = {}
    for name, (kind, master, box) in cells.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append((match.group(2), box))
    if not clusters:
        sys.exit('spare_picture: no spare cells in ' + def_path)
    unit_patterns = [(key, re.compile('^' + re.escape(prefix) + pattern)) for key, pattern, colour in UNITS]

    # Shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('spares')
    keys = ['outline', 'macro', 'cells', 'base', 'control', 'reach', 'text'] + [key for key, _, _ in UNITS]
    layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(keys)}
    top.shapes(layers['outline']).insert(db.DBox(*die))
    for name, (kind, master, box) in cells.items():
        if kind == 'BLOCK':
            top.shapes(layers['macro']).insert(box)
        elif not SPARE.match(name):
            plain = name.replace('\\', '')
            unit = next((key for key, pattern in unit_patterns if pattern.match(plain)), None)
            top.shapes(layers[unit or 'cells']).insert(box)
    control_count = 0
    for members in clusters.values():
        control = any(kind == 'inv2' for kind, box in members)
        control_count += control
        for kind, box in members:
            top.shapes(layers['control' if control else 'base']).insert(box)
        x = sum(box.center().x for kind, box in members) / len(members)
        y = sum(box.center().y for kind, box in members) / len(members)
        circle = db.DPolygon.ellipse(db.DBox(x - REACH_UM, y - REACH_UM, x + REACH_UM, y + REACH_UM), 64)
        top.shapes(layers['reach']).insert(db.DPath(list(circle.each_point_hull()) + [circle.point_hull(0)], 0.15))

    # Title and legend
    spare_cells = sum(len(members) for members in clusters.values())
    legend_y = die[1] - 7
    title = '%s: %d spare clusters (%d control), %d spare cells' % (level, len(clusters), control_count, spare_cells)
    write(top.shapes(layers['text']), title, die[0], die[3] + 3, 4.0)
    entries = (('base', 'spare cluster'), ('control', 'control cluster'), ('reach', '15 um reach'),
               ('ingress', 'ingress registers'), ('report', 'report registers'),
               ('scorer', 'scorer control registers'), ('macro', 'macros'))
    for line, row in enumerate((entries[:3], entries[3:])):
        x = die[0]
        y = legend_y - 7 * line
        for key, text in row:
            top.shapes(layers[key]).insert(db.DBox(x, y - 1.5, x + 3, y + 1.5))
            x = write(top.shapes(layers['text']), text, x + 5, y - 1.3, 3.2) + 8

    # View
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = 'spares'
    styles = [('cells', '#dcdcdc', '#dcdcdc', 0, 1)]
    styles += [(key, colour, colour, 0, 1) for key, _, colour in UNITS]
    styles += [('macro', '#404040', '#404040', 1, 2), ('outline', '#000000', '#000000', 1, 2),
               ('reach', '#7090c0', '#7090c0', 0, 1), ('base', '#0040ff', '#0020a0', 0, 2),
               ('control', '#e00000', '#800000', 0, 2), ('text', '#000000', '#000000', 0, 1)]
    for key, fill, frame, pattern, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = '%d/0@%d' % (layout.get_info(layers[key]).layer, index + 1)
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = db.DBox(die[0] - 4, legend_y - 13, die[2] + 4, die[3] + 9)
    view.zoom_box(area)
    view.save_image(png, WIDTH, int(WIDTH * area.height() / area.width()))
    print('%s: %d spare clusters, %d of them control clusters, %d spare cells drawn from %s'
          % (level, len(clusters), control_count, spare_cells, def_path))


if __name__ == '__main__':
    main()
