#!/usr/bin/env python3
# ============================================================================
# gds_xor.py : held mask layers of two GDS files compared by XOR
# ============================================================================
"""Usage: gds_xor.py BASE.gds RESULT.gds TOP LAYER=N/D... [--plant LAYER=N/D]

Merges each named layer of the top cell, hierarchy flattened, in both files
and prints the area of their XOR. Any difference on any layer fails. With
--plant, a 0.1 um square is first drawn on that layer of the result, to show
that the check sees it. Runs in a Python that has the klayout module."""
import sys

import klayout.db as db


def region(layout, top, layer, store):
    index = layout.find_layer(layer)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--plant")]
    plant = [arg.split("=", 1)[1] for arg in sys.argv[1:] if arg.startswith("--plant=")]
    if len(args) < 4:
        sys.exit(__doc__)
    base_path, result_path, top_name = args[:3]
    layers = {}
    for item in args[3:]:
        name, _, spec = item.partition("=")
        number, _, datatype = spec.partition("/")
        layers[name] = db.LayerInfo(int(number), int(datatype or 0))

    designs = []
    for path in (base_path, result_path):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL cannot run: {path}: {error}")
            sys.exit(1)
        top = layout.cell(top_name)
        if top is None:
            print(f"FAIL cannot run: {path} has no cell {top_name}")
            sys.exit(1)
        designs.append((layout, top))

    for name in plant:
        layout, top = designs[1]
        box = db.Box(0, 0, round(0.1 / layout.dbu), round(0.1 / layout.dbu))
        top.shapes(layout.layer(layers[name])).insert(box)
        print(f"gds_xor: planted a 0.1 um square on {name}")

    store = db.DeepShapeStore()
    store.threads = 4
    faults = 0
    for name, info in layers.items():
        base = region(*designs[0], info, store)
        result = region(*designs[1], info, store)
        if base.is_empty():
            print(f"FAIL cannot run: layer {name} ({info}) is empty in {base_path}")
            sys.exit(1)
        difference = (base ^ result).merged()
        area = difference.area() * designs[0][0].dbu ** 2
        print(f"FIGURE xor_area_um2_{name} {area:.6f}")
        if not difference.is_empty():
            faults += 1
            boxes = [str(polygon.bbox()) for polygon in difference.each()][:5]
            print(f"  {name}: {difference.count()} polygons differ, first at {', '.join(boxes)}")
    if faults:
        print(f"FAIL {faults} held layers differ between {base_path} and {result_path}")
        sys.exit(1)
    print(f"PASS {len(layers)} held layers equal in {base_path} and {result_path}")


if __name__ == "__main__":
    main()
