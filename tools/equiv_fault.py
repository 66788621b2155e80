#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)(\\\S+|\w+)(\s*\()(.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")


def plain(name):
    return name.lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the data inputs of one output mux swapped.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pad", default="pad_irq", help="the output pad whose driving mux is changed")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    instances = list(INSTANCE.finditer(text))

    # PAD INPUT
    # The net into the pad is followed back through buffers to the cell that drives it.
    drivers = {}
    for match in instances:
        pins = dict(PIN.findall(match.group(6)))
        for pin in ("X", "Y"):
            if pin in pins:
                drivers[plain(pins[pin])] = match
    pad_net = None
    for match in instances:
        if plain(match.group(4)) == arguments.pad:
            pad_net = plain(dict(PIN.findall(match.group(6))).get("c2p", ""))
    if not pad_net:
        sys.exit(f"equiv: no output pad {arguments.pad} in {arguments.netlist}")
    driver = drivers.get(pad_net)
    while driver is not None and driver.group(2).startswith("sg13g2_buf_"):
        driver = drivers.get(plain(dict(PIN.findall(driver.group(6))).get("A", "")))
    if driver is None or not driver.group(2).startswith("sg13g2_mux2_"):
        sys.exit(f"equiv: {arguments.pad} is not driven by a mux in {arguments.netlist}")

    # SWAP
    # The boundary-scan mux then passes its update register in functional mode, which the
    # pad shows at once, so the checker has a short trace to find.
    connections = driver.group(6)
    first = re.search(r"\.A0\(\s*([^)]*?)\s*\)", connections)
    second = re.search(r"\.A1\(\s*([^)]*?)\s*\)", connections)
    if not first or not second:
        sys.exit(f"equiv: {plain(driver.group(4))} has no A0 and A1 pins")
    swapped = {first.span(): f".A0({second.group(1)} )", second.span(): f".A1({first.group(1)} )"}
    changed = connections
    for (begin, end), pin in sorted(swapped.items(), reverse=True):
        changed = changed[:begin] + pin + changed[end:]
    start = driver.start(6)
    text = text[:start] + changed + text[driver.end(6):]
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"equiv: {plain(driver.group(4))} in front of {arguments.pad} has its data inputs swapped")


if __name__ == "__main__":
    main()
