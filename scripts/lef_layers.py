#!/usr/bin/env python3
"""Fail when a block abstract has a shape on a layer left to the chip or in the chip's way to the keep-out."""
import argparse
import re
import sys


def microns(value):
    return round(float(value) * 1000)


def shapes(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        sys.exit(f"FAIL {path}: no MACRO {macro}")
    found = []
    section = None
    layer = None
    for line in body.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section = f"pin {words[1]}"
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and section:
            if layer is None:
                sys.exit(f"FAIL {path}: shape without a layer in {section}")
            try:
                points = [microns(word) for word in words[3 if words[1] == "MASK" else 1:]]
            except ValueError:
                sys.exit(f"FAIL {path}: unread shape in {section}: {line.strip()}")
            xs, ys = points[0::2], points[1::2]
            if len(points) < 4 or len(xs) != len(ys):
                sys.exit(f"FAIL {path}: unread shape in {section}: {line.strip()}")
            found.append((section, layer, (min(xs), min(ys), max(xs), max(ys))))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="iguana_acf")
    parser.add_argument("--keepout", nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--route-box", nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--route-layers", nargs="+", required=True)
    parser.add_argument("--chip-layers", nargs="+", required=True)
    args = parser.parse_args()
    keepout = tuple(map(microns, args.keepout))
    route_box = tuple(map(microns, args.route_box))

    found = shapes(args.lef, args.macro)
    if not any(section == "obstruction" for section, _, _ in found):
        sys.exit(f"FAIL {args.lef}: no obstruction shape read")
    layers = sorted({layer for _, layer, _ in found})
    print(f"abstract layers: {' '.join(layers)}")

    status = 0
    for section, layer in sorted({(section, layer) for section, layer, _ in found}):
        if layer in args.chip_layers:
            print(f"FAIL {section} on {layer}, a layer of the chip")
            status = 1
    print(f"chip layers {' '.join(args.chip_layers)}: {'missed' if status else 'met'}")

    inside = 0
    for section, layer, box in found:
        if overlaps(box, keepout):
            area = "the keep-out"
        elif layer in args.route_layers and overlaps(box, route_box):
            area = "the route box"
        else:
            continue
        inside += 1
        print(f"FAIL {section} on {layer} in {area}: {' '.join(f'{value / 1000:g}' for value in box)}")
    print(f"keep-out {' '.join(args.keepout)} and route box {' '.join(args.route_box)}: "
          f"{inside} shapes inside: {'missed' if inside else 'met'}")
    return 1 if status or inside else 0


if __name__ == "__main__":
    sys.exit(main())
