import argparse
import json
from pathlib import Path

import klayout.db as db

NAME = "pager_bondpad"
DBU = 0.001

# GDS LAYERS
PASSIV = (9, 0)
DFPAD = (41, 0)
METALS = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0)}
TOP_METAL2 = (134, 0)
TOP_METAL2_LABEL = (134, 25)
VIAS = [
    # layer, cut, space in arrays (Vn.b1, TV1.b, TV2.b), enclosure by the metals on both sides
    ("Via2", (29, 0), 0.19, 0.29, 0.05),
    ("Via3", (49, 0), 0.19, 0.29, 0.05),
    ("Via4", (66, 0), 0.19, 0.29, 0.05),
    ("TopVia1", (125, 0), 0.42, 0.42, 0.42),
    ("TopVia2", (133, 0), 0.9, 1.06, 0.5),
]

# SIZES (um), in the cell's own frame: the outer edge at y = 0, the edge shared with the
# pad cell at y = 70
SIDE = 70.0
EXIT_LENGTH = 7.0        # Pad.fR
ACTIV_INSET = 6.0        # Activ of every pad-row cell from the row's outer edge
OPENING_TO_ACTIV = 11.2  # Pad.d1R
OPENING_INSET = 2.135    # the platform pad's opening from its edge, on the outer three sides
FRAME = 1.8              # above TopMetal1's minimum width of 1.64
TOP_VIA2_TO_DFPAD = 1.6  # beyond Pad.gR's 1.4

DFPAD_TOP = SIDE - EXIT_LENGTH
OPENING = (OPENING_INSET, OPENING_INSET, SIDE - OPENING_INSET, DFPAD_TOP - OPENING_INSET)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the GDS, LEF, SPICE, Liberty and model")
    parser.add_argument("--neck-width", type=float, default=SIDE,
                        help="width of the TopMetal2 neck, for a test of the EM check")
    return parser.parse_args()


def box(x1, y1, x2, y2):
    return db.Box(round(x1 / DBU), round(y1 / DBU), round(x2 / DBU), round(y2 / DBU))


def frame_boxes():
    return [
        (0.0, 0.0, FRAME, DFPAD_TOP),
        (SIDE - FRAME, 0.0, SIDE, DFPAD_TOP),
        (0.0, 0.0, SIDE, FRAME),
        (0.0, DFPAD_TOP, SIDE, SIDE),
    ]


def via_array(area, size, space):
    x1, y1, x2, y2 = area
    pitch = size + space
    columns = int((x2 - x1 - size) / pitch + 1e-9) + 1
    rows = int((y2 - y1 - size) / pitch + 1e-9) + 1
    x0 = x1 + (x2 - x1 - size - (columns - 1) * pitch) / 2
    y0 = y1 + (y2 - y1 - size - (rows - 1) * pitch) / 2
    cuts = []
    for row in range(rows):
        for column in range(columns):
            x = round((x0 + column * pitch) / 0.005) * 0.005
            y = round((y0 + row * pitch) / 0.005) * 0.005
            cuts.append((x, y, x + size, y + size))
    return cuts


def neck_vias():
    # Every cut lies in the neck, off the opening; TopVia2 keeps clear of dfpad's edge too.
    cuts = {}
    for name, layer, size, space, enclosure in VIAS:
        bottom = DFPAD_TOP + (TOP_VIA2_TO_DFPAD if name == "TopVia2" else enclosure)
        area = (enclosure, bottom, SIDE - enclosure, SIDE - enclosure)
        cuts[name] = (layer, via_array(area, size, space))
    return cuts


def draw(args, path):
    layout = db.Layout()
    layout.dbu = DBU
    cell = layout.create_cell(NAME)

    def shapes(layer):
        return cell.shapes(layout.layer(*layer))

    shapes(TOP_METAL2).insert(box(0.0, 0.0, SIDE, DFPAD_TOP))
    margin = (SIDE - args.neck_width) / 2
    shapes(TOP_METAL2).insert(box(margin, DFPAD_TOP, SIDE - margin, SIDE))
    for layer in METALS.values():
        for frame in frame_boxes():
            shapes(layer).insert(box(*frame))
    counts = {}
    for name, (layer, cuts) in neck_vias().items():
        if args.neck_width < SIDE and name == "TopVia2":
            cuts = [cut for cut in cuts if cut[0] >= margin + 0.5 and cut[2] <= SIDE - margin - 0.5]
        for cut in cuts:
            shapes(layer).insert(box(*cut))
        counts[name] = len(cuts)
    shapes(DFPAD).insert(box(0.0, 0.0, SIDE, DFPAD_TOP))
    shapes(PASSIV).insert(box(*OPENING))
    centre = ((OPENING[0] + OPENING[2]) / 2, (OPENING[1] + OPENING[3]) / 2)
    shapes(TOP_METAL2_LABEL).insert(db.Text("pad", db.Trans(round(centre[0] / DBU), round(centre[1] / DBU))))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(path), options)
    return counts


