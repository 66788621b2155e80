#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import pathlib
import re
import sys
import xml.etree.ElementTree

import klayout.db as kdb

BIN_UM = 25.0  # spatial index cell
TOLERANCE_UM = 0.002  # node coordinates are written to 0.1 nm
VIA_REACH_UM = 2.0  # how far a via node may lie outside the via's cut array
SAMPLES = (0.1, 0.3, 0.5, 0.7, 0.9)  # points along a segment where its width is taken
KIT_LAYERS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
NECK_LAYERS = {"TopMetal2": "TopMetal2.drawing", "TopVia2": "TopVia2.drawing",
               "TopMetal1": "TopMetal1.drawing", "dfpad": "dfpad.drawing"}
RAIL_TOLERANCE = 0.01  # the IR log gives the rail's power to three digits
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CheckError(Exception):
    pass


# TECHNOLOGY LIMITS
def read_limits(lef_path):
    """Return the layer order and, per layer, its type and DC current density limit.

    A routing layer's limit is in mA per um of width, a cut layer's in mA per um2 of
    cut, as the LEF defines them. A table is kept as (widths or areas, values).
    """
    try:
        text = pathlib.Path(lef_path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    order, layers = [], {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        entry = {"type": kind.group(1), "limit": None}
        rule = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);(.*)", body, re.S)
        if rule and rule.group(1).strip():
            entry["limit"] = float(rule.group(1))
        elif rule:
            keys = re.search(r"\b(?:WIDTH|CUTAREA)\s+([^;]*);", rule.group(2))
            values = re.search(r"\bTABLEENTRIES\s+([^;]*);", rule.group(2))
            if not keys or not values:
                raise CheckError(f"cannot read the DCCURRENTDENSITY table of {name}")
            entry["limit"] = ([float(v) for v in keys.group(1).split()], [float(v) for v in values.group(1).split()])
        layers[name] = entry
    if not layers:
        raise CheckError(f"no routing or cut layer in {lef_path}")
    return order, layers


def limit_at(entry, size):
    """The limit for a wire of this width or a cut of this area."""
    limit = entry["limit"]
    if not isinstance(limit, tuple):
        return limit
    keys, values = limit
    chosen = values[0]
    for key, value in zip(keys, values):
        if size >= key:
            chosen = value
    return chosen


def cut_between(order, layers, lower, upper):
    """The cut layer between two routing layers, in the LEF's order."""
    try:
        start, end = sorted((order.index(lower), order.index(upper)))
    except ValueError:
        return None
    between = [name for name in order[start + 1:end] if layers[name]["type"] == "CUT"]
    routing = [name for name in order[start + 1:end] if layers[name]["type"] == "ROUTING"]
    return between[0] if len(between) == 1 and not routing else None


# GRID SHAPES
class Shapes:
    def __init__(self):
        self.boxes = collections.defaultdict(list)
        self.bins = collections.defaultdict(list)

    def add(self, layer, box, info):
        index = len(self.boxes[layer])
        self.boxes[layer].append((box, info))
        for bx in range(int(math.floor(box[0] / BIN_UM)), int(math.floor(box[2] / BIN_UM)) + 1):
            for by in range(int(math.floor(box[1] / BIN_UM)), int(math.floor(box[3] / BIN_UM)) + 1):
                self.bins[layer, bx, by].append(index)

    def near(self, layer, x, y, reach=0.0):
        seen = set()
        for bx in range(int(math.floor((x - reach) / BIN_UM)), int(math.floor((x + reach) / BIN_UM)) + 1):
            for by in range(int(math.floor((y - reach) / BIN_UM)), int(math.floor((y + reach) / BIN_UM)) + 1):
                for index in self.bins.get((layer, bx, by), ()):
                    if index not in seen:
                        seen.add(index)
                        yield self.boxes[layer][index]


def inside(box, x, y, margin=TOLERANCE_UM):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def read_shapes(path):
    wires, vias = Shapes(), Shapes()
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise CheckError(f"cannot read the grid's shapes: {error}")
    try:
        for row in rows:
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if row["kind"] == "via":
                info = {"kind": "via", "cuts": int(row["cuts"]),
                        "cut_area": float(row["cut_width"]) * float(row["cut_height"]), "box": box}
                vias.add(row["layer"], box, info)
            else:
                wires.add(row["layer"], box, {"kind": row["kind"], "owner": row["owner"], "box": box})
    except (KeyError, ValueError) as error:
        raise CheckError(f"{path} is not a shapes file of the grid ({error})")
    if not rows:
        raise CheckError(f"{path} holds no shape")
    return wires, vias


# CURRENTS
def read_currents(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        raise CheckError(f"cannot read the currents: {error}")
    if rows and [cell.strip() for cell in rows[0]] == CURRENT_HEADER:
        rows = rows[1:]
    segments = []
    for number, row in enumerate(rows, start=1):
        if not row:
            continue
        try:
            if len(row) != 7:
                raise ValueError(f"{len(row)} columns")
            segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             abs(float(row[6]))))
        except ValueError as error:
            raise CheckError(f"{path}, row {number}: not a segment of the grid ({error})")
    if not segments:
        raise CheckError(f"{path} holds no segment")
    return segments


