#!/usr/bin/env python3
import argparse
import pathlib
import re

ENTRY = re.compile(r"^    - (\S+)(.*?);\s*$", re.S | re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def entries(text):
    """Nets by name with their connections and their entry in the NETS section. A port
    net's pads are listed among the special nets."""
    found = {}
    for section in ("NETS", "SPECIALNETS"):
        match = re.search(rf"^{section}\s+\d+\s*;\n(.*?)^END {section}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"make_cases: the layout has no {section} section")
        for entry in ENTRY.finditer(text, match.start(1), match.end(1)):
            connections = CONNECTION.findall(entry.group(2).split(" + ")[0])
            if entry.group(1) in found:
                found[entry.group(1)][0].extend(connections)
            else:
                found[entry.group(1)] = (connections, entry.group(0))
    return found


def clock_root(nets, port):
    """The net behind the input pad of a clock port."""
    pads = [instance for instance, pin in nets[port][0] if pin == "pad" and instance.startswith("pad_")]
    if not pads:
        raise SystemExit(f"make_cases: no input pad on {port}")
    for name, (connections, _) in nets.items():
        if (pads[0], "p2c") in connections:
            return pads[0], name
    raise SystemExit(f"make_cases: the pad of {port} drives nothing")


def leaves(nets, root, port="clk"):
    # The tree hangs off the pad's net, or off the root buffer's net where the layout has one.
    roots = "|".join(re.escape(name) for name in (root, f"{port}_root"))
    pattern = re.compile(rf"clknet_leaf_\d+_({roots})$")
    found = [(name, connections) for name, (connections, _) in nets.items() if pattern.match(name)]
    found.sort(key=lambda entry: -len(entry[1]))
    if len(found) < 2:
        raise SystemExit(f"make_cases: fewer than two leaf nets under {root}")
    return found


def joined_fanout(text, nets):
    """The loads of one clk leaf net moved onto another, whose buffer then drives both."""
    _, root = clock_root(nets, "clk")
    (first, first_pins), (second, second_pins) = leaves(nets, root)[:2]
    moved = second_pins[1:]
    first_text, second_text = nets[first][1], nets[second][1]
    pins = "".join(f" ( {instance} {pin} )" for instance, pin in moved)
    head, rest = first_text.split(" + ", 1)
    joined = head + pins + " + " + rest
    head, rest = second_text.split(" + ", 1)
    emptied = f"    - {second} ( {second_pins[0][0]} {second_pins[0][1]} ) + " + rest
    text = text.replace(first_text, joined).replace(second_text, emptied)
    return text, f"net {first} from {first_pins[0][0]} fans out to {len(first_pins) - 1 + len(moved)}, over 8"


def cut_clock(text, nets):
    """The adc_clk pad's output left unconnected, so its tree has no source."""
    pad, root = clock_root(nets, "adc_clk")
    entry = nets[root][1]
    return text.replace(entry, entry.replace(f"( {pad} p2c ) ", "", 1)), \
        "clock adc_clk reaches no register or macro clock pin"


def slow_leaf(text, nets):
    """One clk leaf buffer slowed twentyfold by a derate in an extra constraint file."""
    _, root = clock_root(nets, "clk")
    name, pins = leaves(nets, root)[0]
    buffer = pins[0][0]
    sdc = f"set_timing_derate -cell_delay -late 20.0 [get_cells {{{buffer}}}]\n"
    return sdc, "func slow: clk flop skew"


CASES = [("joined_fanout", "def", joined_fanout), ("cut_clock", "def", cut_clock), ("slow_leaf", "sdc", slow_leaf)]


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of a routed layout's clock tree, one fault each.")
    parser.add_argument("good", help="a routed layout")
    parser.add_argument("out", help="folder for the bad copies and expect.txt")
    args = parser.parse_args()
    text = pathlib.Path(args.good).read_text()
    nets = entries(text)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "expect.txt", "w") as expect:
        for name, kind, build in CASES:
            content, message = build(text, nets)
            (out / f"{name}.{kind}").write_text(content)
            expect.write(f"{name}\t{kind}\t{message}\n")
            print(f"{name}: {build.__doc__}")


if __name__ == "__main__":
    main()
