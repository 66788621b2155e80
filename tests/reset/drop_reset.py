#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# RTL COPY
# The fe_rx_en pad register loses its reset value, so it stays unknown until its first strobe.
def drop_rtl_reset(source: Path, target: Path) -> None:
    lines = source.read_text().splitlines(keepends=True)
    reset_branch = False
    removed = 0
    kept = []
    for line in lines:
        if re.search(r"if \(!rst_n\) begin", line):
            reset_branch = True
        elif reset_branch and re.match(r"\s*end\b", line):
            reset_branch = False
        if reset_branch and removed == 0 and re.match(r"\s*fe_rx_en <= 1'b0;", line):
            removed += 1
            continue
        kept.append(line)
    if removed != 1:
        sys.exit(f"drop_reset: no reset of fe_rx_en found in {source}")
    target.write_text("".join(kept))


# NETLIST COPY
# The same register's reset pin is tied high.
def drop_netlist_reset(source: Path, target: Path) -> None:
    text = source.read_text()
    pattern = re.compile(
        r"(sg13g2_\w+\s+\\core\.u_hop_controller\.fe_rx_en\S*\s+\((?:(?!\);).)*?\.RESET_B\()([^)]*)(\))",
        re.S,
    )
    text, count = pattern.subn(r"\g<1>1'b1\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"drop_reset: no fe_rx_en register with a reset pin found in {source}")
    target.write_text(text)


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["rtl", "netlist"])
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    args.target.parent.mkdir(parents=True, exist_ok=True)
    if args.kind == "rtl":
        drop_rtl_reset(args.source, args.target)
    else:
        drop_netlist_reset(args.source, args.target)
    print(f"drop_reset: {args.target} written without the fe_rx_en reset")


if __name__ == "__main__":
    main()
