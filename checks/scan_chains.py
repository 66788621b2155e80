#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import Netlist  # noqa: E402
from scan_trace import trace, write_chains  # noqa: E402

SHOWN = 30


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--plusargs", type=Path, required=True, help="chain lengths for the shift bench")
    parser.add_argument("--chains", type=Path, help="the traced chains, register by register")
    parser.add_argument("--expect", required=True, help="the three chain lengths of the RTL, as L0,L1,L2")
    args = parser.parse_args()

    expected = [int(length) for length in args.expect.split(",")]
    if len(expected) != 3 or min(expected) < 1:
        raise SystemExit(f"scan_chains: --expect {args.expect} does not give three lengths")

    netlist = Netlist(args.netlist)
    chains, problems = trace(netlist)
    for chain, (clock, flops) in sorted(chains.items()):
        print(f"scan_chains: chain {chain} on {clock}, {len(flops)} flops")
        if len(flops) != expected[chain]:
            problems.append(f"chain {chain}: {len(flops)} flops, the RTL has {expected[chain]}")

    args.plusargs.parent.mkdir(parents=True, exist_ok=True)
    # The shift bench takes the RTL's lengths, so that a chain cut short in the netlist fails there too.
    args.plusargs.write_text("".join(f"+chain_length{chain}={length}\n" for chain, length in enumerate(expected)))
    if args.chains:
        write_chains(args.chains, chains)

    for text in problems[:SHOWN]:
        print(f"scan_chains: {text}")
    if problems:
        print(f"scan_chains: FAIL, {len(problems)} problems in the chains of {args.netlist}")
        sys.exit(1)
    print(f"scan_chains: PASS, every clk and adc_clk register of {args.netlist} traced in shift")


if __name__ == "__main__":
    main()
