#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys

# Controller order of a run, as the probe in tests/power names the ports.
PORTS = ("sample_ram_0.A", "sample_ram_0.B", "sample_ram_1.A", "sample_ram_1.B", "carrier_state_ram",
         "timing_state_ram", "hop_pattern_ram", "symbol_ram_0", "symbol_ram_1")
CLOCKS = ("clk", "adc_clk", "tck")
AGREEMENT = 0.01  # largest relative difference between the window table and the grid analysis


class CheckError(Exception):
    pass


# BENCH LOGS
def read_log(path):
    """Return the figures, clock periods and BIST enable edges that a bench run printed."""
    try:
        text = pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read the bench log: {error}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        failure = re.search(r"^BENCH FAIL.*$", text, re.M)
        raise CheckError(f"{path}: the bench did not pass ({failure.group(0) if failure else 'no verdict'})")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}
    clocks = {name: float(value) for name, value in re.findall(r"^CLOCK (\w+) (\S+) ns$", text, re.M)}
    edges = [(port, state == "on", float(time))
             for port, state, time in re.findall(r"^BIST (\S+) +(on|off) (\S+) ns$", text, re.M)]
    return {"figures": figures, "clocks": clocks, "edges": edges}


# WINDOWS
def mbist_run(edges):
    """The first complete run: each port enabled once, in the controller's order."""
    for first, (port, on, _) in enumerate(edges):
        if port != PORTS[0] or not on:
            continue
        sequence = edges[first:first + 2 * len(PORTS)]
        expected = [(name, state) for name in PORTS for state in (True, False)]
        if [(name, state) for name, state, _ in sequence] == expected:
            return [(PORTS[index], sequence[2 * index][2], sequence[2 * index + 1][2]) for index in range(len(PORTS))]
    raise CheckError("the MBIST run has no complete sequence of the nine macro ports")


def plan_windows(workload, mbist):
    """The workload's search window, and the MBIST run cut into windows of the same length.

    The run is split at each port's enable, and every port's share into full windows and
    one shorter rest, so that the windows tile the run from the first enable to the last
    release without overlap.
    """
    figures = workload["figures"]
    if "search_start_ns" not in figures or "search_end_ns" not in figures:
        raise CheckError("the workload run printed no search window")
    start, end = figures["search_start_ns"], figures["search_end_ns"]
    if end <= start:
        raise CheckError(f"the search window {start} to {end} ns is empty")
    length = end - start
    windows = [{"window": "workload", "run": "workload", "port": "", "start_ns": start, "end_ns": end}]

    run = mbist_run(mbist["edges"])
    for index, (port, on, _) in enumerate(run):
        stop = run[index + 1][1] if index + 1 < len(run) else run[-1][2]
        part = 0
        begin = on
        while begin < stop - 1e-6:
            finish = min(begin + length, stop)
            part += 1
            name = f"mbist_{index}_{port.replace('.', '_').lower()}_{part}"
            windows.append({"window": name, "run": "mbist", "port": port, "start_ns": begin, "end_ns": finish})
            begin = finish
    return windows, length


