#!/usr/bin/env python3
# ============================================================================
# eco_spare_picture.py : used spares and changed nets of a metal ECO
# ============================================================================
"""Usage: eco_spare_picture.py DEF CHANGED_NETS PNG LEVEL LEF...

Draws the die, the macros, the placed cells in light grey, the free spares
and tie cells in a light tint, the wiring of the changed nets on M2 to M5
over them and the used spares in red on top, from the final DEF of a
metal-only ECO, and beside it the window that holds the used spares and that
wiring, magnified. Fillers and decaps are left out. Runs in a Python that has the
klayout module."""
import collections
import os
import sys

import klayout.db as db
import klayout.lay as lay

import held_layers
import spare_list
from eco_picture import marker, masters, placement, write

WIDTH = 2200
WIRE_UM = 0.3
INSET_WIRE_UM = 0.25
MARGIN_UM = 2.0
GAP_UM = 10.0
METALS = (('M2', '#0050d0'), ('M3', '#00a050'), ('M4', '#e07000'), ('M5', '#9030c0'))


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    def_path, changed_path, png, level = sys.argv[1:5]
    lefs = sys.argv[5:]
    for path in [def_path, changed_path] + lefs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit('eco_spare_picture: no input ' + path)

    # Placement and spare states
    die, cells = placement(def_path, masters(lefs))
    spare_masters = spare_list.read_lefs(lefs)
    units, spares, pins = spare_list.read_def(def_path)
    if not spares:
        sys.exit('eco_spare_picture: no spare cells in ' + def_path)
    states = {}
    for name, (cluster, kind, master, x, y, orient) in spares.items():
        state, reason = spare_list.state(spare_masters[master], pins.get(name, {}))
        if state is None:
            sys.exit('eco_spare_picture: state of %s cannot be decided: %s' % (name, reason))
        states[name] = state
    used = sorted(name for name, state in states.items() if state == 'used')
    if not used:
        sys.exit('eco_spare_picture: no used spare in ' + def_path)
    used_kinds = collections.Counter(spares[name][2].split('_')[0] for name in used)
    free_count = sum(state == 'free' for state in states.values())

    # Changed nets' wiring
    with open(changed_path) as text:
        changed = {line.strip() for line in text if line.strip()}
    if not changed:
        sys.exit('eco_spare_picture: %s lists no net' % changed_path)
    vias, _ = held_layers.read_lefs(lefs, units)
    via_layers = dict({name: sorted(shapes) for name, shapes in vias.items()}, **held_layers.def_vias(def_path))
    wires = collections.defaultdict(list)
    other_layers = collections.Counter()
    found = set()
    for name, words in held_layers.entries(def_path, 'NETS', True):
        if name not in changed:
            continue
        found.add(name)
        for shape, _ in held_layers.wiring(words, via_layers):
            if shape[0] != 'wire':
                continue
            if shape[1] in dict(METALS):
                start, end = shape[2]
                wires[shape[1]].append((db.DPoint(start[0] / units, start[1] / units),
                                        db.DPoint(end[0] / units, end[1] / units)))
            else:
                other_layers[shape[1]] += 1
    missing = sorted(changed - found)
    if missing:
        sys.exit('eco_spare_picture: %d changed nets are not in %s, %s first' % (len(missing), def_path, missing[0]))

    # Shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('spares')
    keys = ['outline', 'macro', 'cells', 'free', 'used', 'window', 'text'] + [metal for metal, _ in METALS]
    layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(keys)}
    top.shapes(layers['outline']).insert(db.DBox(*die))
    for name, (kind, master, box) in cells.items():
        if kind == 'BLOCK':
            top.shapes(layers['macro']).insert(box)
        elif name in states:
            top.shapes(layers['used' if states[name] == 'used' else 'free']).insert(
                marker(box) if states[name] == 'used' else box)
        else:
            top.shapes(layers['cells']).insert(box)
    for metal, segments in wires.items():
        for start, end in segments:
            top.shapes(layers[metal]).insert(db.DPath([start, end], WIRE_UM))

    # Window of the change, magnified to the die's height beside it
    window = db.DBox()
    for name in used:
        window += cells[name][2]
    for segments in wires.values():
        for start, end in segments:
            window += db.DBox(start, end)
    window = window.enlarged(MARGIN_UM, MARGIN_UM)
    scale = min((die[3] - die[1]) / window.height(), 0.8 * (die[2] - die[0]) / window.width())
    inset = db.DCplxTrans(scale, 0, False, db.DVector(die[2] + GAP_UM - scale * window.left,
                                                      die[1] - scale * window.bottom))
    for name, (kind, master, box) in cells.items():
        if kind == 'BLOCK' or not box.overlaps(window):
            continue
        key = 'cells' if name not in states else 'used' if states[name] == 'used' else 'free'
        top.shapes(layers[key]).insert((box & window).transformed(inset))
    for metal, segments in wires.items():
        for start, end in segments:
            top.shapes(layers[metal]).insert(db.DPath([start, end], INSET_WIRE_UM / scale).transformed(inset))
    top.shapes(layers['window']).insert(window)
    top.shapes(layers['window']).insert(window.transformed(inset))
    right = window.transformed(inset).right
    caption = 'x %.1f to %.1f um, y %.1f to %.1f um, magnified %.1f times' % (
        window.left, window.right, window.bottom, window.top, scale)
    write(top.shapes(layers['text']), caption, die[2] + GAP_UM, window.transformed(inset).top + 2, 3.2)

    # Title and legend
    legend_y = die[1] - 7
    title = '%s: %d of %d spares used, %d nets changed' % (level, len(used), len(used) + free_count, len(changed))
    write(top.shapes(layers['text']), title, die[0], die[3] + 3, 4.0)
    entries = [('used', 'used spare'), ('free', 'free spare and tie cell'), ('cells', 'placed cells'),
               ('macro', 'macros')] + [(metal, metal) for metal, _ in METALS]
    x = die[0]
    for key, text in entries:
        top.shapes(layers[key]).insert(db.DBox(x, legend_y - 1.5, x + 3, legend_y + 1.5))
        x = write(top.shapes(layers['text']), text, x + 5, legend_y - 1.3, 3.2) + 8
    kinds = ', '.join('%s %d' % (kind, count) for kind, count in used_kinds.most_common())
    write(top.shapes(layers['text']), 'Used by kind: ' + kinds, die[0], legend_y - 8, 3.2)
    note = ('On the die, used spares are drawn as squares of at least 1.6 um about their centres and the '
            'changed nets at %.1f um width. In the window, cells are drawn at their size.' % WIRE_UM)
    write(top.shapes(layers['text']), note, die[0], legend_y - 14, 2.6)

    # View
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = 'spares'
    styles = [('cells', '#dcdcdc', '#dcdcdc', 0, 1), ('free', '#f4b0b0', '#f4b0b0', 0, 1),
              ('macro', '#404040', '#404040', 1, 2), ('outline', '#000000', '#000000', 1, 2),
              ('window', '#000000', '#000000', 1, 1)]
    styles += [(metal, colour, colour, 0, 1) for metal, colour in METALS]
    styles += [('used', '#e00000', '#500000', 0, 1), ('text', '#000000', '#000000', 0, 1)]
    for key, fill, frame, pattern, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = '%d/0@%d' % (layout.get_info(layers[key]).layer, index + 1)
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = db.DBox(die[0] - 4, legend_y - 18, right + 4, die[3] + 9)
    view.zoom_box(area)
    view.save_image(png, WIDTH, int(WIDTH * area.height() / area.width()))
    drawn = ', '.join('%s %d' % (metal, len(wires[metal])) for metal, _ in METALS)
    left_out = ', '.join('%s %d' % item for item in sorted(other_layers.items())) or 'none'
    print('%s: %d of %d spares used (%s), %d changed nets, wire segments drawn %s, on other layers %s, from %s'
          % (level, len(used), len(used) + free_count, kinds, len(changed), drawn, left_out, def_path))


if __name__ == '__main__':
    main()
