#!/usr/bin/env python3
import argparse
import pathlib
import re

# Each case: file name, what it breaks, and a line that the floorplan check must print.
CASES = [
    ("rotated_macro", "sample_ram_0 unmirrored, its pins facing south into the core edge",
     "FAIL macros: sample_ram_0: orientation R0, the plan has MX"),
    ("swapped_pads", "the tdo and adc_q[4] pads exchange places on the south side",
     "FAIL pads: south side holds"),
    ("cell_in_keepout", "a register placed on top of symbol_ram_1",
     "FAIL keepouts: symbol_ram_1: 1 cells inside the keep-out"),
]


def component_line(text, pattern, master=r"\S+"):
    match = re.search(rf"^\s*- ({pattern}) ({master}) \+ (?:SOURCE \S+ \+ )?(PLACED|FIXED) \( (\d+) (\d+) \) (\S+) ;$", text, re.M)
    if not match:
        raise SystemExit(f"make_cases: no component matches {pattern}")
    return match


def rotated_macro(text):
    match = component_line(text, r"\S*sample_ram_0\S*", "RM_IHPSG13_\\w+")
    line = match.group(0)
    return text.replace(line, line.replace(f" {match.group(6)} ;", " N ;"))


def swapped_pads(text):
    first = component_line(text, "pad_tdo")
    second = component_line(text, r"pad_adc_q_4")
    a = first.group(0).replace(f"( {first.group(4)} {first.group(5)} )", f"( {second.group(4)} {second.group(5)} )")
    b = second.group(0).replace(f"( {second.group(4)} {second.group(5)} )", f"( {first.group(4)} {first.group(5)} )")
    return text.replace(first.group(0), a).replace(second.group(0), b)


def cell_in_keepout(text):
    macro = component_line(text, r"\S*symbol_ram_1\S*", "RM_IHPSG13_\\w+")
    cell = component_line(text, r"\S+", "sg13g2_dfrbpq_1")
    x, y = int(macro.group(4)) + 100000, int(macro.group(5)) + 50000
    moved = re.sub(r"\( \d+ \d+ \)", f"( {x} {y} )", cell.group(0))
    return text.replace(cell.group(0), moved)


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of a placed layout, one fault each.")
    parser.add_argument("good", help="a placed layout that passes the check")
    parser.add_argument("out", help="folder for the bad copies and expect.txt")
    args = parser.parse_args()
    text = pathlib.Path(args.good).read_text()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "expect.txt", "w") as expect:
        for name, fault, message in CASES:
            (out / f"{name}.def").write_text(globals()[name](text))
            expect.write(f"{name}\t{message}\n")
            print(f"{name}: {fault}")


if __name__ == "__main__":
    main()
