import argparse

import klayout.db as db

ROW = [
    "sg13g2_IOPadIn", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA",
    "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_IOPadVdd", "sg13g2_IOPadVss",
]
GAP_FILLER = ("sg13g2_Filler2000", 10.0)
PAD_WIDTH = 80.0
BOND_OFFSET = 5.0
BOND_SIDE = 70.0
SEAL_OFFSET = 70.0
ROW_START = 90.0


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--io", required=True, help="the kit's I/O cell stream")
    parser.add_argument("--pad", required=True, help="bond pad stream")
    parser.add_argument("--cell", required=True, help="bond pad cell")
    parser.add_argument("--seal", help="seal ring stream of the trial's die")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    args = parse_args()
    layout = db.Layout()
    layout.read(args.io)
    layout.read(args.pad)
    top = layout.create_cell("pad_trial")
    dbu = layout.dbu

    if args.seal:
        layout.read(args.seal)
        seal = next(cell for cell in layout.top_cells() if cell.name.startswith("sealring"))
        top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))

    # PAD ROW
    # Each pad cell stands on its bond pad, with fillers between them and at both ends, so
    # that every bond pad meets the same neighbours as in the ring.
    x = ROW_START
    bond_y = round(SEAL_OFFSET / dbu)
    row_y = round((SEAL_OFFSET + BOND_SIDE) / dbu)
    for index, name in enumerate(ROW):
        filler, width = GAP_FILLER
        for _ in range(2):
            top.insert(db.CellInstArray(layout.cell(filler).cell_index(),
                                        db.Trans(round(x / dbu), row_y)))
            x += width
        top.insert(db.CellInstArray(layout.cell(name).cell_index(), db.Trans(round(x / dbu), row_y)))
        top.insert(db.CellInstArray(layout.cell(args.cell).cell_index(),
                                    db.Trans(round((x + BOND_OFFSET) / dbu), bond_y)))
        x += PAD_WIDTH
    filler, width = GAP_FILLER
    for _ in range(2):
        top.insert(db.CellInstArray(layout.cell(filler).cell_index(), db.Trans(round(x / dbu), row_y)))
        x += width

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(args.output)
    print(f"pad_trial: {len(ROW)} pad cells with {args.cell}, {x - ROW_START:.0f} um wide, written to {args.output}")


if __name__ == "__main__":
    main()
