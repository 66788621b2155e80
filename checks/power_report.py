#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import json
import math
import multiprocessing
import pathlib
import re
import sys
import textwrap
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import em_check  # noqa: E402

GROUPS = ("sequential", "combinational", "clock", "macro", "pad")
CLASSES = (
    ("ring", "core ring (TopMetal1 and TopMetal2)"),
    ("mesh_tm1", "TopMetal1 mesh straps"),
    ("mesh_tm2", "TopMetal2 mesh straps"),
    ("sram_m5", "Metal5 SRAM straps and joints"),
    ("Via1", "Via1 in stacks"),
    ("Via2", "Via2 in stacks"),
    ("Via3", "Via3 in stacks"),
    ("Via4", "Via4 in stacks"),
    ("TopVia1", "TopVia1 in stacks"),
    ("TopVia2", "TopVia2"),
    ("pad", "pad connections (TopMetal1 and TopMetal2)"),
    ("rails", "Metal1 rails"),
    ("stack_metal", "via stack metal between cuts (Metal2 to Metal5)"),
)
CLASS_NAMES = dict(CLASSES)
MAP_STEP_UM = 10.0  # drop map bin
MAP_LEVELS = 24  # colours in the scale
MAP_PIXELS = (1100, 1000)
COMMIT_RECORD = "6_final_commit.txt"  # written by the flow beside 6_final.def
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class ReportError(Exception):
    pass


# RUN FILES
def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise ReportError(f"missing input: {error.filename or path} ({error.strerror})")


