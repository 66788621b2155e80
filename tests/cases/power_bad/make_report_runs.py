#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib

RAILS = ("VDD", "VSS")
SUPPLY = 1.2
FAST_CORNER = "fast_1p32V_m40C"
FAST_SUPPLY = 1.32
FAST_POWER = 1.3  # fast power over typical power in every instance
FAST_CURRENT = 1.2  # fast current over typical current in every segment
UNITS = 1000
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"

# LAYOUT
# One small grid, drawn the same for both rails: wires as (layer, width, shape, x0, y0, x1, y1)
# in um, and via arrays as (name, x, y). Every class of the report has one item or more.
WIRES = [
    ("TopMetal1", 10.0, "RING", 50, 45, 50, 355),
    ("TopMetal1", 10.0, "RING", 350, 45, 350, 355),
    ("TopMetal2", 10.0, "RING", 45, 50, 355, 50),
    ("TopMetal2", 10.0, "RING", 45, 350, 355, 350),
    ("TopMetal1", 4.0, "STRIPE", 200, 45, 200, 355),
    ("TopMetal2", 4.0, "STRIPE", 45, 200, 355, 200),
    ("Metal5", 2.0, "STRIPE", 100, 120, 300, 120),
    ("Metal1", 0.44, "FOLLOWPIN", 45, 260, 355, 260),
    ("TopMetal2", 5.0, "STRIPE", 5, 300, 55, 300),
]
VIAS = [
    ("stack_via1", 200, 260), ("stack_via2", 200, 260), ("stack_via3", 200, 260), ("stack_via4", 200, 260),
    ("stack_topvia1", 200, 260), ("stack_topvia1", 200, 120), ("joint_topvia2", 200, 200),
    ("joint_topvia2", 50, 300),
]

# Via definitions: the metal below and above and a row of cuts, in um.
CUTS = {"Via1": 0.19, "Via2": 0.19, "Via3": 0.19, "Via4": 0.19, "TopVia1": 0.42, "TopVia2": 0.9}
VIA_DEFS = {
    "stack_via1": ("Metal1", "Via1", "Metal2", 4, 2.0),
    "stack_via2": ("Metal2", "Via2", "Metal3", 4, 2.0),
    "stack_via3": ("Metal3", "Via3", "Metal4", 4, 2.0),
    "stack_via4": ("Metal4", "Via4", "Metal5", 4, 2.0),
    "stack_topvia1": ("Metal5", "TopVia1", "TopMetal1", 2, 3.0),
    "joint_topvia2": ("TopMetal1", "TopVia2", "TopMetal2", 2, 4.0),
}

# Currents in A at the workload's power, as (layer, x0, y0, layer, x1, y1, amperes).
CURRENTS = [
    ("TopMetal1", 50, 100, "TopMetal1", 50, 150, 8e-3),
    ("TopMetal2", 100, 50, "TopMetal2", 150, 50, 6e-3),
    ("TopMetal1", 200, 100, "TopMetal1", 200, 150, 4e-3),
    ("TopMetal2", 100, 200, "TopMetal2", 150, 200, 3e-3),
    ("Metal5", 120, 120, "Metal5", 160, 120, 0.2e-3),
    ("Metal1", 100, 260, "Metal1", 150, 260, 20e-6),
    ("Metal1", 200, 260, "Metal2", 200, 260, 20e-6),
    ("Metal2", 199.6, 260, "Metal2", 200.4, 260, 10e-6),
    ("Metal2", 200, 260, "Metal3", 200, 260, 20e-6),
    ("Metal3", 200, 260, "Metal4", 200, 260, 20e-6),
    ("Metal4", 200, 260, "Metal5", 200, 260, 20e-6),
    ("Metal5", 200, 260, "TopMetal1", 200, 260, 20e-6),
    ("Metal5", 200, 120, "TopMetal1", 200, 120, 0.1e-3),
    ("TopMetal1", 200, 200, "TopMetal2", 200, 200, 2e-3),
    ("TopMetal2", 10, 300, "TopMetal2", 40, 300, 4e-3),
    ("TopMetal2", 50, 300, "TopMetal1", 50, 300, 4e-3),
]

# Node drops in mV over a grid of cell pins.
NODES = [(x, y, 0.5 + 2.5 * (1 - abs(x - 200) / 150) * (1 - abs(y - 200) / 150))
         for x in range(60, 341, 20) for y in range(60, 341, 20)]


