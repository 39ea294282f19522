#!/usr/bin/env python3
# ============================================================================
# gate_picture.py : clock gates drawn over the placement
# ============================================================================
"""Usage: gate_picture.py DEF PNG LEVEL LEF...

Draws the die, the macros labelled by kind, the placed cells in light grey
and the three kinds of clock gate: the macro gates (gen_clock_gate), each
joined to the clk pin that its clock tree reaches, the register gates that
the RTL instantiates (u_icg) and those that synthesis inferred
(clockgate$_N). The flip-flops behind each kind of register gate are drawn
in a light tint of its colour, found by following the gated clock through
the tree's buffers. Fillers and decaps are left out. Runs in a Python that
has the klayout module."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from eco_picture import masters, placement, write

WIDTH = 1500
KINDS = (('macro', re.compile(r'\.gen_clock_gate\.u_clock_gate\.u_icg$'), 'macro clock gates', 3.0),
         ('instantiated', re.compile(r'\.u_icg$'), 'instantiated register gates', 2.4),
         ('inferred', re.compile(r'^clockgate\$_\d+$'), 'inferred register gates', 1.6))
MACRO_LABELS = {'fakeram7_64x256': ('Gram', 'bank {}'), 'fakeram_256x64': ('table', '{}'),
                'fakeram7_256x32': ('list', '{}'), 'margin_monitor': ('monitor',)}
# DEF orientation as KLayout rotation and mirror
ORIENTATIONS = {'N': (0, False), 'W': (1, False), 'S': (2, False), 'E': (3, False),
                'FS': (0, True), 'FE': (1, True), 'FN': (2, True), 'FW': (3, True)}


def fail(message):
    sys.exit('gate_picture: ' + message)


def pin_boxes(lef_paths, wanted):
    found = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro in wanted:
                    pin = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'RECT' and pin == 'clk' and (macro, pin) not in found:
                    found[(macro, pin)] = db.DBox(*[float(value) for value in words[1:5]])
    return found


# Connections of every net, and the net on each output pin that the
# clock tree passes (GCLK of a gate, Y of a buffer or inverter)
def connections(def_path):
    sinks = {}
    driven = {}
    orientations = {}
    section = None
    net = None
    text = ''
    with open(def_path) as lines:
        for line in lines:
            if line.startswith('COMPONENTS') or line.startswith('NETS'):
                section = line.split()[0]
                continue
            if line.startswith('END '):
                section = None
                continue
            if section == 'COMPONENTS':
                words = line.split()
                if len(words) > 9 and words[4] in ('FIXED', 'PLACED'):
                    orientations[words[1]] = words[9]
                continue
            if section != 'NETS':
                continue
            stripped = line.lstrip()
            if stripped.startswith('- '):
                net = stripped.split()[1]
                text = stripped[2 + len(net) + 1:]
            elif net is None:
                continue
            else:
                text += ' ' + stripped
            end = re.search(r'(^|\s)[+;]', text)
            if end:
                pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text[:end.start()])
                sinks[net] = pins
                for instance, pin in pins:
                    if pin in ('GCLK', 'Y'):
                        driven[(instance, pin)] = net
                net = None
    if not sinks:
        fail('no NETS in ' + def_path)
    return sinks, driven, orientations


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, png, level = sys.argv[1:4]
    lefs = sys.argv[4:]
    for path in [def_path] + lefs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail('no input ' + path)

    sizes = masters(lefs)
    die, cells = placement(def_path, sizes)
    sinks, driven, orientations = connections(def_path)

    # Gates by kind
    gates = {key: [] for key, _, _, _ in KINDS}
    for name, (kind, master, box) in cells.items():
        plain = name.replace('\\', '')
        key = next((key for key, pattern, _, _ in KINDS if pattern.search(plain)), None)
        if master.startswith('ICG') != (key is not None):
            fail('%s of %s is not a clock gate of a known kind' % (name, master))
        if key:
            gates[key].append(name)
    for key, _, text, _ in KINDS:
        if not gates[key]:
            fail('no %s in %s' % (text, def_path))

    # Clock tree behind each gate
    def behind(gate):
        flops = []
        pins = []
        if (gate, 'GCLK') not in driven:
            fail('the output of %s drives no net' % gate)
        nets = [(driven[(gate, 'GCLK')], gate)]
        while nets:
            net, driver = nets.pop()
            for instance, pin in sinks[net]:
                if instance == driver:
                    continue
                if instance == 'PIN' or instance not in cells:
                    fail('the clock of %s reaches %s %s, which is not drawn' % (gate, instance, pin))
                kind, master, box = cells[instance]
                if kind == 'BLOCK' and pin == 'clk':
                    pins.append(instance)
                elif pin == 'CLK' and not master.startswith('ICG'):
                    flops.append(instance)
                elif pin == 'A' and re.match(r'(BUF|INV|HB)', master) and (instance, 'Y') in driven:
                    nets.append((driven[(instance, 'Y')], instance))
                else:
                    fail('the clock of %s reaches %s pin %s of %s' % (gate, master, pin, instance))
        return flops, pins

    clk_pins = pin_boxes(lefs, {master for kind, master, box in cells.values() if kind == 'BLOCK'})
    links = []
    for gate in gates['macro']:
        flops, pins = behind(gate)
        if flops or len(pins) != 1:
            fail('%s clocks %d flip-flops and %d macros, not exactly one macro' % (gate, len(flops), len(pins)))
        macro = pins[0]
        kind, master, box = cells[macro]
        if (master, 'clk') not in clk_pins or orientations.get(macro) not in ORIENTATIONS:
            fail('no clk pin or orientation of %s (%s)' % (macro, master))
        rotation, mirror = ORIENTATIONS[orientations[macro]]
        turn = db.DCplxTrans(1.0, rotation * 90.0, mirror, 0.0, 0.0)
        outline = turn * db.DBox(0, 0, sizes[master][1], sizes[master][2])
        place = db.DCplxTrans(box.left - outline.left, box.bottom - outline.bottom) * turn
        links.append((cells[gate][2].center(), (place * clk_pins[(master, 'clk')]).center()))
    gated = {}
    for key in ('instantiated', 'inferred'):
        gated[key] = set()
        for gate in gates[key]:
            flops, pins = behind(gate)
            if pins or not flops:
                fail('%s clocks %d flip-flops and %d macros' % (gate, len(flops), len(pins)))
            gated[key].update(flops)

    # Shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('gates')
    keys = ['outline', 'macro', 'cells', 'instantiated_flops', 'inferred_flops', 'link', 'macro_gate',
            'instantiated', 'inferred', 'text', 'label']
    layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(keys)}
    top.shapes(layers['outline']).insert(db.DBox(*die))
    for name, (kind, master, box) in cells.items():
        if kind == 'BLOCK':
            top.shapes(layers['macro']).insert(box)
        elif name in gated['instantiated']:
            top.shapes(layers['instantiated_flops']).insert(box)
        elif name in gated['inferred']:
            top.shapes(layers['inferred_flops']).insert(box)
        elif not master.startswith('ICG'):
            top.shapes(layers['cells']).insert(box)
    for start, end in links:
        top.shapes(layers['link']).insert(db.DPath([start, end], 0.5))

    # Gates are a few hundred cells of about 1 um, so each is drawn as a
    # square about its centre
    for key, _, _, side in KINDS:
        layer = layers['macro_gate' if key == 'macro' else key]
        for gate in gates[key]:
            centre = cells[gate][2].center()
            top.shapes(layer).insert(db.DBox(centre.x - side / 2, centre.y - side / 2,
                                             centre.x + side / 2, centre.y + side / 2))

    # Macro labels
    for name, (kind, master, box) in cells.items():
        if kind != 'BLOCK':
            continue
        if master not in MACRO_LABELS:
            fail('macro %s of %s has no kind to label it with' % (name, master))
        index = re.search(r'\[(\d+)\\?\]', name)
        lines = [line.format(index.group(1) if index else '') for line in MACRO_LABELS[master]]
        height = min(3.2, 0.85 * box.width() / (0.75 * max(len(line) for line in lines)))
        y = box.center().y + (len(lines) - 1) * height * 0.7 - height / 2
        for line in lines:
            width = write(db.Shapes(), line, 0, 0, height)
            write(top.shapes(layers['label']), line, box.center().x - width / 2, y, height)
            y -= height * 1.4

    # Title and legend
    counts = {key: len(gates[key]) for key, _, _, _ in KINDS}
    legend_y = die[1] - 7
    title = '%s: %d macro clock gates, %d instantiated and %d inferred register clock gates' % (
        level, counts['macro'], counts['instantiated'], counts['inferred'])
    right = write(top.shapes(layers['text']), title, die[0], die[3] + 3, 4.0)
    cell_names = {key: '/'.join(sorted({cells[gate][1].split('_')[0] for gate in gates[key]})) for key in counts}
    rows = ((('macro_gate', '%d macro gates (%s)' % (counts['macro'], cell_names['macro'])),
             ('instantiated', '%d instantiated register gates' % counts['instantiated']),
             ('inferred', '%d inferred register gates' % counts['inferred'])),
            (('link', 'line to the clk pin'),
             ('instantiated_flops', '%d flip-flops behind them' % len(gated['instantiated'])),
             ('inferred_flops', '%d flip-flops behind them' % len(gated['inferred']))))
    columns = [die[0]]
    for column in zip(*rows):
        columns.append(columns[-1] + max(write(db.Shapes(), text, 5, 0, 3.2) for key, text in column) + 8)
    right = max(right, columns[-1] - 8)
    for line, row in enumerate(rows):
        y = legend_y - 7 * line
        for x, (key, text) in zip(columns, row):
            if key == 'link':
                top.shapes(layers[key]).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + 3, y)], 0.5))
            else:
                top.shapes(layers[key]).insert(db.DBox(x, y - 1.5, x + 3, y + 1.5))
            write(top.shapes(layers['text']), text, x + 5, y - 1.3, 3.2)
    register_cells = sorted(set(cell_names['instantiated'].split('/') + cell_names['inferred'].split('/')))
    note = ('Register gates are %s. Gates are drawn as squares of %s and %.1f um about their centres. '
            'Placement of %s.') % (' and '.join(register_cells), ', '.join('%.1f' % side for _, _, _, side in KINDS[:-1]),
                                   KINDS[-1][3], os.path.basename(def_path))
    right = max(right, write(top.shapes(layers['text']), note, die[0], legend_y - 14, 2.6))

    # View
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = 'gates'
    styles = (('cells', '#dcdcdc', '#dcdcdc', 0, 1), ('instantiated_flops', '#a8c4f0', '#a8c4f0', 0, 1),
              ('inferred_flops', '#a8dca8', '#a8dca8', 0, 1), ('macro', '#404040', '#404040', 1, 2),
              ('outline', '#000000', '#000000', 1, 2), ('link', '#e00000', '#e00000', 0, 1),
              ('inferred', '#008000', '#004000', 0, 1), ('instantiated', '#0040ff', '#0020a0', 0, 1),
              ('macro_gate', '#e00000', '#700000', 0, 1), ('label', '#404040', '#404040', 0, 1),
              ('text', '#000000', '#000000', 0, 1))
    for key, fill, frame, pattern, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = '%d/0@%d' % (layout.get_info(layers[key]).layer, index + 1)
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = db.DBox(die[0] - 4, legend_y - 18, max(die[2], right) + 4, die[3] + 9)
    view.zoom_box(area)
    view.save_image(png, WIDTH, int(WIDTH * area.height() / area.width()))
    print('%s: %d macro clock gates, %d instantiated register gates over %d flip-flops, '
          '%d inferred register gates over %d flip-flops, drawn from %s'
          % (level, counts['macro'], counts['instantiated'], len(gated['instantiated']),
             counts['inferred'], len(gated['inferred']), def_path))


if __name__ == '__main__':
    main()
