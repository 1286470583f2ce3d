#!/usr/bin/env python3
"""Checks that a patched layout differs from the frozen one in its metal layers only: every
component as in the frozen DEF, and the base layers of both GDS files equal by XOR."""

import argparse
import re
import sys

# the kit's layers below Metal1, looked up by name in its layer properties
BASE_LAYERS = ("Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "PWell", "ThickGateOx", "SalBlock",
               "nBuLay", "EXTBlock")


def components(path):
    """Master, placement status, location and orientation of every component of a DEF file."""
    found = {}
    inside = False
    entry = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            found[words[1]] = (words[2], place.groups()[1:] if place else None)
            entry = ""
    if not found:
        sys.exit(f"FAIL no components read from {path}")
    return found


def compare_cells(frozen_path, patched_path):
    frozen = components(frozen_path)
    patched = components(patched_path)
    missing = sorted(set(frozen) - set(patched))
    added = sorted(set(patched) - set(frozen))
    changed = sorted(name for name in frozen if name in patched and patched[name] != frozen[name])
    for name in missing:
        print(f"FAIL component {name} removed")
    for name in added:
        print(f"FAIL component {name} added")
    for name in changed:
        print(f"FAIL component {name} changed: {frozen[name]} before, {patched[name]} now")
    failed = bool(missing or added or changed)
    print(f"{'FAIL' if failed else 'PASS'} components: {len(frozen)} frozen, {len(patched)} patched, "
          f"{len(missing)} removed, {len(added)} added, {len(changed)} changed")
    return failed


def base_layers(properties):
    """GDS layer numbers of the base layers, from the kit's layer properties file."""
    with open(properties) as stream:
        text = stream.read()
    numbers = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(\w+)\.\w+</name>", block)
        source = re.search(r"<source>(\d+)/\d+", block)
        if name and source and name.group(1) in BASE_LAYERS:
            numbers.setdefault(name.group(1), int(source.group(1)))
    missing = [name for name in BASE_LAYERS if name not in numbers]
    if missing:
        sys.exit(f"FAIL no layer number for {', '.join(missing)} in {properties}")
    return numbers


def compare_base(frozen_path, patched_path, properties, threads):
    import klayout.db as db

    numbers = base_layers(properties)
    layouts = []
    for path in (frozen_path, patched_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    frozen, patched = layouts
    if frozen.dbu != patched.dbu:
        sys.exit(f"FAIL database units differ: {frozen.dbu} and {patched.dbu}")

    # every datatype of a base layer that either file holds
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in numbers.values():
                pairs.add((info.layer, info.datatype))
    if not any(layer == numbers["Cont"] for layer, _ in pairs):
        sys.exit("FAIL neither file holds a Cont shape")

    names = {number: name for name, number in numbers.items()}
    failed = False
    for layer, datatype in sorted(pairs):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.RecursiveShapeIterator())
            else:
                regions.append(layout.top_cell().begin_shapes_rec(index))
        result = db.Region()
        processor = db.TilingProcessor()
        processor.dbu = frozen.dbu
        processor.threads = threads
        processor.tile_size(250, 250)
        processor.input("frozen", regions[0])
        processor.input("patched", regions[1])
        processor.output("difference", result)
        processor.queue("_output(difference, frozen ^ patched)")
        processor.execute(f"XOR of {layer}/{datatype}")
        count = result.count()
        failed = failed or count > 0
        area = result.area() * frozen.dbu ** 2
        print(f"{'FAIL' if count else 'PASS'} {names[layer]} {layer}/{datatype}: {count} shapes differ, {area:.3f} um2")
    print(f"{'FAIL' if failed else 'PASS'} base layers: {len(pairs)} layers compared")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("cells", "base"))
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("--properties", help="the kit's layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.check == "cells":
        failed = compare_cells(args.frozen, args.patched)
    else:
        if not args.properties:
            sys.exit("FAIL the base check needs --properties")
        failed = compare_base(args.frozen, args.patched, args.properties, args.threads)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
