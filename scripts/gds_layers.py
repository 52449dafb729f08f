#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_layers.py
# Layer-by-layer difference of two GDS files
# ------------------------------------------------------------------------------

"""Usage: gds_layers.py BEFORE.gds AFTER.gds

Exits with 1 when a base layer (anything but the metal and via layers)
differs, and with 2 when a file cannot be read.
"""

import sys

import klayout.db as db

# Metal and via layers of the asap7 layer map, M1 to M9 and V1 to V9
METAL_LAYERS = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4",
    45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7",
    80: "M8", 85: "V8", 90: "M9", 95: "V9",
}
BASE_NAMES = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "gate", 8: "dummy", 10: "gate cut",
    11: "active", 12: "nselect", 13: "pselect", 16: "LIG", 17: "LISD",
    18: "V0", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC",
    100: "boundary", 101: "text", 110: "SRAMVT", 235: "die area",
}


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"cannot read {path}: {error}")
        sys.exit(2)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"{path} has {len(tops)} top cells")
        sys.exit(2)
    return layout, tops[0]


def layers(layout):
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        result[(info.layer, info.datatype)] = index
    return result


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    before, before_top = load(sys.argv[1])
    after, after_top = load(sys.argv[2])
    if before.dbu != after.dbu:
        print(f"database units differ: {before.dbu} and {after.dbu}")
        sys.exit(2)
    before_layers = layers(before)
    after_layers = layers(after)

    # Hierarchical regions keep the cells' own shapes shared, so each layer
    # compares in seconds. Text layers compare by their labels' count only.
    store = db.DeepShapeStore()
    base_differs = []
    print(f"{'layer':>8} {'name':<10} {'before':>10} {'after':>10} {'xor um2':>12}")
    for key in sorted(set(before_layers) | set(after_layers)):
        number, datatype = key
        name = METAL_LAYERS.get(number, BASE_NAMES.get(number, "?"))
        regions = []
        for layout, top, table in ((before, before_top, before_layers), (after, after_top, after_layers)):
            if key in table:
                shapes = db.RecursiveShapeIterator(layout, top, table[key])
                regions.append(db.Region(shapes, store))
            else:
                regions.append(db.Region())
        counts = [region.count() for region in regions]
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        print(f"{number:>4}/{datatype:<3} {name:<10} {counts[0]:>10} {counts[1]:>10} {area:>12.4f}")
        if number not in METAL_LAYERS and (area > 0 or counts[0] != counts[1]):
            base_differs.append(f"{number}/{datatype} {name}")

    if base_differs:
        print(f"BASE LAYERS DIFFER: {', '.join(base_differs)}")
        sys.exit(1)
    print("BASE LAYERS EQUAL")


if __name__ == "__main__":
    main()
