#!/usr/bin/env python3
"""Tabulate the worst setup and hold paths of a sign-off run in reStructuredText."""
import os
import re
import sys
from collections import Counter

MODES = ("func", "shift")
CHECKS = (
    ("setup", "slow_1p08V_125C", "max"),
    ("hold", "fast_1p32V_m40C", "min"),
)
COUNT = 5
TERMS = 3

# rows are cumulative, so the time column is checked against the delay column with room
# for the rounding of both
ROUNDING = 0.0011

SRAM = re.compile(r"^RM_IHPSG13_")
NUMBER = re.compile(r"^-?(\d+(\.\d*)?|\.\d+|inf)$")
PIN = re.compile(r"^(\S+) \((.+)\)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
LIBRARY = re.compile(r"^(library|clock gating|data check) (setup|hold|recovery|removal) time$")
ADJUSTMENTS = ("clock uncertainty", "clock reconvergence pessimism", "output external delay")


class Unread(Exception):
    pass


def ns(value):
    return f"{value:.2f}".replace("-0.00", "0.00")


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


class Row:
    def __init__(self, line):
        tokens = line.split()
        numbers = []
        while tokens and NUMBER.match(tokens[0]):
            numbers.append(float(tokens.pop(0)))
        if not numbers:
            raise Unread(f"line not read: {line.strip()}")
        self.driver = len(numbers) == 5
        self.time = numbers[-1]
        self.delay = numbers[-2] if len(numbers) > 1 else None
        self.edge = None
        if tokens and tokens[0] in ("^", "v"):
            self.edge = tokens.pop(0)
        self.text = " ".join(tokens)
        self.pin = self.cell = None
        match = PIN.match(self.text)
        if self.edge and match:
            self.pin, self.cell = match.groups()

    def is_port(self):
        return self.cell in ("in", "out")


def point(block, key):
    for number, line in enumerate(block):
        if not line.startswith(key + ":"):
            continue
        text = line[len(key) + 1:].strip()
        name = text.split(" (")[0].strip()
        note = text[len(name):].strip()
        if not note and number + 1 < len(block) and block[number + 1].startswith(" "):
            note = block[number + 1].strip()
        if not name:
            break
        return name, note.strip("()")
    raise Unread(f"no {key.lower()}")


def field(block, key):
    for line in block:
        if line.startswith(key + ":"):
            return line[len(key) + 1:].strip()
    raise Unread(f"no {key.lower()}")


def read_rows(block):
    header = next((number for number, line in enumerate(block) if line.startswith("Fanout")), None)
    if header is None or not block[header + 1].startswith("---"):
        raise Unread("no path table")
    arrival, required = [], []
    rows = arrival
    for line in block[header + 2:]:
        if line.startswith("---"):
            break
        if not line.strip():
            continue
        row = Row(line)
        rows.append(row)
        if row.text == "data arrival time":
            rows = required
        elif row.text == "data required time":
            rows = None
            break
    if not arrival or arrival[-1].text != "data arrival time":
        raise Unread("no data arrival time")
    if not required or required[-1].text != "data required time":
        raise Unread("no data required time")

    for rows in (arrival, required):
        previous = 0.0
        for row in rows[:-1]:
            if row.delay is None or abs(previous + row.delay - row.time) > ROUNDING:
                raise Unread(f"time column does not add up at {row.text}")
            previous = row.time
    return arrival[:-1], arrival[-1].time, required[:-1], required[-1].time


def clock_edge(rows):
    if rows and rows[0].text.startswith("clock ") and rows[0].text.endswith(" edge)"):
        return rows[0].time
    return None


def read_path(block, path_type):
    path = {}
    path["start"], start_note = point(block, "Startpoint")
    path["end"], _ = point(block, "Endpoint")
    path["group"] = field(block, "Path Group")
    if field(block, "Path Type") != path_type:
        raise Unread(f"path type is not {path_type}")
    slack = next(filter(None, map(SLACK.match, block)), None)
    if not slack:
        raise Unread("no slack")
    path["slack"] = float(slack.group(1))
    launch, arrival, capture, required = read_rows(block)
    late = path_type == "max"
    expected = required - arrival if late else arrival - required
    if abs(expected - path["slack"]) > ROUNDING:
        raise Unread("slack does not match data arrival and required times")

    # launch point
    launch_edge = clock_edge(launch)
    launch_latency = input_delay = None
    if start_note.startswith("input port"):
        origin = next((number for number, row in enumerate(launch)
                       if row.text == "input external delay"), None)
        if origin is None:
            raise Unread("no input external delay")
        input_delay = launch[origin].delay
        if launch_edge is not None and origin > 0:
            launch_latency = launch[origin - 1].time - launch_edge
    else:
        origin = next((number for number, row in enumerate(launch)
                       if row.pin and row.pin.startswith(path["start"] + "/")), None)
        if origin is None:
            raise Unread("launch pin not found")
        if launch_edge is not None:
            launch_latency = launch[origin].time - launch_edge
    data = launch[origin + 1:]
    if not data:
        raise Unread("empty data path")
    data_delay = arrival - launch[origin].time

    # capture side
    capture_edge = clock_edge(capture)
    capture_latency = bound = output_delay = library = library_word = None
    uncertainty = pessimism = 0.0
    check = "setup" if late else "hold"
    for number, row in enumerate(capture):
        if row.text in ("max_delay", "min_delay"):
            bound = row.delay
        elif row.text == "output external delay":
            output_delay = -row.delay
        elif row.text == "clock uncertainty":
            uncertainty = row.delay
        elif row.text == "clock reconvergence pessimism":
            pessimism = row.delay
        elif LIBRARY.match(row.text):
            kind, word = LIBRARY.match(row.text).groups()
            library = -row.delay if late else row.delay
            library_word = word
            check = word if kind == "library" else f"{kind} {word}"
        else:
            continue
        if capture_latency is None and capture_edge is not None and number > 0 \
                and (row.text in ADJUSTMENTS or LIBRARY.match(row.text)):
            capture_latency = capture[number - 1].time - capture_edge
    if bound is not None:
        check = "max delay" if late else "min delay"
    path["check"] = check

    # terms in the order they are printed
    terms = []

    def term(text, size, forced=False):
        terms.append((len(terms), size, forced, text))

    if bound is not None:
        term(f"{'max' if late else 'min'} delay {ns(bound)}", bound, True)
    if input_delay is not None:
        term(f"input delay {ns(input_delay)}", input_delay, True)
    if output_delay is not None:
        term(f"output delay {ns(output_delay)}", output_delay, True)

    first = data[0]
    sram = first.driver and first.cell and SRAM.match(first.cell) \
        and first.pin.startswith(path["start"] + "/")
    if sram:
        term(f"SRAM read {ns(first.delay)}", first.delay)
    stages = sum(1 for row in data if row.driver and row.cell and not row.is_port())
    if not (sram and stages == 1):
        term(f"{plural(stages, 'stage')} {ns(data_delay)}", data_delay)

    largest = max(data, key=lambda row: row.delay)
    if late and not sram and stages > 1 and largest.delay >= data_delay / 4:
        if largest.is_port():
            name = f"port {largest.pin}"
        elif largest.driver:
            name = largest.cell
        else:
            name = f"net to {largest.cell}"
        term(f"largest stage {name} {ns(largest.delay)}", largest.delay)

    if launch_latency is not None and capture_latency is not None:
        skew = capture_latency + pessimism - launch_latency
        term(f"clock skew {'+' if round(skew, 2) > 0 else ''}{ns(skew)}", abs(skew))
    elif capture_latency is not None:
        term(f"capture clock latency {ns(capture_latency)}", capture_latency)
    if library is not None:
        owner = "SRAM " if data[-1].cell and SRAM.match(data[-1].cell) else ""
        term(f"{owner}{library_word} {ns(library)}", abs(library))
    if uncertainty:
        term(f"uncertainty {ns(abs(uncertainty))}", abs(uncertainty))

    chosen = [item for item in terms if item[2]]
    rest = sorted((item for item in terms if not item[2]), key=lambda item: -item[1])
    chosen += rest[:max(0, TERMS - len(chosen))]
    path["limit"] = ", ".join(item[3] for item in sorted(chosen))
    return path


def read_report(path, path_type):
    if not os.path.isfile(path):
        raise Unread("missing report")
    lines = open(path).read().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise Unread("no path in the report")
    for number, line in enumerate(lines[:starts[0]]):
        if line.strip() and not line.startswith(("[WARNING", "[INFO")):
            raise Unread(f"line {number + 1} not read: {line.strip()}")

    paths = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(lines)
        try:
            paths.append(read_path(lines[start:end], path_type))
        except Unread as error:
            raise Unread(f"path at line {start + 1}: {error}")

    groups = Counter(item["group"] for item in paths)
    short = [f"{group} ({count})" for group, count in groups.items() if count < COUNT]
    if short:
        raise Unread(f"fewer than {COUNT} paths in group {', '.join(short)}")
    return paths, len(groups)


def literal(text):
    return f"``{text}``"


def table(paths):
    header = ("rank", "path group", "startpoint", "endpoint", "slack (ns)", "limited by (ns)")
    rows = [header] + [
        (str(rank), f"{item['group']} ({item['check']})", literal(item["start"]),
         literal(item["end"]), f"{item['slack']:.3f}", item["limit"])
        for rank, item in enumerate(paths, 1)
    ]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: worst_paths.py SIGNOFF_OUT [OUTPUT]")
    folder = sys.argv[1]

    output, failures = [], []
    for check, corner, path_type in CHECKS:
        for mode in MODES:
            report = os.path.join(folder, "timing", mode, corner, f"{check}.rpt")
            try:
                paths, groups = read_report(report, path_type)
            except Unread as error:
                failures.append(f"FAIL: {report}: {error}")
                continue
            worst = sorted(paths, key=lambda item: item["slack"])[:COUNT]
            output.append(f"Worst {check} paths of mode {mode} at {corner}, from {literal(report)} "
                          f"({plural(len(paths), 'path')} in {plural(groups, 'group')}):")
            output += [""] + table(worst) + [""]

    if failures:
        print("\n".join(failures), file=sys.stderr)
        sys.exit(1)
    text = "\n".join(output[:-1]) + "\n"
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
