"""Redo a flow stage when the content of its inputs changes.

The flow's own make rules follow file dates only, so an edited hook or setting would
leave the saved databases standing. This script hashes the inputs of each stage,
compares the hashes with those recorded beside the results, and removes the results
of the first stage whose inputs changed and of every stage after it. The next make call
then redoes those stages from the last database that still holds.

Usage: python3 flow/stages.py RESULTS_DIR [--dry-run]
"""

import argparse
import glob
import hashlib
import json
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Stage, the prefixes of its result files, and the inputs it reads besides the
# databases of the stages before it. flow/config.mk holds settings of every stage, so
# it counts from the floorplan on.
STAGES = [
    ("synth", ["1_"], ["build/synth/pager_chip.v", "build/synth/pager_chip.sdc"]),
    ("floorplan", ["2_"], [
        "flow/config.mk", "flow/floorplan.py", "pad/bondpad.py", "flow/pdn.tcl", "flow/tracks.tcl", "flow/scan.tcl",
        "flow/hooks/pre_floorplan.tcl", "flow/hooks/post_pdn.tcl", "flow/channels.tcl", "flow/spares.tcl",
        "constraints/*.sdc",
    ]),
    ("place", ["3_"], [
        "flow/hooks/post_global_place.tcl",
        "flow/hooks/post_detail_place.tcl",
    ]),
    ("cts", ["4_"], [
        "tools/tools.mk", "flow/hooks/pre_cts.tcl", "flow/clock_root.tcl", "flow/hooks/post_cts.tcl", "flow/tdo_branch.tcl",
        "flow/sram_clock.tcl", "flow/clock_keep.tcl",
    ]),
    ("global_route", ["5_1_", "route.guide"], ["flow/fastroute.tcl"]),
    ("detail_route", ["5_2_", "5_3_", "5_route"], [
        "flow/hooks/pre_detail_route.tcl", "flow/hooks/post_detail_route.tcl",
    ]),
    ("final", ["6_"], ["flow/hooks/post_final_report.tcl"]),
]

STAMP_FILE = "stage_inputs.json"


def digest(patterns):
    hasher = hashlib.sha256()
    for pattern in patterns:
        matches = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matches:
            hasher.update(f"missing {pattern}\n".encode())
        for path in matches:
            hasher.update(os.path.relpath(path, ROOT).encode() + b"\n")
            with open(path, "rb") as handle:
                hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("--dry-run", action="store_true")
    args = parser.parse_args()

    # Only a flow's own results folder is ever cleared, never a frozen copy of a layout.
    parts = os.path.normpath(os.path.abspath(args.results)).split(os.sep)
    if len(parts) < 4 or parts[-4] != "results":
        print(f"stages: {args.results} is not a flow results folder (results/PLATFORM/DESIGN/VARIANT)")
        return 1

    stamp_path = os.path.join(args.results, STAMP_FILE)
    try:
        with open(stamp_path) as handle:
            recorded = json.load(handle)
    except (OSError, ValueError):
        recorded = {}

    current = {name: digest(inputs) for name, _, inputs in STAGES}
    first_changed = None
    for index, (name, _, _) in enumerate(STAGES):
        if recorded.get(name) != current[name]:
            first_changed = index
            break
    if first_changed is None:
        print("stages: every stage's inputs are as recorded")
        return 0

    redo = [name for name, _, _ in STAGES[first_changed:]]
    prefixes = [prefix for _, stage_prefixes, _ in STAGES[first_changed:] for prefix in stage_prefixes]
    removed = []
    if os.path.isdir(args.results):
        for entry in sorted(os.listdir(args.results)):
            if any(entry.startswith(prefix) for prefix in prefixes):
                # The synthesized netlist's copies stay; make copies them again when they are older.
                if entry in ("1_2_yosys.v", "1_2_yosys.sdc"):
                    continue
                removed.append(entry)
    print(f"stages: inputs of {STAGES[first_changed][0]} changed; redo {', '.join(redo)}")
    if removed:
        print(f"stages: {'would remove' if args.dry_run else 'removing'} {len(removed)} results: {' '.join(removed)}")
    if args.dry_run:
        return 0
    for entry in removed:
        os.remove(os.path.join(args.results, entry))
    os.makedirs(args.results, exist_ok=True)
    with open(stamp_path, "w") as handle:
        json.dump(current, handle, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
