#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_netlist import Netlist  # noqa: E402

SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
GATES = "core.u_test_control"
CHAIN_CLOCKS = {0: "adc_clk", 1: "clk", 2: "clk"}


def gate_data_pin(netlist: Netlist, gate: str) -> str:
    """The input of a scan gate that does not come from the test_mode pad."""
    for pin in ("A", "B"):
        driver, _, _, _ = netlist.through_buffers(netlist.net(gate, pin))
        if driver is None or netlist.instances[driver].master != "sg13g2_IOPadIn" \
                or netlist.port_of_pad(driver) != "test_mode":
            return pin
    raise SystemExit(f"scan_stitch: both inputs of {gate} come from test_mode")


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("stitched", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("--swap", metavar="CHAIN:FIRST:SECOND",
                        help="exchange the scan inputs of two flops of a chain (positions from 0)")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    new_wires = []

    # DOMAINS
    members = {"adc_clk": [], "clk": []}
    for name in netlist.registers():
        clock, inverted = netlist.clock_of(name)
        if clock not in members:
            continue
        if inverted:
            raise SystemExit(f"scan_stitch: {name} takes the falling edge of {clock}")
        if netlist.instances[name].master not in SCAN_TWIN:
            raise SystemExit(f"scan_stitch: {name} is a {netlist.instances[name].master}, which has no scan twin")
        members[clock].append(name)

    # Chains in name order, so that units stay together; no chain ends on a synchronizer's first stage.
    clk_flops = sorted(members["clk"])
    half = len(clk_flops) // 2
    chains = {0: sorted(members["adc_clk"]), 1: clk_flops[:half], 2: clk_flops[half:]}
    for flops in chains.values():
        while ".meta" in flops[-1]:
            flops.insert(0, flops.pop())

    # SCAN ENABLE
    enable = netlist.instances[f"{GATES}.scan_enable_gate.and_cell"].pins.get("X")
    if not enable:
        raise SystemExit("scan_stitch: the scan enable gate drives no net")

    # STITCH
    edits = {}
    for chain, flops in chains.items():
        head_gate = f"{GATES}.scan_in_gate_{chain}.and_cell"
        previous = netlist.instances[head_gate].pins.get("X")
        if not previous:
            previous = f"scan_head_{chain}"
            new_wires.append(previous)
            edits[head_gate] = {"X": previous}
        scan_inputs = []
        for name in flops:
            scan_inputs.append(previous)
            q = netlist.instances[name].pins.get("Q")
            if not q:
                q = f"scan_q_{len(new_wires)}"
                new_wires.append(q)
            edits[name] = {"Q": q}
            previous = q

        if args.swap and int(args.swap.split(":")[0]) == chain:
            _, first, second = (int(part) for part in args.swap.split(":"))
            scan_inputs[first], scan_inputs[second] = scan_inputs[second], scan_inputs[first]
            print(f"scan_stitch: chain {chain} flops {first} and {second} take each other's scan input")

        for name, scan_input in zip(flops, scan_inputs):
            edits[name].update({"SCD": scan_input, "SCE": enable})

        # The tail replaces the constant that the RTL leaves on the scan output gate.
        tail_gate = f"{GATES}.scan_out_gate_{chain}.and_cell"
        edits.setdefault(tail_gate, {})[gate_data_pin(netlist, tail_gate)] = previous

    # REWRITE
    pieces = []
    cursor = 0
    for instance in sorted((netlist.instances[name] for name in edits), key=lambda item: item.start):
        pins = dict(instance.pins)
        pins.update(edits[instance.name])
        master = SCAN_TWIN.get(instance.master, instance.master) if "SCE" in edits[instance.name] else instance.master
        connections = ",\n".join(f"    .{pin}({net + ' ' if net.startswith(chr(92)) else net})" for pin, net in pins.items())
        name = instance.raw_name + " " if instance.raw_name.startswith("\\") else instance.raw_name
        pieces.append(netlist.text[cursor:instance.start])
        pieces.append(f"  {master} {name} (\n{connections}\n  );")
        cursor = instance.end
    pieces.append(netlist.text[cursor:])
    text = "".join(pieces)

    header_end = text.index(");", text.index("module ")) + 2
    declarations = "".join(f"\n  wire {net};" for net in new_wires)
    text = text[:header_end] + declarations + text[header_end:]

    args.stitched.parent.mkdir(parents=True, exist_ok=True)
    args.stitched.write_text(text)

    # CHAIN FILE
    with args.chains.open("w") as out:
        for chain, flops in chains.items():
            out.write(f"chain {chain} {CHAIN_CLOCKS[chain]} {len(flops)}\n")
            for name in flops:
                out.write(f"{name}\n")
    summary = ", ".join(f"chain {chain} {len(flops)}" for chain, flops in chains.items())
    print(f"scan_stitch: {args.stitched} stitched ({summary}), chains in {args.chains}")


if __name__ == "__main__":
    main()
