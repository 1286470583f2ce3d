#!/usr/bin/env python3
"""Open the keep-out and the chip's route to it in the obstructions of a block abstract."""
import argparse
import re
import sys


def microns(value):
    return round(float(value) * 1000)


def text(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def subtract(rect, box):
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = box
    if bx0 >= x1 or bx1 <= x0 or by0 >= y1 or by1 <= y0:
        return [rect]
    pieces = [(x0, y0, bx0, y1), (bx1, y0, x1, y1),
              (max(x0, bx0), y0, min(x1, bx1), by0), (max(x0, bx0), by1, min(x1, bx1), y1)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def block_layers(tech, top):
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*$\s*TYPE\s+ROUTING\s*;", open(tech).read(), re.M)
    if top not in layers:
        sys.exit(f"FAIL {tech}: no routing layer {top}")
    return layers[:layers.index(top) + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--macro", default="iguana_acf")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--keepout", nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--route-box", nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--route-layers", nargs="+", required=True)
    args = parser.parse_args()
    keepout = tuple(map(microns, args.keepout))
    route_box = tuple(map(microns, args.route_box))

    lines = open(args.lef).read().splitlines()
    try:
        macro = lines.index(f"MACRO {args.macro}")
        end = lines.index(f"END {args.macro}", macro)
        first = next(index for index in range(macro, end) if lines[index].strip() == "OBS")
        last = next(index for index in range(first, end) if lines[index].strip() == "END")
    except (ValueError, StopIteration):
        sys.exit(f"FAIL {args.lef}: no OBS section in MACRO {args.macro}")

    obstructions = {}
    layer = None
    for line in lines[first + 1:last]:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[:1] == ["RECT"] and len(words) == 5 and layer:
            obstructions[layer].append(tuple(map(microns, words[1:])))
        else:
            sys.exit(f"FAIL {args.lef}: unexpected obstruction line: {line.strip()}")

    missing = [name for name in block_layers(args.tech, args.top_layer) if not obstructions.get(name)]
    if missing:
        sys.exit(f"FAIL {args.lef}: no obstruction on {' '.join(missing)}")

    section = []
    for layer, rects in obstructions.items():
        pieces = rects
        for box in [route_box, keepout] if layer in args.route_layers else [keepout]:
            pieces = [piece for rect in pieces for piece in subtract(rect, box)]
        if not pieces:
            continue
        section.append(f"    LAYER {layer} ;")
        section += [f"     RECT  {' '.join(map(text, piece))} ;" for piece in pieces]
        print(f"{layer}: {len(rects)} obstructions, {len(pieces)} after opening the "
              f"{'route box' if layer in args.route_layers else 'keep-out'}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines[:first + 1] + section + lines[last:]) + "\n")


if __name__ == "__main__":
    main()
