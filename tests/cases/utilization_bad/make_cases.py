#!/usr/bin/env python3
import argparse
import pathlib
import re

ROWS_REMOVED = 40


def upsized_buffers(text):
    """Every sg13g2_buf_1 of the routed layout turned into an sg13g2_buf_16."""
    return re.sub(r"^(\s*- \S+) sg13g2_buf_1 ", r"\1 sg13g2_buf_16 ", text, flags=re.M)


def vdd_as_vss(text):
    """One core VDD pad of the routed layout turned into a VSS pad."""
    return re.sub(r"^(\s*- \S+) sg13g2_IOPadVdd ", r"\1 sg13g2_IOPadVss ", text, count=1, flags=re.M)


def missing_pad(text):
    """The irq pad left out of the routed layout, with its connections."""
    text = re.sub(r"^\s*- pad_irq sg13g2_IOPad\S+ .*;\n", "", text, count=1, flags=re.M)
    return re.sub(r" \( pad_irq \S+ \)", "", text)


def shrunk_core(text):
    """The top rows of the placed layout removed, so the same cells sit in a smaller core."""
    rows = re.findall(r"^ROW .*\n", text, re.M)
    heights = sorted({int(row.split()[4]) for row in rows})
    top = heights[-ROWS_REMOVED:]
    return "".join(line for line in text.splitlines(keepends=True)
                   if not (line.startswith("ROW ") and int(line.split()[4]) in top))


# Each case: its name, the layout it breaks, and a line that the check must print.
CASES = [
    ("upsized_buffers", "final", "FAIL utilization: final"),
    ("vdd_as_vss", "final", "FAIL pads: 5 VDD pads, the plan has 6"),
    ("missing_pad", "final", "FAIL pads: 59 pads, the plan has 60"),
    ("shrunk_core", "placed", "% against 56.0% +- 2.0"),
]


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of the placed and routed layouts, one fault each.")
    parser.add_argument("placed", help="a legalized placement that passes the check")
    parser.add_argument("final", help="a routed layout that passes the check")
    parser.add_argument("out", help="folder for the bad copies and expect.txt")
    args = parser.parse_args()
    texts = {"placed": pathlib.Path(args.placed).read_text(), "final": pathlib.Path(args.final).read_text()}
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "expect.txt", "w") as expect:
        for name, layout, message in CASES:
            build = globals()[name]
            broken = build(texts[layout])
            if broken == texts[layout]:
                raise SystemExit(f"make_cases: {name} changed nothing")
            (out / f"{name}.def").write_text(broken)
            expect.write(f"{name}\t{layout}\t{message}\n")
            print(f"{name}: {build.__doc__}")


if __name__ == "__main__":
    main()
