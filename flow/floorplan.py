#!/usr/bin/env python3
import argparse
import math
import pathlib
import re

PLAN_CORE_UM = 1550.0  # core side for which the macro places were drawn
HALO_UM = 10.0  # placement keep-out around each macro

# PADS
# Sides list their pads in the order of the router's pad rows: south and north
# from west to east, west and east from south to north. A name in capitals is a
# supply pad, taken in turn from the pads of that kind.
PAD_SIDES = {
    "west": [
        "adc_q[7]", "adc_q[6]", "adc_q[5]", "adc_clk", "VDD",
        "adc_i[0]", "adc_i[1]", "adc_i[2]", "adc_i[3]", "VSS",
        "adc_i[4]", "adc_i[5]", "adc_i[6]", "adc_i[7]", "VDD",
    ],
    "south": [
        "adc_q[4]", "adc_q[3]", "adc_q[2]", "adc_q[1]", "adc_q[0]",
        "VDD", "IOVDD", "VSS", "clk", "rst_n", "IOVSS",
        "tms", "tdi", "VSS", "trst_n", "tck", "tdo",
    ],
    "east": [
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "VDD",
        "fe_rx_en", "fe_hop", "fe_gain[0]", "fe_gain[1]", "VSS",
        "syn_clk", "syn_data", "syn_le", "VDD",
    ],
    "north": [
        "test_mode", "scan_en", "VSS", "scan_in[0]", "scan_in[1]",
        "scan_in[2]", "IOVDD", "spi_sck", "spi_cs_n", "spi_mosi",
        "spi_miso", "irq", "VDD", "IOVSS", "VSS",
    ],
}
PAD_ROWS = {"west": "IO_WEST", "south": "IO_SOUTH", "east": "IO_EAST", "north": "IO_NORTH"}
SUPPLY_MASTERS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}

# MACROS
# Places are the lower-left corner in um from the core's lower-left corner, for the
# plan's core side; the coordinate along the macro's edge scales with the core.
# Orientation R0 has the pins on the south edge of the macro.
MACROS = {
    "sample_ram_0": {"edge": "south", "along": 60.0, "orient": "MX", "pins": "north"},
    "sample_ram_1": {"edge": "south", "along": 805.0, "orient": "MX", "pins": "north"},
    "symbol_ram_0": {"edge": "north", "along": 160.0, "orient": "R0", "pins": "south"},
    "symbol_ram_1": {"edge": "north", "along": 637.0, "orient": "R0", "pins": "south"},
    "hop_pattern_ram": {"edge": "north", "along": 1114.0, "orient": "R0", "pins": "south"},
    "carrier_state_ram": {"edge": "west", "along": 540.0, "orient": "R90", "pins": "east"},
    "timing_state_ram": {"edge": "east", "along": 540.0, "orient": "R270", "pins": "west"},
}
MACRO_SIZES = {
    "sample_ram_0": (685.49, 219.77),
    "sample_ram_1": (685.49, 219.77),
    "symbol_ram_0": (416.64, 191.34),
    "symbol_ram_1": (416.64, 191.34),
    "hop_pattern_ram": (236.8, 191.34),
    "carrier_state_ram": (784.48, 118.78),
    "timing_state_ram": (784.48, 118.78),
}


def supply_kind(entry):
    return entry if entry in SUPPLY_MASTERS else None


