#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402  (the plan's pad order and macro places)

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_trace  # noqa: E402
from scan_netlist import Netlist as VerilogNetlist  # noqa: E402

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 2.0  # of the core area, either way
PLACE_TOLERANCE_UM = 1.0  # macro place against the plan, after rounding to the pitch
EDGE_TOLERANCE_UM = 1.0  # a macro on a core edge
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PAD_COUNT = 60
ROW_HEIGHT_UM = 3.78  # the kit's core site
DEF_ORIENT = {"N": "R0", "FS": "MX", "W": "R90", "E": "R270", "S": "R180", "FN": "MY", "FE": "MYR90", "FW": "MXR90"}
NOT_CELLS = re.compile(r"sg13g2_(IOPad|Corner|Filler|fill_|decap_)|bondpad")
SUPPLY_NETS = {"VDD", "VSS", "IOVDD", "IOVSS"}


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, text):
        self.items.append((check, text))

    def check(self, condition, check, text):
        if not condition:
            self.add(check, text)


# READERS
def read_lef(paths):
    masters = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        units = 1.0
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
            masters[name] = {
                "width": float(size.group(1)) * units,
                "height": float(size.group(2)) * units,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x), int(count_y), float(step_x) / units, float(step_y) / units))
    sections = def_sections(text)

    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        components[name] = {
            "master": master,
            "added": bool(re.search(r"\+\s+SOURCE\s+TIMING", rest)),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in sections["PINS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", rest)
        pins[name] = {"net": net, "x": float(place.group(2)) / units if place else None,
                      "y": float(place.group(3)) / units if place else None}

    # Nets that reach a pad are written as special nets; supplies are left out.
    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        for entry in re.split(r";\s*\n", sections[section]):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match or match.group(1) in SUPPLY_NETS:
                continue
            name, rest = match.groups()
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest)) if section == "NETS" else set()
            nets[name] = {"connections": connections, "layers": layers}

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", sections["BLOCKAGES"], re.S):
        blockages.append([float(v) / units for v in match.groups()[1:]])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "blockages": blockages}


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^(\w+):\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def kit_lefs():
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef"
    paths = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef", kit / "sg13g2_io" / "lef" / "sg13g2_io.lef",
             platform / "bondpad_70x70.lef"]
    paths += sorted((kit / "sg13g2_sram" / "lef").glob("*.lef"))
    return paths


# GEOMETRY
def box(component, master):
    width, height = master["width"], master["height"]
    if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(layout):
    x1 = min(row[0] for row in layout["rows"])
    y1 = min(row[1] for row in layout["rows"])
    x2 = max(row[0] + row[2] * row[4] for row in layout["rows"])
    y2 = max(row[1] + max(row[3], 1) * row[5] + ROW_HEIGHT_UM for row in layout["rows"])
    return x1, y1, x2, y2


# NETLIST
class Netlist:
    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.masters = masters
        self.net_of = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.port_of_net = {}
        for name, pin in layout["pins"].items():
            self.port_of_net[pin["net"]] = name
        for net, data in layout["nets"].items():
            for instance, pin in data["connections"]:
                if instance == "PIN":
                    continue
                self.net_of[(instance, pin)] = net
                direction = self.direction(instance, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance]["master"]

    def direction(self, instance, pin):
        master = self.masters.get(self.master(instance), {"pins": {}})
        return master["pins"].get(pin, ("INOUT", "SIGNAL"))[0]

    def through(self, instance):
        """The input that a buffer, inverter, clock gate or input pad passes on."""
        master = self.master(instance)
        if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_"):
            return "A"
        if re.match(r"sg13g2_s?lgcp_", master):
            return "CLK"
        if master.startswith("sg13g2_IOPadIn"):
            return "pad"
        return None

    def source_port(self, net):
        """The port behind a net, through buffers, inverters, clock gates and input pads."""
        for _ in range(200):
            if net in self.port_of_net and net not in self.driver:
                return self.port_of_net[net]
            driver = self.driver.get(net)
            if not driver:
                return None
            pin = self.through(driver[0])
            if pin is None:
                return None
            net = self.net_of.get((driver[0], pin))
            if net is None:
                return None
        return None

    def clock_of(self, instance):
        net = self.net_of.get((instance, "CLK"))
        return self.source_port(net) if net else None


# CHECKS
def cell_areas(layout, masters, failures):
    """Areas of the synthesized cells, of the cells that the flow added and of the macros."""
    cells = added = macros = 0.0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.add("utilization", f"{name}: no LEF for {component['master']}")
            continue
        if NOT_CELLS.search(component["master"]):
            continue
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += area
        elif component["added"]:
            added += area
        else:
            cells += area
    return cells, added, macros


