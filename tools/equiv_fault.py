#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)(\\\S+|\w+)(\s*\()(.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")


def plain(name):
    return name.lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one AND gate turned into an OR gate.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--unit", default="core.u_host_interface.u_spi_slave",
                        help="the gate drives the data pin of a flip-flop of this unit")
    parser.add_argument("--instance", help="the gate to change, in place of a search by unit")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    instances = list(INSTANCE.finditer(text))

    # The SPI slave is reached from the ports within a few cycles of reset, so a fault
    # there ends as a difference with a trace. A gate deep behind the hop and search
    # logic can end as no answer instead, which proves less about the check.
    flop_data = set()
    for match in instances:
        if "df" in match.group(2) and plain(match.group(4)).startswith(arguments.unit + "."):
            pins = dict(PIN.findall(match.group(6)))
            if "D" in pins:
                flop_data.add(plain(pins["D"]))

    for match in instances:
        if not match.group(2).startswith("sg13g2_and2_"):
            continue
        name = plain(match.group(4))
        if arguments.instance:
            if name != plain(arguments.instance):
                continue
        else:
            # With scan_en and test_mode held low an OR in a scan gate gives the same zero.
            if "scan" in name:
                continue
            output = dict(PIN.findall(match.group(6))).get("X", "")
            if plain(output) not in flop_data:
                continue
        cell = match.group(2).replace("and2", "or2")
        changed = match.group(1) + cell + match.group(3) + match.group(4) + match.group(5)
        text = text[:match.start()] + changed + text[match.end(5):]
        with open(arguments.output, "w") as stream:
            stream.write(text)
        print(f"equiv: {name} turned from {match.group(2)} into {cell}")
        return
    sys.exit(f"equiv: no AND gate to change in {arguments.netlist}")


if __name__ == "__main__":
    main()
