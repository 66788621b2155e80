#!/usr/bin/env python3
import argparse
import pathlib
import sys

import klayout.db as kdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "checks"))
import em_check  # noqa: E402

SUPPLY = 1.2
SCALE = 1.25
SHARE = 0.70

# LAYOUT
# Three bond pads on the south edge, each under its I/O cell, and a TopMetal2 ring
# above the I/O cells. Boxes in um.
PADS = {
    "VDD": [("IO_BOND_pad_vdd_0", "IO_PAD_vdd_0", 0.0), ("IO_BOND_pad_vdd_1", "IO_PAD_vdd_1", 200.0)],
    "VSS": [("IO_BOND_pad_vss_0", "IO_PAD_vss_0", 100.0)],
}
RINGS = {"VDD": (0.0, 250.0, 270.0, 260.0), "VSS": (0.0, 270.0, 270.0, 280.0)}

# The worst pads are modelled on release 1.3's (8.02 mA on VDD and 6.67 mA on VSS, typical corner).
FEEDS = {"IO_BOND_pad_vdd_0": 8.0e-3, "IO_BOND_pad_vdd_1": 3.0e-3, "IO_BOND_pad_vss_0": 6.7e-3}


def write_def(path, master):
    lines = ["VERSION 5.8 ;", "DESIGN em_neck_case ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 300000 300000 ) ;", "COMPONENTS 6 ;"]
    for pads in PADS.values():
        for bond, cell, x in pads:
            lines.append(f"    - {bond} {master} + FIXED ( {round(x * 1000)} 0 ) N ;")
            lines.append(f"    - {cell} sg13g2_IOPadVdd\n      + FIXED ( {round(x * 1000)} 70000 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def write_shapes(folder):
    for net, pads in PADS.items():
        rows = ["kind,layer,x0,y0,x1,y1,cuts,cut_width,cut_height,owner"]
        for bond, cell, x in pads:
            rows.append(f"cell,TopMetal2,{x},0.0,{x + 70},70.0,0,0,0,{bond}")
            rows.append(f"pad,TopMetal2,{x},70.0,{x + 70},{RINGS[net][3]},0,0,0,{cell}")
        rows.append("wire,TopMetal2,{},{},{},{},0,0,0,".format(*RINGS[net]))
        (folder / f"{net}.shapes.csv").write_text("\n".join(rows) + "\n")


def write_run(folder, feeds, reported):
    """Currents from each feed point to the ring, and the IR log with the rail's power."""
    folder.mkdir(parents=True, exist_ok=True)
    for net, pads in PADS.items():
        ring = (RINGS[net][1] + RINGS[net][3]) / 2
        rows = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"]
        for bond, _, x in pads:
            amperes = FEEDS[bond]
            middle = x + 35
            start = feeds(x)
            rows.append(f"TopMetal2,{x + 20:.4f},{start:.4f},TopMetal2,{middle:.4f},{start:.4f},1.000e-12")
            rows.append(f"TopMetal2,{middle:.4f},{start:.4f},TopMetal2,{middle:.4f},100.0000,{amperes:.3e}")
            rows.append(f"TopMetal2,{middle:.4f},100.0000,TopMetal2,{middle:.4f},{ring:.4f},{amperes:.3e}")
            if x > 0:
                rows.append(f"TopMetal2,{middle:.4f},{ring:.4f},TopMetal2,35.0000,{ring:.4f},{amperes:.3e}")
        (folder / f"{net}.current.csv").write_text("\n".join(rows) + "\n")
        if reported:
            watts = sum(FEEDS[bond] for bond, _, _ in pads) * SUPPLY
            (folder / f"{net}.log").write_text(
                "########## IR report #################\n"
                f"Net              : {net}\n"
                f"Total power      : {watts:.2e} W\n"
                f"Supply voltage   : {SUPPLY if net == 'VDD' else 0.0:.2e} V\n")


# PINCHED NECK
def pinch(source, target, width):
    """The drawn pad with its TopMetal2 cut down to one bridge in the last 0.4 um before the edge.

    The cuts end 0.54 um short of the edge, so all of them stay, and only the metal can fail.
    """
    layout = kdb.Layout()
    layout.read(str(source))
    cell = layout.cell("pager_bondpad")
    layer = layout.find_layer(134, 0)
    metal = kdb.Region(cell.shapes(layer))
    side = cell.bbox().width()
    dbu = layout.dbu
    band = kdb.Region(kdb.Box(0, round(69.6 / dbu), side, side))
    bridge = kdb.Region(kdb.Box(round((side - width / dbu) / 2), 0, round((side + width / dbu) / 2), side))
    metal = (metal - band) + (metal & band & bridge)
    cell.shapes(layer).clear()
    cell.shapes(layer).insert(metal)
    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser(
        description="Write the layouts, currents and pinched pad that the neck line of the EM check is tried on.")
    parser.add_argument("out", help="folder for the cases")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pinch", nargs=2, metavar=("SOURCE", "TARGET"), help="write a pinched copy of a pad")
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    # The width at which the worst pad's current reaches the allowed share of the TopMetal2 limit.
    _, layers = em_check.read_limits(args.tech_lef)
    worst = SCALE * max(FEEDS.values()) * 1e3
    width = worst / (SHARE * em_check.limit_at(layers["TopMetal2"], 1.0))
    narrow = round(width / 2, 3)

    if args.pinch:
        pinch(pathlib.Path(args.pinch[0]), pathlib.Path(args.pinch[1]), narrow)
        return

    write_def(folder / "pager.def", "pager_bondpad")
    write_def(folder / "platform.def", "bondpad_70x70")
    write_shapes(folder)
    write_run(folder / "at_pads", lambda x: 40.0, reported=True)
    write_run(folder / "at_cells", lambda x: 90.0, reported=True)
    write_run(folder / "unlogged", lambda x: 40.0, reported=False)
    print(narrow)


if __name__ == "__main__":
    main()