def segment_width(wires, layer, x0, y0, x1, y1):
    """The narrowest width along a segment, and the kind and owner of the shape there.

    At each sample point the widest shape that holds the point counts, and a shape's
    width is its smaller side, so a crossing strap never widens a wire.
    """
    narrowest = None
    for fraction in SAMPLES:
        x, y = x0 + fraction * (x1 - x0), y0 + fraction * (y1 - y0)
        widest = None
        for box, info in wires.near(layer, x, y):
            if inside(box, x, y):
                width = min(box[2] - box[0], box[3] - box[1])
                if widest is None or width > widest[0]:
                    widest = (width, info)
        if widest is None:
            return None
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest


def note_unjudged(unjudged, kind, milliamps, layer, x, y):
    entry = unjudged.setdefault(kind, [0, 0.0, None])
    entry[0] += 1
    if milliamps >= entry[1]:
        entry[1:] = [milliamps, (layer, x, y)]


def nearest_via(vias, layer, nodes):
    """The via array nearest to a segment's nodes or its middle, within reach."""
    best = None
    x, y = (nodes[0][0] + nodes[1][0]) / 2, (nodes[0][1] + nodes[1][1]) / 2
    for box, info in vias.near(layer, x, y, VIA_REACH_UM + math.dist(*nodes) / 2):
        distance = min(math.hypot(max(box[0] - px, px - box[2], 0.0), max(box[1] - py, py - box[3], 0.0))
                       for px, py in (*nodes, (x, y)))
        if distance <= VIA_REACH_UM and (best is None or distance < best[0]):
            best = (distance, info)
    return best[1] if best else None


