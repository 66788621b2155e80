#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def recorded(record, key):
    match = re.search(rf"^\s*{key}\s+([0-9a-f]{{64}})\s*$", record, re.M)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="Hold a rebuilt layout to the hashes of its release record.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--record", required=True, help="release record with def_sha256 and base_layers lines")
    args = parser.parse_args()

    faults = []
    record_path = pathlib.Path(args.record)
    record = record_path.read_text() if record_path.is_file() else ""
    expected_def = recorded(record, "def_sha256")
    expected_base = recorded(record, "base_layers")
    if not record:
        faults.append(f"no record {args.record}")
    if record and expected_def is None:
        faults.append(f"{args.record} gives no def_sha256 line")
    if record and expected_base is None:
        faults.append(f"{args.record} gives no base_layers line")

    if not pathlib.Path(args.def_file).is_file():
        faults.append(f"no layout {args.def_file}")
    elif expected_def:
        actual = hashlib.sha256(pathlib.Path(args.def_file).read_bytes()).hexdigest()
        print(f"routed DEF sha256 {actual}, recorded {expected_def}")
        if actual != expected_def:
            faults.append("the routed DEF differs from the recorded one")

    if expected_base:
        result = subprocess.run([sys.executable, str(ROOT / "flow" / "base_layers.py"), "digest", args.gds,
                                 "--expect", expected_base], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            faults.append(f"the stream's base layers differ from the recorded digest, or could not be read: "
                          f"{(result.stdout + result.stderr).strip().splitlines()[-1:]}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"ECO START FAIL: {len(faults)} faults" if faults else "ECO START PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
