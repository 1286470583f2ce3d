#!/usr/bin/env python3
"""Power of a sign-off run by kind of cell and by unit, and the activity of the large register groups.

usage: power_breakdown.py RUN_DIR [OUT.rst]

RUN_DIR is a sign-off run folder. Its per-instance power table (power/instances.tsv), the
workload's pin activity (activity/activity.tcl) and the netlist (layout/final.v) are read.
"""
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

CLOCK_PORTS = ("core_clk", "fabric_clk")
REGISTER = re.compile(r"^sg13g2_s?dfrbp")
GATE = re.compile(r"^sg13g2_s?lgcp")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp|tiehi|tielo)")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|sram_clock)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
GROUP_MIN = 100
KINDS = ("SRAMs", "register clock pins", "register data", "clock-tree buffers", "clock gates",
         "combinational logic", "fill, tie and antenna cells")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_power(path):
    if not path.is_file():
        fail(f"{path}: missing")
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        fail(f"{path}: no power rows")
    return {row["instance"]: row for row in rows}


def read_activity(path):
    if not path.is_file():
        fail(f"{path}: missing")
    activity = {}
    for line in open(path):
        match = ACTIVITY.match(line.rstrip("\n"))
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_netlist(path):
    if not path.is_file():
        fail(f"{path}: missing")
    cells = {}
    for cell, name, body in INSTANCE.findall(path.read_text()):
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body + " ")}
        cells[plain(name)] = (cell, pins)
    if not cells:
        fail(f"{path}: no instances")
    return cells


