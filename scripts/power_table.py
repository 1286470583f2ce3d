#!/usr/bin/env python3
"""Tabulate the power split of a sign-off run in reStructuredText."""
import json
import re
import sys

GROUPS = (
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("combinational logic", "combinational_power_mw"),
    ("SRAMs", "macro_power_mw"),
)
KINDS = (
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
)
TOTAL = re.compile(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
# the parts are printed with two decimals, so their sum may miss the total by that much
ROUNDING = 0.01


def table(rows):
    width = max(len(name) for name, _ in rows)
    rule = f"{'=' * width}  {'=' * 8}"
    lines = [rule, f"{'part':<{width}}  {'mW':>8}", rule]
    lines += [f"{name:<{width}}  {value:>8.3f}" for name, value in rows]
    return lines + [rule]


def main(run, out=None):
    with open(f"{run}/report.json") as stream:
        report = json.load(stream)
    power = report["checks"].get("power")
    if power is None:
        raise SystemExit(f"FAIL: {run}/report.json has no power check")
    figures = power.get("figures", {})
    missing = [key for _, key in GROUPS + KINDS + (("total", "power_mw"),) if key not in figures]
    if missing:
        raise SystemExit(f"FAIL: {run}/report.json lacks {', '.join(missing)}")
    value = {key: figures[key]["value"] for key in figures}
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    match = TOTAL.match(total[0]) if total else None
    if not match:
        raise SystemExit(f"FAIL: {run}/report.json: no workload and corner in the total item")
    _, workload, mode, corner = match.groups()
    for name, parts in (("groups", GROUPS), ("kinds", KINDS)):
        summed = sum(value[key] for _, key in parts)
        if abs(summed - value["power_mw"]) > ROUNDING:
            raise SystemExit(f"FAIL: the {name} add up to {summed:.3f} mW, the total is {value['power_mw']:.3f} mW")

    lines = [f"Power of {report['name']}: {value['power_mw']:.2f} mW on the run {workload}, mode {mode},"
             f" corner {corner}", ""]
    lines += table([(name, value[key]) for name, key in GROUPS]) + [""]
    lines += table([(name, value[key]) for name, key in KINDS]) + [""]
    lines += [f"Note: {note}" for note in power.get("notes", [])]
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: power_table.py RUN_DIR [OUT.rst]")
    main(*sys.argv[1:])
