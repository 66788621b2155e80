import argparse
import pathlib

import klayout.db as db

ACTIV = (1, 0)
PASSIVATION = (9, 0)
TEXT = (63, 0)
GAP = 5000  # from the nearest pad box (nm)


def pad_boxes(layout, top, name):
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"make_cases: no cell {name} in the good stream")
    instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not instances:
        raise SystemExit(f"make_cases: no instance of {name} in {top.name}")
    return instances, db.Region([instance.bbox() for instance in instances])


def box_text(box, dbu):
    return f"at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um"


def activ_added(layout, top, pad_name):
    """A 2 x 2 um Activ box in the top cell, in the first spot clear of Activ east of the die's centre."""
    pads = pad_boxes(layout, top, pad_name)[1]
    activ = layout.find_layer(*ACTIV)
    if activ is None:
        raise SystemExit("make_cases: the good stream has no Activ")
    centre = top.bbox().center()
    for step in range(1000):
        x = centre.x + step * 2500
        box = db.Box(x - 1000, centre.y - 1000, x + 1000, centre.y + 1000)
        if pads.interacting(db.Region(box.enlarged(GAP, GAP))).count():
            break
        if top.begin_shapes_rec_overlapping(activ, box.enlarged(500, 500)).at_end():
            top.shapes(activ).insert(box)
            return box_text(box, layout.dbu), r"^1/0 [0-9]+ [0-9]+ 0 1 FAIL, a base layer changed$"
    raise SystemExit("make_cases: no spot clear of Activ east of the die's centre")


def passivation_added(layout, top, pad_name):
    """A 10 x 10 um passivation opening in the top cell, 5 um beside the lowest left pad."""
    instances, pads = pad_boxes(layout, top, pad_name)
    pad = min((instance.bbox() for instance in instances), key=lambda box: (box.bottom, box.left))
    size = 10000
    candidates = [
        db.Box(pad.right + GAP, pad.bottom, pad.right + GAP + size, pad.bottom + size),
        db.Box(pad.left, pad.top + GAP, pad.left + size, pad.top + GAP + size),
        db.Box(pad.left - GAP - size, pad.bottom, pad.left - GAP, pad.bottom + size),
        db.Box(pad.left, pad.bottom - GAP - size, pad.left + size, pad.bottom - GAP),
    ]
    for box in candidates:
        if top.bbox().contains(box.p1) and top.bbox().contains(box.p2) \
                and not pads.interacting(db.Region(box.enlarged(GAP - 1, GAP - 1))).count():
            top.shapes(layout.layer(*PASSIVATION)).insert(box)
            return box_text(box, layout.dbu), r"^9/0 [0-9]+ [0-9]+ [0-9]+ 1 FAIL, changed outside the pads$"
    raise SystemExit("make_cases: no free place beside the lowest left pad")


def pad_moved(layout, top, pad_name):
    """The lowest left pad moved by 10 um along x, metal and passivation with it."""
    instances = pad_boxes(layout, top, pad_name)[0]
    instance = min(instances, key=lambda instance: (instance.bbox().bottom, instance.bbox().left))
    old = instance.bbox()
    instance.transform(db.Trans(10000, 0))
    pattern = r"^STREAM COMPARE FAIL: pad boxes differ: 1 pad box only in the reference, at .*, " \
              r"1 pad box only in the compared stream, at "
    return box_text(old, layout.dbu), pattern


def text_added(layout, top, pad_name):
    """A text on the text layer in the top cell, 20 um beside the die's centre."""
    centre = top.bbox().center()
    point = db.Point(centre.x + 20000, centre.y)
    top.shapes(layout.layer(*TEXT)).insert(db.Text("stray", db.Trans(point)))
    return (f"text 'stray' at ({point.x * layout.dbu:.3f}, {point.y * layout.dbu:.3f}) um",
            r"^63/0 [0-9]+ [0-9]+ 0 1 FAIL, texts changed on a base layer$")


CASES = ["activ_added", "passivation_added", "pad_moved", "text_added"]


def main():
    parser = argparse.ArgumentParser(description="Write copies of a compared stream, one fault each.")
    parser.add_argument("good", help="a compared stream that passes against the reference")
    parser.add_argument("pad_cell", help="the bond pad master of the good stream")
    parser.add_argument("out", help="folder for the copies and expect.txt")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "expect.txt", "w") as expect:
        for name in CASES:
            layout = db.Layout()
            layout.read(args.good)
            top = layout.top_cell()
            location, pattern = globals()[name](layout, top, args.pad_cell)
            layout.write(str(out / f"{name}.gds"))
            expect.write(f"{name}\t{pattern}\t{location}\n")
            print(f"{name}: {globals()[name].__doc__}")


if __name__ == "__main__":
    main()
