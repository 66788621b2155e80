#!/usr/bin/env python3
"""Power by group, unit and register bank from the per-instance table of a sign-off run."""
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr\w*|s?dfb\w*|dll\w+|dlh\w+)$")
GATE = re.compile(r"^sg13g2_s?lgcp_\w+$")
MACRO = re.compile(r"^RM_IHPSG13_")
PAD = re.compile(r"^(sg13g2_IOPad\w+|sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+|pager_bondpad)$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clk_root_buffer|clkload|tck_root_buffer|adc_clk_root_buffer|sram_clock_|tdo_clock_driver)")
BIT = re.compile(r"(\[\d+\])?\$_\S*$")
LANE = re.compile(r"lanes\[\d+\]")
UNITS = {
    "u_correlator_bank": "correlator bank",
    "u_input_stage": "input stage",
    "u_demodulator": "demodulator",
    "u_peak_search": "peak search",
    "u_hop_controller": "hop controller",
    "u_host_interface": "host interface",
    "u_mbist_controller": "MBIST controller",
    "u_jtag_tap": "TAP and boundary scan",
    "u_boundary_scan": "TAP and boundary scan",
}
SRAMS = ("sample_ram_", "carrier_state_ram", "timing_state_ram", "hop_pattern_ram", "symbol_ram_")


def group_of(name, cell):
    if MACRO.match(cell):
        return "SRAM macros"
    if PAD.match(cell):
        return "pads"
    if GATE.match(cell) or CLOCK_NAME.match(name):
        return "clock tree"
    if SEQUENTIAL.match(cell):
        return "flip-flops"
    return "other logic"


def unit_of(name, group):
    if group == "clock tree":
        return "clock tree"
    if group == "pads":
        return "pads"
    parts = name.split(".")
    if parts[0] != "core" or len(parts) < 3:
        return "top logic and repair buffers"
    if parts[1].startswith(SRAMS):
        return "SRAMs and read registers"
    return UNITS.get(parts[1], "top logic and repair buffers")


def bank_of(name):
    bank = BIT.sub("", name)
    return LANE.sub("lanes[*]", bank)


def read_run(folder):
    table = os.path.join(folder, "power", "instances.tsv")
    report = os.path.join(folder, "report.json")
    for path in (table, report):
        if not os.path.isfile(path):
            raise SystemExit(f"power-table: FAIL, no {path}")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        raise SystemExit(f"power-table: FAIL, {report} has no power_mw")

    groups = defaultdict(float)
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    banks = defaultdict(lambda: [0, 0.0])
    gates = 0
    rows = 0
    with open(table, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power-table: FAIL, unexpected header in {table}: {header}")
        for fields in reader:
            if len(fields) != 6:
                raise SystemExit(f"power-table: FAIL, unparsed line in {table}: {fields}")
            name, cell = fields[0], fields[1]
            try:
                milliwatts = float(fields[5]) * 1e3
            except ValueError:
                raise SystemExit(f"power-table: FAIL, unparsed power in {table}: {fields}")
            rows += 1
            group = group_of(name, cell)
            groups[group] += milliwatts
            unit = units[unit_of(name, group)]
            if group == "flip-flops":
                unit[0] += 1
                unit[1] += milliwatts
                banks[bank_of(name)][0] += 1
                banks[bank_of(name)][1] += milliwatts
            else:
                unit[2] += milliwatts
            unit[3] += milliwatts
            if GATE.match(cell):
                gates += 1
    if rows == 0:
        raise SystemExit(f"power-table: FAIL, {table} has no instances")
    return {"figures": figures, "groups": groups, "units": units, "banks": banks, "gates": gates}


def line(cells, widths):
    return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                     for index, (cell, width) in enumerate(zip(cells, widths)))


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, line(header, widths), rule]
    out += [line(row, widths) for row in rows]
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--name", required=True, help="name of the run")
    parser.add_argument("--before", help="sign-off run folder to compare against")
    parser.add_argument("--before-name", default="before")
    parser.add_argument("--banks", type=int, default=30, help="register banks listed")
    args = parser.parse_args()

    after = read_run(args.run)
    before = read_run(args.before) if args.before else None
    runs = [before, after] if before else [after]
    names = [args.before_name, args.name] if before else [args.name]

    out = [f".. Generated by checks/power_table.py from the sign-off run {' and '.join(names)}.", ""]

    # GROUPS
    header = ["group"] + [f"{name} mW" for name in names] + (["change mW"] if before else [])
    rows = []
    order = ["flip-flops", "clock tree", "other logic", "SRAM macros", "pads"]
    for group in order + ["all"]:
        values = [sum(run["groups"].values()) if group == "all" else run["groups"].get(group, 0.0) for run in runs]
        rows.append([group] + [f"{value:.2f}" for value in values] +
                    ([f"{values[1] - values[0]:+.2f}"] if before else []))
    rows.append(["power_mw, sign-off"] + [f"{run['figures']['power_mw']:.2f}" for run in runs] +
                ([f"{runs[1]['figures']['power_mw'] - runs[0]['figures']['power_mw']:+.2f}"] if before else []))
    rows.append(["clock gates"] + [str(run["gates"]) for run in runs] + ([f"{runs[1]['gates'] - runs[0]['gates']:+d}"] if before else []))
    out += ["Power by group", "--------------", ""] + rst_table(header, rows) + [""]

    # UNITS
    header = ["unit"]
    for name in names:
        header += [f"{name} flops", f"{name} flop mW", f"{name} other mW"]
    if before:
        header += ["change mW"]
    unit_names = sorted(set().union(*[run["units"].keys() for run in runs]),
                        key=lambda unit: -runs[0]["units"][unit][3] if unit in runs[0]["units"] else 0)
    rows = []
    for unit in unit_names:
        row = [unit]
        for run in runs:
            flops, flop_mw, other_mw, _ = run["units"].get(unit, [0, 0.0, 0.0, 0.0])
            row += [f"{flops:,}", f"{flop_mw:.2f}", f"{other_mw:.2f}"]
        if before:
            row.append(f"{runs[1]['units'].get(unit, [0, 0, 0, 0.0])[3] - runs[0]['units'].get(unit, [0, 0, 0, 0.0])[3]:+.2f}")
        rows.append(row)
    out += ["Power by unit", "-------------", ""] + rst_table(header, rows) + [""]

    # BANKS
    reference = runs[0]["banks"]
    ranked = sorted(reference, key=lambda bank: -reference[bank][1])[:args.banks]
    header = ["register bank"]
    for name in names:
        header += [f"{name} flops", f"{name} mW"]
    rows = []
    for bank in ranked:
        row = [bank]
        for run in runs:
            flops, milliwatts = run["banks"].get(bank, [0, 0.0])
            row += [str(flops), f"{milliwatts:.3f}"]
        rows.append(row)
    title = f"Register banks, the {len(ranked)} largest in {names[0]}"
    out += [title, "-" * len(title), ""] + rst_table(header, rows) + [""]
    out += ["Lanes are summed (lanes[*]). Groups follow the cell: flops and latches, clock buffers and",
            "gates, SRAM macros, pad cells, and the rest as other logic.", ""]
    print("\n".join(out))


if __name__ == "__main__":
    main()
