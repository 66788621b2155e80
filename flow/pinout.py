#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import subprocess
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import floorplan  # noqa: E402  (the plan's pad order)

SIDES = ["west", "south", "east", "north"]
COLUMNS = ["Side", "Position", "Port or supply", "Pad instance", "Pad cell", "Opening x (um)", "Opening y (um)",
           "Size x (um)", "Size y (um)"]
PASSIVATION = (9, 0)  # GDS layer of the bond pad's opening
BOND_PADS = ("bondpad_70x70", "pager_bondpad")  # the platform's and the project's own

# Each DEF orientation turns a point of the master's own frame. A shift then puts the
# lower-left corner of the turned box on the placement.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


# READERS
def read_lef(paths):
    masters = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
            foreign = re.search(r"FOREIGN\s+\S+\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(kind.group(1).split()) if kind else "CORE",
                "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
                "foreign": (float(foreign.group(1)), float(foreign.group(2))) if foreign else (0.0, 0.0),
            }
    return masters


def read_def(path):
    """Die, placed components, ports and the connections of every net, in um."""
    layout = {"units": 1000.0, "die": None, "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    reading = False
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;", text)
                if match:
                    section = match.group(1)
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [float(value) / layout["units"] for value in re.findall(r"-?\d+", text)]
                    layout["die"] = tuple(values[:4])
                continue
            if text.startswith("END " + section):
                section = None
                continue

            # Nets: only the connection list at the head of each net is read.
            if section in ("NETS", "SPECIALNETS"):
                if text.startswith("- "):
                    name = text.split()[1]
                    statement = text[2 + len(name):]
                    reading = True
                elif not reading:
                    continue
                else:
                    statement = text
                head = re.split(r"[+;]", statement)[0]
                connections = layout["nets"].setdefault(name, [])
                connections += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if head != statement:
                    reading = False
                continue

            statement += " " + text
            if not text.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                if match:
                    layout["components"][match.group(1)] = {
                        "master": match.group(2),
                        "x": float(place.group(1)) / layout["units"] if place else None,
                        "y": float(place.group(2)) / layout["units"] if place else None,
                        "orient": place.group(3) if place else None,
                    }
            elif section == "PINS":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                use = re.search(r"\+\s+USE\s+(\w+)", statement)
                if match:
                    layout["pins"][match.group(1)] = {
                        "net": match.group(2),
                        "direction": direction.group(1) if direction else "INPUT",
                        "use": use.group(1) if use else "SIGNAL",
                    }
            statement = ""
    if layout["die"] is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return layout


# GEOMETRY
def box(component, master):
    return placed(component, master, (0.0, 0.0, master["width"], master["height"]))


def centre(area):
    return (area[0] + area[2]) / 2, (area[1] + area[3]) / 2


def side_of(point, die):
    distances = {
        "west": point[0] - die[0],
        "south": point[1] - die[1],
        "east": die[2] - point[0],
        "north": die[3] - point[1],
    }
    return min(distances, key=distances.get)


def along(side, point):
    return point[1] if side in ("west", "east") else point[0]


def placed(component, master, area):
    """A box of the master's own frame where the layout puts it, in die coordinates."""
    turn = ORIENTATIONS[component["orient"]]
    frame = [turn(x, y) for x in (0.0, master["width"]) for y in (0.0, master["height"])]
    shift = (component["x"] - min(x for x, _ in frame), component["y"] - min(y for _, y in frame))
    corners = [turn(x, y) for x in (area[0], area[2]) for y in (area[1], area[3])]
    xs = [x + shift[0] for x, _ in corners]
    ys = [y + shift[1] for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


# BOND PAD OPENINGS
def read_openings(streams, masters, names):
    """The passivation opening of each named bond pad in its own frame, from the first stream that holds it."""
    import klayout.db

    openings = {}
    for path in streams:
        if not pathlib.Path(path).is_file():
            raise SystemExit(f"{path}: no such stream")
        stream = klayout.db.Layout()
        stream.read(str(path))
        for name in names:
            if name in openings or not stream.has_cell(name):
                continue
            layer = stream.find_layer(*PASSIVATION)
            shapes = klayout.db.Region()
            if layer is not None:
                shapes = klayout.db.Region(stream.cell(name).begin_shapes_rec(layer))
            shapes.merge()
            if shapes.count() != 1 or not shapes.is_box():
                raise SystemExit(f"{path}: {name} has {shapes.count()} shapes on the passivation layer "
                                 f"{PASSIVATION[0]}/{PASSIVATION[1]}, not one rectangle")
            area = shapes.bbox().to_dtype(stream.dbu)
            openings[name] = (area.left, area.bottom, area.right, area.top)
    missing = sorted(set(names) - set(openings))
    if missing:
        raise SystemExit(f"no stream given holds the bond pad {', '.join(missing)} "
                         f"(streams: {', '.join(str(path) for path in streams) or 'none'})")

    # The stream's cell must share the LEF frame that the DEF places.
    for name in names:
        master = masters[name]
        if master["origin"] != (0.0, 0.0) or master["foreign"] != (0.0, 0.0):
            raise SystemExit(f"{name}: LEF origin {master['origin']} and stream offset {master['foreign']}, "
                             "only (0, 0) is read")
        area = openings[name]
        if area[0] < 0.0 or area[1] < 0.0 or area[2] > master["width"] or area[3] > master["height"]:
            raise SystemExit(f"{name}: opening {area} lies outside its LEF box "
                             f"{master['width']} x {master['height']} um")
    return openings


# PAD RING
def bond_pads(layout, masters):
    """Each bond pad with its port or supply, its box and its side."""
    net_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance not in ("PIN", "*"):
                net_of.setdefault(instance, net)
    port_of = {pin["net"]: name for name, pin in layout["pins"].items()}
    pads = []
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "COVER":
            continue
        area = box(component, master)
        net = net_of.get(name)
        if net not in port_of:
            raise SystemExit(f"bond pad {name} is on net {net}, which has no port")
        pads.append({"instance": name, "port": port_of[net], "box": area,
                     "side": side_of(centre(area), layout["die"])})
    return pads


def pad_rows(layout, masters, streams):
    """The pinout rows, side by side in the floorplan's order."""
    cells = []
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("PAD") and master["class"] != "PAD SPACER":
            point = centre(box(component, master))
            cells.append((name, component["master"], side_of(point, layout["die"]), point))
    pads = bond_pads(layout, masters)
    if len(pads) != len(cells):
        unread = sorted({component["master"] for name, component in layout["components"].items()
                         if name.startswith("IO_BOND_") and component["master"] not in masters})
        raise SystemExit(f"{len(pads)} bond pads for {len(cells)} pad cells"
                         + (f", no LEF given for {', '.join(unread)}" if unread else ""))
    names = sorted({layout["components"][pad["instance"]]["master"] for pad in pads})
    openings = read_openings(streams, masters, names)

    rows = []
    claimed = set()
    for side in SIDES:
        row = [pad for pad in pads if pad["side"] == side]
        row.sort(key=lambda pad: along(side, centre(pad["box"])))
        for position, pad in enumerate(row, start=1):
            point = centre(pad["box"])
            # The bond pad lies straight outside its pad cell.
            candidates = [cell for cell in cells if cell[2] == side]
            cell = min(candidates, key=lambda cell: abs(along(side, cell[3]) - along(side, point)))
            if cell[0] in claimed:
                raise SystemExit(f"pad cell {cell[0]} is nearest to two bond pads")
            claimed.add(cell[0])
            component = layout["components"][pad["instance"]]
            opening = placed(component, masters[component["master"]], openings[component["master"]])
            middle = centre(opening)
            figures = (middle[0], middle[1], opening[2] - opening[0], opening[3] - opening[1])
            rows.append([side, str(position), pad["port"], cell[0], cell[1], *(um(value) for value in figures)])
    return rows, names


# TABLE
def um(value):
    """Three decimals with halves rounded up, so that a centre on a half nanometre reads the same everywhere."""
    return f"{math.floor(value * 1000.0 + 0.5 + 1e-6) / 1000.0:.3f}"


def rst_table(rows):
    widths = [max(len(COLUMNS[index]), *(len(row[index]) for row in rows)) for index in range(len(COLUMNS))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(name.ljust(width) for name, width in zip(COLUMNS, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(rows, path, source, names):
    cells = " and ".join(f"``{name}``" for name in names)
    header = (
        f"This table is generated by ``make pinout`` with ``flow/pinout.py`` from the final layout {source}. "
        "Pads are numbered along each side in the order in which the floorplan script places them: the west "
        "and east sides from south to north, the south and north sides from west to east. Each bond pad is "
        "given by its passivation opening, where the wire lands. Opening x and opening y give the centre of "
        "the opening in um from the lower-left corner of the die, and size x and size y its extent in um along "
        f"the die's x and y axes. The opening is read from the stream of the bond pad cell ({cells}) and is "
        "placed as the layout places the cell."
    )
    text = textwrap.wrap(header, width=105, break_on_hyphens=False) + [""]
    text += rst_table(rows)
    pathlib.Path(path).write_text("\n".join(text) + "\n")


def read_rst(path):
    rows = []
    rules = 0
    for line in pathlib.Path(path).read_text().splitlines():
        if re.fullmatch(r"=+( +=+)*", line):
            rules += 1
            continue
        if rules == 2 and line.strip():
            rows.append(line.split())
    if rules != 3:
        raise SystemExit(f"{path}: no pinout table")
    return rows


# CHECK
def check(path):
    """The table against the floorplan script's pad order, side by side."""
    rows = read_rst(path)
    faults = []
    for row in rows:
        if len(row) != len(COLUMNS):
            faults.append(f"unreadable row: {' '.join(row)}")
    rows = [row for row in rows if len(row) == len(COLUMNS)]
    for side in SIDES:
        table = [row for row in rows if row[0] == side]
        plan = floorplan.PAD_SIDES[side]
        if [int(row[1]) for row in table] != list(range(1, len(table) + 1)):
            faults.append(f"{side}: positions are not 1 to {len(table)} in order")
        # Centre, length and width columns
        middle, length, width = (6, 8, 7) if side in ("west", "east") else (5, 7, 8)
        try:
            places = [float(row[middle]) for row in table]
            lengths = [float(row[length]) for row in table]
            widths = [float(row[width]) for row in table]
        except ValueError:
            faults.append(f"{side}: an opening is not given in numbers")
            places, lengths, widths = [], [], []
        if places != sorted(places):
            faults.append(f"{side}: bond pads are not listed in order along the side")
        if any(size <= 0.0 for size in lengths + widths):
            faults.append(f"{side}: an opening has no size")
        for index in range(1, len(places)):
            gap = places[index] - places[index - 1] - (lengths[index] + lengths[index - 1]) / 2
            if gap <= 0.0:
                faults.append(f"{side} position {index + 1}: opening overlaps the one before it by {-gap:.3f} um")
        for position in range(max(len(table), len(plan))):
            listed = table[position][2] if position < len(table) else "(none)"
            planned = plan[position] if position < len(plan) else "(none)"
            if listed != planned:
                faults.append(f"{side} position {position + 1}: table {listed}, floorplan {planned}")
        for row in table:
            master = floorplan.SUPPLY_MASTERS.get(row[2])
            if master and row[4] != master:
                faults.append(f"{side} position {row[1]}: {row[2]} pad is {row[4]}, floorplan {master}")
        print(f"pinout-check: {side}: {len(table)} pads in the table, {len(plan)} in the floorplan")
    planned = sum(len(side) for side in floorplan.PAD_SIDES.values())
    print(f"pinout-check: {len(rows)} pads in {path}, {planned} in the floorplan")
    for fault in faults:
        print(f"pinout-check: FAIL {fault}")
    if faults:
        return 1
    print("pinout-check: PASS")
    return 0


def broken_stream(path, cell, opening):
    import klayout.db

    stream = klayout.db.Layout()
    stream.dbu = 0.001
    top = stream.create_cell(cell)
    top.shapes(stream.layer(134, 0)).insert(klayout.db.DBox(0.0, 0.0, 70.0, 70.0))
    if opening:
        top.shapes(stream.layer(*PASSIVATION)).insert(klayout.db.DBox(2.0, 2.0, 68.0, 68.0))
    stream.write(str(path))


def selftest(args):
    """The check must fail on each broken table, and the writer on each stream that lacks the opening."""
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    lines = pathlib.Path(args.table).read_text().splitlines()
    first = next(index for index, line in enumerate(lines) if line.startswith("west "))
    swapped = list(lines)
    names = [lines[first].split()[2], lines[first + 1].split()[2]]
    swapped[first] = lines[first].replace(f" {names[0]} ", f" {names[1]} ", 1)
    swapped[first + 1] = lines[first + 1].replace(f" {names[1]} ", f" {names[0]} ", 1)
    widened = list(lines)
    widened[first] = " ".join(lines[first].split()[:-1] + ["400.000"])
    tables = {
        "swapped": swapped,
        "missing": lines[:first] + lines[first + 1:],
        "opening over its neighbour": widened,
    }
    failed = []
    for number, (name, case) in enumerate(tables.items()):
        broken = folder / f"table_{number}.rst"
        broken.write_text("\n".join(case) + "\n")
        result = subprocess.run([sys.executable, __file__, "check", "--table", str(broken)],
                                capture_output=True, text=True)
        faults = [line for line in result.stdout.splitlines() if line.startswith("pinout-check: FAIL ")]
        print(f"pinout-check-selftest: {name}: check exited {result.returncode}"
              + (f", first: {faults[0][len('pinout-check: FAIL '):]}" if faults else ""))
        if result.returncode != 1 or not faults:
            print(result.stdout + result.stderr)
            failed.append(name)

    # The writer on the layout, with its own streams and with two that lack the opening.
    if args.def_path:
        layout = read_def(args.def_path)
        masters = read_lef(args.lef)
        pads = sorted({layout["components"][pad["instance"]]["master"] for pad in bond_pads(layout, masters)})
        if not pads:
            print(f"pinout-check-selftest: no bond pads in {args.def_path} with the LEF given")
            failed.append("bond pads")
        broken_stream(folder / "other_cell.gds", "pad_of_another_name", True)
        broken_stream(folder / "no_opening.gds", pads[0] if pads else "none", False)
        streams = {
            "the layout's own streams": (args.gds, 0, "PASS"),
            "no stream of the bond pad": ([str(folder / "other_cell.gds")], 1, "no stream given holds"),
            "bond pad without an opening": ([str(folder / "no_opening.gds")], 1, "not one rectangle"),
        }
        for number, (name, (gds, code, message)) in enumerate(streams.items()):
            table = folder / f"written_{number}.rst"
            command = [sys.executable, __file__, "write", "--def", args.def_path, "--lef", *args.lef,
                       "--gds", *gds, "--table", str(table)]
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode == 0:
                result = subprocess.run([sys.executable, __file__, "check", "--table", str(table)],
                                        capture_output=True, text=True)
            output = (result.stdout + result.stderr).strip()
            print(f"pinout-check-selftest: {name} ({', '.join(pads)}): exited {result.returncode}, "
                  f"{output.splitlines()[-1] if output else 'no output'}")
            if result.returncode != code or message not in output:
                print(output[-3000:])
                failed.append(name)

    if failed:
        print(f"pinout-check-selftest: FAIL, {', '.join(failed)}")
        return 1
    print("pinout-check-selftest: PASS, every broken table and stream failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the pinout table from the final layout, or check it.")
    parser.add_argument("action", choices=["write", "check", "selftest"])
    parser.add_argument("--def", dest="def_path", help="the final DEF, to write")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the pad cells and bond pads, to write")
    parser.add_argument("--gds", nargs="*", default=[], help="stream of each bond pad cell that the DEF names")
    parser.add_argument("--run", help="the run whose layout it is, for the table's header")
    parser.add_argument("--table", required=True, help="the RST table")
    parser.add_argument("--out", help="folder for the self-test's tables")
    args = parser.parse_args()
    if args.action == "check":
        return check(args.table)
    if args.action == "selftest":
        return selftest(args)
    layout = read_def(args.def_path)
    rows, names = pad_rows(layout, read_lef(args.lef), args.gds)
    source = f"of run ``{args.run}``" if args.run else f"``{args.def_path}``"
    write_rst(rows, args.table, source, names)
    print(f"pinout: {len(rows)} pads from {args.def_path} into {args.table}, openings of {', '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
