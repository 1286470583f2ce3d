#!/usr/bin/env python3
"""Derive the kit update from the installed kit: the banned cells and the raised wire capacitance."""

import argparse
import pathlib
import re

SCALE = 1.12
SCALED_LAYERS = {f"Metal{index}" for index in range(1, 6)}


def cells(liberty):
    """Yield name, input pins and output functions of each cell of a Liberty file."""
    text = pathlib.Path(liberty).read_text()
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        inputs, functions = [], []
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) == "output":
                functions.append(function.group(1).replace(" ", "") if function else "")
        yield match.group(1), inputs, functions, "three_state" in body


def banned(liberty):
    """Cells that the update bars, each with the rule that bars it."""
    found = {}
    for name, inputs, functions, tristate in cells(liberty):
        if len(functions) != 1 or tristate:
            continue
        function = functions[0]
        single = len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})")
        if single and re.search(r"dly", name):
            found[name] = "delay cell"
        elif single and name.endswith("_1"):
            found[name] = "drive-1 inverter" if function.startswith("!") else "drive-1 buffer"
        elif len(inputs) == 4 and re.fullmatch(r"!\((\(\w+(\*\w+)+\)\+)+\(\w+(\*\w+)+\)\)", function):
            found[name] = "four-input and-or-invert"
    return found


def scale_rules(source, target):
    """Raise the coupling and fringe capacitance of every table of Metal1 to Metal5."""
    layer, lines, scaled = None, [], 0
    for line in pathlib.Path(source).read_text().splitlines():
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            # resistance tables give two spacings where the others give capacitance
            layer = int(header.group(1)) if header.group(2) != "RESOVER" else None
        words = line.split()
        if layer is not None and 1 <= layer <= 5 and len(words) == 4 and re.fullmatch(r"[-+.\deE]+", words[0]):
            dist, coupling, fringe, resistance = words
            line = f"{dist} {float(coupling) * SCALE:g} {float(fringe) * SCALE:g} {resistance}"
            scaled += 1
        lines.append(line)
    pathlib.Path(target).write_text("\n".join(lines) + "\n")
    return scaled


def scale_estimates(source, target):
    """Raise the placer's and resizer's wire capacitance on Metal1 to Metal5 and the average wires."""
    lines, scaled = [], 0
    for line in pathlib.Path(source).read_text().splitlines():
        layer = re.search(r"-layer\s+(\S+)", line)
        average = re.match(r"\s*set_wire_rc\s", line)
        capacitance = re.search(r"(-capacitance\s+)(\S+)", line)
        if capacitance and ((layer and layer.group(1) in SCALED_LAYERS) or average):
            value = float(capacitance.group(2)) * SCALE
            line = line[:capacitance.start(2)] + f"{value:.6E}" + line[capacitance.end(2):]
            scaled += 1
        lines.append(line)
    pathlib.Path(target).write_text("\n".join(lines) + "\n")
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    found = banned(args.liberty)
    kinds = set(found.values())
    for kind in ("delay cell", "drive-1 inverter", "drive-1 buffer", "four-input and-or-invert"):
        if kind not in kinds:
            raise SystemExit(f"FAIL no {kind} found in {args.liberty}")
    (out / "banned.txt").write_text("".join(f"{name}\n" for name in sorted(found)))
    for name in sorted(found):
        print(f"banned {name}: {found[name]}")

    rules = scale_rules(args.rules, out / pathlib.Path(args.rules).name)
    estimates = scale_estimates(args.set_rc, out / "setRC.tcl")
    if rules == 0 or estimates < 5:
        raise SystemExit(f"FAIL scaled {rules} rule lines and {estimates} estimate values")
    print(f"capacitance x{SCALE} on {rules} rule lines and {estimates} estimate values")


if __name__ == "__main__":
    main()
