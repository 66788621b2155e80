#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "checks"))
from scan_netlist import Netlist  # noqa: E402
from scan_trace import trace  # noqa: E402


# Exchanges the data inputs of two registers of one chain, which cuts the chain into a shorter chain
# and a loop.
def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("broken", type=Path)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--second", type=int, default=200)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains, problems = trace(netlist)
    if problems:
        raise SystemExit(f"swap_links: {args.netlist} does not trace cleanly: {problems[:3]}")
    flops = chains[args.chain][1]
    first = netlist.instances[flops[args.first]]
    second = netlist.instances[flops[args.second]]

    text = netlist.text
    pin = re.compile(r"\.D\s*\(\s*([^()]*?)\s*\)")
    first_net = pin.search(text, first.start, first.end)
    second_net = pin.search(text, second.start, second.end)
    edits = sorted([(first_net, second_net.group(1)), (second_net, first_net.group(1))],
                   key=lambda item: item[0].start(1), reverse=True)
    for match, net in edits:
        text = text[:match.start(1)] + net + text[match.end(1):]
    args.broken.parent.mkdir(parents=True, exist_ok=True)
    args.broken.write_text(text)
    print(f"swap_links: chain {args.chain}: data inputs of {first.name} and {second.name} exchanged")


if __name__ == "__main__":
    main()