def judge_net(net, segments, wires, vias, order, layers, scale):
    """Return the judged items of one net, the segments that could not be placed and those not judged."""
    items, via_current, unplaced, unjudged = [], {}, [], {}
    for lower, _, _, upper, _, _, _ in segments:
        for name in {lower, upper, cut_between(order, layers, lower, upper) or lower}:
            if layers[name]["limit"] is None:
                raise CheckError(f"the technology LEF gives {name} no DCCURRENTDENSITY")
    for lower, x0, y0, upper, x1, y1, amperes in segments:
        milliamps = amperes * 1e3 * scale
        if lower == upper:
            found = segment_width(wires, lower, x0, y0, x1, y1)
            if found is None:
                unplaced.append((lower, x0, y0, x1, y1, milliamps))
                continue
            width, info = found
            if info["kind"] != "wire":
                note_unjudged(unjudged, info["kind"], milliamps, lower, (x0 + x1) / 2, (y0 + y1) / 2)
                continue
            limit = limit_at(layers[lower], width)
            items.append({"net": net, "layer": lower, "current": milliamps,
                          "size": width, "density": milliamps / width, "limit": limit,
                          "place": ((x0 + x1) / 2, (y0 + y1) / 2), "shape": info})
            continue
        cut = cut_between(order, layers, lower, upper)
        via = nearest_via(vias, cut, ((x0, y0), (x1, y1))) if cut else None
        if via is None:
            # The solver also joins pins of one instance that overlap on adjacent layers.
            ends = (segment_width(wires, lower, x0, y0, x0, y0), segment_width(wires, upper, x1, y1, x1, y1))
            if all(end and end[1]["kind"] != "wire" for end in ends):
                note_unjudged(unjudged, "stacked", milliamps, f"{lower}-{upper}", x0, y0)
            else:
                unplaced.append((f"{lower}-{upper}", x0, y0, x1, y1, milliamps))
            continue
        # A via array is split into several segments between its nodes; their sum is its current.
        total = via_current.setdefault(id(via), [cut, via, 0.0])
        total[2] += milliamps
    for cut, info, milliamps in via_current.values():
        box = info["box"]
        per_cut = milliamps / info["cuts"]
        limit = limit_at(layers[cut], info["cut_area"]) * info["cut_area"]
        items.append({"net": net, "layer": cut, "current": milliamps, "size": info["cuts"],
                      "density": per_cut, "limit": limit,
                      "place": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)})
    return items, unplaced, unjudged


# BOND PAD NECK
def read_masters(def_path):
    """The master of every instance in the DEF's COMPONENTS."""
    masters, statement, section = {}, "", False
    try:
        with open(def_path) as stream:
            for line in stream:
                if not section:
                    section = line.startswith("COMPONENTS")
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
                statement = ""
    except OSError as error:
        raise CheckError(f"cannot read the layout: {error}")
    if not masters:
        raise CheckError(f"{def_path} lists no component")
    return masters


def pad_boxes(wires, masters, pad_masters):
    """The outline of each bond pad on the net, from its pin shapes."""
    boxes = {}
    for layer in wires.boxes:
        for box, info in wires.boxes[layer]:
            if masters.get(info["owner"]) not in pad_masters:
                continue
            known = boxes.get(info["owner"], box)
            boxes[info["owner"]] = (min(known[0], box[0]), min(known[1], box[1]),
                                    max(known[2], box[2]), max(known[3], box[3]))
    return boxes


def pad_currents(segments, boxes):
    """The current through each pad's outline, over the segments with exactly one node inside it."""
    index = Shapes()
    for name, box in boxes.items():
        index.add("pad", box, name)

    def owner(x, y):
        for box, name in index.near("pad", x, y):
            if inside(box, x, y):
                return name
        return None

    currents = dict.fromkeys(boxes, 0.0)
    for _, x0, y0, _, x1, y1, amperes in segments:
        first, second = owner(x0, y0), owner(x1, y1)
        if first != second:
            for name in (first, second):
                if name:
                    currents[name] += amperes * 1e3
    return currents


def rail_current(log_path, supply):
    """The rail's whole current in mA, from the total power in the IR run's log."""
    if not supply:
        raise CheckError("no supply voltage was given, to turn the rail's power into its current")
    try:
        found = re.findall(r"^Total power\s*:\s*(\S+)\s*W", pathlib.Path(log_path).read_text(), re.M)
        watts = float(found[-1])
    except (OSError, IndexError, ValueError):
        raise CheckError(f"cannot read the rail's total power in {log_path}")
    if watts <= 0:
        raise CheckError(f"{log_path} gives the rail no power")
    return watts / supply * 1e3


def read_layer_numbers(path):
    try:
        tree = xml.etree.ElementTree.parse(path)
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer properties: {error}")
    numbers = {}
    for entry in tree.iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)\s*$", entry.findtext("source") or "")
        if entry.findtext("name") in NECK_LAYERS.values() and match:
            numbers[entry.findtext("name")] = (int(match.group(1)), int(match.group(2)))
    missing = sorted(set(NECK_LAYERS.values()) - set(numbers))
    if missing:
        raise CheckError(f"{path} maps no {', '.join(missing)}")
    return {key: numbers[name] for key, name in NECK_LAYERS.items()}