def figure(text, pattern, what, path):
    """One number that a pattern finds in a file, or an error naming what is missing."""
    found = re.search(pattern, text, re.M)
    if not found:
        raise ReportError(f"{what} is not in the run's files ({path})")
    return found.group(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(run):
    try:
        report = json.loads(read_text(run / "report.json"))
    except json.JSONDecodeError as error:
        raise ReportError(f"{run / 'report.json'} is not JSON ({error})")
    for key in ("name", "verdict", "inputs", "checks", "figures"):
        if key not in report:
            raise ReportError(f"{run / 'report.json'} has no '{key}'")
    for check in ("power", "ir"):
        if check not in report["checks"]:
            raise ReportError(f"the run has no {check} check in report.json")
    return report


def frozen_start(config):
    """The start layout of the configuration's [frozen] table, with its [vars] filled in, or None."""
    start = config.get("frozen", {}).get("start")
    if start is None:
        return None
    names = config.get("vars", {})
    return re.sub(r"\$(\w+)", lambda match: names.get(match.group(1), match.group(0)), start)


def judged_layout(report, run, root, chosen_def, start):
    """The DEF that the run judged, held to the hash that the run recorded. An ECO's run also reads
    the layout that its frozen check starts from, which is not the one judged."""
    defs = [key for key in report["inputs"] if key.endswith("6_final.def") and key != start]
    if len(defs) != 1:
        raise ReportError(f"report.json of {run} names {len(defs)} final DEFs among its inputs, not one")
    recorded = defs[0]
    path = pathlib.Path(chosen_def) if chosen_def else root / recorded
    if not path.exists():
        raise ReportError(f"missing input: the layout {path}")
    if sha256(path) != report["inputs"][recorded]:
        raise ReportError(f"{path} is not the layout that the run judged (its hash differs from {recorded})")
    gds = [key for key in report["inputs"] if key.endswith(".gds")]
    commit, problem = read_commit(path.parent / COMMIT_RECORD)
    return {"def": path, "recorded": recorded, "hash": report["inputs"][recorded], "gds": gds,
            "commit": commit, "commit_problem": problem}


def read_commit(path):
    """The commit that the flow recorded beside the layout, and what is wrong with the record."""
    if not path.exists():
        return f"missing (no {path.name} beside the layout)", f"the layout has no commit record {path}"
    lines = path.read_text().splitlines()
    found = re.fullmatch(r"commit ([0-9a-f]{40})", lines[0]) if lines else None
    changes = re.fullmatch(r"changes to tracked files: (\d+)", lines[1]) if len(lines) > 1 else None
    if not found or not changes or len(lines) != 2 + int(changes.group(1)):
        return f"not readable ({path})", f"{path} names no commit with its count of changed files"
    count = int(changes.group(1))
    if not count:
        return f"{found.group(1)}, with no change to tracked files ({path.name})", None
    names = ", ".join(line[3:] for line in lines[2:])
    return (f"{found.group(1)}, with changes to {em_check.plural(count, 'tracked file')} ({names}; "
            f"{path.name})"), None


def read_activity(run, report, settings):
    """Workload, window, clock periods and the share of pins that carry activity."""
    workload = settings.get("workload")
    start_key, end_key = settings.get("from_ns"), settings.get("to_ns")
    if not workload or not start_key or not end_key:
        raise ReportError("the sign-off configuration's [power] table lacks workload, from_ns or to_ns")
    command_path = run / "activity" / "run.log.cmd"
    command = read_text(command_path)
    if f"+{workload}" not in command.split():
        raise ReportError(f"the activity run is not the workload {workload} ({command_path})")
    period = float(figure(command, r"\+period_ns=(\S+)", "the clock period of the activity run", command_path))
    start = float(figure(command, r"\+so_from_ns=(\S+)", "the window start", command_path))
    end = float(figure(command, r"\+so_to_ns=(\S+)", "the window end", command_path))

    log_path = run / "activity" / "run.log"
    log = read_text(log_path)
    printed_start = float(figure(log, rf"^FIGURE {start_key} (\S+)", f"FIGURE {start_key}", log_path))
    printed_end = float(figure(log, rf"^FIGURE {end_key} (\S+)", f"FIGURE {end_key}", log_path))
    if (printed_start, printed_end) != (start, end):
        raise ReportError(f"the activity window {start:g} to {end:g} ns is not the one the workload printed "
                          f"({printed_start:g} to {printed_end:g} ns)")
    if not re.search(r"^BENCH PASS", log, re.M):
        raise ReportError(f"the activity run did not end with BENCH PASS ({log_path})")
    clocks = [(name, float(value), int(cycles))
              for name, value, cycles in re.findall(r"^SIGNOFF clock (\S+) (\S+) (\d+)", log, re.M)]
    if not clocks:
        raise ReportError(f"the clocks of the activity run are not in the run's files ({log_path})")

    bench_path = run / "bench" / f"run.{workload}.log"
    bench = read_text(bench_path)
    bench_window = (float(figure(bench, rf"^FIGURE {start_key} (\S+)", f"FIGURE {start_key}", bench_path)),
                    float(figure(bench, rf"^FIGURE {end_key} (\S+)", f"FIGURE {end_key}", bench_path)))
    if bench_window != (start, end):
        raise ReportError(f"the bench run {workload} printed {bench_window[0]:g} to {bench_window[1]:g} ns, "
                          f"the activity run counted {start:g} to {end:g} ns")

    power_log_path = run / "power" / "power.log"
    pins = int(figure(read_text(power_log_path), r"^PINS (\d+)", "the count of annotated pins", power_log_path))
    left = [line for line in read_text(run / "power" / "unannotated.txt").splitlines() if line.strip()]
    if not pins:
        raise ReportError(f"the power analysis counted no pin ({power_log_path})")

    total = next((item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"), "")
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not found:
        raise ReportError("the power check does not name its run, mode and corner in report.json")
    return {"workload": workload, "mode": found.group(2), "corner": found.group(3), "period": period,
            "start": start, "end": end, "clocks": clocks, "pins": pins, "unannotated": len(left),
            "command": command.strip(), "notes": report["checks"]["power"].get("notes", [])}


def read_members(run):
    """The sequential and clock groups that the run's power analysis listed."""
    members = collections.defaultdict(set)
    clocks_path = run / "power" / "clocks.log"
    for number, line in enumerate(read_text(clocks_path).splitlines(), start=1):
        if line.startswith("GROUP"):
            fields = line.split()
            if len(fields) != 3:
                raise ReportError(f"{clocks_path}, line {number}: unparsed group line")
            members[fields[1]].add(fields[2])
    if not members["sequential"] or not members["clock"]:
        raise ReportError(f"the sequential and clock groups are not in the run's files ({clocks_path})")
    return members


def sum_groups(table_path, members, macros):
    """Internal, switching, leakage and total power of each group in mW, from a table of instances."""
    lines = read_text(table_path).splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise ReportError(f"{table_path} does not start with the header {' '.join(TABLE_HEADER)}")
    if len(lines) < 2:
        raise ReportError(f"{table_path} lists no instance")
    sums = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError(f"{len(fields)} fields")
            watts = [float(value) for value in fields[2:]]
        except ValueError as error:
            raise ReportError(f"{table_path}, line {number}: unparsed ({error})")
        name, cell = fields[0], fields[1]
        # The order of the power analysis: pads and macros first, then the clock network. The
        # kit's I/O cells and the bond pad are pads; a cell in the wrong group shows in the totals.
        if cell.startswith(("sg13g2_IO", "bondpad", "pager_bondpad")):
            group = "pad"
        elif cell in macros:
            group = "macro"
        elif name in members["clock"]:
            group = "clock"
        elif name in members["sequential"]:
            group = "sequential"
        else:
            group = "combinational"
        for index, value in enumerate(watts):
            sums[group][index] += value * 1e3
    return sums


def read_groups(run, report, macros):
    """The power of each group at the run's corner, held to the run's own totals."""
    table_path = run / "power" / "instances.tsv"
    sums = sum_groups(table_path, read_members(run), macros)
    figures = report["figures"]
    for group in GROUPS:
        key = f"{group}_power_mw"
        if key not in figures:
            raise ReportError(f"the run's figure {key} is not in report.json")
        if abs(figures[key] - sums[group][3]) > 0.005:
            raise ReportError(f"{group} power sums to {sums[group][3]:.3f} mW in {table_path}, "
                              f"the run reports {figures[key]:.3f} mW")
    for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")):
        total = sum(values[index] for values in sums.values())
        if key not in figures or abs(figures[key] - total) > 0.005:
            raise ReportError(f"{key} of report.json does not match the sum of {table_path}")
    return sums


# FAST CORNER
def read_fast(folder, run, spef, layout, members, macros, unannotated):
    """The project's own analysis of the fast corner, held to the run's activity and parasitics."""
    inputs_path = folder / "inputs.txt"
    named = {}
    for number, line in enumerate(read_text(inputs_path).splitlines(), start=1):
        fields = line.split()
        if len(fields) != 3:
            raise ReportError(f"{inputs_path}, line {number}: unparsed")
        named[fields[0]] = (pathlib.Path(fields[1]), fields[2])
    expected = {"def": layout["def"], "spef": spef, "activity": run / "activity" / "activity.tcl"}
    for kind, path in expected.items():
        if kind not in named:
            raise ReportError(f"{inputs_path} names no {kind}")
        used, digest = named[kind]
        if digest != sha256(path):
            raise ReportError(f"the fast corner was analysed with the {kind} {used}, which differs from {path}")

    summary_path = folder / "power.txt"
    summary = read_text(summary_path)
    annotation = figure(summary, r"^annotation: (.*)$", "the annotation of the fast corner's activity", summary_path)
    counts = {source: int(number) for source, number in re.findall(r"(\w+)\s+(\d+)", annotation)}
    if not counts:
        raise ReportError(f"the annotation line of {summary_path} is unparsed")
    left = counts.pop("unannotated", 0)
    if left > unannotated:
        raise ReportError(f"the fast corner leaves {left:,} pins without activity, the run {unannotated:,} "
                          f"({summary_path})")
    return {"folder": folder, "groups": sum_groups(folder / "instances.tsv", members, macros),
            "pins": sum(counts.values()) + left, "unannotated": left}


# LAYOUT
def read_def(path, nets):
    """Die outline and the special wires of the named nets, as rectangles in um with their SHAPE."""
    units, die, wires = None, None, {net: [] for net in nets}
    statement, inside = [], False
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif line.startswith("SPECIALNETS"):
                    inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            statement += line.split()
            if statement and statement[-1] == ";":
                if statement[1] in wires:
                    wires[statement[1]] += parse_special_net(statement, number, path)
                statement = []
    if units is None or die is None or not inside:
        raise ReportError(f"{path} lacks UNITS, DIEAREA or SPECIALNETS")
    scaled = {}
    for net, found in wires.items():
        if not found:
            raise ReportError(f"{path} has no special wire of {net}")
        scaled[net] = [(layer, shape, tuple(value / units for value in box)) for layer, shape, box in found]
    return tuple(value / units for value in die), scaled


def parse_special_net(tokens, number, path):
    """Wires of one SPECIALNETS statement; vias are left out, since the EM items carry their own."""
    wires, index = [], tokens.index("+") if "+" in tokens else len(tokens)

    def fail(reason):
        raise ReportError(f"{path}, statement ending on line {number}: unparsed special net {tokens[1]} ({reason})")

    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            fail(f"'{tokens[index]}' where '+' was expected")
        keyword = tokens[index + 1]
        index += 2
        if keyword not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1
            continue
        if keyword == "SHIELD":
            index += 1
        while True:
            layer, width = tokens[index], tokens[index + 1]
            if not width.isdigit():
                fail(f"width '{width}' of a wire on {layer}")
            index += 2
            shape = "NONE"
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                index += 3
            points, previous = [], None
            while tokens[index] not in ("+", ";", "NEW"):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        fail("a point of neither 2 nor 3 values")
                    x = previous[0] if values[0] == "*" else float(values[0])
                    y = previous[1] if values[1] == "*" else float(values[1])
                    extension = float(values[2]) if len(values) == 3 else 0.0
                    previous = (x, y)
                    points.append((x, y, extension))
                    index = close + 1
                elif tokens[index] in ("DO", "BY", "STEP", "MASK") or tokens[index][0] in "()*":
                    fail(f"'{tokens[index]}' in a path")
                else:
                    index += 1
            half = int(width) / 2
            for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
                if y0 == y1:
                    left, right = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
                    wires.append((layer, shape, (left, y0 - half, right, y0 + half)))
                elif x0 == x1:
                    low, high = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
                    wires.append((layer, shape, (x0 - half, low, x0 + half, high)))
                else:
                    fail("a diagonal wire")
            if tokens[index] != "NEW":
                break
            index += 1
    return wires


class Structures:
    """The supply wires of one net from the DEF, to name the structure that an EM item lies on."""

    def __init__(self, wires, outer):
        self.by_box = {}
        self.index = em_check.Shapes()
        self.outer = outer
        for layer, shape, box in wires:
            self.by_box[layer, key(box)] = shape
            self.index.add(layer, box, {"shape": shape, "box": box})

    def kind(self, layer, shape, box):
        if shape == "RING":
            return "ring"
        if shape == "FOLLOWPIN" and layer == "Metal1":
            return "rails"
        if shape == "DRCFILL":
            return "stack_metal"
        if shape != "STRIPE":
            return None
        # Mesh straps end on the outer ring, pad connections run on past it to the pads.
        outside = box[0] < self.outer[0] - 0.01 or box[1] < self.outer[1] - 0.01 or \
            box[2] > self.outer[2] + 0.01 or box[3] > self.outer[3] + 0.01
        if layer in ("TopMetal1", "TopMetal2"):
            if outside:
                return "pad"
            return "mesh_tm1" if layer == "TopMetal1" else "mesh_tm2"
        if layer == "Metal5":
            return "sram_m5"
        return None

    def classify_wire(self, layer, info):
        """The class of a wire item from the shape that set its width."""
        box = info["box"]
        shape = self.by_box.get((layer, key(box)))
        if shape is not None:
            return self.kind(layer, shape, box)
        if info.get("owner") != "via":
            return None
        # A via's own metal: the wire it sits on counts where that wire is as wide.
        x, y, size = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, min(box[2] - box[0], box[3] - box[1])
        for wire, found in self.index.near(layer, x, y):
            if em_check.inside(wire, x, y) and min(wire[2] - wire[0], wire[3] - wire[1]) >= size - 1e-6:
                kind = self.kind(layer, found["shape"], wire)
                if kind not in (None, "stack_metal"):
                    return kind
        return "stack_metal"

    def above(self, x, y):
        """The structure on the top layers over a via item, to say where a via stack stands."""
        for layer in ("TopMetal1", "TopMetal2", "Metal5", "Metal1"):
            for wire, found in self.index.near(layer, x, y):
                if em_check.inside(wire, x, y):
                    kind = self.kind(layer, found["shape"], wire)
                    if kind and kind != "stack_metal":
                        return CLASS_NAMES[kind].split(" (")[0]
        return "no supply wire of the DEF"


def key(box):
    return tuple(round(value * 1000) for value in box)


# CURRENT DENSITY
STATE = {}


def judge_rail(task):
    """Judge one rail at one corner with the EM check's own functions and sort its items into classes."""
    corner, net = task
    try:
        order, layers = STATE["limits"]
        segments = em_check.read_currents(STATE["currents"][corner] / f"{net}.current.csv")
        wires, vias = em_check.read_shapes(STATE["shapes"] / f"{net}.shapes.csv")
        missing = sorted({name for segment in segments for name in (segment[0], segment[3])} - set(layers))
        if missing:
            raise ReportError(f"the currents of {net} at {corner} name layers that the LEF lacks: "
                              f"{', '.join(missing)}")
        items, unplaced, unjudged = em_check.judge_net(net, segments, wires, vias, order, layers, STATE["scale"])
    except (em_check.CheckError, ReportError) as error:
        return {"error": str(error)}
    structures = STATE["structures"][net]
    classes, unclassified = {}, []
    for item in items:
        if layers[item["layer"]]["type"] == "CUT":
            kind = item["layer"]
            item["where"] = structures.above(*item["place"])
        else:
            kind = structures.classify_wire(item["layer"], item.pop("shape"))
        if kind not in CLASS_NAMES:
            unclassified.append(item)
            continue
        item["ratio"] = item["density"] / item["limit"]
        entry = classes.setdefault(kind, {"count": 0, "worst": None, "over": 0})
        entry["count"] += 1
        if entry["worst"] is None or item["ratio"] > entry["worst"]["ratio"]:
            entry["worst"] = item
        if item["ratio"] > STATE["share"]:
            entry["over"] += 1
    return {"classes": classes, "unplaced": unplaced, "unjudged": unjudged, "unclassified": unclassified,
            "items": len(items)}


def judge_rails(tasks, jobs):
    if jobs > 1:
        with multiprocessing.get_context("fork").Pool(min(jobs, len(tasks))) as pool:
            return dict(zip(tasks, pool.map(judge_rail, tasks)))
    return {task: judge_rail(task) for task in tasks}


# STATIC DROP
def read_ir_log(path):
    text = read_text(path)
    values = {}
    for name, pattern in (("power", r"^Total power\s*:\s*(\S+) W"), ("supply", r"^Supply voltage\s*:\s*(\S+) V"),
                          ("worst", r"^Worstcase IR drop\s*:\s*(\S+) V")):
        values[name] = float(figure(text, pattern, f"the {name} line of the IR report", path))
    return values


def read_voltages(path, nominal):
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError(f"{path} does not start with the voltage file's header")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError(f"{len(row)} columns")
                nodes.append((abs(float(row[5]) - nominal) * 1e3, float(row[3]), float(row[4]),
                              row[0].replace("\\", ""), row[1], row[2]))
            except ValueError as error:
                raise ReportError(f"{path}, line {number}: unparsed ({error})")
    if not nodes:
        raise ReportError(f"{path} holds no node")
    return nodes


# DROP MAP
def colour(fraction):
    anchors = ((0.0, (48, 18, 59)), (0.25, (65, 135, 245)), (0.5, (30, 220, 175)),
               (0.75, (245, 185, 55)), (1.0, (125, 5, 5)))
    for (start, low), (end, high) in zip(anchors, anchors[1:]):
        if fraction <= end:
            part = (fraction - start) / (end - start)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(low, high))
            return (red << 16) | (green << 8) | blue
    return (anchors[-1][1][0] << 16) | (anchors[-1][1][1] << 8) | anchors[-1][1][2]


def scale_top(value):
    for step in (0.5, 1.0, 2.0, 5.0, 10.0, 20.0, 50.0):
        if value / step <= 10:
            return step * math.ceil(value / step - 1e-9), step
    return value, value / 5


def draw_map(path, nodes, die, ring, titles, worst):
    try:
        import klayout.db as kdb
        import klayout.lay as klay
    except ImportError as error:
        raise ReportError(f"cannot draw the drop map without KLayout's Python module ({error})")
    top, step = scale_top(max(node[0] for node in nodes))
    cells = {}
    for drop, x, y, *_ in nodes:
        cell = (int(x // MAP_STEP_UM), int(y // MAP_STEP_UM))
        if drop > cells.get(cell, -1.0):
            cells[cell] = drop

    view = klay.LayoutView()
    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                        ("text-color", "#000000"), ("text-font", "0"), ("apply-text-trans", "false")):
        view.set_config(name, value)
    layout = view.cellview(view.create_layout(True)).layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop_map")
    view.active_cellview().cell = cell

    def add(name, shapes, rgb, solid=True):
        layer = layout.layer(kdb.LayerInfo(name))
        cell.shapes(layer).insert(shapes)
        properties = klay.LayerPropertiesNode()
        properties.source = f"{name}@1"
        properties.fill_color = rgb
        properties.frame_color = rgb
        properties.dither_pattern = 0 if solid else 1
        properties.width = 1 if solid else 2
        view.insert_layer(view.end_layers(), properties)

    def text(name, string, x, y, centred=False):
        label = kdb.DText(string, kdb.DTrans(x, y))
        if centred:
            label.valign = kdb.VAlign.VAlignCenter
        add(name, label, 0xffffff)

    # MAP
    # Text keeps its size in pixels, so the frame is laid out in fractions of the die.
    width, height = die[2] - die[0], die[3] - die[1]
    regions = [kdb.Region() for _ in range(MAP_LEVELS)]
    for (column, row), drop in cells.items():
        level = min(MAP_LEVELS - 1, int(drop / top * MAP_LEVELS))
        regions[level].insert(kdb.DBox(column * MAP_STEP_UM, row * MAP_STEP_UM, (column + 1) * MAP_STEP_UM,
                                       (row + 1) * MAP_STEP_UM).to_itype(layout.dbu))
    for level, region in enumerate(regions):
        add(f"level{level}", region.merged(), colour((level + 0.5) / MAP_LEVELS))
    add("die", kdb.DBox(*die), 0, solid=False)
    add("ring", kdb.DBox(*ring), 0x909090, solid=False)
    x, y = worst
    arm, bar = 0.015 * width, 0.002 * width
    marker = kdb.Region(kdb.DBox(x - arm, y - bar, x + arm, y + bar).to_itype(layout.dbu))
    marker += kdb.Region(kdb.DBox(x - bar, y - arm, x + bar, y + arm).to_itype(layout.dbu))
    add("worst", marker, 0xff00ff)

    # SCALE
    bar_x = die[2] + 0.05 * width
    bar_width = 0.04 * width
    for level in range(MAP_LEVELS):
        add(f"bar{level}", kdb.DBox(bar_x, die[1] + level * height / MAP_LEVELS, bar_x + bar_width,
                                    die[1] + (level + 1) * height / MAP_LEVELS), colour((level + 0.5) / MAP_LEVELS))
    for tick in range(int(round(top / step)) + 1):
        value = tick * step
        y = die[1] + value / top * height
        add(f"tick{tick}", kdb.DBox(bar_x + bar_width, y - 0.001 * height, bar_x + 1.2 * bar_width,
                                    y + 0.001 * height), 0)
        text(f"label{tick}", f"{value:g}", bar_x + 1.4 * bar_width, y, centred=True)
    text("unit", "drop (mV)", bar_x - 0.02 * width, die[3] + 0.025 * height)
    for number, line in enumerate(titles):
        text(f"title{number}", line, die[0], die[3] + (0.09 - 0.04 * number) * height)

    view.max_hier()
    box = kdb.DBox(die[0] - 0.03 * width, die[1] - 0.03 * height, die[2] + 0.2 * width, die[3] + 0.14 * height)
    view.save_image_with_options(str(path), *MAP_PIXELS, 0, 0, 0.5, box, False)


# REPORT
class Report:
    def __init__(self):
        self.lines, self.problems = [], []

    def say(self, text=""):
        indent = " " * (len(text) - len(text.lstrip()))
        self.lines.extend(textwrap.wrap(text, 110, subsequent_indent=indent, break_long_words=False,
                                        break_on_hyphens=False) if text else [""])

    def heading(self, text, rule="-"):
        self.lines += ["", text, rule * len(text)] if self.lines else [text, rule * len(text)]

    def table(self, rows, header, align):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)

        def line(row):
            return "  ".join(str(value).rjust(widths[column]) if align[column] == "r" else
                             str(value).ljust(widths[column]) for column, value in enumerate(row)).rstrip()
        self.lines += [rule, line(header), rule] + [line(row) for row in rows] + [rule]

    def fail(self, error):
        self.say(f"Not in the run's files or not consistent: {error}.")
        self.problems.append(str(error))


def describe(item, layers):
    x, y = item["place"]
    if layers[item["layer"]]["type"] == "CUT":
        return (f"{item['current']:.3f} mA", f"{item['density']:.4f} mA/cut", f"{item['limit']:.4f} mA/cut",
                f"{item['size']} cuts", f"({x:.2f}, {y:.2f})")
    return (f"{item['current']:.3f} mA", f"{item['density']:.4f} mA/um", f"{item['limit']:.3f} mA/um",
            f"{item['size']:.2f} um", f"({x:.2f}, {y:.2f})")


def activity_section(report, run, run_report, settings):
    """Returns the activity of the run, or None where it cannot be read."""
    report.heading("Activity source")
    try:
        activity = read_activity(run, run_report, settings)
    except ReportError as error:
        report.fail(error)
        return None
    core = next((clock for clock in activity["clocks"] if clock[0] == "clk"), activity["clocks"][0])
    window = activity["end"] - activity["start"]
    annotated = activity["pins"] - activity["unannotated"]
    others = ", ".join(f"{name} {period:g} ns" for name, period, _ in activity["clocks"] if name != core[0])
    report.say(f"Bench run: {activity['workload']} (the workload), mode {activity['mode']}, power at the "
               f"{activity['corner']} corner.")
    report.say(f"Window: {activity['start']:,.0f} ns to {activity['end']:,.0f} ns, {window:,.0f} ns, the search "
               f"window that the workload printed as FIGURE lines.")
    report.say(f"Clock period: {core[0]} {activity['period']:g} ns as given to the run ({core[1]:g} ns in the "
               f"simulator, {core[2]:,} cycles over the whole run), so the window is "
               f"{window / activity['period']:,.0f} cycles" + (f"; {others}." if others else "."))
    report.say(f"Pins with activity: {annotated:,} of {activity['pins']:,} "
               f"({100.0 * annotated / activity['pins']:.1f}%), {activity['unannotated']:,} listed in "
               f"power/unannotated.txt.")
    for note in activity["notes"]:
        report.say(f"Run note: {note}.")
    return activity


def fast_section(report, args, run, layout, unannotated):
    """The fast corner's analysis and where it comes from; returns it, or None where it cannot be read."""
    report.heading("Fast corner")
    spef = run / "parasitics" / f"{args.fast_corner}.spef"
    report.say(f"The run judges power and the grid at the typical corner only, while the current is highest at "
               f"the fast corner, {args.fast_corner} ({args.fast_supply:g} V). There the power and the grid are "
               f"analysed by checks/power_grid.tcl with the kit's fast Liberty, the run's activity "
               f"(activity/activity.tcl, the same search window) and its parasitics of that corner "
               f"(parasitics/{spef.name}). Each rail is fed at its supply pads, at the pin nearest the core. The "
               f"grid takes the technology LEF's resistance at both corners, while metal conducts better at "
               f"-40 C, so the fast drop is overstated by that much.")
    try:
        fast = read_fast(pathlib.Path(args.fast), run, spef, layout, read_members(run),
                         set(args.macros), unannotated)
    except ReportError as error:
        report.fail(error)
        return None
    annotated = fast["pins"] - fast["unannotated"]
    report.say(f"Analysis: {fast['folder']}, whose inputs.txt holds the hashes of the judged layout and of the "
               f"run's activity and parasitics.")
    report.say(f"Pins with activity: {annotated:,} of {fast['pins']:,}, with the ports.")
    return fast


def power_section(report, run, run_report, macros, fast, corners):
    """Returns the power of each group at each corner that could be read."""
    report.heading("Power by group")
    powers = {}
    try:
        powers["typ"] = read_groups(run, run_report, macros)
    except ReportError as error:
        report.fail(error)
    if fast:
        powers["fast"] = fast["groups"]
    if not powers:
        return powers
    header, columns = ["group"], []
    for key in powers:
        header += [f"{corners[key]['label']} {part}" for part in ("internal", "switching", "leakage", "total")]
        columns.append(key)
    rows = [[group, *(f"{powers[key][group][index]:.3f}" for key in columns for index in range(4))]
            for group in GROUPS]
    rows.append(["total", *(f"{sum(values[index] for values in powers[key].values()):.3f}"
                            for key in columns for index in range(4))])
    report.say("In mW. At typ, from power/instances.tsv and the groups in power/clocks.log, whose totals equal "
               "the run's own figures; at fast, from the fast analysis's instances.tsv and the same groups.")
    report.say()
    report.table(rows, header, "l" + "r" * (len(header) - 1))
    return powers


def corner_drop(corner, rail):
    """The worst node of one rail at one corner, held to the analysis's own log."""
    log = read_ir_log(corner["ir"] / f"{rail}.log")
    nominal = 0.0 if rail.upper().startswith(("VSS", "GND")) else corner["supply"]
    if nominal and abs(log["supply"] - corner["supply"]) > 1e-6:
        raise ReportError(f"{rail} was analysed at {log['supply']:g} V at {corner['name']}, "
                          f"not {corner['supply']:g} V")
    nodes = read_voltages(corner["ir"] / f"{rail}.voltage.csv", nominal)
    nodes.sort(key=lambda node: -node[0])
    if abs(nodes[0][0] - log["worst"] * 1e3) > 0.005 + 0.0005 * nodes[0][0]:
        raise ReportError(f"the worst node of {corner['ir'] / rail}.voltage.csv ({nodes[0][0]:.3f} mV) is not "
                          f"the {log['worst'] * 1e3:.3f} mV of {rail}.log")
    return log, nodes


def drop_section(report, run_report, args, workload, layout, corners, powers):
    """Static drop of each rail at each corner and its map; returns the drops and the layout's structures."""
    report.heading("Static drop")
    limits = {key: args.drop_limit_pct / 100 * corner["supply"] * 1e3 for key, corner in corners.items()}
    report.say(f"The specification's limit is {args.drop_limit_pct:g}% of the supply at the workload's power "
               f"({args.drop_limit_pct * args.scale:g}% at {args.scale:g} times): "
               + " and ".join(f"{limits[key]:.1f} mV at {corner['supply']:g} V ({corner['label']})"
                              for key, corner in corners.items()) + ".")
    for note in run_report["checks"]["ir"].get("notes", []):
        report.say(f"Run note: {note}.")
    die, structures, ring = None, {}, None
    try:
        die, wires = read_def(layout["def"], args.rails)
        missing = [rail for rail in args.rails if not any(shape == "RING" for _, shape, _ in wires[rail])]
        if missing:
            raise ReportError(f"{layout['def']} has no RING wire of {', '.join(missing)}")
        rings = [box for rail in args.rails for _, shape, box in wires[rail] if shape == "RING"]
        ring = (min(box[0] for box in rings), min(box[1] for box in rings),
                max(box[2] for box in rings), max(box[3] for box in rings))
        structures = {rail: Structures(wires[rail], ring) for rail in args.rails}
    except ReportError as error:
        report.fail(error)

    drops = {}
    for rail in args.rails:
        for key, corner in corners.items():
            report.say()
            try:
                log, nodes = corner_drop(corner, rail)
                # The fast analysis must have put its own instances' power on the grid.
                if key == "fast" and key in powers:
                    core = sum(powers[key][group][3] for group in GROUPS if group != "pad")
                    if abs(log["power"] * 1e3 - core) > 0.01 * core:
                        raise ReportError(f"the {corner['label']} analysis put {log['power'] * 1e3:.1f} mW on "
                                          f"{rail}, while its instances without the pads draw {core:.1f} mW")
            except (ReportError, OSError) as error:
                report.fail(error)
                continue
            worst = nodes[0]
            drops[rail, key] = worst[0]
            percent = worst[0] / corner["supply"] / 10
            report.say(f"{rail} at {corner['name']}: {worst[0]:.2f} mV ({percent:.2f}%) against "
                       f"{limits[key]:.1f} mV, {worst[0] * args.scale:.2f} mV at {args.scale:g} times; "
                       f"{log['power'] * 1e3:.1f} mW analysed over {len(nodes):,} nodes. Worst nodes:")
            report.say()
            report.table([[f"{node[0]:.3f}", node[3], node[4], node[5], f"({node[1]:.2f}, {node[2]:.2f})"]
                          for node in nodes[:5]], ["drop mV", "instance", "pin", "layer", "place (um)"], "rllll")
            if worst[0] > limits[key]:
                report.problems.append(f"{rail} drops {worst[0]:.2f} mV at {corner['name']}, over the limit of "
                                       f"{limits[key]:.1f} mV")
            if die is None:
                continue
            suffix = "" if key == "typ" else f"-{key}"
            picture = pathlib.Path(args.out) / f"power-report-{args.name}-{rail}{suffix}.png"
            try:
                draw_map(picture, nodes, die, ring, [
                    f"{rail} static drop at {corner['name']}, run {args.name}, search window of {workload}",
                    f"worst {worst[0]:.2f} mV at the cross, limit {limits[key]:.1f} mV",
                    "grey: core ring; white: SRAMs, no cell pin"], (worst[1], worst[2]))
            except ReportError as error:
                report.say(f"The drop map was not drawn: {error}.")
                report.problems.append(str(error))
                continue
            report.say()
            report.say(f"Drop map: {picture.name}, the largest drop in each {MAP_STEP_UM:g} um square over the die.")
    return drops, structures


def density_section(report, args, structures, corners):
    """Worst item of each class at each corner; returns, per corner, the worst class and item."""
    report.heading("Current density")
    report.say(f"Currents of NET.current.csv times {args.scale:g}, against {100 * args.share:.0f}% of the "
               f"DCCURRENTDENSITY of the technology LEF {pathlib.Path(args.tech_lef).name}: per um of width on "
               f"wires, per cut on vias (the LEF's limit per um2 times the cut's area). Items are judged by the "
               f"EM check's own functions and sorted into classes by the SHAPE of the DEF's special wires. "
               f"The currents are the run's in ir/ at typ and the fast analysis's at fast.")
    if len(structures) != len(args.rails):
        report.problems.append("the current density was not judged, since the layout was not read")
        return {}
    try:
        STATE.update(limits=em_check.read_limits(args.tech_lef), shapes=pathlib.Path(args.shapes),
                     currents={key: corner["ir"] for key, corner in corners.items()},
                     scale=args.scale, share=args.share, structures=structures)
    except em_check.CheckError as error:
        report.fail(error)
        return {}
    results = judge_rails([(key, rail) for key in corners for rail in args.rails], args.jobs)
    for error in [result["error"] for result in results.values() if "error" in result]:
        report.fail(error)
    _, layers = STATE["limits"]

    worst_of = {key: {} for key in corners}
    judged = [key for key in corners if all("error" not in results[key, rail] for rail in args.rails)]
    for key in judged:
        for kind, name in CLASSES:
            found = [results[key, rail]["classes"][kind] for rail in args.rails
                     if kind in results[key, rail]["classes"]]
            if not found:
                report.problems.append(f"no item of the class {name} at {corners[key]['name']}")
                continue
            worst_of[key][kind] = max((entry["worst"] for entry in found), key=lambda item: item["ratio"])
            over = sum(entry["over"] for entry in found)
            if over:
                report.problems.append(f"{em_check.plural(over, 'item')} of the class {name} over "
                                       f"{100 * args.share:.0f}% of the limit at {corners[key]['name']}")
        for rail in args.rails:
            result = results[key, rail]
            if result["unplaced"]:
                report.problems.append(f"{len(result['unplaced'])} segments of {rail} at {corners[key]['name']} "
                                       f"lie on no shape of the grid")
            if result["unclassified"]:
                item = result["unclassified"][0]
                report.problems.append(f"{len(result['unclassified'])} items of {rail} at {corners[key]['name']} "
                                       f"fit no class, the first on {item['layer']} at ({item['place'][0]:.2f}, "
                                       f"{item['place'][1]:.2f})")

    for key in judged:
        corner = corners[key]
        others = [other for other in judged if other != key]
        rows = []
        for kind, name in CLASSES:
            worst = worst_of[key].get(kind)
            count = sum(results[key, rail]["classes"][kind]["count"] for rail in args.rails
                        if kind in results[key, rail]["classes"])
            figures = [f"{100 * worst['ratio']:.1f}%" if worst else ""]
            figures += [f"{100 * worst_of[other][kind]['ratio']:.1f}%" if kind in worst_of[other] else ""
                        for other in others]
            details = [worst["net"], worst["layer"], *describe(worst, layers)] if worst else [""] * 7
            rows.append([name, f"{count:,}", *figures, *details])
        beside = ", ".join(corners[other]["label"] for other in others)
        report.say()
        report.say(f"At {corner['name']}" + (f", with the worst figure at {beside} beside it:" if others else ":"))
        report.say()
        report.table(rows, ["class", "items", corner["label"], *(corners[other]["label"] for other in others),
                            "net", "layer", "current", "density", "LEF limit", "size", "place (um)"],
                     "lrr" + "r" * len(others) + "llrrrrl")
        report.say()
        report.say(f"The worst via of each cut layer at {corner['name']} lies under:")
        for kind, worst in worst_of[key].items():
            if kind in layers and layers[kind]["type"] == "CUT":
                report.say(f"  {kind}: the {worst['where']} of {worst['net']}")

    unjudged = collections.defaultdict(lambda: [0, 0.0, None])
    for (key, rail), result in results.items():
        if key != "typ" or "error" in result:
            continue
        for kind, (count, milliamps, place) in result["unjudged"].items():
            entry = unjudged[kind]
            entry[0] += count
            if milliamps >= entry[1]:
                entry[1:] = [milliamps, place]
    if unjudged:
        report.say()
        report.say("Not judged, since they run in the metal of cells, pads and macros (typ):")
        for kind, (count, milliamps, (layer, x, y)) in sorted(unjudged.items()):
            where = "between the layers of pins" if kind == "stacked" else f"on {kind} pins"
            report.say(f"  {count:,} segments {where}, the largest {milliamps:.3f} mA on {layer} at "
                       f"({x:.2f}, {y:.2f})")
    worst = {}
    for key in judged:
        if worst_of[key]:
            ranked = worst_of[key]
            kind = max(ranked, key=lambda name: (ranked[name]["ratio"], -list(CLASS_NAMES).index(name)))
            worst[key] = (kind, ranked[kind])
    return worst


def main():
    parser = argparse.ArgumentParser(
        description="Write the IR drop and current density report of a whole sign-off run at the peak workload.")
    parser.add_argument("--run", required=True, help="folder of the whole sign-off run")
    parser.add_argument("--name", required=True, help="name of the run in the report")
    parser.add_argument("--out", required=True, help="folder for the report and the drop maps")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] table")
    parser.add_argument("--design", required=True, help="design JSON with the macro list")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--shapes", help="folder of NET.shapes.csv that checks/power_grid.tcl wrote from the DEF")
    parser.add_argument("--fast", help="folder of the fast corner's analysis that checks/power_grid.tcl wrote")
    parser.add_argument("--def", dest="def_path", help="DEF to read (default: the one that the run judged)")
    parser.add_argument("--check-inputs", metavar="FILE",
                        help="only check the run's inputs and write the path of the judged DEF to FILE")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="the specification's supply in V")
    parser.add_argument("--fast-corner", default="fast_1p32V_m40C", help="name of the fast corner in the run")
    parser.add_argument("--fast-supply", type=float, default=1.32, help="the fast corner's supply in V")
    parser.add_argument("--drop-limit-pct", type=float, default=1.6,
                        help="the specification's drop limit at the workload's power, in %% of supply")
    parser.add_argument("--scale", type=float, default=1.25, help="design power over the workload's power")
    parser.add_argument("--share", type=float, default=0.70, help="share of the LEF's limit allowed")
    parser.add_argument("--jobs", type=int, default=2, help="rails judged side by side")
    parser.add_argument("--root", default=".", help="folder that the run's input paths are relative to")
    args = parser.parse_args()
    if not args.check_inputs and not (args.shapes and args.fast):
        parser.error("--shapes and --fast are needed for the report")
    run, out = pathlib.Path(args.run), pathlib.Path(args.out)

    # INPUTS
    try:
        run_report = read_run(run)
        config = tomllib.loads(read_text(args.config))
        layout = judged_layout(run_report, run, pathlib.Path(args.root), args.def_path, frozen_start(config))
        files = [run / "activity" / "run.log.cmd", run / "activity" / "run.log", run / "power" / "power.log",
                 run / "power" / "unannotated.txt", run / "power" / "instances.tsv", run / "power" / "clocks.log",
                 run / "activity" / "activity.tcl", run / "parasitics" / f"{args.fast_corner}.spef"]
        files += [run / "ir" / f"{rail}.{kind}" for rail in args.rails
                  for kind in ("log", "voltage.csv", "current.csv")]
        if not args.check_inputs:
            files += [pathlib.Path(args.shapes) / f"{rail}.shapes.csv" for rail in args.rails]
            files += [pathlib.Path(args.fast) / name for name in ("inputs.txt", "power.txt", "instances.tsv")]
            files += [pathlib.Path(args.fast) / f"{rail}.{kind}" for rail in args.rails
                      for kind in ("log", "voltage.csv", "current.csv")]
        absent = [str(path) for path in files if not path.exists()]
        if absent:
            raise ReportError(f"missing input: {', '.join(absent)}")
        design = json.loads(read_text(args.design))
    except (ReportError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"POWER REPORT FAIL: {error}")
        return 1
    if args.check_inputs:
        pathlib.Path(args.check_inputs).write_text(f"{layout['def']}\n")
        print(f"inputs present; layout {layout['def']}")
        return 0
    args.macros = design.get("macros", [])

    # SECTIONS
    report = Report()
    report.heading(f"Power report of run {args.name}", "=")
    report.say()
    report.say(f"Written by make power-report (checks/power_report.py) from the files of the whole sign-off run "
               f"in {run}, and from the fast corner's analysis in {args.fast}. Rerun the target rather than edit "
               f"this file.")
    report.say()
    report.say(f"Run: {args.name}, design {run_report['name']}, verdict {run_report['verdict']}")
    report.say(f"Layout judged: {layout['recorded']} (sha256 {layout['hash'][:16]}, as the run recorded it)"
               + (f" and {', '.join(layout['gds'])}" if layout["gds"] else ""))
    report.say(f"Commit of the layout: {layout['commit']}")
    if layout["commit_problem"]:
        report.problems.append(layout["commit_problem"])
    settings = config.get("power", {})
    activity = activity_section(report, run, run_report, settings)
    fast = fast_section(report, args, run, layout, activity["unannotated"] if activity else 0)
    corners = {"typ": {"name": activity["corner"] if activity else "the typical corner", "label": "typ",
                       "ir": run / "ir", "supply": args.supply}}
    if fast:
        corners["fast"] = {"name": args.fast_corner, "label": "fast", "ir": fast["folder"],
                           "supply": args.fast_supply}
    powers = power_section(report, run, run_report, set(args.macros), fast, corners)
    drops, structures = drop_section(report, run_report, args, settings.get("workload", "workload"), layout,
                                     corners, powers)
    worst = density_section(report, args, structures, corners)

    # VERDICT
    report.say()
    for problem in report.problems:
        report.lines.append(f"POWER REPORT FAIL: {problem}")
    if not report.problems:
        parts = []
        for key, corner in corners.items():
            limit = args.drop_limit_pct / 100 * corner["supply"] * 1e3
            kind, item = worst[key]
            rails = ", ".join(f"{rail} {drops[rail, key]:.2f} mV" for rail in args.rails)
            parts.append(f"at {corner['name']} drop {rails} against {limit:.1f} mV, current density at most "
                         f"{100 * item['ratio']:.1f}% of the LEF limit ({CLASS_NAMES[kind]})")
        report.lines.append(f"POWER REPORT PASS: {'; '.join(parts)}; against {100 * args.share:.0f}%")
    text = "\n".join(report.lines) + "\n"
    out.mkdir(parents=True, exist_ok=True)
    (out / f"power-report-{args.name}.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if report.problems else 0


if __name__ == "__main__":
    sys.exit(main())
