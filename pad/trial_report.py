import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter

import klayout.db as db

NUMBER = r"-?[0-9.]+"

# Pad.fR marks a bond pad's metal exit, which lies outside its box by up to the exit length (um).
EXIT_LENGTH = 7.0


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True, help="bond pad cell")
    parser.add_argument("--deck", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "LOG"))
    parser.add_argument("--expect", nargs="+", default=[],
                        help="rules that must mark the bond pads, for the self-test")
    return parser.parse_args()


def pad_cells_and_boxes(path, name):
    layout = db.Layout()
    layout.read(path)
    pad = layout.cell(name)
    if pad is None:
        sys.exit(f"pad-trial: FAIL, no cell {name} in {path}")
    cells = {name} | {layout.cell(index).name for index in pad.called_cells()}
    top = layout.cell("pad_trial")
    boxes = [instance.dbbox().enlarged(EXIT_LENGTH, EXIT_LENGTH)
             for instance in top.each_inst() if instance.cell.name == name]
    if not boxes:
        sys.exit(f"pad-trial: FAIL, no {name} placed in {path}")
    return cells, boxes


def marker_box(text):
    values = [float(value) for value in re.findall(NUMBER, text.split(":", 1)[1])]
    if len(values) < 4:
        return None
    xs, ys = values[0::2], values[1::2]
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


def read_deck(name, report, log, pad_cells, boxes):
    try:
        text = open(log, encoding="utf-8", errors="replace").read()
    except OSError as error:
        sys.exit(f"pad-trial: FAIL, cannot read the {name} deck's log: {error}")
    if not re.search(r"DRC run .*completed in [0-9.]+ seconds", text):
        sys.exit(f"pad-trial: FAIL, the {name} deck's log {log} does not say that the run completed")
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"pad-trial: FAIL, cannot read {report}: {error}")
    on_pads, elsewhere = Counter(), Counter()
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").split(":")[0]
        values = [value.text or "" for value in item.iter("value")]
        if cell in pad_cells:
            on_pads[rule] += 1
            continue
        box = marker_box(values[0]) if values else None
        if cell == "pad_trial" and box is not None and any(box.touches(pad) for pad in boxes):
            on_pads[rule] += 1
        else:
            elsewhere[(rule, cell)] += 1
    return on_pads, elsewhere


def main():
    args = parse_args()
    pad_cells, boxes = pad_cells_and_boxes(args.gds, args.cell)
    found = Counter()
    for name, report, log in args.deck:
        on_pads, elsewhere = read_deck(name, report, log, pad_cells, boxes)
        print(f"pad-trial: {name} deck, {sum(on_pads.values())} markers on or within {EXIT_LENGTH} um of the "
              f"{len(boxes)} bond pads, "
              f"{sum(elsewhere.values())} elsewhere")
        for rule, count in sorted(on_pads.items()):
            print(f"pad-trial:   {rule} {count} on the bond pads")
        for (rule, cell), count in sorted(elsewhere.items()):
            print(f"pad-trial:   {rule} {count} in {cell}, off the bond pads")
        found.update(on_pads)

    if args.expect:
        missing = [rule for rule in args.expect if not found[rule]]
        if missing:
            sys.exit(f"pad-trial: FAIL, {args.cell} gave no {' '.join(missing)} marker")
        print(f"pad-trial: {args.cell} fails as expected, with {' '.join(args.expect)}")
        return 0
    if found:
        sys.exit(f"pad-trial: FAIL, {sum(found.values())} markers on {args.cell}")
    print(f"pad-trial: PASS, no marker of either deck on {args.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
