#!/usr/bin/env python3
# Masks that a functional ECO changed: each drawn layer of the kit whose
# shapes differ between the base's GDS and the ECO's, by an XOR of the two
# flattened layers. Run with the Python that has the klayout module.

import argparse
import re
import sys

import klayout.db as db


def fail(text):
    print(f"eco_masks: FAIL {text}", flush=True)
    sys.exit(1)


# Drawn layers (datatype 0) and their names from the kit's layer properties
def kit_layers(path):
    text = open(path).read()
    layers = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        words = name.split()
        if match and match.group(2) == "0" and len(words) >= 4 and words[-1] == "drawing":
            layers[(int(match.group(1)), 0)] = words[-2]
    if not layers:
        fail(f"no drawn layer in {path}")
    return layers


def main():
    parser = argparse.ArgumentParser(description="Layers whose shapes differ between two GDS files")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--eco", required=True, help="GDS of the layout after the ECO")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()
    names = kit_layers(args.layers)

    layouts = []
    for path in (args.base, args.eco):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        fail("the two layouts have different database units")

    rows = []
    seen = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            seen.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    for key in sorted(seen):
        regions = []
        for layout in layouts:
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
            else:
                top = layout.top_cell()
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        name = names.get(key, f"{key[0]}/{key[1]}")
        changed = not difference.is_empty()
        rows.append((name, key, changed, difference.count(), area))

    with open(args.out, "w") as handle:
        handle.write("# Layers whose shapes differ between the base and the ECO, written by scripts/eco_masks.py\n")
        handle.write("layer\tgds\tchanged\tdiffering_polygons\txor_area_um2\n")
        for name, key, changed, count, area in rows:
            handle.write(f"{name}\t{key[0]}/{key[1]}\t{'yes' if changed else 'no'}\t{count}\t{area:.4f}\n")
    changed = [name for name, key, flag, count, area in rows if flag]
    print(f"eco_masks: {len(rows)} layers compared, {len(changed)} changed: {', '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
