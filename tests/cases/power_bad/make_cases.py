#!/usr/bin/env python3
import argparse
import pathlib

import klayout.db as kdb

TOPMETAL2 = (134, 0)  # drawn TopMetal2 in the kit's layer map

# LINES
# Rectangles as (x0, y0, x1, y1) in um. The bad pair breaks the rule; the good set
# keeps the same pair 5 um apart and adds cases that the rule lets pass.
BAD = [
    (0.0, 0.0, 60.0, 6.0),
    (0.0, 10.0, 60.0, 16.0),
]
GOOD = [
    (0.0, 0.0, 60.0, 6.0),  # wide lines exactly 5 um apart
    (0.0, 11.0, 60.0, 17.0),
    (100.0, 0.0, 140.0, 6.0),  # 4 um apart over 40 um only
    (100.0, 10.0, 140.0, 16.0),
    (0.0, 40.0, 100.0, 44.0),  # lines of 4 um, 2 um apart
    (0.0, 46.0, 100.0, 50.0),
    (0.0, 70.0, 200.0, 80.0),  # one line of 10 um
]


def write_gds(path, lines):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(*TOPMETAL2)
    for x0, y0, x1, y1 in lines:
        top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))
    layout.write(str(path))


def write_def(path, lines):
    units = 1000
    text = [
        "VERSION 5.8 ;",
        "DIVIDERCHAR \"/\" ;",
        "BUSBITCHARS \"[]\" ;",
        "DESIGN tm2_case ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA ( -10000 -10000 ) ( {250 * units} {100 * units} ) ;",
        f"SPECIALNETS {len(lines)} ;",
    ]
    for number, (x0, y0, x1, y1) in enumerate(lines):
        width = round((y1 - y0) * units)
        middle = round((y0 + y1) / 2 * units)
        text.append(f"    - NET{number} + ROUTED TopMetal2 {width} + SHAPE STRIPE "
                    f"( {round(x0 * units)} {middle} 0 ) ( {round(x1 * units)} * 0 ) + USE POWER ;")
    text += ["END SPECIALNETS", "END DESIGN", ""]
    path.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(
        description="Write the TopMetal2 layouts that the power checks are tried on, as GDS and as DEF.")
    parser.add_argument("out", help="folder for the layouts")
    folder = pathlib.Path(parser.parse_args().out)
    folder.mkdir(parents=True, exist_ok=True)
    write_gds(folder / "tm2_bad.gds", BAD)
    write_gds(folder / "tm2_good.gds", GOOD)
    write_def(folder / "tm2_bad.def", BAD)
    write_def(folder / "tm2_good.def", GOOD)


if __name__ == "__main__":
    main()