def measure_neck(gds_path, master, layer_path):
    """The neck of the pad in its own frame: the strip from the top of dfpad to the cell's inner edge.

    Returns the strip's bottom and top, the narrowest TopMetal2 across it, and the area of
    each TopVia2 cut that lies wholly in the strip and in both metals.
    """
    numbers = read_layer_numbers(layer_path)
    if not os.path.isfile(gds_path):
        raise CheckError(f"no stream of {master} at {gds_path}")
    layout = kdb.Layout()
    try:
        layout.read(str(gds_path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {gds_path}: {error}")
    cell = layout.cell(master)
    if cell is None:
        raise CheckError(f"{gds_path} has no cell {master}")

    def region(key):
        index = layout.find_layer(*numbers[key])
        return kdb.Region(cell.begin_shapes_rec(index)) if index is not None else kdb.Region()

    outline = cell.bbox()
    opening = region("dfpad")
    if opening.is_empty():
        raise CheckError(f"{master} in {gds_path} draws no dfpad, so its neck cannot be found")
    strip = kdb.Box(outline.left, opening.bbox().top, outline.right, outline.top)
    if strip.height() <= 0:
        raise CheckError(f"dfpad of {master} reaches the cell's inner edge, so it has no neck")

    # Narrowest cross-section
    # The width is constant or linear between the corners' heights, so a strip of one
    # database unit at each end of every such span finds the narrowest.
    metal = region("TopMetal2").merged()
    neck = metal & kdb.Region(strip)
    heights = {strip.bottom, strip.top}
    for polygon in neck.each():
        heights.update(edge.p1.y for edge in polygon.each_edge())
    heights = sorted(heights)
    width = None
    for low, high in zip(heights, heights[1:]):
        for bottom in (low, high - 1):
            line = neck & kdb.Region(kdb.Box(strip.left, bottom, strip.right, bottom + 1))
            across = line.area() * layout.dbu
            width = across if width is None else min(width, across)

    # Cuts
    below = region("TopMetal1").merged()
    cuts = []
    index = layout.find_layer(*numbers["TopVia2"])
    iterator = cell.begin_shapes_rec(index) if index is not None else None
    while iterator is not None and not iterator.at_end():
        polygon = iterator.shape().polygon.transformed(iterator.trans())
        piece = kdb.Region(polygon)
        if polygon.bbox().inside(strip) and (piece - metal).is_empty() and (piece - below).is_empty():
            cuts.append(polygon.area() * layout.dbu ** 2)
        iterator.next()
    return {"bottom": strip.bottom * layout.dbu, "top": strip.top * layout.dbu, "width": width or 0.0, "cuts": cuts}


def judge_neck(neck, layers, rails, share):
    """The worst pad of each rail against the neck's TopMetal2 and TopVia2, all of the current through each."""
    for name in ("TopMetal2", "TopVia2"):
        if name not in layers or layers[name]["limit"] is None:
            raise CheckError(f"the technology LEF gives {name} no DCCURRENTDENSITY")
    metal = neck["width"] * limit_at(layers["TopMetal2"], neck["width"])
    cuts = sum(limit_at(layers["TopVia2"], area) * area for area in neck["cuts"])
    verdicts = []
    for net, pads in rails.items():
        pad, current = max(pads.items(), key=lambda entry: entry[1])
        shares = [current / capacity if capacity > 0 else math.inf for capacity in (metal, cuts)]
        verdicts.append({"net": net, "pad": pad, "current": current, "metal": metal, "cuts": cuts,
                         "shares": shares, "pass": all(value <= share for value in shares)})
    return verdicts


# STATIC DROP
def worst_drop(path, nominal):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
        worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - nominal))
        return abs(float(worst["Voltage"]) - nominal), worst
    except (OSError, KeyError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser(
        description="Hold the DC current density of the supply grid under a share of the technology limit.")
    parser.add_argument("currents", nargs="+",
                        help="NET.current.csv of each supply net, as analyze_power_grid -em_outfile writes it")
    parser.add_argument("--shapes", help="folder of the NET.shapes.csv that checks/power_grid.tcl writes "
                                         "(default: beside each current file)")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--scale", type=float, default=1.25, help="factor from the analysed power to the design power")
    parser.add_argument("--share", type=float, default=0.70, help="share of the LEF limit allowed")
    parser.add_argument("--supply", type=float, help="supply voltage, to report the static drop")
    parser.add_argument("--drop-limit-pct", type=float, help="drop limit at the analysed power, in % of supply")
    parser.add_argument("--worst", type=int, default=10, help="number of worst items listed")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--def", dest="def_file", help="the layout, whose supply bond pads are looked up by master")
    parser.add_argument("--pad-gds", help="stream of the project's bond pad, whose neck is judged")
    parser.add_argument("--pad-master", default="pager_bondpad", help="the project's bond pad")
    parser.add_argument("--platform-pad-master", default="bondpad_70x70", help="the platform's bond pad")
    parser.add_argument("--pad-force", action="store_true",
                        help="judge the neck at the supply bond pads whatever their master")
    parser.add_argument("--layer-properties", default=str(KIT_LAYERS), help="the kit's KLayout layer properties")
    args = parser.parse_args()

    lines = []
    say = lines.append
    status = 0
    try:
        order, layers = read_limits(args.tech_lef)
        items, unplaced, unjudged, drops = [], [], {}, []
        masters = read_masters(args.def_file) if args.def_file else None
        rails, totals = {}, {}
        for path in args.currents:
            path = pathlib.Path(path)
            net = path.name.split(".")[0]
            folder = pathlib.Path(args.shapes) if args.shapes else path.parent
            segments = read_currents(path)
            wires, vias = read_shapes(folder / f"{net}.shapes.csv")
            missing = sorted({name for segment in segments for name in (segment[0], segment[3])} - set(layers))
            if missing:
                raise CheckError(f"{path} names layers that the LEF lacks: {', '.join(missing)}")
            found, lost, skipped = judge_net(net, segments, wires, vias, order, layers, args.scale)
            if not found:
                raise CheckError(f"no segment of {path} lies on the grid's wires or vias")
            items += found
            unplaced += [(net, *entry) for entry in lost]
            for kind, (count, milliamps, place) in skipped.items():
                entry = unjudged.setdefault(kind, [0, 0.0, place])
                entry[0] += count
                if milliamps >= entry[1]:
                    entry[1:] = [milliamps, place]
            if masters is not None:
                boxes = pad_boxes(wires, masters, {args.pad_master, args.platform_pad_master})
                if not boxes:
                    raise CheckError(f"no {args.pad_master} or {args.platform_pad_master} of {args.def_file} "
                                     f"has a pin on {net}")
                rails[net] = pad_currents(segments, boxes)
                try:
                    totals[net] = rail_current(path.with_name(f"{net}.log"), args.supply)
                except CheckError as error:
                    totals[net] = error
            voltage = path.with_name(f"{net}.voltage.csv")
            if args.supply and voltage.exists():
                nominal = 0.0 if net.upper().startswith(("VSS", "GND")) else args.supply
                drops.append((net, worst_drop(voltage, nominal)))
        summary = pathlib.Path(args.currents[0]).with_name("power.txt")
    except CheckError as error:
        print(f"EM FAIL: {error}")
        return 1

    # REPORT
    say(f"Current density at {args.scale:g} times the analysed power, against {100 * args.share:.0f}% "
        f"of the DC limit in {args.tech_lef}")
    if summary.exists():
        say("")
        say(summary.read_text().rstrip())
    say("")
    say(f"{'layer':<10} {'items':>7} {'worst':>7}  {'current':>10} {'density':>14} {'limit':>12}  place")
    by_layer = collections.defaultdict(list)
    for item in items:
        by_layer[item["layer"]].append(item)
    for layer, group in sorted(by_layer.items(), key=lambda entry: order.index(entry[0])):
        worst = max(group, key=lambda item: item["density"] / item["limit"])
        say(f"{layer:<10} {len(group):>7} {100 * worst['density'] / worst['limit']:>6.1f}%  {describe(worst, layers)}")
    say("")
    say(f"Worst {args.worst} items, in % of the LEF limit (allowed {100 * args.share:.0f}%):")
    ranked = sorted(items, key=lambda item: item["density"] / item["limit"], reverse=True)
    for item in ranked[:args.worst]:
        say(f"  {item['net']:<5} {item['layer']:<10} "
            f"{100 * item['density'] / item['limit']:6.1f}%  {describe(item, layers)}")
    if unjudged:
        say("")
        say("Not judged, since they run in the metal of cells, pads and macros:")
        for kind, (count, milliamps, (layer, x, y)) in sorted(unjudged.items()):
            where = "between the layers of pins" if kind == "stacked" else f"on {kind} pins"
            say(f"  {count:7} segments {where}, the largest {milliamps:.3f} mA on {layer} at ({x:.2f}, {y:.2f})")

    if drops:
        say("")
        say("Static drop at the analysed power (the sign-off ir check judges it; this is the project's estimate):")
        for net, found in drops:
            if found is None:
                say(f"  {net}: the voltage file cannot be read")
                continue
            value, row = found
            limit = f" against {args.drop_limit_pct:g}% ({args.drop_limit_pct * args.supply * 10:.1f} mV)" \
                if args.drop_limit_pct else ""
            say(f"  {net}: {value * 1e3:.2f} mV ({100 * value / args.supply:.2f}%){limit}, "
                f"{args.scale * value * 1e3:.2f} mV at {args.scale:g} times, at {row['Instance']} "
                f"({float(row['X location']):.1f}, {float(row['Y location']):.1f})")

    neck_failure, neck_worst = report_neck(args, masters, rails, totals, layers, say)

    over = [item for item in items if item["density"] > args.share * item["limit"]]
    say("")
    if unplaced:
        status = 1
        worst = max(unplaced, key=lambda entry: entry[-1])
        say(f"EM FAIL: {plural(len(unplaced), 'segment')} on no shape of the grid, the largest "
            f"{worst[-1]:.3g} mA on {worst[0]} {worst[1]} at ({worst[2]:.2f}, {worst[3]:.2f})")
    if over:
        status = 1
        say(f"EM FAIL: {plural(len(over), 'item')} over {100 * args.share:.0f}% of the limit")
    if neck_failure:
        status = 1
        say(f"EM FAIL: {neck_failure}")
    if not status:
        say(f"EM PASS: {plural(len(items), 'item')}, worst {100 * ranked[0]['density'] / ranked[0]['limit']:.1f}% "
            f"of the limit ({ranked[0]['net']} {ranked[0]['layer']}), {neck_worst}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        pathlib.Path(args.report).write_text(text)
    return status


def report_neck(args, masters, rails, totals, layers, say):
    """Write the neck's part of the report; return the failure, if any, and the neck's figure for the verdict."""
    say("")
    if masters is None:
        say("Bond pad neck: not judged, since no layout was given")
        return None, "bond pad neck not judged"
    scale = args.scale
    say(f"Supply bond pads, with the current through each pad's outline at {scale:g} times:")
    for net, pads in rails.items():
        total = totals[net]
        whole = f"{scale * total:.3f} mA" if isinstance(total, float) else f"unknown ({total})"
        worst = max(pads, key=pads.get)
        say(f"  {net}: {plural(len(pads), 'pad')} carrying {scale * sum(pads.values()):.3f} mA of the rail's {whole}, "
            f"the most {scale * pads[worst]:.3f} mA at {worst} ({masters[worst]})")

    judged = {net: {pad: scale * current for pad, current in pads.items()
                    if args.pad_force or masters[pad] == args.pad_master}
              for net, pads in rails.items()}
    others = sorted({masters[pad] for net, pads in rails.items() for pad in pads if pad not in judged[net]})
    if not any(judged.values()):
        say(f"Bond pad neck: not applicable, since the layout's supply bond pads are {', '.join(others)}, the "
            f"platform's pad. It draws dfpad over the whole cell with TopVia2 under the opening, so it has no neck, "
            f"and its metal is not measured here. The line judges {args.pad_master}, or with --pad-force the "
            f"stream given at these pads.")
        return None, "bond pad neck not applicable"

    try:
        if not args.pad_gds:
            raise CheckError(f"the layout uses {args.pad_master}, and no stream of it was given")
        # The analysis may feed a rail partly beside its pads, so that the currents through the pads'
        # outlines need not add up to the rail. Each neck is therefore judged at the whole rail's current,
        # which bounds its share however the rail is split among its pads.
        whole = {}
        for net, pads in judged.items():
            total = totals[net]
            if not isinstance(total, float):
                raise total
            if not pads:
                continue
            outlines = scale * sum(rails[net].values())
            if abs(sum(rails[net].values()) - total) > RAIL_TOLERANCE * total:
                say(f"  {net}: the pads' outlines pass {outlines:.3f} mA of the rail's {scale * total:.3f} mA; "
                    f"the analysis feeds the rest beside them")
            whole[net] = {f"whole rail, {plural(len(pads), 'pad')}": scale * total}
        neck = measure_neck(args.pad_gds, args.pad_master, args.layer_properties)
        verdicts = judge_neck(neck, layers, whole, args.share)
    except CheckError as error:
        say(f"Bond pad neck: FAIL, not measured: {error}")
        return f"the bond pad neck was not measured ({error})", None

    forced = " (forced)" if args.pad_force and any(masters[pad] != args.pad_master for pads in judged.values()
                                                   for pad in pads) else ""
    say(f"Bond pad neck of {args.pad_master} from {args.pad_gds}{forced}: TopMetal2 {neck['width']:.3f} um across "
        f"at its narrowest between y = {neck['bottom']:.3f} and {neck['top']:.3f} um, "
        f"{plural(len(neck['cuts']), 'TopVia2 cut')} there. The whole rail's current goes through one pad's "
        f"TopMetal2, and again through its cuts, against {100 * args.share:.0f}% of the limit:")
    say(f"  {'rail':<5} {'current of':<24} {'current':>10}  {'TopMetal2 limit':>18}  {'TopVia2 limit':>18}  verdict")
    for verdict in verdicts:
        metal, cuts = (f"{100 * value:6.1f}%" if math.isfinite(value) else " absent" for value in verdict["shares"])
        say(f"  {verdict['net']:<5} {verdict['pad']:<24} {verdict['current']:7.3f} mA  "
            f"{verdict['metal']:8.1f} mA {metal}  {verdict['cuts']:8.1f} mA {cuts}  "
            f"{'PASS' if verdict['pass'] else 'FAIL'}")
    if others and not args.pad_force:
        say(f"  Not judged: the supply bond pads of {', '.join(others)}, whose metal was never measured here.")
    worst = max(verdicts, key=lambda verdict: max(verdict["shares"]))
    layer = ("TopMetal2", "TopVia2")[worst["shares"].index(max(worst["shares"]))]
    if not math.isfinite(max(worst["shares"])):
        return f"the bond pad neck has no {layer} to carry the current of {worst['net']}", None
    figure = f"{100 * max(worst['shares']):.1f}% of the limit ({worst['net']} {layer})"
    if not all(verdict["pass"] for verdict in verdicts):
        return f"the bond pad neck carries {figure}, over {100 * args.share:.0f}%", None
    return None, f"bond pad neck {figure}"


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def describe(item, layers):
    x, y = item["place"]
    if layers[item["layer"]]["type"] == "CUT":
        return (f"{item['current']:10.3f} mA {item['density']:9.4f} mA/cut {item['limit']:8.4f} mA/cut  "
                f"{item['size']} cuts at ({x:.2f}, {y:.2f})")
    return (f"{item['current']:10.3f} mA {item['density']:10.4f} mA/um {item['limit']:8.3f} mA/um  "
            f"{item['size']:.2f} um wide at ({x:.2f}, {y:.2f})")


if __name__ == "__main__":
    sys.exit(main())
