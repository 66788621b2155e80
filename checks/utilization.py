#!/usr/bin/env python3
import argparse
import collections
import contextlib
import io
import pathlib
import sys

import floorplan_check

# The specification sets no limit on the routed utilization. It expects the tree and
# repairs to add 15 to 20% of cell area, so the routed figure may hold the placed cells
# grown by 20% and the macros, over the same core.
ROUTED_GROWTH = 0.20
PAD_KINDS = {"signal": 44, "VDD": 6, "VSS": 6, "IOVDD": 2, "IOVSS": 2}


def core_area(layout):
    core = floorplan_check.core_box(layout)
    return (core[2] - core[0]) * (core[3] - core[1])


def check_pad_kinds(layout, failures):
    kinds = collections.Counter()
    for component in layout["components"].values():
        master = component["master"]
        if not master.startswith("sg13g2_IOPad"):
            continue
        supply = [kind for kind, name in floorplan_check.floorplan.SUPPLY_MASTERS.items() if name == master]
        kinds[supply[0] if supply else "signal"] += 1
    print("pads " + ", ".join(f"{kind} {kinds[kind]}" for kind in PAD_KINDS))
    for kind, count in PAD_KINDS.items():
        failures.check(kinds[kind] == count, "pads", f"{kinds[kind]} {kind} pads, the plan has {count}")


def judge(args):
    for path in (args.placed, args.final):
        if not pathlib.Path(path).is_file():
            print(f"UTILIZATION FAIL: {path} is missing")
            return 1
    masters = floorplan_check.read_lef(floorplan_check.kit_lefs() + args.lef)
    failures = floorplan_check.Failures()

    # PLACEMENT
    # The plan's figure: synthesized cells and the macros, over the core.
    placed = floorplan_check.read_def(args.placed)
    print(f"placement {args.placed}")
    placed_pct = floorplan_check.check_utilization(placed, masters, failures)
    placed_cells, _, placed_macros = floorplan_check.cell_areas(placed, masters, floorplan_check.Failures())

    # ROUTED LAYOUT
    # Every standard cell but fill and decap cells (the kit has no tap cells), and the macros.
    final = floorplan_check.read_def(args.final)
    cells, added, macros = floorplan_check.cell_areas(final, masters, failures)
    area = core_area(final)
    final_pct = 100.0 * (cells + added + macros) / area
    limit_pct = 100.0 * (placed_cells * (1.0 + ROUTED_GROWTH) + placed_macros) / core_area(placed)
    growth_pct = 100.0 * (cells + added - placed_cells) / placed_cells
    print(f"final {args.final}")
    print(f"final utilization {final_pct:.1f}% (cells {(cells + added) / 1e6:.3f} mm2, {growth_pct:.1f}% over the "
          f"placed synthesized cells, macros {macros / 1e6:.3f} mm2, core {area / 1e6:.4f} mm2); "
          f"limit {limit_pct:.1f}%")
    failures.check(final_pct <= limit_pct, "utilization",
                   f"final {final_pct:.1f}% over {limit_pct:.1f}%, the placed cells grown by "
                   f"{100 * ROUTED_GROWTH:.0f}% with the macros")

    # PAD RING
    netlist = floorplan_check.Netlist(final, masters)
    check_pad_kinds(final, failures)
    floorplan_check.check_pads(final, netlist, failures)
    sides = collections.Counter(floorplan_check.pad_side(component, final["die"])
                                for component in final["components"].values()
                                if component["master"].startswith("sg13g2_IOPad") and component["x"] is not None)
    print("pad sides " + ", ".join(f"{side} {sides[side]} (plan {len(entries)})"
                                   for side, entries in floorplan_check.floorplan.PAD_SIDES.items()))

    for check, text in failures.items:
        print(f"FAIL {check}: {text}")
    verdict = f"UTILIZATION {'FAIL' if failures.items else 'PASS'}: placement {placed_pct:.1f}%, final {final_pct:.1f}%"
    if failures.items:
        verdict += f", {len(failures.items)} faults"
    print(verdict)
    return 1 if failures.items else 0


def main():
    parser = argparse.ArgumentParser(description="Utilization at placement and after routing, and the pad ring.")
    parser.add_argument("--placed", required=True, help="the legalized placement")
    parser.add_argument("--final", required=True, help="the routed layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of cells beside the kit's, such as a bond pad")
    args = parser.parse_args()

    # The floorplan check's steps print, so the report is what they printed.
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            status = judge(args)
    finally:
        report = pathlib.Path(args.report)
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(output.getvalue())
        print(output.getvalue(), end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
