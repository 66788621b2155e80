#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import re
import statistics
import sys

import floorplan_check as layout_reader

MAX_DISTANCE_UM = 150.0  # farthest logic cell to its nearest group
GROUP_CONTENT = {
    "sg13g2_sdfrbp_1": 2,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_inv_1": 2,
    "sg13g2_mux2_1": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_a21oi_1": 1,
    "sg13g2_buf_2": 1,
}
TIE = "sg13g2_tielo"
SPARE = re.compile(r"^spare_(\d+)_(\d+)_")
NOT_LOGIC = re.compile(r"sg13g2_(IOPad|Corner|Filler|fill_|decap_|antenna)|bondpad|RM_IHPSG13")
OUTPUTS = {"Q", "Q_N", "Y", "X"}
REPEATER = re.compile(r"sg13g2_(buf_|inv_|dlygate)")


def spares_of(layout):
    groups = collections.defaultdict(dict)
    for name, component in layout["components"].items():
        match = SPARE.match(name)
        if match:
            groups[(int(match.group(1)), int(match.group(2)))][name] = component
    return groups


def centre(layout, masters, name):
    component = layout["components"][name]
    x1, y1, x2, y2 = layout_reader.box(component, masters[component["master"]])
    return (x1 + x2) / 2, (y1 + y2) / 2


def group_box(layout, masters, members):
    boxes = [layout_reader.box(layout["components"][n], masters[layout["components"][n]["master"]]) for n in members]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def box_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


# Pins that a net reaches through buffers, inverters and hold delay cells.
def reached(netlist, net):
    found, frontier, seen = [], [net], set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if REPEATER.match(netlist.master(instance)):
                frontier += [netlist.net_of[(instance, out)] for out in ("X", "Y") if (instance, out) in netlist.net_of]
            else:
                found.append((instance, pin))
    return found


# A spare is free while every input sits on a tie and no output drives a cell, through
# buffers.
def is_free(netlist, pins):
    for pin, net in pins:
        if pin in OUTPUTS:
            loads = reached(netlist, net)
            if loads or net in netlist.port_of_net:
                return False
        elif pin in ("D", "SCD", "A", "B", "A0", "A1", "S", "A2", "B1"):
            driver = netlist.driver.get(net)
            if driver is None or not netlist.master(driver[0]).startswith("sg13g2_tie"):
                return False
    return True


def reset_source(netlist, name):
    instance, inversions = layout_reader.driven_by(netlist, netlist.net_of.get((name, "RESET_B")))
    return instance if inversions % 2 == 0 else None


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells of a routed layout against the floorplan's.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--placed", required=True, help="layout after global placement, with the floorplan's spares")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    for path in (args.def_file, args.placed):
        if not pathlib.Path(path).is_file():
            print(f"SPARE CHECK FAIL: {path} is missing")
            return 1
    masters = layout_reader.read_lef(layout_reader.kit_lefs())
    placed = layout_reader.read_def(args.placed)
    layout = layout_reader.read_def(args.def_file)
    netlist = layout_reader.Netlist(layout, masters)
    failures = []
    lines = []

    # GROUPS AND CONTENT
    planned = spares_of(placed)
    present = spares_of(layout)
    if not planned:
        failures.append(f"{args.placed} holds no spare cells")
    for group, members in sorted(planned.items()):
        content = collections.Counter(c["master"] for c in members.values())
        ties = content.pop(TIE, 0)
        if content != collections.Counter(GROUP_CONTENT) or not ties:
            failures.append(f"group {group} was planned with {dict(content)} and {ties} ties")
        for name, component in members.items():
            final = layout["components"].get(name)
            if final is None:
                failures.append(f"{name} is missing")
            elif final["status"] not in ("FIXED", "FIRM"):
                failures.append(f"{name} is {final['status']}, not fixed")
            elif (final["master"], final["x"], final["y"], final["orient"]) != \
                    (component["master"], component["x"], component["y"], component["orient"]):
                failures.append(f"{name} changed from {component['master']} at ({component['x']}, {component['y']}) "
                                f"to {final['master']} at ({final['x']}, {final['y']})")
    for group in sorted(set(present) - set(planned)):
        failures.append(f"group {group} is in the layout but not in the placed layout")

    # FLOPS ON CLK AND THE CORE RESET
    free = collections.Counter()
    used = []
    spare_pins = collections.defaultdict(list)
    for (instance, pin), net in netlist.net_of.items():
        if SPARE.match(instance):
            spare_pins[instance].append((pin, net))
    for group, members in sorted(present.items()):
        for name, component in sorted(members.items()):
            if component["master"] == "sg13g2_sdfrbp_1":
                if netlist.clock_of(name) != "clk":
                    failures.append(f"{name} is clocked from {netlist.clock_of(name)}, not clk")
                source = reset_source(netlist, name)
                if source != "core.u_clk_reset_sync.bypass_mux":
                    failures.append(f"{name} is reset from {source}, not the core reset")
            if component["master"] == TIE:
                continue
            if is_free(netlist, spare_pins[name]):
                free[component["master"]] += 1
            else:
                used.append(name)

    lines.append(f"groups {len(present)} of {len(planned)} planned")
    counts = collections.Counter(c["master"] for members in present.values() for c in members.values())
    for master, count in sorted(counts.items()):
        lines.append(f"cells {master} {count}" + ("" if master == TIE else f" ({free[master]} free)"))
    lines.append(f"cells total {sum(counts.values())}")
    lines.append(f"used {len(used)}" + (f": {' '.join(used)}" if used else ""))

    # GRID PITCH
    boxes = {group: group_box(layout, masters, members) for group, members in present.items() if members}
    centres = {group: ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for group, b in boxes.items()}
    steps = []
    for (column, line), (x, y) in centres.items():
        for neighbour in ((column + 1, line), (column, line + 1)):
            if neighbour in centres:
                steps.append(math.dist((x, y), centres[neighbour]))
    if steps:
        lines.append(f"pitch median {statistics.median(steps):.1f} um, from {min(steps):.1f} to {max(steps):.1f} um")
    else:
        failures.append("no two groups stand in neighbouring squares")

    # DISTANCE TO THE NEAREST GROUP
    farthest, farthest_name = 0.0, None
    spare_names = {n for members in present.values() for n in members}
    for name, component in layout["components"].items():
        if name in spare_names or component["x"] is None or NOT_LOGIC.search(component["master"]):
            continue
        point = centre(layout, masters, name)
        distance = min((box_distance(point, b) for b in boxes.values()), default=math.inf)
        if distance > farthest:
            farthest, farthest_name = distance, name
    lines.append(f"farthest logic cell {farthest_name} at {farthest:.1f} um from its nearest group "
                 f"(limit {MAX_DISTANCE_UM:.0f} um)")
    if farthest > MAX_DISTANCE_UM:
        failures.append(f"{farthest_name} lies {farthest:.1f} um from the nearest group")

    lines += [f"FAIL {text}" for text in failures]
    lines.append(f"SPARE CHECK FAIL: {len(failures)} faults" if failures else "SPARE CHECK PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
