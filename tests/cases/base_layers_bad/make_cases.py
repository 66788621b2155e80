import argparse
import pathlib

import klayout.db as db

SITE = 480  # core site width (nm)
ACTIV_FILL = (1, 22)
CONT = (6, 0)
NSD = (7, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL2_FILL = (10, 22)
INVERTER = "sg13g2_inv_1"


def lowest_left(items, box_of):
    return min(items, key=lambda item: (box_of(item).bottom, box_of(item).left))


def first_inverter(top):
    inverters = [instance for instance in top.each_inst() if instance.cell.name == INVERTER]
    return lowest_left(inverters, lambda instance: instance.bbox())


def fill_moved(layout, top):
    """One Activ fill square of the top cell moved by a site."""
    shapes = top.shapes(layout.find_layer(*ACTIV_FILL))
    shape = lowest_left(list(shapes.each()), lambda shape: shape.bbox())
    shape.transform(db.Trans(SITE, 0))


def cell_moved(layout, top):
    """One inverter instance moved by a site."""
    instance = first_inverter(top)
    instance.transform(db.Trans(SITE, 0))


def cell_edited(layout, top):
    """One contact of the inverter's own layout moved by 10 nm, which every inverter repeats."""
    cell = layout.cell(INVERTER)
    shape = lowest_left(list(cell.shapes(layout.find_layer(*CONT)).each()), lambda shape: shape.bbox())
    shape.transform(db.Trans(10, 0))


def layer_added(layout, top):
    """An nSD square in the top cell, on a layer that the stream did not have."""
    if layout.find_layer(*NSD) is not None:
        raise SystemExit("make_cases: the good stream already has nSD")
    centre = first_inverter(top).bbox().center()
    top.shapes(layout.layer(*NSD)).insert(db.Box(centre.x - 500, centre.y - 500, centre.x + 500, centre.y + 500))


def metal_added(layout, top):
    """A Metal2 wire, a Metal2 fill square, a new Via1 cell and a router via instance in the top cell."""
    origin = first_inverter(top).bbox().center()
    x = origin.x
    y = origin.y
    top.shapes(layout.layer(*METAL2)).insert(db.Box(x - 100, y, x + 100, y + 20000))
    top.shapes(layout.layer(*METAL2_FILL)).insert(db.Box(x + 5000, y, x + 6600, y + 1600))
    via = layout.create_cell("via1_eco")
    via.shapes(layout.layer(*METAL1)).insert(db.Box(-145, -100, 145, 100))
    via.shapes(layout.layer(*VIA1)).insert(db.Box(-95, -95, 95, 95))
    via.shapes(layout.layer(*METAL2)).insert(db.Box(-100, -145, 100, 145))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, y + 20000)))
    router_via = layout.cell("VIA_Via1_YY")
    if router_via is None:
        raise SystemExit("make_cases: no router via cell VIA_Via1_YY in the good stream")
    top.insert(db.CellInstArray(router_via.cell_index(), db.Trans(x, y)))


def renamed_reordered(layout, top):
    """The inverter cell renamed, and every cell, layer, shape and instance written in reverse order."""
    layout.rename_cell(layout.cell(INVERTER).cell_index(), "inverter_renamed")
    copy = db.Layout()
    copy.dbu = layout.dbu
    layers = {}
    for index in reversed(list(layout.layer_indexes())):
        layers[index] = copy.layer(layout.get_info(index))
    cells = {}
    for cell in reversed(list(layout.each_cell())):
        cells[cell.cell_index()] = copy.create_cell(cell.name).cell_index()
    for cell in layout.each_cell():
        target = copy.cell(cells[cell.cell_index()])
        for index, target_index in layers.items():
            for shape in reversed(list(cell.shapes(index).each())):
                target.shapes(target_index).insert(shape)
        for instance in reversed(list(cell.each_inst())):
            array = instance.cell_inst.dup()
            array.cell_index = cells[instance.cell_index]
            target.insert(array)
    return copy


# Each case: its name, whether the base layers change, and a base layer that must differ.
CASES = [
    ("fill_moved", "differ", "1/22"),
    ("cell_moved", "differ", "6/0"),
    ("cell_edited", "differ", "6/0"),
    ("layer_added", "differ", "7/0"),
    ("metal_added", "same", "-"),
    ("renamed_reordered", "same", "-"),
]


def main():
    parser = argparse.ArgumentParser(description="Write copies of a filled stream, one change each.")
    parser.add_argument("good", help="a sealed and filled stream")
    parser.add_argument("out", help="folder for the copies and expect.txt")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "expect.txt", "w") as expect:
        for name, outcome, layer in CASES:
            layout = db.Layout()
            layout.read(args.good)
            written = globals()[name](layout, layout.top_cell()) or layout
            written.write(str(out / f"{name}.gds"))
            expect.write(f"{name}\t{outcome}\t{layer}\n")
            print(f"{name}: {globals()[name].__doc__}")


if __name__ == "__main__":
    main()
