#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import floorplan  # noqa: E402  (the plan's pad order)

SIDES = ["west", "south", "east", "north"]
TURNED = {"E", "W", "FE", "FW"}  # DEF orientations that swap width and height
COLUMNS = ["Side", "Position", "Port or supply", "Pad instance", "Pad cell", "Bond pad x (um)", "Bond pad y (um)"]


# READERS
def read_lef(paths):
    masters = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(kind.group(1).split()) if kind else "CORE",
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
    width, height = master["width"], master["height"]
    if component["orient"] in TURNED:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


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


def pad_rows(layout, masters):
    """The pinout rows, side by side in the floorplan's order."""
    cells = []
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("PAD") and master["class"] != "PAD SPACER":
            point = centre(box(component, master))
            cells.append((name, component["master"], side_of(point, layout["die"]), point))
    rows = []
    for side in SIDES:
        pads = [pad for pad in bond_pads(layout, masters) if pad["side"] == side]
        pads.sort(key=lambda pad: along(side, centre(pad["box"])))
        for position, pad in enumerate(pads, start=1):
            point = centre(pad["box"])
            # The bond pad lies straight outside its pad cell.
            candidates = [cell for cell in cells if cell[2] == side]
            cell = min(candidates, key=lambda cell: abs(along(side, cell[3]) - along(side, point)))
            rows.append([side, str(position), pad["port"], cell[0], cell[1], f"{point[0]:.1f}", f"{point[1]:.1f}"])
    return rows


# TABLE
def rst_table(rows):
    widths = [max(len(COLUMNS[index]), *(len(row[index]) for row in rows)) for index in range(len(COLUMNS))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(name.ljust(width) for name, width in zip(COLUMNS, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(rows, path, source):
    text = [
        f"This table is generated by ``make pinout`` with ``flow/pinout.py`` from the final layout {source}.",
        "Pads are numbered along each side in the order in which the floorplan script places them: the west",
        "and east sides from south to north, the south and north sides from west to east. Bond pad centres are",
        "given in um from the lower-left corner of the die.",
        "",
    ]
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
        coordinate = 6 if side in ("west", "east") else 5
        places = [float(row[coordinate]) for row in table]
        if places != sorted(places):
            faults.append(f"{side}: bond pads are not listed in order along the side")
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


def selftest(path, folder):
    """The check must fail on a table with two pads swapped and on one with a pad missing."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    lines = pathlib.Path(path).read_text().splitlines()
    first = next(index for index, line in enumerate(lines) if line.startswith("west "))
    swapped = list(lines)
    names = [lines[first].split()[2], lines[first + 1].split()[2]]
    swapped[first] = lines[first].replace(f" {names[0]} ", f" {names[1]} ", 1)
    swapped[first + 1] = lines[first + 1].replace(f" {names[1]} ", f" {names[0]} ", 1)
    cases = {
        "swapped": swapped,
        "missing": lines[:first] + lines[first + 1:],
    }
    failed = 0
    for name, case in cases.items():
        broken = folder / f"{name}.rst"
        broken.write_text("\n".join(case) + "\n")
        result = subprocess.run([sys.executable, __file__, "check", "--table", str(broken)],
                                capture_output=True, text=True)
        print(f"pinout-check-selftest: {name}: check exited {result.returncode}")
        if result.returncode != 1 or "FAIL" not in result.stdout:
            print(result.stdout + result.stderr)
            failed += 1
    print("pinout-check-selftest: " + ("FAIL" if failed else "PASS, every broken table failed"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Write the pinout table from the final layout, or check it.")
    parser.add_argument("action", choices=["write", "check", "selftest"])
    parser.add_argument("--def", dest="def_path", help="the final DEF, to write")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the pad cells and bond pads, to write")
    parser.add_argument("--run", help="the run whose layout it is, for the table's header")
    parser.add_argument("--table", required=True, help="the RST table")
    parser.add_argument("--out", help="folder for the self-test's tables")
    args = parser.parse_args()
    if args.action == "check":
        return check(args.table)
    if args.action == "selftest":
        return selftest(args.table, args.out)
    layout = read_def(args.def_path)
    rows = pad_rows(layout, read_lef(args.lef))
    source = f"of run ``{args.run}``" if args.run else f"``{args.def_path}``"
    write_rst(rows, args.table, source)
    print(f"pinout: {len(rows)} pads from {args.def_path} into {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
