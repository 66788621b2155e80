import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from gds_fill import METAL_FILL, SLANT_MARGIN  # noqa: E402  (the stream's fill keep-outs)

MAGIC_RC = "ihp-sg13g2/libs.tech/magic/ihp-sg13g2.magicrc"
PLATFORM_PAD = "platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
METAL1 = 8
TOP_METAL1 = 126
MAGIC_TOP_METAL2 = "m7"
VARIANTS = [("nominal", ""), ("maximum", "hrhc")]
UNITS = {"a": 1e-18, "f": 1e-15, "p": 1e-12}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pad", required=True, help="folder that pad/bondpad.py wrote")
    return parser.parse_args()


def um(value):
    return round(value * 1000)


def fill_sheets(geometry):
    # The largest metal that the stream's fill can put into the box: Metal1 everywhere,
    # and each upper layer over the inside of the frame less its keep-out.
    side = geometry["side"]
    frame = geometry["frame"]
    neck = geometry["dfpad"][3]
    sheets = {METAL1: (0.0, 0.0, side, side)}
    for layer, _, _, _, _, space in METAL_FILL:
        if layer == METAL1 or layer > TOP_METAL1:
            continue
        keepout = space + (SLANT_MARGIN if layer == TOP_METAL1 else 0.0)
        sheets[layer] = (frame + keepout, frame + keepout, side - frame - keepout, neck - keepout)
    return sheets


def write_case(source, sheets, path):
    layout = db.Layout()
    layout.read(str(source))
    cell = layout.top_cell()
    for layer, (x1, y1, x2, y2) in sheets.items():
        # drawn datatype, since the extraction gives fill types no capacitance
        cell.shapes(layout.layer(layer, 0)).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))
    layout.write(str(path))
    return cell.name


def extract(gds, cell, variant, folder):
    script = folder / "extract.tcl"
    script.write_text(
        f"gds read {gds}\n"
        f"load {cell}\n"
        "box 35um 35um 35.1um 35.1um\n"
        f"label pad c {MAGIC_TOP_METAL2}\n"
        f"extract style ngspice({variant})\n"
        "extract all\n"
        "ext2spice cthresh 0\n"
        "ext2spice\n"
        "quit -noprompt\n")
    rc = Path(os.environ["PDK_ROOT"]) / MAGIC_RC
    subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", str(rc), str(script)],
                   cwd=folder, check=True, capture_output=True)
    return (folder / f"{cell}.spice").read_text()


def pad_capacitance(netlist):
    # Capacitance from the pad to the substrate with every other node floating
    branches = []
    for line in netlist.splitlines():
        match = re.match(r"C\d+ (\S+) (\S+) ([\d.eE+-]+)([afp]?)", line)
        if match:
            branches.append((match[1], match[2], float(match[3]) * UNITS.get(match[4], 1.0)))
    floating = sorted({node for a, b, _ in branches for node in (a, b)} - {"pad", "sub"})
    index = {node: i for i, node in enumerate(floating)}
    matrix = np.zeros((len(floating), len(floating)))
    drive = np.zeros(len(floating))
    for a, b, value in branches:
        for near, far in ((a, b), (b, a)):
            if near in index:
                matrix[index[near], index[near]] += value
                if far in index:
                    matrix[index[near], index[far]] -= value
                elif far == "pad":
                    drive[index[near]] += value
    voltage = dict(zip(floating, np.linalg.solve(matrix, drive))) if floating else {}
    voltage.update(pad=1.0, sub=0.0)
    charge = sum(value * (voltage[a] - voltage[b]) * (1 if a == "pad" else -1)
                 for a, b, value in branches if "pad" in (a, b))
    return charge, {node: voltage[node] for node in floating}


def main():
    args = parse_args()
    pad_folder = Path(args.pad).resolve()
    geometry = json.loads((pad_folder / "pager_bondpad.json").read_text())
    sheets = fill_sheets(geometry)
    platform = Path(os.environ["FLOW_HOME"]) / PLATFORM_PAD
    cases = [
        ("pager_bondpad without fill", pad_folder / "pager_bondpad.gds", {}),
        ("pager_bondpad with full sheets", pad_folder / "pager_bondpad.gds", sheets),
        ("bondpad_70x70 without fill", platform, {}),
        ("bondpad_70x70 over a full Metal1 sheet", platform, {METAL1: sheets[METAL1]}),
    ]

    for layer, box in sheets.items():
        print(f"sheet on layer {layer}: {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um")
    print(f"{'layout':42s} {'nominal':>9s} {'maximum':>9s}")
    with tempfile.TemporaryDirectory() as work:
        for number, (name, source, case_sheets) in enumerate(cases):
            folder = Path(work) / str(number)
            folder.mkdir()
            gds = folder / "case.gds"
            cell = write_case(source, case_sheets, gds)
            results = []
            for label, variant in VARIANTS:
                run = folder / label
                run.mkdir()
                results.append(pad_capacitance(extract(gds, cell, variant, run)))
            print(f"{name:42s} {results[0][0] * 1e15:6.1f} fF {results[1][0] * 1e15:6.1f} fF")
            voltages = results[0][1]
            if voltages:
                print("  sheet voltages at the nominal figures, pad at 1: "
                      + ", ".join(f"{node.split('_')[0]} {value:.2f}" for node, value in sorted(voltages.items())))


if __name__ == "__main__":
    main()
