#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import pinout  # noqa: E402  (the DEF and LEF readers)

HERE = pathlib.Path(__file__).resolve().parent
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift", "mbist"]
CLOCKS = {"clk", "adc_clk", "tck"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE ANTENNACELL", "PAD SPACER", "COVER"}  # no logic function
BOND_PAD_LAYER = "TopMetal2"
TOLERANCE_UM = 0.001
TIMEOUT_S = 900


def view_files(folder):
    files = {"gds": folder / "pager_chip.gds", "abstract": folder / "pager_chip.lef",
             "netlist": folder / "pager_chip.v", "physical": folder / "pager_chip_physical.v"}
    for corner in CORNERS:
        files[f"liberty {corner}"] = folder / f"pager_chip_{corner}.lib"
        files[f"spef {corner}"] = folder / f"pager_chip_{corner}.spef"
    for mode in MODES:
        files[f"sdc {mode}"] = folder / f"pager_chip_{mode}.sdc"
    return files


class Report:
    def __init__(self):
        self.faults = []

    def say(self, view, text):
        print(f"views-check: {view}: {text}")

    def fault(self, view, text):
        self.faults.append(f"{view}: {text}")
        print(f"views-check: FAIL {view}: {text}")

    def expect(self, condition, view, text):
        if not condition:
            self.fault(view, text)
        return condition


# SESSIONS
def session(command, env, log, allowed=()):
    """Runs a reading session and returns its CHECK lines; a crash, an error or a time-out fails."""
    try:
        result = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True,
                                timeout=TIMEOUT_S, cwd=log.parent)
        output = result.stdout + result.stderr
        code = result.returncode
    except FileNotFoundError as error:
        output, code = str(error), 127
    except subprocess.TimeoutExpired:
        output, code = f"time-out after {TIMEOUT_S} s", 124
    log.write_text(output)
    problems = []
    if code != 0:
        problems.append(f"{command[0]} exited {code}")
    if not re.search(r"^CHECK done$", output, re.M):
        problems.append("the session did not finish")
    # Tools print errors and warnings in two forms ([ERROR ABC-123] and Error: / Warning 123:).
    for line in output.splitlines():
        if re.match(r"(\[ERROR|Error)", line):
            problems.append(line)
        elif re.match(r"(\[WARNING|Warning)", line) and not expected_warning(line, allowed):
            problems.append(line)
    lines = [line.split()[1:] for line in output.splitlines() if line.startswith("CHECK ")]
    return lines, output, problems[:10]


def expected_warning(line, allowed):
    """Warnings of the kit's own files, which every reader of them gives, and those a step allows."""
    if re.search(r"ODB-9700|ODB-9709|XDG_RUNTIME_DIR", line):
        return True
    return any(re.search(pattern, line) for pattern in allowed)


# EXPECTATIONS FROM THE LAYOUT
def expected(def_path, lefs):
    layout = pinout.read_def(def_path)
    masters = pinout.read_lef(lefs)
    counts = collections.Counter(component["master"] for component in layout["components"].values())
    physical = {master for master in counts if masters.get(master, {}).get("class") in PHYSICAL_CLASSES}
    ports = {name: pin for name, pin in layout["pins"].items()}
    pads = collections.defaultdict(list)
    for pad in pinout.bond_pads(layout, masters):
        pads[pad["port"]].append(pad["box"])
    unknown = sorted(set(counts) - set(masters))
    return {"die": layout["die"], "counts": counts, "physical": physical, "ports": ports, "pads": pads,
            "unknown": unknown}