def dbu(value):
    return round(value * UNITS)


def write_def(path, wires, vias):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN power_case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(400)} {dbu(400)} ) ;", "",
             f"VIAS {len(VIA_DEFS)} ;"]
    for name, (below, cut, above, count, metal) in VIA_DEFS.items():
        size, pitch = CUTS[cut], 2.2 * CUTS[cut]
        half = metal / 2
        text = f"    - {name} + RECT {below} ( {dbu(-half)} {dbu(-half)} ) ( {dbu(half)} {dbu(half)} )"
        first = -(count - 1) * pitch / 2
        for number in range(count):
            x = first + number * pitch
            text += f" + RECT {cut} ( {dbu(x - size / 2)} {dbu(-size / 2)} ) ( {dbu(x + size / 2)} {dbu(size / 2)} )"
        text += f" + RECT {above} ( {dbu(-half)} {dbu(-half)} ) ( {dbu(half)} {dbu(half)} ) ;"
        lines.append(text)
    lines += ["END VIAS", "", f"SPECIALNETS {len(RAILS)} ;"]
    for rail in RAILS:
        use = "GROUND" if rail == "VSS" else "POWER"
        lines.append(f"    - {rail} ( * {rail} ) + USE {use}")
        keyword = "+ ROUTED"
        for layer, width, shape, x0, y0, x1, y1 in wires:
            lines.append(f"      {keyword} {layer} {dbu(width)} + SHAPE {shape} ( {dbu(x0)} {dbu(y0)} ) "
                         f"( {dbu(x1)} {dbu(y1)} )")
            keyword = "NEW"
        for name, x, y in vias:
            lines.append(f"      NEW {VIA_DEFS[name][0]} 0 + SHAPE STRIPE ( {dbu(x)} {dbu(y)} ) {name}")
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def write_grid(folder, supply, watts, nodes, currents, fault):
    """The drop and currents of both rails, as a grid analysis writes them into one folder."""
    folder.mkdir(parents=True, exist_ok=True)
    for rail in RAILS:
        nominal = 0.0 if rail == "VSS" else supply
        rail_nodes = list(nodes) + fault.get(("node", rail), [])
        sign = 1 if rail == "VSS" else -1
        text = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        text += [f"cell_{number},{rail},Metal1,{x:.4f},{y:.4f},{nominal + sign * drop * 1e-3:.6f}"
                 for number, (x, y, drop) in enumerate(rail_nodes)]
        if ("no_voltage", rail) not in fault:
            (folder / f"{rail}.voltage.csv").write_text("\n".join(text) + "\n")
        worst = max(drop for _, _, drop in rail_nodes) * 1e-3
        (folder / f"{rail}.log").write_text(
            f"Net              : {rail}\nTotal power      : {watts:.3e} W\n"
            f"Supply voltage   : {nominal:.2e} V\nWorstcase IR drop: {worst:.3e} V\n")
        factor = fault.get(("current", rail), 1.0)
        text = [CURRENT_HEADER] + [f"{a},{x0:.4f},{y0:.4f},{b},{x1:.4f},{y1:.4f},{amperes * factor:.4e}"
                                   for a, x0, y0, b, x1, y1, amperes in currents]
        if ("garbled", rail) in fault:
            text.append("TopMetal2,100.0000,200.0000,TopMetal2,lots")
        (folder / f"{rail}.current.csv").write_text("\n".join(text) + "\n")


def table_rows(instances, factor):
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, internal, switching, leakage, _ in instances:
        figures = [factor * value for value in (internal, switching, leakage)]
        rows.append("\t".join([name, cell, *(repr(value) for value in figures), repr(sum(figures))]))
    return rows


