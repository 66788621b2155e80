"""Writes two small streams for the self-test of the kit's extra DRC rules.

good  the kit's sg13g2_inv_1 alone, as the top cell drc_good
bad   the same with a lone 0.2 x 0.2 um Metal2 square beside it, as the top cell drc_bad: 0.04 um2
      against the extra rules' minimum Metal2 area of 0.144 um2 (M2.d)

The kit's stream is read at run time and nothing of it is kept in the repository.

    python3 make_case.py KIT_STDCELL_GDS OUTPUT_FOLDER
"""
import os
import sys

import klayout.db as db


def write(kit_gds, folder, name, with_fault):
    layout = db.Layout()
    layout.read(kit_gds)
    cell = layout.cell("sg13g2_inv_1")
    if cell is None:
        sys.exit(f"make_case: no sg13g2_inv_1 in {kit_gds}")
    top = layout.create_cell(name)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0.0, 0.0)))
    if with_fault:
        metal2 = layout.layer(10, 0)
        top.shapes(metal2).insert(db.DBox(5.0, 1.0, 5.2, 1.2))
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