def write_windows(args):
    workload = read_log(args.workload_log)
    mbist = read_log(args.mbist_log)
    windows, length = plan_windows(workload, mbist)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for run in ("workload", "mbist"):
        lines = [f"{w['window']} {w['start_ns']:.3f} {w['end_ns']:.3f}\n" for w in windows if w["run"] == run]
        (out / f"{run}.windows").write_text("".join(lines))
    with open(out / "windows.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=["window", "run", "port", "start_ns", "end_ns"])
        writer.writeheader()
        writer.writerows(windows)
    full = sum(1 for w in windows if w["run"] == "mbist" and abs(w["end_ns"] - w["start_ns"] - length) < 1e-3)
    print(f"power-mbist: search window {length:.0f} ns, MBIST run cut into {len(windows) - 1} windows, {full} of full length")


# ACTIVITY FILES
def clean_saif(raw_path, out_path, scope):
    """Keep the DUT's subtree of a simulator SAIF under the scope pager_chip_tb/dut.

    The simulator writes the bench's scopes too, some of them empty, which the reader
    rejects. Returns the duration in ns, the number of nets and each clock's rate in MHz.
    """
    try:
        lines = pathlib.Path(raw_path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {raw_path}: {error}")
    header = []
    for line in lines:
        if line.lstrip().startswith("(INSTANCE"):
            break
        header.append(line)
    duration = re.search(r"\(DURATION (\d+)\)", "\n".join(header))
    timescale = re.search(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)", "\n".join(header))
    if not duration or not timescale:
        raise CheckError(f"{raw_path}: no duration or timescale")
    unit_ns = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[timescale.group(2)]
    duration_ns = int(duration.group(1)) * unit_ns

    path = scope.split("/")
    stack = []
    block = None
    for line in lines[len(header):]:
        item = line.strip()
        if item.startswith("(INSTANCE "):
            stack.append(item.split(None, 1)[1])
            if stack == path:
                block = []
        elif item == "(NET":
            stack.append("(NET")
        elif item == ")":
            if not stack:
                continue
            if stack == path:
                block.append(line)
                break
            stack.pop()
        if block is not None:
            block.append(line)
    else:
        raise CheckError(f"{raw_path}: the scope {scope} is missing or cut short")

    # empty scopes, innermost first
    changed = True
    while changed:
        changed = False
        kept = []
        for line in block:
            if line.strip() == ")" and kept and kept[-1].strip().startswith("(INSTANCE "):
                kept.pop()
                changed = True
                continue
            kept.append(line)
        block = kept

    block[0] = "  (INSTANCE dut"
    nets = [line for line in block if re.match(r"\s*\((?!INSTANCE |NET$)\S+ \(T0", line)]
    rates = {}
    for clock in CLOCKS:
        match = re.search(rf"^\s*\({clock} \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)$", "\n".join(block[:400]), re.M)
        rates[clock] = int(match.group(1)) / 2 / duration_ns * 1e3 if match else 0.0
    text = "\n".join(header + [" (INSTANCE pager_chip_tb"] + block + [" )", ")", ""])
    pathlib.Path(out_path).write_text(text)
    return duration_ns, len(nets), rates


def clean_files(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    for raw in args.raw:
        name = pathlib.Path(raw).stem
        duration, nets, rates = clean_saif(raw, out / f"{name}.saif", args.scope)
        rows.append({"window": name, "duration_ns": f"{duration:.3f}", "nets": nets,
                     **{f"{clock}_mhz": f"{rates[clock]:.3f}" for clock in CLOCKS}})
    with open(args.summary, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=["window", "duration_ns", "nets"] + [f"{c}_mhz" for c in CLOCKS])
        writer.writeheader()
        writer.writerows(rows)
    print(f"power-mbist: {len(rows)} activity files, {min(int(r['nets']) for r in rows)} to "
          f"{max(int(r['nets']) for r in rows)} nets each")


# ANALYSIS RESULTS
def read_csv(path, what):
    try:
        with open(path, newline="") as stream:
            return list(csv.DictReader(stream))
    except OSError as error:
        raise CheckError(f"cannot read the {what}: {error}")


def read_grid(folder):
    """Core power, annotation and per-rail drop and largest current of one grid analysis."""
    folder = pathlib.Path(folder)
    try:
        summary = (folder / "power.txt").read_text()
        log = (folder / "power_grid.log").read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"the grid analysis left no result: {error}")
    power = re.search(r"^core power: (\S+) mW", summary, re.M)
    annotated = re.search(r"^annotation: .*\bsaif\s+(\d+)", summary, re.M)
    counts = [int(n) for n in re.findall(r"\b\S+\s+(\d+)", summary.split("annotation:", 1)[-1].splitlines()[0])]
    if not power or not annotated or not counts:
        raise CheckError(f"{folder}/power.txt has no core power or annotation")
    rails = {}
    for net, drop in re.findall(r"^#+ IR report #+\nNet\s*: (\S+)\n(?:(?!#).*\n)*?Percentage drop\s*: (\S+) %", log, re.M):
        rails.setdefault(net, {})["drop_pct"] = float(drop)
    for net, current in re.findall(r"^#+ EM analysis #+\nNet\s*: (\S+)\n(?:(?!#).*\n)*?Maximum current\s*: (\S+) A", log, re.M):
        rails.setdefault(net, {})["current_ma"] = float(current) * 1e3
    if not rails or any(len(rail) != 2 for rail in rails.values()):
        raise CheckError(f"{folder}/power_grid.log has no complete IR and EM report")
    return {"core_mw": float(power.group(1)), "annotated": int(annotated.group(1)), "pins": sum(counts),
            "rails": rails}


def check_table(args):
    """Check that every window was read and annotated, and return the windows and figures."""
    windows = read_csv(args.windows, "window list")
    table = {row["window"]: row for row in read_csv(args.table, "power table")}
    problems = []

    # every window read, and annotated
    for window in windows:
        row = table.get(window["window"])
        if row is None:
            problems.append(f"window {window['window']}: missing from the power table")
            continue
        if row["error"]:
            problems.append(f"window {window['window']}: activity not read ({row['error']})")
            continue
        annotated, pins = int(row["annotated"]), int(row["pins"])
        share = annotated / pins if pins else 0.0
        row["share"] = share
        if share < args.min_annotation:
            problems.append(f"window {window['window']}: activity annotates {annotated} of {pins} pins "
                            f"({100 * share:.1f}%), under {100 * args.min_annotation:.0f}%")
    if problems:
        raise CheckError("; ".join(problems))

    # figures
    workload = next((w for w in windows if w["run"] == "workload"), None)
    tiles = [w for w in windows if w["run"] == "mbist"]
    if workload is None or not tiles:
        raise CheckError("the window list needs the workload window and the MBIST windows")
    length = float(workload["end_ns"]) - float(workload["start_ns"])
    full = [w for w in tiles if abs(float(w["end_ns"]) - float(w["start_ns"]) - length) < 1e-3]
    if not full:
        raise CheckError("no MBIST window as long as the search window")
    busiest = max(full, key=lambda w: float(table[w["window"]]["core_mw"]))
    return windows, table, workload, tiles, busiest


def busiest_window(args):
    _, _, _, _, busiest = check_table(args)
    print(busiest["window"])


def judge(args):
    windows, table, workload, tiles, busiest = check_table(args)
    activity = {row["window"]: row for row in read_csv(args.activity, "activity summary")} if args.activity else {}
    peak = float(table[workload["window"]]["core_mw"])
    mbist = float(table[busiest["window"]]["core_mw"])
    span = sum(float(w["end_ns"]) - float(w["start_ns"]) for w in tiles)
    average = sum(float(table[w["window"]]["core_mw"]) * (float(w["end_ns"]) - float(w["start_ns"])) for w in tiles) / span
    problems = []

    grids = {}
    for run, folder in (("workload", args.grid_workload), ("mbist", args.grid_mbist)):
        if not folder:
            continue
        grid = read_grid(folder)
        if grid["annotated"] < args.min_annotation * grid["pins"]:
            problems.append(f"grid analysis of the {run} window: activity annotates {grid['annotated']} of "
                            f"{grid['pins']} pins, under {100 * args.min_annotation:.0f}%")
        reference = peak if run == "workload" else mbist
        if abs(grid["core_mw"] - reference) > AGREEMENT * reference:
            problems.append(f"grid analysis of the {run} window gives {grid['core_mw']:.2f} mW against "
                            f"{reference:.2f} mW in the window table")
        grids[run] = grid
    if problems:
        raise CheckError("; ".join(problems))

    below = mbist < peak
    report = build_report(args, windows, table, activity, workload, busiest, tiles, peak, mbist, average, span, grids, below)
    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text(report)
    print(report, end="")
    return below


# REPORT
def build_report(args, windows, table, activity, workload, busiest, tiles, peak, mbist, average, span, grids, below):
    runs = args.runs or {}
    figures = runs.get("workload", {}).get("figures", {})
    start, end = float(workload["start_ns"]), float(workload["end_ns"])
    lines = ["MBIST power against the functional peak",
             "Typical corner (1.2 V, 25 C), routed netlist with its extracted parasitics, pads left out.",
             "Power in mW; sequential is the flops with their clock pins, clock tree the buffers and gates."]
    if args.netlist_note:
        lines.append(f"Netlist: {args.netlist_note}.")
    if "search_cycles" in figures:
        lines.append(f"Workload search: {figures['search_cycles']:.0f} cycles.")

    # figures
    lines.append("")
    lines.append(f"  {'':24s}{'core':>8s}{'SRAM':>8s}{'sequential':>12s}{'combinational':>15s}{'clock tree':>12s}")
    for label, window in (("functional peak", workload), ("MBIST, busiest window", busiest)):
        row = table[window["window"]]
        lines.append(f"  {label:24s}{float(row['core_mw']):8.2f}{float(row['macro_mw']):8.2f}"
                     f"{float(row['sequential_mw']):12.2f}{float(row['combinational_mw']):15.2f}{float(row['clock_mw']):12.2f}")
    lines.append(f"  {'MBIST, whole run':24s}{average:8.2f}")
    lines.append("")
    lines.append(f"Functional peak: the workload's search window, {start / 1e3:.3f} to {end / 1e3:.3f} us of its run "
                 f"({end - start:.0f} ns).")
    lines.append(f"MBIST: the busiest of {len(tiles)} windows that tile the first complete run ({span / 1e3:.1f} us), "
                 f"{busiest['port']} under test, {float(busiest['start_ns']) / 1e3:.3f} to "
                 f"{float(busiest['end_ns']) / 1e3:.3f} us of its run.")
    lines.append(f"Ratio of the busiest MBIST window to the functional peak: {mbist / peak:.3f} "
                 f"(whole run {average / peak:.3f}).")
    lines.append("")
    if below:
        lines.append(f"MBIST stays below the functional peak, by {peak - mbist:.2f} mW, so the grid's IR and EM "
                     "figures at the peak cover it.")
    else:
        lines.append(f"MBIST does not stay below the functional peak: it draws {mbist - peak:.2f} mW more, so the "
                     "grid's IR and EM figures, which used the functional peak, do not cover MBIST.")

    # clocks
    lines.append("")
    lines.append("Clock rates, from each clock pin's toggles in the window (the bench's period in parentheses):")
    for run, window in (("workload", workload["window"]), ("mbist", busiest["window"])):
        rates = activity.get(window)
        periods = runs.get(run, {}).get("clocks", {})
        if rates:
            text = ", ".join(f"{clock} {float(rates[clock + '_mhz']):.2f} MHz"
                             + (f" ({periods[clock]:g} ns)" if clock in periods else "") for clock in CLOCKS)
            lines.append(f"  {'workload' if run == 'workload' else 'MBIST':10s}{text}")

    # grid
    if grids:
        rails = sorted(next(iter(grids.values()))["rails"])
        lines.append("")
        lines.append("Grid analysis of both windows (checks/power_grid.tcl, each rail fed at its supply pads):")
        lines.append(f"  {'':10s}{'core':>8s}{'annotated':>11s}" + "".join(
            f"{net + ' drop':>11s}{net + ' max mA':>12s}" for net in rails))
        for run, grid in grids.items():
            lines.append(f"  {'workload' if run == 'workload' else 'MBIST':10s}{grid['core_mw']:8.2f}"
                         f"{100 * grid['annotated'] / grid['pins']:10.2f}%" + "".join(
                             f"{grid['rails'][net]['drop_pct']:10.2f}%{grid['rails'][net]['current_ma']:12.3f}"
                             for net in rails))

    # windows
    lines.append("")
    lines.append("Windows:")
    lines.append(f"  {'window':32s}{'start us':>10s}{'length ns':>11s}{'core':>8s}{'SRAM':>8s}{'pads':>7s}{'annotated':>11s}")
    for window in windows:
        row = table[window["window"]]
        begin = float(window["start_ns"])
        size = float(window["end_ns"]) - begin
        lines.append(f"  {window['window']:32s}{begin / 1e3:10.3f}{size:11.0f}{float(row['core_mw']):8.2f}"
                     f"{float(row['macro_mw']):8.2f}{float(row['pad_mw']):7.2f}{100 * row['share']:10.2f}%")
    lines.append("")
    return "\n".join(lines)


def read_runs(texts):
    runs = {}
    for text in texts or []:
        run, path = text.split("=", 1)
        runs[run] = read_log(path)
    return runs


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("windows", help="plan the windows from the first runs' logs")
    windows.add_argument("--workload-log", required=True)
    windows.add_argument("--mbist-log", required=True)
    windows.add_argument("--out", required=True)

    clean = commands.add_parser("clean", help="keep the DUT's subtree of each window's SAIF")
    clean.add_argument("--scope", required=True)
    clean.add_argument("--out", required=True)
    clean.add_argument("--summary", required=True)
    clean.add_argument("raw", nargs="+")

    pick = commands.add_parser("busiest", help="check the power table and name the busiest MBIST window")
    pick.add_argument("--windows", required=True)
    pick.add_argument("--table", required=True)
    pick.add_argument("--min-annotation", type=float, default=0.9)

    check = commands.add_parser("judge", help="check the analysis and write the report")
    check.add_argument("--windows", required=True)
    check.add_argument("--table", required=True)
    check.add_argument("--activity")
    check.add_argument("--grid-workload")
    check.add_argument("--grid-mbist")
    check.add_argument("--log", action="append", dest="logs", metavar="RUN=LOG")
    check.add_argument("--netlist-note")
    check.add_argument("--min-annotation", type=float, default=0.9)
    check.add_argument("--report")

    args = parser.parse_args()
    try:
        if args.command == "windows":
            write_windows(args)
        elif args.command == "clean":
            clean_files(args)
        elif args.command == "busiest":
            busiest_window(args)
        else:
            args.runs = read_runs(args.logs)
            if not judge(args):
                print("power-mbist: FAIL, MBIST draws more than the functional peak")
                return 1
            print("power-mbist: PASS")
    except CheckError as error:
        print(f"power-mbist: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
