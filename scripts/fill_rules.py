#!/usr/bin/env python3
"""Write the metal fill rules of the block's layers from the flow platform's fill file and the
kit's rule values."""
import json
import re
import sys

# fill-to-metal space and fill-to-fill space among the kit's rule values
VALUES = ("MFil_c", "MFil_b")
# the extra rules' least fill width and fill space, which the kit's deck holds as text
EXTRA = re.compile(r'output\("M(\d)Fil\.(a1|b)", "Min\. Metal\d:filler (?:width|space) = ([0-9.]+)"\)')
LOWER_METAL = re.compile(r"^Metal(\d)$")


def main(platform_file, values_file, extra_deck, top_layer, out):
    with open(platform_file) as stream:
        platform = json.load(stream)
    with open(values_file) as stream:
        values = json.load(stream)["drc_rules"]
    missing = [key for key in VALUES if key not in values]
    if missing:
        raise SystemExit(f"FAIL: {values_file} lacks {', '.join(missing)}")
    beside, between = (float(values[key]) for key in VALUES)
    extra = {}
    with open(extra_deck) as stream:
        for match in EXTRA.finditer(stream.read()):
            extra[(match.group(1), match.group(2))] = float(match.group(3))

    names = list(platform["layers"])
    if top_layer not in names:
        raise SystemExit(f"FAIL: {platform_file} has no layer {top_layer}")
    layers = {}
    for name in names[:names.index(top_layer) + 1]:
        layer = dict(platform["layers"][name])
        shape = dict(layer["non-opc"])
        metal = LOWER_METAL.match(name)
        if metal:
            number = metal.group(1)
            if (number, "a1") not in extra or (number, "b") not in extra:
                raise SystemExit(f"FAIL: {extra_deck} gives no least fill width and space of {name}")
            # the platform's shape first, then a square of its short side, then the least width
            long_side, short_side = max(shape["width"][0], shape["height"][0]), min(shape["width"][0], shape["height"][0])
            least = extra[(number, "a1")]
            horizontal = shape["width"][0] > shape["height"][0]
            along = [long_side, short_side, least]
            across = [short_side, short_side, least]
            shape["width"], shape["height"] = (along, across) if horizontal else (across, along)
            shape["space_to_fill"] = max(between, extra[(number, "b")])
            shape["space_to_non_fill"] = beside
        layer["non-opc"] = shape
        layers[name] = layer
    if not any(LOWER_METAL.match(name) for name in layers):
        raise SystemExit(f"FAIL: no lower metal layer up to {top_layer} in {platform_file}")

    with open(out, "w") as stream:
        json.dump({**platform, "layers": layers}, stream, indent=2)
        stream.write("\n")
    for name, layer in layers.items():
        shape = layer["non-opc"]
        sizes = ", ".join(f"{w:g} x {h:g}" for w, h in zip(shape["width"], shape["height"]))
        print(f"fill rules {name}: {sizes} um, {shape['space_to_fill']:g} um between fills,"
              f" {shape['space_to_non_fill']:g} um to other shapes")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        raise SystemExit("usage: fill_rules.py PLATFORM_FILL_JSON KIT_RULE_VALUES_JSON KIT_EXTRA_DECK TOP_LAYER OUT")
    main(*sys.argv[1:])
