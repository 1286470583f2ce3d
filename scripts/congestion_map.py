#!/usr/bin/env python3
"""Draw the global-route overflow of a congestion report over the die and its blocks, and list
where it clusters."""
import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

KIND = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
COMMENT = re.compile(r"^\s+comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)$")
BOX = re.compile(r"^\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S+$")

# overflow bins in tracks, lower bounds
BINS = (1, 3, 6, 9)
REDS = (0xf7c4a5, 0xf08a5d, 0xd7301f, 0x7f0000)
BLUES = (0xb3cde3, 0x6baed6, 0x2171b5, 0x08306b)
WIDTH = 800
CLUSTERS = 8
LEGEND = 560


def fail(message):
    sys.exit(f"FAIL {message}")


def read_report(path):
    entries = []
    entry = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        kind = KIND.match(line)
        if kind and entry is None:
            entry = {"direction": kind.group(1), "line": number}
            continue
        sources = SOURCES.match(line)
        comment = COMMENT.match(line)
        box = BOX.match(line)
        if entry is None or kind:
            fail(f"{path}:{number}: line not read: {line.strip()}")
        elif sources and len(entry) == 2:
            entry["nets"] = [name[4:] for name in sources.group(1).split() if name.startswith("net:")]
        elif comment and len(entry) == 3:
            entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in comment.groups())
        elif box and len(entry) == 6:
            entry["box"] = tuple(float(value) for value in box.groups())
            entries.append(entry)
            entry = None
        else:
            fail(f"{path}:{number}: line not read: {line.strip()}")
    if entry is not None:
        fail(f"{path}:{entry['line']}: entry without a bbox")
    if not entries:
        fail(f"{path}: no congestion entry read")
    return entries


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if size and re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        fail(f"{' '.join(paths)}: no block macro with a size")
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    blocks = []
    statement = ""
    inside = False
    for line in open(path):
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
        if die is None:
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if ";" not in line:
            continue
        fields = statement.split()
        statement = ""
        if len(fields) < 3 or fields[2] not in sizes:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(fields))
        if not place:
            fail(f"{path}: block {fields[1]} is not placed")
        width, height = sizes[fields[2]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        blocks.append((fields[1], (x, y, x + width, y + height)))
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return tuple(value / units for value in die), blocks


def touching(a, b, gap):
    return a[0] <= b[2] + gap and b[0] <= a[2] + gap and a[1] <= b[3] + gap and b[1] <= a[3] + gap


def cluster(entries, gap):
    parent = list(range(len(entries)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    # coarse grid of neighbours
    cell = 50.0
    grid = defaultdict(list)
    for index, entry in enumerate(entries):
        x0, y0, x1, y1 = entry["box"]
        for column in range(int((x0 - gap) // cell), int((x1 + gap) // cell) + 1):
            for row in range(int((y0 - gap) // cell), int((y1 + gap) // cell) + 1):
                for other in grid[column, row]:
                    if touching(entry["box"], entries[other]["box"], gap):
                        parent[root(index)] = root(other)
                grid[column, row].append(index)

    groups = defaultdict(list)
    for index, entry in enumerate(entries):
        groups[root(index)].append(entry)
    return sorted(groups.values(), key=lambda group: -sum(entry["overflow"] for entry in group))


def prefix(net):
    name = re.sub(r"\[[^\]]*\]", "", net.replace("\\", ""))
    if "." not in name:
        match = re.match(r"(.*?)\d", name)
        if match:
            return match.group(1) + "*"
    return name


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def neighbours(box, blocks, reach):
    y = (box[1] + box[3]) / 2
    near = []
    for name, block in blocks:
        if not touching(box, block, reach):
            continue
        if box[0] >= block[2]:
            side = "right of"
        elif box[2] <= block[0]:
            side = "left of"
        elif y >= block[3]:
            side = "above"
        elif y <= block[1]:
            side = "below"
        else:
            side = "over"
        near.append(f"{side} {name}")
    return near


def summary(entries, groups, blocks):
    total = Counter()
    count = Counter()
    lower = 0
    for entry in entries:
        total[entry["direction"]] += entry["overflow"]
        count[entry["direction"]] += 1
        if entry["usage"] - entry["capacity"] != entry["overflow"]:
            lower += 1
    print(f"entries: {len(entries)} ({count['Horizontal']} horizontal, {count['Vertical']} vertical)")
    print(f"overflow: {total['Horizontal'] + total['Vertical']} tracks "
          f"({total['Horizontal']} horizontal, {total['Vertical']} vertical)")

    # Usage less capacity falls short of the congestion field in some entries. Only the field adds
    # up to the router's own overflow total, and it is the one drawn.
    if lower:
        print(f"usage - capacity differs from the congestion field in {lower} entries, the field is used")

    print(f"clusters: {len(groups)}, the largest {min(CLUSTERS, len(groups))}:")
    for rank, group in enumerate(groups[:CLUSTERS], 1):
        box = bounds([entry["box"] for entry in group])
        overflow = Counter()
        for entry in group:
            overflow[entry["direction"]] += entry["overflow"]
        nets = {net for entry in group for net in entry["nets"]}
        names = sorted(Counter(prefix(net) for net in nets).items(), key=lambda item: (-item[1], item[0]))[:4]
        print(f"  {rank}. ({box[0]:.1f}, {box[1]:.1f}) - ({box[2]:.1f}, {box[3]:.1f}) um, "
              f"{len(group)} gcells, overflow {overflow['Horizontal']} H + {overflow['Vertical']} V")
        near = neighbours(box, blocks, 20.0)
        if near:
            print(f"     {', '.join(near)}")
        print(f"     {len(nets)} nets: " + ", ".join(f"{name} {number}" for name, number in names))


def level(overflow):
    return max([0] + [index for index, bound in enumerate(BINS) if overflow >= bound])


def draw(path, die, blocks, keepout, entries, groups):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    layers = []

    def add(fill, frame, pattern, width=1):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((index, fill, frame, pattern, width))
        return top.shapes(index)

    # drawing order, last on top
    outline = add(0xffffff, 0x000000, 1, 2)
    blocked = add(0xd9d9d9, 0x808080, 0)
    macros = add(0xeeeeee, 0x606060, 0)
    horizontal = [add(color, color, 0) for color in REDS]
    vertical = [add(color, color, 0) for color in BLUES]
    marks = add(0x000000, 0x000000, 1)

    # The view marks every text origin with a dot in the frame colour. The frame is drawn white
    # to hide it.
    labels = add(0xffffff, 0xffffff, 1)

    width = die[2] - die[0]
    height = die[3] - die[1]
    window = bounds([entry["box"] for entry in groups[0]])
    window = db.DBox(window[0] - 20, window[1] - 20, window[2] + 20, window[3] + 20)
    scale = min((width - LEGEND) / window.width(), 0.4 * height / window.height())
    inset = db.DPoint(die[0], die[1] - 70 - scale * window.height())

    # zoom on the largest cluster, below the die
    def zoomed(box):
        clipped = db.DBox(*box) & window
        if clipped.empty() or clipped.area() == 0:
            return None
        return db.DBox(inset.x + (clipped.left - window.left) * scale,
                       inset.y + (clipped.bottom - window.bottom) * scale,
                       inset.x + (clipped.right - window.left) * scale,
                       inset.y + (clipped.top - window.bottom) * scale)

    def put(shapes, box):
        shapes.insert(db.DBox(*box))
        copy = zoomed(box)
        if copy:
            shapes.insert(copy)

    if keepout:
        put(blocked, keepout)
        labels.insert(db.DText("keep-out", keepout[0] + 8, keepout[3] - 30))
    for name, box in blocks:
        put(macros, box)
        short = name.split(".")[-2] if "." in name else name
        labels.insert(db.DText(short, box[0] + 8, (box[1] + box[3]) / 2 - 10))
        copy = zoomed(box)
        if copy:
            labels.insert(db.DText(short, copy.left + 8, copy.center().y - 10))

    # vertical overflow fills only the middle half of its gcell to leave horizontal visible
    for entry in entries:
        x0, y0, x1, y1 = entry["box"]
        if entry["direction"] == "Horizontal":
            put(horizontal[level(entry["overflow"])], (x0, y0, x1, y1))
        else:
            quarter = (x1 - x0) / 4
            put(vertical[level(entry["overflow"])], (x0 + quarter, y0, x1 - quarter, y1))

    outline.insert(db.DBox(*die))
    for rank, group in enumerate(groups[:CLUSTERS], 1):
        box = bounds([entry["box"] for entry in group])
        marks.insert(db.DBox(box[0] - 4, box[1] - 4, box[2] + 4, box[3] + 4))
        labels.insert(db.DText(str(rank), box[0] - 28, box[3] - 20))
    frame = zoomed((window.left, window.bottom, window.right, window.top))
    outline.insert(frame)
    labels.insert(db.DText(f"cluster 1 at {scale:.1f}x: ({window.left:.1f}, {window.bottom:.1f}) - "
                           f"({window.right:.1f}, {window.top:.1f}) um", inset.x, inset.y - 45))

    # legend right of the zoom
    left = die[2] - LEGEND + 80
    labels.insert(db.DText("tracks over capacity", left, frame.top - 40))
    labels.insert(db.DText("per gcell", left, frame.top - 85))
    labels.insert(db.DText("H", left + 10, frame.top - 160))
    labels.insert(db.DText("V", left + 80, frame.top - 160))
    for index, bound in enumerate(BINS):
        upper = BINS[index + 1] - 1 if index + 1 < len(BINS) else None
        text = f"{bound}+" if upper is None else f"{bound}-{upper}"
        y = frame.top - 230 - index * 60
        horizontal[index].insert(db.DBox(left, y, left + 40, y + 40))
        vertical[index].insert(db.DBox(left + 80, y, left + 100, y + 40))
        labels.insert(db.DText(text, left + 150, y + 10))
    labels.insert(db.DText(f"die {width:.2f} x {height:.2f} um", left, inset.y - 45))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for index, fill, frame_color, pattern, line in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame_color
        properties.dither_pattern = pattern
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")

    picture = db.DBox(die[0] - 20, inset.y - 80, die[2] + 20, die[3] + 20)
    view.zoom_box(picture)
    view.save_image(path, WIDTH, round(WIDTH * picture.height() / picture.width()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the block macros")
    parser.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--gap", type=float, default=7.2, help="largest gap within a cluster, um")
    args = parser.parse_args()

    entries = read_report(args.report)
    die, blocks = read_def(args.def_file, read_sizes(args.lef))
    groups = cluster(entries, args.gap)
    summary(entries, groups, blocks)
    draw(args.png, die, blocks, args.keepout, entries, groups)
    print(f"wrote {args.png}")


if __name__ == "__main__":
    main()
