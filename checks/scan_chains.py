#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import Netlist, plain  # noqa: E402

GATES = "core.u_test_control"
SHOWN = 10


# CHAIN FILE
# Either a header line "chain N CLOCK LENGTH" followed by the flops from scan input to scan output,
# or one line "N CLOCK FLOP" for each flop in that order.
def read_chains(path: Path) -> dict:
    chains = {}
    current = None
    declared = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 4:
            current = int(words[1])
            if current in chains:
                raise SystemExit(f"{path}:{number}: chain {current} is given twice")
            chains[current] = (words[2], [])
            declared[current] = int(words[3])
        elif len(words) == 3 and words[0].isdigit():
            chain = int(words[0])
            clock, flops = chains.setdefault(chain, (words[1], []))
            if clock != words[1]:
                raise SystemExit(f"{path}:{number}: chain {chain} is on {clock}, not {words[1]}")
            flops.append(plain(words[2]))
        elif len(words) == 1 and current is not None:
            chains[current][1].append(plain(words[0]))
        else:
            raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
    for chain, length in declared.items():
        if len(chains[chain][1]) != length:
            raise SystemExit(f"{path}: chain {chain} declares {length} flops and lists {len(chains[chain][1])}")
    if sorted(chains) != [0, 1, 2]:
        raise SystemExit(f"{path}: chains {sorted(chains)} given, 0, 1 and 2 expected")
    return chains


# STRUCTURE
# Walks each link back from the scan input pin through buffers, so that hold buffers on the chain are
# allowed, and reports the links that do not match the file.
def trace(netlist: Netlist, chains: dict) -> list:
    problems = []

    def source(instance: str, pin: str):
        driver, driver_pin, inversions, _ = netlist.through_buffers(netlist.net(instance, pin))
        return driver, driver_pin, inversions % 2

    enable_gate = f"{GATES}.scan_enable_gate.and_cell"
    for chain, (clock, flops) in sorted(chains.items()):
        found = []
        head_gate = f"{GATES}.scan_in_gate_{chain}.and_cell"
        tail_gate = f"{GATES}.scan_out_gate_{chain}.and_cell"
        for gate in (head_gate, tail_gate, enable_gate):
            if gate not in netlist.instances:
                found.append(f"no scan gate {gate}")
        if found:
            problems += [f"chain {chain}: {text}" for text in found]
            continue

        expected = (head_gate, "X")
        for position, name in enumerate(flops):
            if name not in netlist.instances:
                found.append(f"flop {position} {name} is not in the netlist")
                expected = None
                continue
            pins = netlist.instances[name].pins
            if "SCD" not in pins or "SCE" not in pins:
                found.append(f"flop {position} {name} is a {netlist.instances[name].master}, not a scan flop")
            flop_clock, inverted = netlist.clock_of(name)
            if flop_clock != clock or inverted:
                edge = "falling " if inverted else ""
                found.append(f"flop {position} {name} takes the {edge}{flop_clock} clock, not {clock}")
            if source(name, "SCE")[:2] != (enable_gate, "X"):
                found.append(f"flop {position} {name}: scan enable not from {enable_gate}")
            driver, driver_pin, inverted = source(name, "SCD")
            if expected is not None and ((driver, driver_pin) != expected or inverted):
                found.append(f"flop {position} {name}: scan input from {driver}.{driver_pin}, "
                             f"expected {expected[0]}.{expected[1]}")
            expected = (name, "Q")

        tail_sources = [source(tail_gate, pin) for pin in ("A", "B")]
        if expected is not None and not any(item[:2] == expected and not item[2] for item in tail_sources):
            found.append(f"scan output gate does not read {expected[0]}.Q")
        problems += [f"chain {chain}: {text}" for text in found]

    # Every clk and adc_clk register must be in exactly one chain.
    listed = {}
    for chain, (_, flops) in chains.items():
        for name in flops:
            if name in listed:
                problems.append(f"chain {chain}: {name} is also in chain {listed[name]}")
            listed[name] = chain
    missing = [name for name in netlist.registers()
               if netlist.clock_of(name)[0] in ("clk", "adc_clk") and name not in listed]
    if missing:
        problems.append(f"{len(missing)} clk and adc_clk registers are in no chain, such as {missing[:3]}")
    return problems


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("--plusargs", type=Path, required=True, help="chain lengths for the bench")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    args.plusargs.parent.mkdir(parents=True, exist_ok=True)
    args.plusargs.write_text("".join(f"+chain_length{chain}={len(flops)}\n"
                                     for chain, (_, flops) in sorted(chains.items())))
    for chain, (clock, flops) in sorted(chains.items()):
        print(f"scan_chains: chain {chain} on {clock}, {len(flops)} flops")

    netlist = Netlist(args.netlist)
    problems = trace(netlist, chains)
    for text in problems[:SHOWN * 3]:
        print(f"scan_chains: {text}")
    if problems:
        print(f"scan_chains: FAIL, {len(problems)} links or flops differ from {args.chains}")
        sys.exit(1)
    print(f"scan_chains: PASS, every link of the three chains traced in {args.netlist}")


if __name__ == "__main__":
    main()