def check_utilization(layout, masters, failures):
    """Synthesized cells and macros over the core; cells that the
    flow's repairs added count only in the second figure."""
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, added, macros = cell_areas(layout, masters, failures)
    utilization = 100.0 * (cells + macros) / core_area
    with_repairs = 100.0 * (cells + added + macros) / core_area
    print(f"utilization {utilization:.1f}% (cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2, "
          f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um); {with_repairs:.1f}% with the "
          f"{added / 1e6:.3f} mm2 that repairs added")
    failures.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization",
                   f"{utilization:.1f}% against {UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE_PCT}")
    return utilization


def plan_macro(layout, name):
    found = [instance for instance, component in layout["components"].items()
             if name in re.split(r"[./]", instance.replace("\\", ""))]
    return found


def check_macros(layout, masters, failures):
    core = core_box(layout)
    side_x, side_y = core[2] - core[0], core[3] - core[1]
    boxes = {}
    for name, place in floorplan.MACROS.items():
        found = [instance for instance in plan_macro(layout, name)
                 if masters.get(layout["components"][instance]["master"], {}).get("class") == "BLOCK"]
        if len(found) != 1:
            failures.add("macros", f"{name}: {len(found)} macro instances match")
            continue
        component = layout["components"][found[0]]
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        failures.check(orient == place["orient"], "macros",
                       f"{name}: orientation {orient}, the plan has {place['orient']} (pins facing {place['pins']})")
        failures.check(component["status"] in ("FIXED", "FIRM", "COVER"), "macros", f"{name}: not fixed")
        x1, y1, x2, y2 = box(component, masters[component["master"]])
        boxes[name] = (x1, y1, x2, y2)
        edge_gap = {"south": y1 - core[1], "north": core[3] - y2, "west": x1 - core[0], "east": core[2] - x2}
        failures.check(0.0 <= edge_gap[place["edge"]] <= EDGE_TOLERANCE_UM, "macros",
                       f"{name}: {edge_gap[place['edge']]:.2f} um from the {place['edge']} core edge")
        if place["edge"] in ("south", "north"):
            along, planned = x1 - core[0], place["along"] * side_x / floorplan.PLAN_CORE_UM
        else:
            along, planned = y1 - core[1], place["along"] * side_y / floorplan.PLAN_CORE_UM
        failures.check(abs(along - planned) <= PLACE_TOLERANCE_UM, "macros",
                       f"{name}: at {along:.2f} um along the {place['edge']} edge, the plan has {planned:.2f}")
        failures.check(x1 >= core[0] - 0.01 and y1 >= core[1] - 0.01 and x2 <= core[2] + 0.01 and y2 <= core[3] + 0.01,
                       "macros", f"{name}: outside the core")
    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            failures.check(not overlaps(boxes[first], boxes[second]), "macros", f"{first} overlaps {second}")
    return boxes


def check_clock_pad(layout, masters, boxes, failures):
    """The clock pad faces the channel between the two sample RAMs."""
    if "sample_ram_0" not in boxes or "sample_ram_1" not in boxes:
        return
    pads = [instance for instance, pin in layout["nets"].get("clk", {"connections": []})["connections"]
            if pin == "pad" and layout["components"][instance]["master"].startswith("sg13g2_IOPadIn")]
    if len(pads) != 1:
        failures.add("macros", f"{len(pads)} input pads carry clk")
        return
    pad = layout["components"][pads[0]]
    centre = pad["x"] + masters[pad["master"]]["width"] / 2
    left, right = boxes["sample_ram_0"][2], boxes["sample_ram_1"][0]
    failures.check(left < centre < right, "macros",
                   f"the clock pad's centre {centre:.1f} um is not in the channel from {left:.1f} to {right:.1f} um")


def check_keepouts(layout, masters, boxes, legal, failures):
    core = core_box(layout)
    halo = floorplan.HALO_UM
    for name, (x1, y1, x2, y2) in boxes.items():
        keepout = (max(core[0], x1 - halo), max(core[1], y1 - halo), min(core[2], x2 + halo), min(core[3], y2 + halo))
        covered = any(b[0] <= keepout[0] + 0.01 and b[1] <= keepout[1] + 0.01 and
                      b[2] >= keepout[2] - 0.01 and b[3] >= keepout[3] - 0.01 for b in layout["blockages"])
        failures.check(covered, "keepouts", f"{name}: no placement blockage covers the macro and its {halo} um halo")
        if not legal:
            continue
        inside = []
        for instance, component in layout["components"].items():
            master = masters.get(component["master"])
            if not master or master["class"] != "CORE" or component["x"] is None or NOT_CELLS.search(component["master"]):
                continue
            cx = component["x"] + master["width"] / 2
            cy = component["y"] + master["height"] / 2
            if keepout[0] < cx < keepout[2] and keepout[1] < cy < keepout[3]:
                inside.append(instance)
        failures.check(not inside, "keepouts",
                       f"{name}: {len(inside)} cells inside the keep-out, such as {inside[:3]}")


