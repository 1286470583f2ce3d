#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

# The kit's deck takes the diode flag from the finished net, so a gate whose driver or diode
# joins only through a higher metal passes at every lower step, while the lower metals charge
# with nothing to drain them. The copy sets the flag at each layer step from the diffusion joined
# up to that step, with the kit's own area threshold.
EDITS = [
    ("{ var => eval(layer.to_s) },",
     "{ var => eval(layer.to_s), 'd' => diode },", 1),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(#{var}) / area); "
     "put('diode_#{ratio_name}', area(d) > 0.16 ? 1 : 0)\"", 1),
    ("logger.info('Evaluating diode presence')\n"
     "diode_presence = evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', area(d) > 0.16 ? 1 : 0)\")\n",
     "", 1),
    ("(antenna_ratios.values.reduce(:+) + diode_presence).merged_props",
     "antenna_ratios.values.reduce(:+).merged_props", 1),
    ("diode_presence.forget\n", "", 1),
    ("value('has_diode')", "value('diode_#{step[:add] || step[:ratio]}')", 4),
]

# the edited rules must be in every report, or the run is taken as incomplete
REQUIRED = [f"Ant.b_{name}" for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
REQUIRED += [f"Ant.d_{name}" for name in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]


def fail(message):
    print(f"antenna deck: FAIL {message}")
    sys.exit(1)


def derive_deck(kit_deck, out_deck):
    text = kit_deck.read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            fail(f"kit deck {kit_deck}: expected {count} of {old.strip()!r}, found {found}")
        text = text.replace(old, new)
    if "has_diode" in text or "diode_presence" in text:
        fail("the kit deck still holds a whole-net diode flag after the edits")
    out_deck.write_text(text)


def macro_boxes(gds, top, macro):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    for name in (top, macro):
        if not layout.has_cell(name):
            fail(f"{gds} holds no cell {name}")
    index = layout.cell(macro).cell_index()
    boxes = [instance.dbbox() for instance in layout.cell(top).each_inst() if instance.cell_index == index]
    if not boxes:
        fail(f"{top} places no {macro}")
    return boxes


# a marker is a gate polygon, so its first corner tells whether the gate lies in a macro
def read_report(report, top, macro, boxes):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {report} is missing or unreadable: {error}")
    categories = [name.text for name in root.iterfind(".//categories/category/name")]
    markers = Counter()
    in_macro = Counter()
    for item in root.iterfind("items/item"):
        category = item.findtext("category", "").strip("'")
        markers[category] += 1
        cell = item.findtext("cell", "").strip("'")
        corner = re.search(r"\((-?[\d.]+),(-?[\d.]+)", item.findtext("values/value", ""))
        if cell == macro:
            in_macro[category] += 1
        elif cell == top and corner:
            x, y = float(corner.group(1)), float(corner.group(2))
            in_macro[category] += any(box.left <= x <= box.right and box.bottom <= y <= box.top for box in boxes)
    return categories, markers, in_macro


def run(args):
    kit_dir = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    kit_deck = Path(args.kit_deck) if args.kit_deck else kit_dir / "antenna.drc"
    rules_default = kit_deck.parent / "sg13g2_tech_default.json"
    rules = (kit_deck.parent / "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json").resolve()
    for path in (kit_deck, rules_default, rules, Path(args.gds)):
        if not path.is_file():
            fail(f"{path} is missing")

    boxes = macro_boxes(args.gds, args.top, args.macro) if args.macro else []

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "antenna_strict.drc"
    report = out / "antenna.lyrdb"
    log = out / "antenna.log"
    derive_deck(kit_deck, deck)
    for stale in (report, log):
        stale.unlink(missing_ok=True)

    # the deck finds its rule values beside itself, so the kit's own files are named here
    command = ["klayout", "-b", "-r", str(deck),
               "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report.resolve()}", "-rd", f"log={log.resolve()}",
               "-rd", f"threads={args.threads}", "-rd", f"run_mode={args.mode}",
               "-rd", f"drc_json_default={rules_default.resolve()}", "-rd", f"drc_json={rules}"]
    print(f"antenna deck: {args.gds} ({args.top}), {args.threads} threads, {args.mode} mode")
    start = time.monotonic()
    with open(out / "klayout.log", "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"KLayout did not finish in {args.timeout} s")
    seconds = time.monotonic() - start
    if status != 0:
        errors = [line.rstrip() for line in open(out / "klayout.log", errors="replace") if "ERROR" in line]
        print("\n".join(errors[-10:]))
        fail(f"KLayout exited with {status} after {seconds:.0f} s, see {out / 'klayout.log'}")

    categories, markers, in_macro = read_report(report, args.top, args.macro, boxes)
    if not categories:
        fail(f"report {report} holds no rule categories")
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        fail(f"report {report} lacks {', '.join(missing)}")
    print(f"{'rule':16} {'markers':>8} {'in macros':>10}")
    for name in categories + sorted(set(markers) - set(categories)):
        print(f"{name:16} {markers[name]:8} {in_macro[name]:10}")
    total = sum(markers.values())
    print(f"total {total} markers in {len(categories)} categories, {sum(in_macro.values())} of them in "
          f"{len(boxes)} {args.macro or 'macros'}, {seconds:.0f} s")
    if total:
        fail(f"{total} antenna markers, see {report}")
    print("antenna deck: passed")


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("out")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--mode", choices=("deep", "flat"), default="deep")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--kit-deck")
parser.add_argument("--macro", help="count the markers on gates inside this cell's instances apart")
run(parser.parse_args())