def write_lef(path, neck_width):
    margin = (SIDE - neck_width) / 2
    lines = [
        "VERSION 5.8 ;",
        "BUSBITCHARS \"[]\" ;",
        "DIVIDERCHAR \"/\" ;",
        "",
        f"MACRO {NAME}",
        "  CLASS COVER ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {NAME} 0 0 ;",
        f"  SIZE {SIDE:.3f} BY {SIDE:.3f} ;",
        "  SYMMETRY X Y R90 ;",
        "  SITE sg13g2_ioSite ;",
        "  PIN pad",
        "    DIRECTION INOUT ;",
        "    USE SIGNAL ;",
        "    PORT",
    ]
    for name in METALS:
        lines.append(f"      LAYER {name} ;")
        for frame in frame_boxes():
            lines.append("        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*frame))
    lines += [
        "      LAYER TopMetal2 ;",
        f"        RECT 0.000 0.000 {SIDE:.3f} {DFPAD_TOP:.3f} ;",
        f"        RECT {margin:.3f} {DFPAD_TOP:.3f} {SIDE - margin:.3f} {SIDE:.3f} ;",
        "    END",
        "  END pad",
        "  OBS",
        "    LAYER Metal1 ;",
        f"      RECT 0.000 0.000 {SIDE:.3f} {SIDE:.3f} ;",
        "  END",
        f"END {NAME}",
        "",
        "END LIBRARY",
        "",
    ]
    path.write_text("\n".join(lines))


def write_spice(path):
    path.write_text(
        f"* {NAME}: bond pad, metal and passivation only\n"
        f".SUBCKT {NAME} pad\n"
        f".ENDS {NAME}\n")


def write_liberty(path):
    path.write_text(f"""/* Written by pad/bondpad.py. A cover cell with one pin and no devices: no timing
   arcs and no power. The port loads of the constraints hold its capacitance. */
library ({NAME}) {{
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pf);
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;

  cell ({NAME}) {{
    area : {SIDE * SIDE:.0f};
    dont_use : true;
    dont_touch : true;
    pad_cell : true;
    pin (pad) {{
      direction : input;
      is_pad : true;
      capacitance : 0;
    }}
  }}
}}
""")


def write_model(path):
    path.write_text(f"""// Written by pad/bondpad.py: a landing for the bond wire, with no logic
module {NAME} (
    input wire pad
);

endmodule
""")


def write_geometry(path, neck_width, cuts):
    data = {
        "cell": NAME,
        "side": SIDE,
        "opening": OPENING,
        "dfpad": [0.0, 0.0, SIDE, DFPAD_TOP],
        "neck": {"length": EXIT_LENGTH, "width": neck_width, "cuts": cuts},
        "frame": FRAME,
    }
    path.write_text(json.dumps(data, indent=2) + "\n")


def main():
    args = parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    assert DFPAD_TOP - OPENING_INSET <= SIDE + ACTIV_INSET - OPENING_TO_ACTIV
    cuts = draw(args, out / f"{NAME}.gds")
    write_lef(out / f"{NAME}.lef", args.neck_width)
    write_spice(out / f"{NAME}.sp")
    write_liberty(out / f"{NAME}.lib")
    write_model(out / f"{NAME}_model.sv")
    write_geometry(out / f"{NAME}.json", args.neck_width, cuts)
    print(f"{NAME}: opening {OPENING[2] - OPENING[0]:.3f} x {OPENING[3] - OPENING[1]:.3f} um, "
          f"dfpad to y = {DFPAD_TOP:.3f} um, neck {args.neck_width:.3f} x {EXIT_LENGTH:.3f} um, written to {out}")


if __name__ == "__main__":
    main()
