"""Writes two small streams for the self-test of the kit's main deck with the kit's pad cells in place.

good  the kit's sg13g2_IOPadVdd alone, as the top cell drc_good
bad   the same with a TopVia2 array of 8 x 2 cuts (0.9 um cuts, 1.06 um apart, TopMetal1 and
      TopMetal2 0.5 um round them) drawn over the pad's vdd rail on its core side, as the top cell
      drc_bad. The pad joins that rail on both top layers with TopVia2 of its own on a 2 um grid, so
      the array's cuts overlap and crowd the pad's: TV2.a and TV2.b. This is the array that the power
      grid's supply straps once drew inside each VDD pad.

The kit's stream is read at run time and nothing of it is kept in the repository.

    python3 make_case.py KIT_IO_GDS OUTPUT_FOLDER
"""
import os
import sys

import klayout.db as db

CUT = 0.9
SPACE = 1.06
ENCLOSURE = 0.5
COLUMNS, ROWS = 8, 2
ORIGIN = (7.44, 142.44)      # lower left cut, in the pad's frame: 0.11 um from one of the pad's own


def write(kit_gds, folder, name, with_fault):
    layout = db.Layout()
    layout.read(kit_gds)
    cell = layout.cell("sg13g2_IOPadVdd")
    if cell is None:
        sys.exit(f"make_case: no sg13g2_IOPadVdd in {kit_gds}")
    top = layout.create_cell(name)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0.0, 0.0)))
    if with_fault:
        topvia2 = layout.layer(133, 0)
        x0, y0 = ORIGIN
        pitch = CUT + SPACE
        for column in range(COLUMNS):
            for row in range(ROWS):
                x, y = x0 + column * pitch, y0 + row * pitch
                top.shapes(topvia2).insert(db.DBox(x, y, x + CUT, y + CUT))
        plate = db.DBox(x0 - ENCLOSURE, y0 - ENCLOSURE, x0 + COLUMNS * pitch - SPACE + ENCLOSURE,
                        y0 + ROWS * pitch - SPACE + ENCLOSURE)
        for metal in (126, 134):
            top.shapes(layout.layer(metal, 0)).insert(plate)
    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    output = os.path.join(folder, f"{name.split('_')[1]}.gds")
    layout.write(output, options)
    print(f"make_case: wrote {output}")


def main(kit_gds, folder):
    write(kit_gds, folder, "drc_good", False)
    write(kit_gds, folder, "drc_bad", True)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
