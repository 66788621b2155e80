#!/usr/bin/env python3
import argparse
import collections
import csv
import pathlib
import statistics
import sys

SINK_KINDS = ("flop", "macro", "tdo")


def read_rows(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream))


def spread(values):
    return max(values) - min(values) if values else None


def figure(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Summarize and judge the clock tree of a routed layout.")
    parser.add_argument("--modes", nargs="+", required=True, help="modes whose MODE.sinks.csv and MODE.nets.csv exist")
    parser.add_argument("--data", required=True, help="folder of the arrival and net tables")
    parser.add_argument("--clocks", nargs="+", required=True, help="clocks that must reach sinks")
    parser.add_argument("--skew-clock", default="clk", help="clock whose flop skew is limited")
    parser.add_argument("--skew-limit", type=float, required=True, help="ns")
    parser.add_argument("--fanout-limit", type=int, required=True)
    parser.add_argument("--layout", default="", help="the layout's name for the report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    data = pathlib.Path(args.data)
    failures = []
    lines = [f"Clock tree of {args.layout}", "",
             "Arrival of each clock's rising edge at its port, to every sink, late with the mode's derates (ns).",
             "Skew is the latest less the earliest arrival of the group.", ""]

    # ARRIVALS
    header = f"{'mode':<6} {'corner':<6} {'clock':<8} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7}" \
             f" {'skew':>7} {'flops':>7} {'macros':>7} {'advance':>15} {'tdo':>7}"
    lines += [header, "-" * len(header)]
    extremes = []
    for mode in args.modes:
        for name in (f"{mode}.sinks.csv", f"{mode}.nets.csv"):
            if not (data / name).is_file():
                failures.append(f"{mode}: no {name}, the layout was not read")
        if not (data / f"{mode}.sinks.csv").is_file():
            continue
        rows = read_rows(data / f"{mode}.sinks.csv")
        groups = collections.defaultdict(list)
        for row in rows:
            if row["late_ns"] == "":
                failures.append(f"{mode} {row['corner']}: {row['pin']} has no arrival of {row['clock']}")
                continue
            groups[(row["corner"], row["clock"])].append(row)
        corners = sorted({row["corner"] for row in rows}, reverse=True) or ["slow", "fast"]
        for corner in corners:
            for clock in args.clocks:
                entries = groups.get((corner, clock), [])
                by_kind = {kind: [float(r["late_ns"]) for r in entries if r["kind"] == kind] for kind in SINK_KINDS}
                every = [value for kind in SINK_KINDS for value in by_kind[kind]]
                if not every:
                    failures.append(f"{mode} {corner}: clock {clock} reaches no register or macro clock pin")
                    lines.append(f"{mode:<6} {corner:<6} {clock:<8} {0:>6}")
                    continue
                flops, macros, tdo = by_kind["flop"], by_kind["macro"], by_kind["tdo"]
                flop_mean = statistics.mean(flops) if flops else None
                advance = "-"
                if flops and macros:
                    advance = f"{flop_mean - max(macros):.3f} to {flop_mean - min(macros):.3f}"
                offset = figure(flop_mean - tdo[0]) if flops and tdo else "-"
                lines.append(f"{mode:<6} {corner:<6} {clock:<8} {len(every):>6} {min(every):>7.3f}"
                             f" {statistics.mean(every):>7.3f} {max(every):>7.3f} {figure(spread(every)):>7}"
                             f" {figure(spread(flops)):>7} {figure(spread(macros)):>7} {advance:>15} {offset:>7}")
                others = [r["pin"] for r in entries if r["kind"] not in SINK_KINDS]
                if others:
                    lines.append(f"       {len(others)} other pins on the tree, such as {others[0]}")
                skew = spread(flops)
                if clock != args.skew_clock or skew is None:
                    continue
                if skew > args.skew_limit:
                    failures.append(f"{mode} {corner}: {clock} flop skew {skew:.3f} ns over the limit of "
                                    f"{args.skew_limit} ns")
                if mode == args.modes[0] and corner == "slow":
                    ordered = sorted((r for r in entries if r["kind"] == "flop"), key=lambda r: float(r["late_ns"]))
                    extremes.append((mode, corner, clock, ordered[:3], ordered[-3:]))
    lines += ["", "advance: mean flop arrival less each macro clock pin's arrival",
              "tdo: mean tck flop arrival less the TDO flop's arrival", ""]
    for mode, corner, clock, earliest, latest in extremes:
        lines.append(f"Earliest and latest {clock} flops, {mode} {corner}:")
        for row in earliest + latest:
            lines.append(f"  {float(row['late_ns']):.3f}  level {row['level']:>2}  {row['pin']}")
        lines.append("")

    # TREE
    header = f"{'clock':<8} {'nets':>6} {'levels':>7} {'max fanout':>11} {'no load':>8}"
    lines += ["Clock-tree nets (levels are cells from the port to a sink, the input pad included):", "",
              header, "-" * len(header)]
    structure = {}
    for mode in args.modes:
        path = data / f"{mode}.nets.csv"
        if not path.is_file():
            continue
        nets = read_rows(path)
        for clock in args.clocks:
            own = [n for n in nets if n["clock"] == clock]
            if not own:
                failures.append(f"{mode}: no tree found for clock {clock}")
                continue
            fanout = max(int(n["fanout"]) for n in own)
            for net in own:
                if int(net["fanout"]) > args.fanout_limit:
                    failures.append(f"{clock}: net {net['net']} from {net['driver']} fans out to {net['fanout']}, "
                                    f"over {args.fanout_limit}")
                if int(net["fanout"]) and net["annotated"] != "1":
                    failures.append(f"{mode}: clock net {net['net']} has no parasitics")
            sink_levels = []
            if (data / f"{mode}.sinks.csv").is_file():
                sink_levels = [int(r["level"]) for r in read_rows(data / f"{mode}.sinks.csv") if r["clock"] == clock]
            unloaded = [n["net"] for n in own if n["fanout"] == "0"]
            structure.setdefault(clock, (len(own), max(sink_levels, default=0), fanout, unloaded))
    for clock, (count, levels, fanout, unloaded) in structure.items():
        lines.append(f"{clock:<8} {count:>6} {levels:>7} {fanout:>11} {len(unloaded):>8}")
        for net in unloaded:
            lines.append(f"         net {net} drives nothing")
    lines.append("")

    # VERDICT
    failures = list(dict.fromkeys(failures))
    lines += [f"FAIL {text}" for text in failures]
    lines.append(f"CLOCK REPORT {'FAIL' if failures else 'PASS'}: {args.skew_clock} flop skew limit "
                 f"{args.skew_limit} ns, fanout limit {args.fanout_limit}")
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
