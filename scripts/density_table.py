#!/usr/bin/env python3
"""Layer densities of a GDS from the log of the kit's density deck, as a table.

usage: density_table.py RUN.log [OUT.rst]

Each global figure is judged against the limits that the deck prints beside it. TopMetal2 is
the chip's layer, so its figure is listed but not judged. Any other rule that the deck names as
violated fails the table.
"""
import re
import sys

LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CHIP_LAYERS = ("TopMetal2",)
CHIP_RULES = ("TM2.c", "TM2.d")
FIGURE = re.compile(r": (\w+)\s+Density % =\s*([0-9.]+)%\s+\[(.*)\]\s*$")
LIMIT = re.compile(r"(Min|Max) = ([0-9.]+)%")
VIOLATED = re.compile(r"Violated rules are : \{(.*)\}")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: density_table.py RUN.log [OUT.rst]")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"{sys.argv[1]}: {error}")
    figures = {}
    for line in text.splitlines():
        match = FIGURE.search(line)
        if match:
            limits = dict((kind, float(value)) for kind, value in LIMIT.findall(match.group(3)))
            figures[match.group(1)] = (float(match.group(2)), limits)
    missing = [layer for layer in LAYERS if layer not in figures]
    if missing:
        fail(f"{sys.argv[1]}: no density figure for {', '.join(missing)}")
    if "density table completed" not in text:
        fail(f"{sys.argv[1]}: the deck did not finish its density table")
    match = VIOLATED.search(text)
    violated = sorted(rule.strip().strip("'") for rule in match.group(1).split(",")) if match else []

    rows = []
    failed = []
    for layer in LAYERS:
        density, limits = figures[layer]
        low = limits.get("Min")
        high = limits.get("Max")
        span = f"{low:.0f} to {high:.0f}%" if low is not None and high is not None else f"min {low:.0f}%"
        met = (low is None or density >= low) and (high is None or density <= high)
        verdict = "met" if met else "missed"
        if layer in CHIP_LAYERS:
            verdict += ", the chip's layer"
        elif not met:
            failed.append(f"{layer} {density:.2f}%")
        rows.append((layer, f"{density:.2f}%", span, verdict))
    others = [rule for rule in violated if rule not in CHIP_RULES]

    header = ("layer", "density", "limits", "verdict")
    width = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = "  ".join("=" * size for size in width)
    lines = [rule, "  ".join(title.ljust(size) for title, size in zip(header, width)).rstrip(), rule]
    lines += ["  ".join(value.ljust(size) for value, size in zip(row, width)).rstrip() for row in rows]
    lines += [rule, "", f"rules the deck named as violated: {', '.join(violated) if violated else 'none'}"]
    output = "\n".join(lines) + "\n"
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as stream:
            stream.write(output)
    print(output, end="")
    if failed or others:
        fail(f"density rules missed on the block's layers: {', '.join(failed + others)}")


if __name__ == "__main__":
    main()
