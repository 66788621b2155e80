#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import INSTANCE, plain  # noqa: E402


def find(text: str, name: str):
    """The one instance whose name is the given one, or the given one and a synthesis suffix."""
    found = []
    for match in INSTANCE.finditer(text):
        master, raw_name, _ = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        instance = plain(raw_name)
        if instance == name or instance.startswith(name + "$"):
            found.append(match)
    if len(found) != 1:
        raise SystemExit(f"swap_pins: {len(found)} instances named {name}")
    return found[0]


def pin_span(text: str, match, pin: str):
    """Start and end of the net on one pin, as offsets in the whole text."""
    body_start = match.start(3)
    spans = [found for found in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)) if found.group(1) == pin]
    if len(spans) != 1:
        raise SystemExit(f"swap_pins: pin {pin} of {plain(match.group(2))} found {len(spans)} times")
    return body_start + spans[0].start(2), body_start + spans[0].end(2)


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("swapped", type=Path)
    parser.add_argument("pin")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    text = args.netlist.read_text()
    nets = {}
    spans = []
    for name in (args.first, args.second):
        start, end = pin_span(text, find(text, name), args.pin)
        nets[name] = text[start:end]
        spans.append((start, end))
    if nets[args.first] == nets[args.second]:
        raise SystemExit(f"swap_pins: both {args.pin} pins are on {nets[args.first]}")

    # The later span is replaced first, so that the earlier offsets still hold.
    new_nets = [nets[args.second], nets[args.first]]
    for (start, end), net in sorted(zip(spans, new_nets), reverse=True):
        text = text[:start] + net + text[end:]
    args.swapped.parent.mkdir(parents=True, exist_ok=True)
    args.swapped.write_text(text)
    print(f"swap_pins: {args.first} now has {args.pin} on {nets[args.second]}, {args.second} on {nets[args.first]}")


if __name__ == "__main__":
    main()