def pad_side(component, die):
    x, y = component["x"], component["y"]
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def check_pads(layout, netlist, failures):
    die = layout["die"]
    pads = {name: component for name, component in layout["components"].items()
            if component["master"].startswith("sg13g2_IOPad")}
    failures.check(len(pads) == PAD_COUNT, "pads", f"{len(pads)} pads, the plan has {PAD_COUNT}")
    by_side = collections.defaultdict(list)
    for name, component in pads.items():
        if component["x"] is None:
            failures.add("pads", f"{name} is not placed")
            continue
        by_side[pad_side(component, die)].append(name)
    for side, entries in floorplan.PAD_SIDES.items():
        vertical = side in ("west", "east")
        placed = sorted(by_side[side], key=lambda n: pads[n]["y"] if vertical else pads[n]["x"])
        found = []
        for name in placed:
            kind = next((k for k, m in floorplan.SUPPLY_MASTERS.items() if pads[name]["master"] == m), None)
            if kind:
                found.append(kind)
            else:
                net = netlist.net_of.get((name, "pad"))
                found.append(netlist.port_of_net.get(net, f"?{name}"))
        failures.check(found == entries, "pads", f"{side} side holds {found}, the plan has {entries}")


def check_pins(layout, failures):
    die = layout["die"]
    planned = {entry: side for side, entries in floorplan.PAD_SIDES.items() for entry in entries}
    for name, pin in layout["pins"].items():
        if name not in planned or name in floorplan.SUPPLY_MASTERS:
            continue
        if pin["x"] is None:
            failures.add("pins", f"port {name} is not placed")
            continue
        side = pad_side(pin, die)
        failures.check(side == planned[name], "pins", f"port {name} on the {side} side, the plan has {planned[name]}")
    missing = [entry for entry in planned if entry not in floorplan.SUPPLY_MASTERS and entry not in layout["pins"]]
    failures.check(not missing, "pins", f"ports of the plan missing: {missing}")


def check_layers(layout, settings, failures):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    failures.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, "layers",
                   f"signal routing from {low} to {high}, outside Metal1 to Metal5")
    failures.check(high == "Metal5", "layers", f"top signal layer {high}, the plan has Metal5")
    for net, data in layout["nets"].items():
        above = [layer for layer in data["layers"] if layer not in SIGNAL_LAYERS]
        if above:
            failures.add("layers", f"net {net} is routed on {sorted(above)}")


REPEATER = ("sg13g2_buf_", "sg13g2_inv_")


def driven_by(netlist, net):
    """The cell behind a net, through buffers and inverters, with the count of inversions."""
    inversions = 0
    for _ in range(200):
        driver = netlist.driver.get(net)
        if driver is None:
            return None, inversions
        master = netlist.master(driver[0])
        if not master.startswith(REPEATER):
            return driver[0], inversions
        inversions += master.startswith("sg13g2_inv_")
        net = netlist.net_of.get((driver[0], "A"))
    return None, inversions


def check_chains(netlist_path, lengths, failures):
    """The chains as the placed netlist shifts them: one clock domain each, every clk and adc_clk
    register on one, the RTL's lengths, and no tck register."""
    netlist = VerilogNetlist(netlist_path)
    chains, problems = scan_trace.trace(netlist)
    for text in problems:
        failures.add("chains", text)
    print("scan chains " + ", ".join(f"{c}: {len(flops)}" for c, (_, flops) in sorted(chains.items())))
    for chain, (clock, flops) in sorted(chains.items()):
        failures.check(len(flops) == lengths[chain], "chains",
                       f"chain {chain}: {len(flops)} registers, the RTL has {lengths[chain]}")
        tap = [flop for flop in flops if netlist.clock_of(flop)[0] == "tck"]
        failures.check(not tap, "chains", f"chain {chain}: {len(tap)} tck registers are scanned")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--settings", required=True, help="the flow's settings, NAME: value a line")
    parser.add_argument("--netlist", required=True, help="the placed layout's netlist, for the scan chains")
    parser.add_argument("--chain-lengths", required=True, help="the RTL's chain lengths, as L0,L1,L2")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of cells beside the kit's, such as a bond pad")
    parser.add_argument("--legal", action="store_true",
                        help="the placement is legalized, so no cell may lie in a keep-out")
    args = parser.parse_args()

    for path in (args.def_file, args.settings, args.netlist):
        if path and not pathlib.Path(path).is_file():
            print(f"FLOORPLAN CHECK FAIL: {path} is missing")
            return 1
    masters = read_lef(kit_lefs() + args.lef)
    layout = read_def(args.def_file)
    settings = read_settings(args.settings)
    netlist = Netlist(layout, masters)
    failures = Failures()

    check_utilization(layout, masters, failures)
    boxes = check_macros(layout, masters, failures)
    check_keepouts(layout, masters, boxes, args.legal, failures)
    check_clock_pad(layout, masters, boxes, failures)
    check_pads(layout, netlist, failures)
    check_pins(layout, failures)
    check_layers(layout, settings, failures)
    check_chains(args.netlist, [int(n) for n in args.chain_lengths.split(",")], failures)

    for check, text in failures.items:
        print(f"FAIL {check}: {text}")
    if failures.items:
        print(f"FLOORPLAN CHECK FAIL: {len(failures.items)} faults")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
