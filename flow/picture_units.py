#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import pinout  # noqa: E402  (the DEF and LEF readers)

# UNITS
# Cells are coloured by the unit in their instance path (core.u_NAME...), and the spare
# cells (spare_...) apart; cells outside the units stay grey.
UNITS = [
    ("input stage", ["input_stage"], 0x4E79A7),
    ("correlator bank", ["correlator_bank"], 0xF28E2B),
    ("peak search", ["peak_search"], 0xE15759),
    ("demodulator", ["demodulator"], 0x59A14F),
    ("hop controller", ["hop_controller"], 0x76B7B2),
    ("host interface", ["host_interface"], 0xEDC948),
    ("TAP and MBIST", ["jtag_tap", "mbist_controller"], 0xB07AA1),
    ("boundary scan", ["boundary_scan"], 0xFF9DA7),
    ("spare cells", ["spare"], 0x202020),
]
OTHER = ("repair buffers, clock tree, SRAM wrappers", 0xA0A0A0)
MACRO_COLOUR = 0xE8E8E8
PAD_COLOUR = 0xD0D0D0
BOND_PAD_COLOUR = 0x909090
LINE_COLOUR = 0x404040
TEXT_COLOUR = 0x000000
SKIPPED = {"CORE SPACER", "CORE ANTENNACELL", "PAD SPACER"}  # fill, decap, diodes, I/O fill


def kit_lefs():
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef"
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    pad = pathlib.Path(os.environ.get("PICTURE_PAD_LEF", platform / "bondpad_70x70.lef"))
    return [platform / "sg13g2_stdcell.lef", platform / "sg13g2_io.lef", pad,
            *sorted(kit.glob("RM_IHPSG13_*_c2_bm_bist.lef"))]


def unit_of(name):
    match = re.match(r"core\.u_(\w+?)\.", name)
    key = match.group(1) if match else ("spare" if name.startswith("spare_") else None)
    for index, (_, prefixes, _) in enumerate(UNITS):
        if key in prefixes:
            return index
    return len(UNITS)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan with the standard cells coloured by unit.")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--out", required=True, help="the PNG")
    parser.add_argument("--run", help="the run whose layout it is, for the title")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    layout = pinout.read_def(args.def_path)
    masters = pinout.read_lef(kit_lefs())
    die = layout["die"]

    drawing = db.Layout()
    drawing.dbu = 0.001
    top = drawing.create_cell("units")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = drawing.layer(len(layers) + 1, 0)
        return layers[name]

    def label(text, x, y, size, turned=False, anchor="centre"):
        halign = {"centre": db.HAlign.HAlignCenter, "left": db.HAlign.HAlignLeft,
                  "right": db.HAlign.HAlignRight}[anchor]
        rotation = db.DTrans.R90 if turned else db.DTrans.R0
        shape = db.DText(text, db.DTrans(rotation, db.DVector(x, y)), size, -1)
        shape.halign = halign
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layer("text")).insert(shape)

    # CELLS, MACROS AND PADS
    counts = collections.Counter()
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] in SKIPPED or component["x"] is None:
            continue
        area = db.DBox(*pinout.box(component, master))
        if master["class"].startswith("BLOCK"):
            top.shapes(layer("macro")).insert(area)
            text = re.sub(r"^core\.|\.macro$", "", name)
            length = max(area.width(), area.height())
            size = min(38.0, 0.85 * length / (0.55 * len(text)))
            label(text, area.center().x, area.center().y, size, turned=area.height() > area.width())
        elif master["class"] == "COVER":
            top.shapes(layer("bond pad")).insert(area)
        elif master["class"].startswith("PAD"):
            top.shapes(layer("pad")).insert(area)
        else:
            unit = unit_of(name)
            counts[unit] += 1
            top.shapes(layer(f"unit {unit}")).insert(area)

    # Each bond pad is named after its port or supply, outside the die.
    gap = 20.0
    for pad in pinout.bond_pads(layout, masters):
        x, y = pinout.centre(pad["box"])
        place = {
            "west": (die[0] - gap, y, "right"),
            "east": (die[2] + gap, y, "left"),
            "south": (x, die[1] - gap, "right"),
            "north": (x, die[3] + gap, "left"),
        }[pad["side"]]
        label(pad["port"], place[0], place[1], 34.0, turned=pad["side"] in ("south", "north"), anchor=place[2])
    top.shapes(layer("outline")).insert(db.DBox(*die))

    # LEGEND
    margin = 330.0  # room for the pad names
    left = die[2] + margin + 100.0
    row = die[3] - 60.0
    title = "pager_chip, standard cells by unit"
    label(title, left, row, 48.0, anchor="left")
    row -= 70.0
    label(f"layout of run {args.run}" if args.run else pathlib.Path(args.def_path).name, left, row, 36.0, anchor="left")
    row -= 120.0
    entries = [(name, f"unit {index}", counts[index]) for index, (name, _, _) in enumerate(UNITS)]
    entries.append((OTHER[0], f"unit {len(UNITS)}", counts[len(UNITS)]))
    for name, key, count in entries:
        top.shapes(layer(key)).insert(db.DBox(left, row - 30.0, left + 60.0, row + 30.0))
        label(f"{name}: {count:,} cells", left + 100.0, row, 36.0, anchor="left")
        row -= 95.0
    row -= 40.0
    for name, key in (("SRAM macro", "macro"), ("pad cell, named by its port", "pad"), ("bond pad", "bond pad")):
        top.shapes(layer(key)).insert(db.DBox(left, row - 30.0, left + 60.0, row + 30.0))
        label(name, left + 100.0, row, 36.0, anchor="left")
        row -= 95.0

    # PICTURE
    colours = {f"unit {index}": colour for index, (_, _, colour) in enumerate(UNITS)}
    colours[f"unit {len(UNITS)}"] = OTHER[1]
    colours.update({"macro": MACRO_COLOUR, "pad": PAD_COLOUR, "bond pad": BOND_PAD_COLOUR})
    view = lay.LayoutView()
    view.show_layout(drawing, False)
    view.max_hier()
    view.clear_layers()
    for name, index in layers.items():
        info = drawing.get_info(index)
        properties = lay.LayerPropertiesNode()
        properties.source_layer = info.layer
        properties.source_datatype = info.datatype
        properties.fill_color = colours.get(name, TEXT_COLOUR)
        properties.frame_color = LINE_COLOUR if name in ("macro", "pad", "bond pad", "outline") \
            else colours.get(name, TEXT_COLOUR)
        properties.dither_pattern = 1 if name == "outline" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    area = db.DBox(die[0] - margin, die[1] - margin, left + 1800.0, die[3] + margin)
    height = int(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 1, 2, 0, area, False)
    print(f"picture: {sum(counts.values())} cells in {len(UNITS)} units and others, into {args.out}")


if __name__ == "__main__":
    main()
