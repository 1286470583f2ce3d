#!/usr/bin/env python3
"""Fail on a GDS shape in the keep-out, on a route layer in the chip's route to it, or on a layer of
the chip."""
import argparse
import re
import sys

import klayout.db as db


def kit_layers(path):
    """Layer names by GDS layer number, from the kit's layer properties."""
    text = open(path).read()
    names = {}
    for name, number in re.findall(r"<name>(\w+)\.\w+</name>\s*<source>(\d+)/\d+", text):
        names.setdefault(int(number), name)
    if not names:
        sys.exit(f"FAIL {path}: no layer read")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layers", required=True, help="layer properties of the kit (.lyp)")
    parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--route-box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--route-layers", nargs="+", required=True)
    parser.add_argument("--chip-layers", nargs="+", default=[])
    parser.add_argument("--marker", default="prBoundary")
    args = parser.parse_args()

    names = kit_layers(args.layers)
    unknown = [layer for layer in args.route_layers + args.chip_layers if layer not in names.values()]
    if unknown:
        sys.exit(f"FAIL {args.layers}: no layer {' '.join(unknown)}")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        sys.exit(f"FAIL {args.gds}: not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {args.gds}: {len(tops)} top cells, not one")
    top = tops[0]
    print(f"read {args.gds}: top cell {top.name}, {layout.layers()} layers")

    keepout = db.DBox(*args.keepout).to_itype(layout.dbu)
    route_box = db.DBox(*args.route_box).to_itype(layout.dbu)
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get(info.layer, f"{info.layer}/{info.datatype}")
        if name == args.marker:
            continue
        areas = [("keep-out", keepout)]
        if name in args.route_layers:
            areas.append(("route box", route_box))
        window = db.Box()
        for _, box in areas:
            window += box
        shapes = top.begin_shapes_rec_overlapping(index, window)
        while not shapes.at_end():
            shape = shapes.shape().polygon
            if shape is not None:
                shape = db.Region(shape.transformed(shapes.trans()))
                area = next((area for area, box in areas if not (shape & db.Region(box)).is_empty()), None)
                if area:
                    found += 1
                    if found <= 20:
                        owner = "/".join([top.name] + [layout.cell(element.cell_inst().cell_index).name
                                                       for element in shapes.path()])
                        bbox = shape.bbox().to_dtype(layout.dbu)
                        print(f"FAIL {name} {info.layer}/{info.datatype} in the {area}: "
                              f"({bbox.left:.3f} {bbox.bottom:.3f} {bbox.right:.3f} {bbox.top:.3f}), {owner}")
            shapes.next()
    if found > 20:
        print(f"FAIL {found - 20} more shapes")
    print(f"keep-out and route box in the GDS: {found} shapes inside: {'missed' if found else 'met'}")

    drawn = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get(info.layer)
        if name in args.chip_layers:
            shapes = top.begin_shapes_rec(index)
            count = 0
            while not shapes.at_end():
                count += 1
                shapes.next()
            if count:
                print(f"FAIL {name} {info.layer}/{info.datatype}, a layer of the chip: {count} shapes")
                drawn += count
    if args.chip_layers:
        print(f"chip layers {' '.join(args.chip_layers)} in the GDS: {drawn} shapes: {'missed' if drawn else 'met'}")
    return 1 if found or drawn else 0


if __name__ == "__main__":
    sys.exit(main())