def pad_script():
    lines = []
    lines.append("# PAD SUPPLIES")
    lines.append("add_global_connection -net VDD -pin_pattern {^vdd$} -power")
    lines.append("add_global_connection -net VSS -pin_pattern {^vss$} -ground")
    lines.append("add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power")
    lines.append("add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground")
    lines.append("")
    lines.append("# PAD ROWS")
    lines.append("set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]")
    lines.append("make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)")
    lines.append("make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)")
    lines.append("make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite "
                 "-corner_site IOLibCSite -offset $io_offset")
    lines.append("")
    lines.append("# PAD LOOKUP")
    lines.append("proc signal_pad {port} {")
    lines.append("    set bterm [[ord::get_db_block] findBTerm $port]")
    lines.append("    foreach iterm [[$bterm getNet] getITerms] {")
    lines.append("        if {[[$iterm getInst] isPad]} { return [[$iterm getInst] getName] }")
    lines.append("    }")
    lines.append("    error \"no pad drives or reads port $port\"")
    lines.append("}")
    lines.append("")
    lines.append("proc supply_pads {master} {")
    lines.append("    set names {}")
    lines.append("    foreach inst [[ord::get_db_block] getInsts] {")
    lines.append("        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }")
    lines.append("    }")
    lines.append("    return [lsort -dictionary $names]")
    lines.append("}")
    lines.append("")
    lines.append("# A supply pad goes to the side that its name gives (pad_vdd_w1), while there is one.")
    lines.append("proc take_supply {kind side} {")
    lines.append("    upvar #0 supply($kind) free")
    lines.append("    set index [lsearch -glob $free \"*_[string index $side 0]\\[0-9\\]*\"]")
    lines.append("    if {$index < 0} { set index [lsearch -glob $free \"*_[string index $side 0]\"] }")
    lines.append("    if {$index < 0} { set index 0 }")
    lines.append("    set name [lindex $free $index]")
    lines.append("    set free [lreplace $free $index $index]")
    lines.append("    return $name")
    lines.append("}")
    lines.append("")
    for kind, master in SUPPLY_MASTERS.items():
        count = sum(1 for side in PAD_SIDES.values() for entry in side if entry == kind)
        lines.append(f"set ::supply({kind}) [supply_pads {master}]")
        lines.append(f"if {{[llength $::supply({kind})] != {count}}} {{")
        lines.append(f"    error \"the floorplan has {count} {master} pads, the netlist [llength $::supply({kind})]\"")
        lines.append("}")
    lines.append("")
    for side, entries in PAD_SIDES.items():
        words = []
        for entry in entries:
            kind = supply_kind(entry)
            if kind:
                words.append(f"[take_supply {kind} {side}]")
            else:
                words.append(f"[signal_pad {{{entry}}}]")
        lines.append(f"place_pads -row {PAD_ROWS[side]} [list \\")
        for word in words:
            lines.append(f"    {word} \\")
        lines.append("]")
    lines.append("")
    lines.append("# CORNERS, FILL AND BOND PADS")
    lines.append("place_corners sg13g2_Corner")
    lines.append("set io_fill [regexp -all -inline {\\S+} $::env(IO_FILLER_CELLS)]")
    for row in PAD_ROWS.values():
        lines.append(f"place_io_fill -row {row} {{*}}$io_fill")
    lines.append("connect_by_abutment")
    lines.append("set pad_cells {}")
    lines.append("foreach inst [[ord::get_db_block] getInsts] {")
    lines.append("    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_cells [$inst getName] }")
    lines.append("}")
    lines.append("place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] $pad_cells")
    lines.append("remove_io_rows")
    return "\n".join(lines) + "\n"


