"""Writes two small layouts for the antenna check's self-test, from the kit's streams read at run time.

gate    one sg13g2_inv_1 whose input pin A (Metal1) is joined to a 20 x 20 um Metal1 plate, with no
        driver and no diode on the net: a ratio of about 1,650 against the kit's 200. The strict deck
        must report it.
pad     one sg13g2_IOPadOut16mA whose core-side input pin c2p (Metal2) is joined to a 200 x 500 um
        Metal2 plate, with no driver. The pad cell joins diffusion to c2p inside itself, so the strict
        deck counts the net as protected; a copy of the deck that ignores diffusion must report the
        gates behind c2p, which shows that the deck reaches them.

Nothing of the kit's streams is kept in the repository.

    python3 make_case.py CASE KIT_GDS OUTPUT_GDS
"""
import sys

import klayout.db as db

CASES = {
    # cell, layer of the plate, pin box from the kit's LEF, joining strip, plate
    "gate": ("sg13g2_inv_1", (8, 0), (0.31, 1.52, 0.625, 1.85), (-5.0, 1.52, 0.625, 1.85),
             (-25.0, -8.0, -5.0, 12.0)),
    "pad": ("sg13g2_IOPadOut16mA", (10, 0), (38.145, 167.0, 41.855, 180.0), (38.145, 167.0, 41.855, 180.0),
            (-60.0, 179.0, 140.0, 679.0)),
}


def main(case, kit_gds, output):
    if case not in CASES:
        sys.exit(f"make_case: unknown case {case}; known: {', '.join(CASES)}")
    name, layer, pin, strip, plate = CASES[case]
    layout = db.Layout()
    layout.read(kit_gds)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"make_case: no cell {name} in {kit_gds}")
    top = layout.create_cell(f"antenna_{case}")
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0.0, 0.0)))
    index = layout.layer(*layer)
    for box in (pin, strip, plate):
        top.shapes(index).insert(db.DBox(*box))
    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(output, options)
    area = (plate[2] - plate[0]) * (plate[3] - plate[1])
    print(f"make_case: wrote {output}: {name} with a {area:.0f} um2 plate on layer {layer[0]}/{layer[1]}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
