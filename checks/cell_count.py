#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

PLANNED_CELLS = 31000
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


# LIBERTY
# Area of each standard cell, and whether it holds a flip-flop or latch.
def read_liberty(path: Path) -> dict:
    cells = {}
    cell = None
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {"area": 0.0, "register": False})
            continue
        if cell is None:
            continue
        match = re.match(r"area\s*:\s*([\d.]+)", line)
        if match:
            cell["area"] = float(match.group(1))
        elif re.match(r"(ff|latch)\s*\(", line):
            cell["register"] = True
    return cells


# NETLIST
def read_instances(path: Path) -> list:
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise SystemExit(f"cell_count: FAIL, {path} holds {len(modules)} modules, a flat netlist has one")
    return [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(text) if master not in KEYWORDS]


def unit_of(name: str, depth: int) -> str:
    parts = name.split(".")
    if len(parts) <= 1:
        return "(top)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def count(netlist: Path, limits: Path, liberty: Path, depth: int, report: Path | None) -> int:
    library = read_liberty(liberty)
    locked = tomllib.loads(limits.read_text()).get("cells")
    if not isinstance(locked, int) or locked <= 0:
        raise SystemExit(f"cell_count: FAIL, no 'cells' in {limits}")

    # CLASSES
    classes = Counter()
    standard = Counter()
    registers = Counter()
    area = 0.0
    for master, name in read_instances(netlist):
        if master.startswith("sg13g2_IOPad") or master in ("sg13g2_Corner",) or master.startswith("sg13g2_Filler"):
            classes["pads"] += 1
        elif PHYSICAL_ONLY.match(master):
            classes["fill, tap and antenna"] += 1
        elif master not in library:
            classes["macros and other cells"] += 1
        else:
            standard[master] += 1
            area += library[master]["area"]
            if library[master]["register"]:
                registers[unit_of(name, depth)] += 1

    cells = sum(standard.values())
    if cells == 0:
        raise SystemExit(f"cell_count: FAIL, no standard cells in {netlist}")

    # REPORT
    lines = [
        f"netlist: {netlist}",
        f"standard cells: {cells} ({', '.join(f'{number} {kind}' for kind, number in sorted(classes.items())) or 'nothing'} left out)",
        f"standard cell area: {area:.0f} um2",
        f"registers: {sum(registers.values())}",
        f"ratio to the plan of {PLANNED_CELLS}: {cells / PLANNED_CELLS:.2f}",
        f"ratio to the locked setting of {locked}: {cells / locked:.2f}",
        "",
        f"{'unit':<40} {'registers':>9}",
    ]
    lines += [f"{unit:<40} {number:>9}" for unit, number in sorted(registers.items())]
    lines += ["", "COUNTED"]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report:
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(text)
    return 0


# SELF-TEST
# A netlist that is not flat cannot be counted by instance path, so it must be refused.
def selftest(folder: Path, liberty: Path) -> int:
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "hierarchical.v"
    limits = folder / "hierarchical.limits.toml"
    body = "".join(f"  sg13g2_inv_1 inverter_{index} (.A(a), .Y(y{index}));\n" for index in range(7))
    netlist.write_text(f"module leaf(a);\n  input a;\n{body}endmodule\nmodule top(a);\n  input a;\n  leaf u_leaf (.a(a));\nendmodule\n")
    limits.write_text("cells = 4\n")
    try:
        count(netlist, limits, liberty, 2, folder / "hierarchical.txt")
    except SystemExit as refusal:
        print(refusal)
        print("cell_count: selftest PASS, a hierarchical netlist was refused")
        return 0
    print("cell_count: selftest FAIL, a hierarchical netlist was counted")
    return 1


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, nargs="?")
    parser.add_argument("--limits", type=Path, default=Path("signoff/pager_chip.limits.toml"))
    parser.add_argument("--liberty", type=Path, default=STDCELL_LIBERTY)
    parser.add_argument("--depth", type=int, default=2, help="path levels that name a unit")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--selftest", type=Path, metavar="FOLDER")
    args = parser.parse_args()

    if args.selftest:
        sys.exit(selftest(args.selftest, args.liberty))
    if args.netlist is None:
        parser.error("a netlist is needed")
    for path in (args.netlist, args.limits, args.liberty):
        if not path.is_file():
            raise SystemExit(f"cell_count: FAIL, no file {path}")
    sys.exit(count(args.netlist, args.limits, args.liberty, args.depth, args.report))


if __name__ == "__main__":
    main()