def macro_script():
    lines = []
    lines.append("# MACRO LOOKUP")
    lines.append("proc plan_macro {name} {")
    lines.append("    set found {}")
    lines.append("    foreach inst [[ord::get_db_block] getInsts] {")
    lines.append("        if {![[$inst getMaster] isBlock]} continue")
    lines.append("        if {[lsearch -exact [split [$inst getName] ./] $name] >= 0} { lappend found [$inst getName] }")
    lines.append("    }")
    lines.append("    if {[llength $found] != 1} { error \"macro $name matches [llength $found] instances: $found\" }")
    lines.append("    return [lindex $found 0]")
    lines.append("}")
    lines.append("")
    lines.append("# The keep-out follows the macro's place after snapping, clipped to the core.")
    lines.append("proc keep_out {name halo} {")
    lines.append("    set block [ord::get_db_block]")
    lines.append("    set core [$block getCoreArea]")
    lines.append("    set box [[$block findInst $name] getBBox]")
    lines.append("    set margin [ord::microns_to_dbu $halo]")
    lines.append("    create_blockage -inst $name -region [list \\")
    lines.append("        [ord::dbu_to_microns [expr {max([$core xMin], [$box xMin] - $margin)}]] \\")
    lines.append("        [ord::dbu_to_microns [expr {max([$core yMin], [$box yMin] - $margin)}]] \\")
    lines.append("        [ord::dbu_to_microns [expr {min([$core xMax], [$box xMax] + $margin)}]] \\")
    lines.append("        [ord::dbu_to_microns [expr {min([$core yMax], [$box yMax] + $margin)}]]]")
    lines.append("}")
    lines.append("")
    lines.append("set core [[ord::get_db_block] getCoreArea]")
    lines.append("set core_x [ord::dbu_to_microns [$core xMin]]")
    lines.append("set core_y [ord::dbu_to_microns [$core yMin]]")
    lines.append("set core_width [ord::dbu_to_microns [$core dx]]")
    lines.append("set core_height [ord::dbu_to_microns [$core dy]]")
    lines.append(f"set scale_x [expr {{$core_width / {PLAN_CORE_UM}}}]")
    lines.append(f"set scale_y [expr {{$core_height / {PLAN_CORE_UM}}}]")
    lines.append(f"set halo {HALO_UM}")
    lines.append("")
    lines.append("# Places are rounded down to the routing pitch, since turned macros are not snapped.")
    lines.append("set grid 0.48")
    lines.append("")
    lines.append("# MACRO PLACES")
    for name, place in MACROS.items():
        width, height = MACRO_SIZES[name]
        if place["orient"] in ("R90", "R270"):
            width, height = height, width
        along_x = f"$scale_x * {place['along']}"
        along_y = f"$scale_y * {place['along']}"
        if place["edge"] == "south":
            x, y = along_x, "0.0"
        elif place["edge"] == "north":
            x, y = along_x, f"$core_height - {height}"
        elif place["edge"] == "west":
            x, y = "0.0", along_y
        else:
            x, y = f"$core_width - {width}", along_y
        lines.append(f"# {name}: {place['edge']} edge, pins facing {place['pins']}")
        lines.append(f"set x [expr {{floor(({x}) / $grid) * $grid}}]")
        lines.append(f"set y [expr {{floor(({y}) / $grid) * $grid}}]")
        lines.append(f"place_macro -macro_name [plan_macro {name}] "
                     f"-location [list [expr {{$core_x + $x}}] [expr {{$core_y + $y}}]] "
                     f"-orientation {place['orient']}")
        lines.append(f"keep_out [plan_macro {name}] $halo")
        lines.append("")
    return "\n".join(lines)


# CORE SIZE
# Utilization counts the synthesized cells, scan multiplexers included, and the macros,
# over the core.
UTILIZATION = 0.56


def lef_areas(paths):
    areas = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            areas[name] = float(width) * float(height)
    return areas


def core_side(netlist, lefs):
    areas = lef_areas(lefs)
    total = 0.0
    for master in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s", pathlib.Path(netlist).read_text(), re.M):
        if re.match(r"sg13g2_(IOPad|Corner|Filler)", master):
            continue
        total += areas[master]
    return total, math.sqrt(total / UTILIZATION)


def main():
    # The scripts find every pad and macro by its connection or its instance path,
    # never by a name that synthesis may change.
    parser = argparse.ArgumentParser(description="Write the pad ring and macro placement scripts.")
    parser.add_argument("--out", help="folder for pads.tcl and macros.tcl")
    parser.add_argument("--netlist", help="print the core side that the plan's utilization gives for this netlist")
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEF files, with --netlist")
    args = parser.parse_args()
    if args.netlist:
        area, side = core_side(args.netlist, args.lef)
        print(f"cells and macros {area:.0f} um2, core side {side:.1f} um at {UTILIZATION:.0%}")
        return
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "pads.tcl").write_text(pad_script())
    (out / "macros.tcl").write_text(macro_script())


if __name__ == "__main__":
    main()