def unit_of(name):
    if name.startswith("spare_"):
        return "(spare cells)"
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] == "u_trigger" and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: power_breakdown.py RUN_DIR [OUT.rst]")
    run = Path(sys.argv[1])
    power = read_power(run / "power/instances.tsv")
    activity = read_activity(run / "activity/activity.tcl")
    cells = read_netlist(run / "layout/final.v")
    # fill, decap, tie and antenna cells are left out of the netlist
    missing = [name for name, row in power.items() if name not in cells and not PHYSICAL.match(row["cell"])]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    # drivers and loads of each net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Q", "X", "Y", "GCLK", "Q_N", "L_HI", "L_LO") or pin.startswith("A_DOUT"):
                driver[net] = name
            else:
                loads[net].append(name)

    # clock source of each register: the port, and the nearest clock gate if there is one
    def clock_source(net):
        gate = None
        for _ in range(64):
            if net in CLOCK_PORTS:
                return net, gate
            source = driver.get(net)
            if source is None:
                return None, gate
            cell, pins = cells[source]
            if GATE.match(cell):
                gate = gate or source
                net = pins["CLK"]
            elif "A" in pins and len(pins) <= 3:
                net = pins["A"]
            else:
                return None, gate
        return None, gate

    port_rate = {port: activity.get(port) for port in CLOCK_PORTS}
    if None in port_rate.values():
        fail("activity lacks a clock port")

    kind = {}
    registers = {}
    for name, row in power.items():
        cell = row["cell"]
        if cell.startswith("RM_"):
            kind[name] = "SRAMs"
        elif REGISTER.match(cell):
            port, gate = clock_source(cells[name][1]["CLK"])
            if port is None:
                fail(f"{name}: clock pin not traced to a clock port")
            clock = activity.get(f"{name}.CLK")
            data = activity.get(f"{name}.Q")
            if clock is None or data is None:
                fail(f"{name}: no activity on CLK or Q")
            registers[name] = (cell, port, gate, clock, data)
            kind[name] = "register"
        elif GATE.match(cell):
            kind[name] = "clock gates"
        elif PHYSICAL.match(cell):
            kind[name] = "fill, tie and antenna cells"
        elif CLOCK_BUFFER.match(name):
            kind[name] = "clock-tree buffers"
        else:
            kind[name] = "combinational logic"

    # energy of one clock transition at a register's clock pin, from registers whose Q never moves
    samples = collections.defaultdict(list)
    for name, (cell, _, _, clock, data) in registers.items():
        if clock > 0 and data == 0:
            samples[cell].append(float(power[name]["internal_w"]) / clock)
    energy = {cell: statistics.median(values) for cell, values in samples.items() if len(values) >= 10}
    for cell in {cell for cell, *_ in registers.values()}:
        if cell not in energy:
            fail(f"{cell}: fewer than ten registers with a still Q, so its clock pin energy is unknown")

    # unit of a cell without a unit in its name: the unit that most of its loads belong to
    unit = {name: unit_of(name) if name in cells else "(fill, tie and antenna cells)" for name in power}
    order = []
    seen = set()
    for start in power:
        if start in seen:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                order.append(name)
                continue
            if name in seen:
                continue
            seen.add(name)
            stack.append((name, True))
            if unit.get(name) is None and name in cells:
                for pin, net in cells[name][1].items():
                    if driver.get(net) == name:
                        stack.extend((load, False) for load in loads[net] if load not in seen)
    for name in order:
        if unit.get(name) is not None or name not in cells:
            continue
        votes = collections.Counter()
        for net in cells[name][1].values():
            if driver.get(net) == name:
                for load in loads[net]:
                    if unit.get(load):
                        votes[unit[load]] += 1
        unit[name] = votes.most_common(1)[0][0] if votes else "(ports)"

    by_kind = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for name, row in power.items():
        total = float(row["total_w"]) * 1e3
        parts = {kind[name]: total}
        if kind[name] == "register":
            cell, _, _, clock, _ = registers[name]
            pin = min(total, energy[cell] * clock * 1e3)
            parts = {"register clock pins": pin, "register data": total - pin}
        for part, value in parts.items():
            by_kind[part] += value
            by_unit[unit[name]][part] += value

    # register groups: the RTL name without bit and array indices
    groups = collections.defaultdict(list)
    for name in registers:
        groups[re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "", name))].append(name)

    lines = []
    total = sum(by_kind.values())
    lines += table(["part", "mW", "%"],
                   [[part, f"{by_kind[part]:.3f}", f"{100 * by_kind[part] / total:.1f}"] for part in KINDS]
                   + [["total", f"{total:.3f}", "100.0"]])
    lines.append("")
    units = sorted(by_unit, key=lambda name: -sum(by_unit[name].values()))
    short = ("SRAM", "reg clock", "reg data", "tree", "gates", "logic", "other")
    lines += table(["unit"] + list(short) + ["total"],
                   [[name] + [f"{by_unit[name][part]:.3f}" for part in KINDS]
                    + [f"{sum(by_unit[name].values()):.3f}"] for name in units])
    lines.append("")
    rows = []
    for group, names in sorted(groups.items(), key=lambda item: -len(item[1])):
        if len(names) < GROUP_MIN:
            continue
        port = registers[names[0]][1]
        rate = port_rate[port]
        clocked = statistics.mean(registers[name][3] for name in names) / rate
        changed = statistics.mean(registers[name][4] for name in names) / (rate / 2)
        gates = sorted({registers[name][2] for name in names if registers[name][2]})
        ungated = sum(1 for name in names if not registers[name][2])
        cover = "none" if not gates else f"{len(gates)} gate{'s' if len(gates) > 1 else ''}"
        if gates and ungated:
            cover += f", {ungated} registers without"
        group_power = sum(float(power[name]["total_w"]) for name in names) * 1e3
        rows.append([group, str(len(names)), f"{100 * clocked:.1f}", f"{100 * changed:.1f}", cover,
                     f"{group_power:.3f}"])
    lines += table(["register group", "registers", "clocked %", "Q changes %", "clock gate", "mW"], rows)
    text = "\n".join(lines) + "\n"
    if len(sys.argv) == 3:
        Path(sys.argv[2]).write_text(text)
    print(text, end="")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


if __name__ == "__main__":
    main()
