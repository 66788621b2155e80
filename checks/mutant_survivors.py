#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys

# The five main-draw survivors that make mutant-proofs proves equivalent, by place and change, with
# the line number left out.
KNOWN = {
    "rtl/clock_gate.sv: core.u_peak_search.u_slot_gate.open_enable stuck at 1",
    "rtl/synth_serial.sv: core.u_hop_controller.u_synth_serial.srst_held stuck at 1",
    "rtl/carrier_nco.sv: bit 0 of a constant inverted in 'load_pending <= 1'b0;', in the logic of "
    "core.u_input_stage.u_carrier_nco.load_pending",
    "rtl/host_registers.sv: the value after 'end else if (start) begin' stuck at 1, in the logic of "
    "core.u_host_interface.u_host_registers.serving",
    "rtl/sram_1p_512x32.sv: core.symbol_ram_0.dout_enable stuck at 1",
}


def main():
    parser = argparse.ArgumentParser(description="Hold a mutant run's main-draw survivors to the proved five.")
    parser.add_argument("mutants", help="mutants.csv of a sign-off run")
    args = parser.parse_args()

    path = pathlib.Path(args.mutants)
    if not path.is_file():
        print(f"MUTANT SURVIVORS FAIL: no {path}")
        return 1
    rows = list(csv.DictReader(path.open()))
    needed = {"number", "draw", "verdict", "change"}
    if not rows or not needed <= set(rows[0]):
        print(f"MUTANT SURVIVORS FAIL: {path} has no rows with {sorted(needed)}")
        return 1
    verdicts = {row["verdict"] for row in rows}
    unknown = verdicts - {"caught", "survived", "equivalent", "set aside", "proved"}
    if unknown:
        print(f"MUTANT SURVIVORS FAIL: unread verdicts {sorted(unknown)}")
        return 1

    main_draw = [row for row in rows if row["draw"] == "all"]
    survivors = [row for row in main_draw if row["verdict"] == "survived"]
    faults = []
    for row in survivors:
        change = re.sub(r"^\S*?(rtl/\S+?):\d+:", r"\1:", row["change"])
        known = change in KNOWN
        print(f"survivor {row['number']}: {row['change']} ({'proved' if known else 'not one of the proved five'})")
        if not known:
            faults.append(row["number"])
    print(f"main draw: {len(main_draw)} mutants, {len(survivors)} survivors")
    if faults:
        print(f"MUTANT SURVIVORS FAIL: survivors {', '.join(faults)} are not among the proved five")
        return 1
    print("MUTANT SURVIVORS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
