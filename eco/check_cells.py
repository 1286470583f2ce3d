#!/usr/bin/env python3
"""Fail on any banned cell in a layout, on an SRAM that is not where the frozen layout has it, or
on a spare cell that is not exactly as the frozen layout has it."""

import argparse
import collections
import re
import sys


def components(path):
    """Name, master and placement of every component of a DEF file."""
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
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            found[words[1]] = (words[2], place.groups() if place else None)
            entry = ""
    if not found:
        sys.exit(f"FAIL no components read from {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("banned")
    parser.add_argument("frozen")
    args = parser.parse_args()
    with open(args.banned) as stream:
        banned = set(stream.read().split())
    if not banned:
        sys.exit(f"FAIL the list {args.banned} is empty")

    layout = components(args.layout)
    counts = collections.Counter(master for master, _ in layout.values() if master in banned)
    for master in sorted(banned):
        print(f"{master}: {counts[master]}")
    print(f"{'FAIL' if counts else 'PASS'} banned instances: {sum(counts.values())} of {len(layout)} components")

    frozen = components(args.frozen)
    srams = {name: value for name, value in frozen.items() if not value[0].startswith("sg13g2_")}
    moved = [name for name, value in srams.items() if layout.get(name) != value]
    for name in moved:
        print(f"FAIL SRAM {name} moved: {srams[name]} before, {layout.get(name)} now")
    print(f"{'FAIL' if moved or not srams else 'PASS'} SRAM placements: {len(srams) - len(moved)} of {len(srams)} kept")

    # Spare cells are what a metal-only patch builds on, so the ECO must leave each one as it was.
    # The placement status may differ.
    def spares(found):
        return {name: (master, place[1:] if place else None)
                for name, (master, place) in found.items() if name.startswith("spare_")}

    kept_spares = spares(frozen)
    spares_now = spares(layout)
    missing = sorted(set(kept_spares) - set(spares_now))
    added = sorted(set(spares_now) - set(kept_spares))
    changed = sorted(name for name in kept_spares if name in spares_now and spares_now[name] != kept_spares[name])
    for name in missing:
        print(f"FAIL spare {name} missing")
    for name in added:
        print(f"FAIL spare {name} added")
    for name in changed:
        print(f"FAIL spare {name} changed: {kept_spares[name]} before, {spares_now[name]} now")
    spare_failed = bool(missing or added or changed or not kept_spares)
    print(f"{'FAIL' if spare_failed else 'PASS'} spare cells: {len(kept_spares) - len(missing) - len(changed)} of "
          f"{len(kept_spares)} kept, {len(missing)} missing, {len(added)} added, {len(changed)} changed")

    if counts or moved or not srams or spare_failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