def digest_of(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def write_run(folder, root, fault):
    wires, vias, currents = list(WIRES), list(VIAS), list(CURRENTS)
    if fault == "no_class":
        wires = [wire for wire in wires if not (wire[0] == "TopMetal2" and wire[1] == 4.0)]
        vias = [via for via in vias if (via[1], via[2]) != (200, 200)]
        currents = [entry for entry in currents if not (entry[1] == 200 and entry[2] == 200 or entry[2] == 200
                                                         and entry[0] == "TopMetal2")]
    for sub in ("layout", "activity", "bench", "power", "ir", "parasitics"):
        (folder / sub).mkdir(parents=True, exist_ok=True)
    layout = folder / "layout" / "6_final.def"
    write_def(layout, wires, vias)
    digest = digest_of(layout)
    if fault == "other_layout":
        with open(layout, "a") as stream:
            stream.write("\n")
    if fault != "no_commit":
        (folder / "layout" / "6_final_commit.txt").write_text(f"commit {'0123456789abcdef' * 2}01234567\n"
                                                              "changes to tracked files: 0\n")

    # ACTIVITY
    start, end = 1000.0, 2000.0
    (folder / "activity" / "run.log.cmd").write_text(
        f"cd . && bench +verilator+seed+1 +test=workload +period_ns=8.5106 +so_from_ns={start} +so_to_ns={end}\n")
    figures = [f"FIGURE search_start_ns {start:.0f}", f"FIGURE search_end_ns {end:.0f}"]
    if fault == "no_window":
        figures = figures[1:]
    log = figures + ["FIGURE search_cycles 117", "BENCH PASS", "", "SIGNOFF clock clk 8.510000 470",
                     "SIGNOFF clock adc_clk 50.000000 80", ""]
    (folder / "activity" / "run.log").write_text("\n".join(log))
    (folder / "bench" / "run.test=workload.log").write_text("\n".join(log))
    activity = folder / "activity" / "activity.tcl"
    activity.write_text('set "::so::activity(clk)" {2.35e+08 0.5}\n')
    spef = folder / "parasitics" / f"{FAST_CORNER}.spef"
    if fault != "no_fast_spef":
        spef.write_text('*SPEF "ieee 1481-1999"\n*DESIGN "power_case"\n*C_UNIT 0.88 PF\n')

    # POWER
    instances = [("core.count_reg", "sg13g2_sdfrbpq_1", 2.0e-3, 0.1e-3, 1e-6, "sequential"),
                 ("core.sum_add", "sg13g2_xor2_1", 1.0e-3, 2.0e-3, 2e-6, ""),
                 ("clkbuf_0_clk", "sg13g2_buf_8", 1.5e-3, 1.0e-3, 1e-7, "clock"),
                 ("core.sample_ram_0", "RM_IHPSG13_2P_512x32_c2_bm_bist", 0.8e-3, 1e-6, 1e-6, ""),
                 ("pad_clk", "sg13g2_IOPadIn", 0.05e-3, 0.2e-3, 0.0, "")]
    rows = table_rows(instances, 1.0)
    if fault == "garbled":
        rows.append("core.spare\tsg13g2_inv_1\tlots\t0.0\t0.0\t0.0")
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (folder / "power" / "clocks.log").write_text(
        "".join(f"GROUP {group} {name}\n" for name, *_, group in instances if group) + "SCRIPT FINISHED\n")
    (folder / "power" / "power.log").write_text("PINS 40\nSCRIPT FINISHED\n")
    (folder / "power" / "unannotated.txt").write_text("")
    group_of = {"RM_IHPSG13_2P_512x32_c2_bm_bist": "macro", "sg13g2_IOPadIn": "pad"}
    sums = {group: 0.0 for group in ("sequential", "combinational", "clock", "macro", "pad")}
    for name, cell, internal, switching, leakage, group in instances:
        sums[group or group_of.get(cell, "combinational")] += (internal + switching + leakage) * 1e3
    total = sum(sums.values())
    figures = {f"{group}_power_mw": value for group, value in sums.items()}
    figures.update(power_mw=total,
                   internal_power_mw=sum(entry[2] for entry in instances) * 1e3,
                   switching_power_mw=sum(entry[3] for entry in instances) * 1e3,
                   leakage_power_mw=sum(entry[4] for entry in instances) * 1e3)

    # STATIC DROP AND CURRENTS
    typical = {}
    if fault == "drop_over":
        typical[("node", "VDD")] = [(205, 195, 25.0)]
    if fault == "no_voltage":
        typical[("no_voltage", "VSS")] = True
    if fault == "em_over":
        typical[("current", "VSS")] = 3.0
    if fault == "garbled_current":
        typical[("garbled", "VDD")] = True
    write_grid(folder / "ir", SUPPLY, total * 1e-3, NODES, currents, typical)

    # FAST CORNER
    # The project's own analysis: more power, current and drop than at typ, with the pads off the grid.
    fast_folder = folder / "fast"
    pads = sum(internal + switching + leakage for _, cell, internal, switching, leakage, _ in instances
               if cell.startswith("sg13g2_IO"))
    core = FAST_POWER * (total * 1e-3 - pads)
    fast = {}
    if fault == "fast_drop_over":
        fast[("node", "VDD")] = [(195, 205, 30.0)]
    if fault == "fast_em_over":
        fast[("current", "VSS")] = 3.0
    if fault == "fast_garbled_current":
        fast[("garbled", "VSS")] = True
    write_grid(fast_folder, FAST_SUPPLY, core, [(x, y, 1.5 * drop) for x, y, drop in NODES],
               [(*entry[:6], FAST_CURRENT * entry[6]) for entry in currents], fast)
    (fast_folder / "instances.tsv").write_text("\n".join(table_rows(instances, FAST_POWER)) + "\n")
    (fast_folder / "power.txt").write_text(
        f"activity: annotation script {activity}\nannotation: input 42; unannotated 0\n"
        f"core power: {core * 1e3:.2f} mW at {FAST_SUPPLY} V\n")
    used = {"def": layout, "spef": spef, "activity": activity}
    inputs = [f"{kind} {path} {digest_of(path) if path.exists() else '0' * 64}" for kind, path in used.items()]
    if fault == "fast_other_activity":
        inputs[2] = f"activity {activity} {'f' * 64}"
    (fast_folder / "inputs.txt").write_text("\n".join(inputs) + "\n")

    report = {
        "name": "power_case", "verdict": "PASS",
        "inputs": {str(root / folder.name / "layout" / "6_final.def"): digest},
        "figures": figures,
        "checks": {
            "power": {"items": [{"name": "total", "text": f"{total:.2f} mW on the run test=workload, mode func, "
                                                        f"corner typ_1p20V_25C"}],
                      "notes": [f"activity is counted from {start:.0f} to {end:.0f} ns of the run's 4000"]},
            "ir": {"items": [], "notes": ["static, with ideal supplies at the pads"]},
        },
    }
    (folder / "report.json").write_text(json.dumps(report, indent=1))


# CASES
# Name, the expected end and the line that must show why.
CASES = [
    ("good", "pass", "POWER REPORT PASS"),
    ("em_over", "fail", "of the class Via1 in stacks over 70% of the limit"),
    ("drop_over", "fail", "VDD drops 25.00 mV at typ_1p20V_25C, over the limit of 19.2 mV"),
    ("no_voltage", "fail", "missing input: .*VSS.voltage.csv"),
    ("no_window", "fail", "FIGURE search_start_ns is not in the run's files"),
    ("garbled", "fail", "instances.tsv, line 7: unparsed"),
    ("garbled_current", "fail", "VDD.current.csv, row 17: not a segment of the grid"),
    ("no_class", "fail", "no item of the class TopMetal2 mesh straps"),
    ("other_layout", "fail", "is not the layout that the run judged"),
    ("no_commit", "fail", "Commit of the layout: missing"),
    ("no_fast_spef", "fail", f"missing input: .*parasitics/{FAST_CORNER}.spef"),
    ("fast_other_activity", "fail", "the fast corner was analysed with the activity .*activity.tcl, which differs"),
    ("fast_em_over", "fail", f"of the class Via1 in stacks over 70% of the limit at {FAST_CORNER}"),
    ("fast_drop_over", "fail", f"VDD drops 30.00 mV at {FAST_CORNER}, over the limit of 21.1 mV"),
    ("fast_garbled_current", "fail", "fast/VSS.current.csv, row 17: not a segment of the grid"),
]


def main():
    parser = argparse.ArgumentParser(
        description="Write small sign-off runs, each with one fault, for the power report's self-test.")
    parser.add_argument("out", help="folder for the runs, relative to the repository")
    root = pathlib.Path(parser.parse_args().out)
    root.mkdir(parents=True, exist_ok=True)
    for name, _, _ in CASES:
        write_run(root / name, root, name)
    (root / "cases.txt").write_text("".join(f"{name} {want} {reason}\n" for name, want, reason in CASES))


if __name__ == "__main__":
    main()
