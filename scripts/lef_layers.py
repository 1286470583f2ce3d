#!/usr/bin/env python3
"""Fail when a block abstract has a pin or obstruction shape on a layer left to the chip."""
import argparse
import re
import sys


def shapes(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        sys.exit(f"FAIL {path}: no MACRO {macro}")
    found = []
    section = None
    layer = None
    for line in body.group(1).splitlines():
        words = line.split()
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
            found.append((section, layer))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", default="iguana_acf")
    parser.add_argument("chip_layers", nargs="+")
    args = parser.parse_args()

    found = shapes(args.lef, args.macro)
    if not any(section == "obstruction" for section, _ in found):
        sys.exit(f"FAIL {args.lef}: no obstruction shape read")
    layers = sorted({layer for _, layer in found})
    print(f"abstract layers: {' '.join(layers)}")
    status = 0
    for section, layer in sorted(set(found)):
        if layer in args.chip_layers:
            print(f"FAIL {section} on {layer}, a layer of the chip")
            status = 1
    print(f"chip layers {' '.join(args.chip_layers)}: {'missed' if status else 'met'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
