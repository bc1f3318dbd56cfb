import argparse
import os
import sys
import time

import klayout.db as db

# FRONT-END LAYERS
# GDS numbers from the kit's KLayout layer properties. A metal-only respin must leave all of
# these exactly as they are, labels included.
FIXED_LAYERS = {
    "nwell": [(64, 20), (64, 16), (64, 5)],
    "dnwell": [(64, 18)],
    "pwell": [(64, 44), (122, 16), (64, 59)],
    "diff": [(65, 20), (65, 16), (65, 6)],
    "tap": [(65, 44), (65, 48), (65, 5)],
    "psdm": [(94, 20)],
    "nsdm": [(93, 44)],
    "hvtp": [(78, 44)],
    "hvtr": [(18, 20)],
    "lvtn": [(125, 44)],
    "hvi": [(75, 20)],
    "ldntm": [(11, 44)],
    "tunm": [(80, 20)],
    "poly": [(66, 20), (66, 16), (66, 5), (66, 15), (66, 83)],
    "npc": [(95, 20)],
    "licon1": [(66, 44)],
    "li1": [(67, 20), (67, 16), (67, 5)],
    "cfom": [(22, 21), (22, 22)],
    "cp1m": [(33, 42), (33, 43)],
    "areaid.core": [(81, 2)],
    "areaid.standardc": [(81, 4)],
    "areaid.diode": [(81, 23)],
    "text": [(83, 44)],
    "boundary": [(235, 0), (235, 4), (236, 0)],
}

# METAL STACK
# Free to change in the respin. met5 and via4 belong to the chip's grid and must stay empty.
METAL_LAYERS = {
    "mcon": [(67, 44), (67, 48)],
    "met1": [(68, 20), (68, 16), (68, 5)],
    "via": [(68, 44), (68, 48)],
    "met2": [(69, 20), (69, 16), (69, 5)],
    "via2": [(69, 44), (69, 48)],
    "met3": [(70, 20), (70, 16), (70, 5)],
    "via3": [(70, 44), (70, 48)],
    "met4": [(71, 20), (71, 16), (71, 5)],
    "via4": [(71, 44), (71, 48)],
}
MET5 = [(72, 20), (72, 16), (72, 5), (72, 4)]


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL read: no layout {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL read: {path} has {len(tops)} top cells")
    return layout, tops[0]


def gds_layers(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def region(layout, top, numbers, store):
    shapes = db.Region()
    for number in numbers:
        index = layout.find_layer(*number)
        if index is not None:
            shapes += db.Region(top.begin_shapes_rec(index), store)
    return shapes


# Labels are compared cell by cell, since the polygons' comparison already covers where each
# cell is placed
def labels(layout, numbers):
    found = set()
    for number in numbers:
        index = layout.find_layer(*number)
        if index is None:
            continue
        for cell in layout.each_cell():
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                found.add((cell.name, number, text.string, text.x, text.y))
    return found


def routing(layout, top, number):
    index = layout.find_layer(*number)
    if index is None:
        return db.Region()
    walk = top.begin_shapes_rec(index)
    walk.unselect_cells("sky130_*")
    shapes = db.Region(walk)
    shapes.merged_semantics = False
    return shapes


def compare(numbers, base, respin, store, count_routing):
    base_shapes = region(*base, numbers, store)
    respin_shapes = region(*respin, numbers, store)
    xor = (base_shapes ^ respin_shapes).count()
    base_labels = labels(base[0], numbers)
    respin_labels = labels(respin[0], numbers)
    removed = len(base_labels - respin_labels)
    added = len(respin_labels - base_labels)

    # The router's wires and vias, outside the cells and memories, are matched shape by shape as
    # drawn, to count those taken out and put in
    if count_routing:
        for number in numbers:
            base_wires = routing(*base, number)
            respin_wires = routing(*respin, number)
            removed += base_wires.not_in(respin_wires).count()
            added += respin_wires.not_in(base_wires).count()
    return xor, removed, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    base = read(args.base)
    respin = read(args.respin)
    print(f"read both layouts in {time.time() - start:.1f} s")

    store = db.DeepShapeStore()
    store.threads = args.threads
    failures = 0

    # Layers that the kit's table does not name are held fixed too
    named = {number for numbers in [*FIXED_LAYERS.values(), *METAL_LAYERS.values(), MET5] for number in numbers}
    fixed = dict(FIXED_LAYERS)
    for number in sorted((gds_layers(base[0]) | gds_layers(respin[0])) - named):
        fixed[f"{number[0]}/{number[1]}"] = [number]

    # FIXED LAYERS
    print(f"{'layer':<18} {'xor':>8} {'labels':>8} {'seconds':>8}")
    for name, numbers in fixed.items():
        layer_start = time.time()
        xor, removed, added = compare(numbers, base, respin, store, count_routing=False)
        print(f"{name:<18} {xor:>8} {removed + added:>8} {time.time() - layer_start:>8.1f}")
        if xor or removed or added:
            print(f"FAIL layers/{name}: {xor + removed + added} differing shapes")
            failures += 1

    # METAL STACK
    print(f"{'changed':<18} {'xor':>8} {'removed':>8} {'added':>8} {'seconds':>8}")
    for name, numbers in METAL_LAYERS.items():
        layer_start = time.time()
        xor, removed, added = compare(numbers, base, respin, store, count_routing=True)
        print(f"{name:<18} {xor:>8} {removed:>8} {added:>8} {time.time() - layer_start:>8.1f}")

    for label, (layout, top) in (("base", base), ("respin", respin)):
        met5 = 0
        for number in MET5:
            index = layout.find_layer(*number)
            if index is not None:
                met5 += sum(1 for _ in top.begin_shapes_rec(index))
        print(f"met5 shapes in {label}: {met5}")
        if met5:
            print(f"FAIL layers/met5: {met5} shapes in the {label} layout")
            failures += 1

    print(f"compared in {time.time() - start:.1f} s")
    print("FAILED" if failures else "PASSED", f"with {failures} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