def board_verilog(ports, path):
    """A board that holds only the chip, with one net for each signal port."""
    buses = collections.defaultdict(int)
    directions = {}
    for name, pin in ports.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        buses[base] = max(buses[base], int(match.group(2)) + 1) if match else 0
        directions[base] = pin["direction"].lower()
    lines = [f"module board ({', '.join(sorted(buses))});"]
    for base in sorted(buses):
        width = f"[{buses[base] - 1}:0] " if buses[base] else ""
        lines.append(f"  {directions[base]} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"  pager_chip chip ({connections});", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


# CHECKS
def check_liberty(report, corner, lines, output, layout):
    view = f"liberty {corner}"
    library = [line[1] for line in lines if line[0] == "library"]
    report.expect(library == [f"pager_chip_{corner}"], view, f"library {library}, not pager_chip_{corner}")
    pins = {line[1]: line[2] for line in lines if line[0] == "pin"}
    buses = {name.split("[")[0] for name in pins if "[" in name}
    pins = {name: direction for name, direction in pins.items() if name not in buses}
    wanted = {name: pin["direction"].lower() for name, pin in layout["ports"].items()
              if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(wanted) | set(pins)):
        report.expect(pins.get(name) == wanted.get(name), view,
                      f"pin {name} is {pins.get(name, 'missing')}, the layout has {wanted.get(name, 'none')}")
    # The first path ends at tdo and starts at the falling tck edge (50 ns); the second
    # ends at the capture of adc_i[0] by the rising adc_clk edge at 50 ns.
    paths = output.split("Startpoint:")[1:]
    arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", paths[0], re.M) if len(paths) == 2 else None
    required = re.search(r"^\s+(-?[\d.]+)\s+data required time", paths[1], re.M) if len(paths) == 2 else None
    report.expect(arrival and required, view, "no timing report of tdo and adc_i[0] through the model")
    tdo = float(arrival.group(1)) - 50.0 if arrival else None
    setup = 50.0 - float(required.group(1)) if required else None
    inputs = sum(1 for direction in pins.values() if direction == "input")
    text = f"sta read {len(pins)} signal pins ({inputs} inputs)"
    if tdo is not None and setup is not None:
        text += (f"; on a board that holds only the chip, tdo {tdo:.3f} ns after the falling tck at 10 pF, "
                 f"adc_i[0] setup {setup:.3f} ns before adc_clk at the pins")
    report.say(view, text)
    return tdo


def check_abstract(report, lines, layout):
    view = "abstract"
    macro = [line for line in lines if line[0] == "macro"]
    die = layout["die"]
    size = (die[2] - die[0], die[3] - die[1])
    if not report.expect(len(macro) == 1, view, "no macro pager_chip"):
        return
    _, name, kind, width, height = macro[0]
    report.expect(abs(float(width) - size[0]) < TOLERANCE_UM and abs(float(height) - size[1]) < TOLERANCE_UM,
                  view, f"size {width} x {height} um, the die is {size[0]} x {size[1]} um")
    pins = {line[1]: line[2] for line in lines if line[0] == "pin"}
    directions = {line[1]: line[3] for line in lines if line[0] == "pin"}
    ports = collections.defaultdict(list)
    for line in lines:
        if line[0] == "port":
            report.expect(line[2] == BOND_PAD_LAYER, view, f"pin {line[1]} has a port on {line[2]}")
            ports[line[1]].append(tuple(float(value) for value in line[3:7]))
    for port in sorted(set(layout["ports"]) | set(pins)):
        use = layout["ports"].get(port, {}).get("use", "none")
        report.expect(pins.get(port) == use, view, f"pin {port} is {pins.get(port, 'missing')}, the layout has {use}")
        direction = layout["ports"].get(port, {}).get("direction", "none")
        if use == "SIGNAL" and port in pins:
            report.expect(directions[port] == direction, view,
                          f"pin {port} is an {directions[port]}, the layout has {direction}")
        wanted = sorted(layout["pads"].get(port, []))
        found = sorted(ports.get(port, []))
        same = len(wanted) == len(found) and all(
            max(abs(a - b) for a, b in zip(one, two)) < TOLERANCE_UM for one, two in zip(wanted, found))
        report.expect(same, view, f"pin {port} has {len(found)} ports, the layout {len(wanted)} bond pads there")
    obstructions = sorted({line[1] for line in lines if line[0] == "obstruction"})
    report.expect(obstructions, view, "no obstructions")
    count = sum(len(boxes) for boxes in ports.values())
    report.say(view, f"openroad read macro {name} ({kind}), {width} x {height} um, {len(pins)} pins with "
               f"{count} bond pad ports, obstructions on {', '.join(obstructions)}")


def check_cells(report, view, lines, wanted, tool):
    found = collections.Counter({line[1]: int(line[2]) for line in lines if line[0] == "cells"})
    for master in sorted(set(found) | set(wanted)):
        report.expect(found[master] == wanted[master], view,
                      f"{found[master]} instances of {master}, the layout has {wanted[master]}")
    report.say(view, f"{tool} linked {sum(found.values())} cells of {len(found)} masters "
               f"(the layout: {sum(wanted.values())})")


def connected_pins(netlist):
    """The pins that a Verilog netlist connects to a net, by instance."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist, flags=re.S)
    connected = {}
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        instance = match.group(1).lstrip("\\")
        connected[instance] = {pin for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)) if net}
    return connected


def drop_spef_net(text, net):
    escaped = re.sub(r"([.\[\]$])", r"\\\1", net)
    mapped = re.search(rf"^(\*\d+) {re.escape(escaped)}$", text, re.M)
    name = mapped.group(1) if mapped else escaped
    block = re.search(rf"^\*D_NET {re.escape(name)} .*?^\*END\n", text, re.S | re.M)
    if not block:
        sys.exit(f"views-check-selftest: no parasitics of net {net} to remove")
    return text[:block.start()] + text[block.end():]


def check_spef(report, output, layout, netlist):
    supplies = {name for name, pin in layout["ports"].items() if pin["use"] in ("POWER", "GROUND")}
    parts = re.split(r"^CHECK spef (\S+)$", output, flags=re.M)
    read = dict(zip(parts[1::2], parts[2::2]))
    for corner in CORNERS:
        view = f"spef {corner}"
        text = read.get(corner)
        if not report.expect(text is not None, view, "not read"):
            continue
        counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", text)
        counts = {kind: int(number) for number, kind in counts}
        unannotated = set(re.findall(r"^ (\S+)$", text.split("partially")[0], re.M))
        report.expect(counts.get("partially unannotated") == 0, view,
                      f"{counts.get('partially unannotated')} partially annotated drivers")
        # Beside the supplies, only outputs that the netlist leaves open, such as the free spare
        # cells', may go without parasitics: they drive no wire.
        others = sorted(unannotated - supplies)
        connected = connected_pins(netlist) if others else {}
        wired = [driver for driver in others
                 if "/" not in driver or driver.rsplit("/", 1)[1] in connected.get(driver.rsplit("/", 1)[0], {"?"})
                 or driver.rsplit("/", 1)[0] not in connected]
        report.expect(supplies <= unannotated and not wired, view,
                      f"unannotated drivers that are neither supplies nor open outputs: {wired[:10]}"
                      if wired else f"the supplies {sorted(supplies - unannotated)} are annotated")
        report.say(view, f"openroad read it on the netlist with physical-only cells: every driver annotated "
                   f"but the {len(supplies)} supply ports and {len(others)} open outputs"
                   if supplies <= unannotated and not wired else "openroad read it")


def check_sdc(report, mode, lines):
    view = f"sdc {mode}"
    clocks = {line[1]: float(line[2]) for line in lines if line[0] == "clock"}
    report.expect(set(clocks) == CLOCKS, view, f"clocks {sorted(clocks)}, not {sorted(CLOCKS)}")
    report.say(view, "sta read it on the netlist from another folder: clocks "
               + ", ".join(f"{name} {period:g} ns" for name, period in sorted(clocks.items())))


def check_gds(report, path, layout):
    import klayout.db

    view = "gds"
    stream = klayout.db.Layout()
    try:
        stream.read(str(path))
    except RuntimeError as error:
        report.fault(view, f"KLayout could not read it: {error}")
        return
    tops = stream.top_cells()
    names = [cell.name for cell in tops]
    if not report.expect(names == ["pager_chip"], view, f"top cells {names}, not pager_chip"):
        return
    area = tops[0].dbbox()
    die = layout["die"]
    report.expect(max(abs(a - b) for a, b in zip((area.left, area.bottom, area.right, area.top), die)) < TOLERANCE_UM,
                  view, f"box {area}, the die is {die}")
    report.say(view, f"KLayout {klayout.db.__version__} read top cell {names[0]}, box ({area.left:g}, "
               f"{area.bottom:g}) to ({area.right:g}, {area.top:g}) um, {len(list(stream.layer_indexes()))} layers")


# SELF-TEST
def drop_block(text, start, end):
    """The text without the first block from a line matching start to the next line matching end."""
    lines = text.splitlines(keepends=True)
    first = next(index for index, line in enumerate(lines) if re.search(start, line))
    last = next(index for index in range(first, len(lines)) if re.search(end, lines[index]))
    return "".join(lines[:first] + lines[last + 1:])


def broken_gds(path, die):
    import klayout.db

    stream = klayout.db.Layout()
    stream.dbu = 0.001
    cell = stream.create_cell("pager_chip")
    cell.shapes(stream.layer(126, 0)).insert(klayout.db.DBox(die[0], die[1], die[2] - 30.0, die[3]))
    stream.write(str(path))


def selftest(args, folder):
    """Each case breaks one view in a copy of the views' folder, or leaves the bond pad's LEF out; the check
    must fail on every one."""
    views = pathlib.Path(args.views).resolve()
    layout = pinout.read_def(args.def_path)
    read = {name: path for name, path in view_files(views).items()}
    masters = pinout.read_lef(args.lef)
    used = sorted({layout["components"][pad["instance"]]["master"] for pad in pinout.bond_pads(layout, masters)})
    if not used:
        sys.exit(f"views-check-selftest: no bond pads in {args.def_path} with the LEF given")
    swapped_pad = next(name for name in pinout.BOND_PADS if name not in used)
    pad_lefs = [lef for lef in args.lef if re.search(rf"^MACRO\s+{used[0]}\s*$", pathlib.Path(lef).read_text(), re.M)]

    def text(name):
        return read[name].read_text()

    cases = {
        "abstract without the tdo pin": ("abstract", "abstract", lambda: drop_block(text("abstract"), r"^  PIN tdo$",
                                                                                  r"^  END tdo$")),
        "abstract of another size": ("abstract", "abstract",
                                     lambda: re.sub(r"SIZE \S+ BY", "SIZE 2300 BY", text("abstract"))),
        "abstract with VDD as a signal": ("abstract", "abstract",
                                          lambda: re.sub(r"(PIN VDD\n(?:.*\n)*?\s*)USE POWER", r"\1USE SIGNAL",
                                                         text("abstract"), count=1)),
        "model with tdo renamed": ("liberty", "liberty slow_1p08V_125C",
                                   lambda: text("liberty slow_1p08V_125C").replace('pin("tdo")', 'pin("tdo_out")')),
        "fast model in place of the slow one": ("liberty", "liberty slow_1p08V_125C",
                                                lambda: text("liberty fast_1p32V_m40C")),
        "netlist without one inverter": ("netlist", "netlist",
                                         lambda: drop_block(text("netlist"), r"^ sg13g2_inv_1 ", r"\);$")),
        "physical netlist without one decap": ("physical", "physical",
                                               lambda: drop_block(text("physical"), r"^ sg13g2_decap_8 ", r"\);$")),
        f"physical netlist with one {swapped_pad}": ("physical", "physical",
                                                    lambda: re.sub(rf"^ {used[0]} ", f" {swapped_pad} ",
                                                                   text("physical"), count=1, flags=re.M)),
        "parasitics cut short": ("spef", "spef typ_1p20V_25C",
                                 lambda: "".join(text("spef typ_1p20V_25C").splitlines(keepends=True)[:200000])),
        "parasitics without one signal net": ("spef", "spef fast_1p32V_m40C",
                                              lambda: drop_spef_net(text("spef fast_1p32V_m40C"),
                                                                    "core.u_clk_reset_sync.stable")),
        "constraints on a port that does not exist": ("sdc", "sdc shift",
                                                      lambda: text("sdc shift").replace("[get_ports tck]",
                                                                                        "[get_ports tck_pad]")),
        "constraints that source another file": ("sdc", "sdc mbist",
                                                 lambda: "set mode mbist\nsource constraints/pager_chip.common.sdc\n"),
        "stream of another size": ("gds", "gds", None),
        "stream missing": ("gds", "gds", "missing"),
        f"layout read without the LEF of {used[0]}": ("gds", None, None),
    }
    failed = []
    for number, (case, (kind, name, make)) in enumerate(cases.items()):
        case_folder = folder / f"case_{number}"
        case_folder.mkdir(parents=True)
        for other, path in read.items():
            if other != name:
                (case_folder / path.name).symlink_to(path)
        lefs = args.lef
        if name is None:
            lefs = [lef for lef in args.lef if lef not in pad_lefs]
        elif make == "missing":
            pass
        elif make is None:
            broken_gds(case_folder / read[name].name, layout["die"])
        else:
            (case_folder / read[name].name).write_text(make())
        command = [sys.executable, __file__, "--views", str(case_folder), "--def", args.def_path,
                   "--lef", *lefs, "--lib", *args.lib, "--out", str(case_folder / "logs"),
                   "--threads", str(args.threads), "--only", kind]
        result = subprocess.run(command, capture_output=True, text=True)
        faults = [line for line in result.stdout.splitlines() if line.startswith("views-check: FAIL ")]
        print(f"views-check-selftest: {case}: exit {result.returncode}, {len(faults)} faults"
              + (f", first: {faults[0][len('views-check: FAIL '):]}" if faults else ""))
        if result.returncode != 1 or not faults:
            failed.append(case)
            print(result.stdout[-3000:] + result.stderr[-3000:])
    if failed:
        print(f"views-check-selftest: FAIL, the check passed {len(failed)} broken views: {', '.join(failed)}")
        return 1
    print(f"views-check-selftest: PASS, the check failed all {len(cases)} broken views")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view with the tool an integrator uses.")
    parser.add_argument("--views", required=True, help="the views' folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that the views were written from")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell, pad and SRAM LEF")
    parser.add_argument("--lib", nargs="+", required=True, help="slow-corner Liberty of cells, pads, SRAMs, bond pad")
    parser.add_argument("--out", help="folder for the sessions' logs")
    parser.add_argument("--selftest", help="break each view in turn in copies under this folder")
    parser.add_argument("--only", nargs="*", help="some views only (gds abstract netlist physical liberty spef sdc)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if args.selftest:
        return selftest(args, pathlib.Path(args.selftest).resolve())
    folder = pathlib.Path(args.views)
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    kinds = set(args.only or ["gds", "abstract", "netlist", "physical", "liberty", "spef", "sdc"])
    report = Report()

    files = {name: path.resolve() for name, path in view_files(folder).items() if name.split()[0] in kinds}
    if "spef" in kinds:
        kinds.add("physical")
        files["physical"] = (folder / "pager_chip_physical.v").resolve()
    for name, path in files.items():
        if report.expect(path.is_file(), name, f"no file {path}"):
            report.say(name, f"{path.name}, {path.stat().st_size:,} bytes")
    if report.faults:
        print(f"views-check: FAIL, {len(report.faults)} problems")
        return 1

    layout = expected(args.def_path, args.lef)
    if layout["unknown"]:
        report.fault("layout", f"no LEF given for {', '.join(layout['unknown'][:10])}")
        print(f"views-check: FAIL, {len(report.faults)} problems")
        return 1
    board = out / "board.v"
    board_verilog(layout["ports"], board)
    tcl = str(HERE / "views_check.tcl")
    sta = ["sta", "-no_init", "-exit", tcl]
    openroad = ["openroad", "-no_init", "-exit", tcl]
    libs = " ".join(str(pathlib.Path(lib).resolve()) for lib in args.lib)
    lefs = [str(pathlib.Path(lef).resolve()) for lef in args.lef]
    jobs = {}
    if "abstract" in kinds:
        jobs["abstract"] = (openroad, {"CHECK_STEP": "abstract", "CHECK_VIEW": str(files["abstract"]),
                                       "CHECK_LEFS": lefs[0]})
    if "netlist" in kinds:
        jobs["netlist"] = (sta, {"CHECK_STEP": "netlist", "CHECK_VIEW": str(files["netlist"]), "CHECK_LIBS": libs})
    if "physical" in kinds:
        spefs = " ".join(f"{corner} {files[f'spef {corner}']}" for corner in CORNERS) if "spef" in kinds else ""
        # Only physical-only cells may lack a Liberty view.
        unlinked = [rf"ORD-2011\] LEF master {re.escape(master)} has no liberty" for master in layout["physical"]]
        jobs["physical"] = (openroad, {"CHECK_STEP": "physical", "CHECK_VIEW": str(files["physical"]),
                                       "CHECK_LIBS": libs, "CHECK_LEFS": " ".join(lefs), "CHECK_SPEFS": spefs},
                            unlinked)
    for corner in CORNERS if "liberty" in kinds else []:
        jobs[f"liberty {corner}"] = (sta, {"CHECK_STEP": "liberty", "CHECK_VIEW": str(files[f"liberty {corner}"]),
                                           "CHECK_BOARD": str(board)})
    for mode in MODES if "sdc" in kinds else []:
        jobs[f"sdc {mode}"] = (sta, {"CHECK_STEP": "sdc", "CHECK_VIEW": str(files[f"sdc {mode}"]),
                                     "CHECK_LIBS": libs, "CHECK_NETLIST": str((folder / "pager_chip.v").resolve())})

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {name: pool.submit(session, job[0], job[1], out / f"{name.replace(' ', '_')}.log", *job[2:])
                   for name, job in jobs.items()}
        results = {name: future.result() for name, future in futures.items()}
    for name, (lines, output, problems) in results.items():
        for problem in problems:
            report.fault(name, problem)

    if "gds" in kinds:
        check_gds(report, files["gds"], layout)
    if "abstract" in kinds:
        check_abstract(report, results["abstract"][0], layout)
    logical = collections.Counter({master: count for master, count in layout["counts"].items()
                                   if master not in layout["physical"]})
    if "netlist" in kinds:
        check_cells(report, "netlist", results["netlist"][0], logical, "sta")
    if "physical" in kinds:
        check_cells(report, "physical", results["physical"][0], layout["counts"], "openroad")
        physical = sum(layout["counts"][master] for master in layout["physical"])
        report.say("physical", f"{physical} of them physical-only ({', '.join(sorted(layout['physical']))})")
    if "spef" in kinds:
        check_spef(report, results["physical"][1], layout, files["physical"].read_text())
    delays = {}
    for corner in CORNERS if "liberty" in kinds else []:
        lines, output, _ = results[f"liberty {corner}"]
        delays[corner] = check_liberty(report, corner, lines, output, layout)
    if len(delays) == 3 and None not in delays.values():
        report.expect(delays[CORNERS[0]] > delays[CORNERS[1]] > delays[CORNERS[2]] > 0, "liberty",
                      "tdo delays are not in the order slow, typical, fast")
    for mode in MODES if "sdc" in kinds else []:
        check_sdc(report, mode, results[f"sdc {mode}"][0])

    if report.faults:
        print(f"views-check: FAIL, {len(report.faults)} problems; logs in {out}")
        return 1
    print(f"views-check: PASS, {len(files)} views read; logs in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
