#!/usr/bin/env python3
import argparse
import re
import sys

PREFIX = "gate_check: "
RESETS = {"core.u_clk_reset_sync": "clk", "core.u_adc_reset_sync": "adc_clk"}

GATE_LINE = re.compile(
    r"gate (?P<path>\S+(?: \S+)*?) cell (?P<cell>\S+) edges (?P<edges>\d+) open (?P<open>\d+) "
    r"closed (?P<closed>\d+) rises (?P<rises>\d+) violations (?P<violations>\d+) skipped (?P<skipped>\d+) "
    r"first_violation_ns (?P<first>-?[0-9.]+)$")
RESET_LINE = re.compile(
    r"reset (?P<name>\S+) clock (?P<clock>\S+) rises (?P<rises>\d+) judged (?P<judged>\d+) "
    r"at_edge_2 (?P<expected>\d+) wrong (?P<wrong>\d+) unjudged (?P<unjudged>\d+)$")
RELEASE_LINE = re.compile(r"release (?P<name>\S+) rst_n rose at [0-9.]+ ns(, released at \S+ edge 2 \([0-9.]+ ns\)| .*not judged)$")
SCAN_LINE = re.compile(r"scan_enable errors (?P<errors>\d+)$")
ERROR_LINE = re.compile(r"error .+$")
CELL_LINE = re.compile(r"^\s*(sg13g2_s?lgcp_\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")


def gate_name(path):
    """Instance path of a monitored cell, as the netlist names it."""
    name = path.replace("\\", "").replace(" ", "")
    name = re.sub(r"^pager_chip_tb\.dut\.", "", name)
    return re.sub(r"\.u_clock_gate_monitor$", "", name)


def netlist_gates(path):
    gates = {}
    with open(path) as netlist:
        for line in netlist:
            match = CELL_LINE.match(line)
            if match:
                gates[match.group(2).lstrip("\\")] = match.group(1)
    return gates


def judge(args):
    problems = []
    gates = {}
    resets = {}
    errors = []
    scan_errors = None
    releases = 0
    bench = None
    cycles = None

    # READ THE LOG
    with open(args.log, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("BENCH PASS"):
                bench = "PASS"
            elif line.startswith("BENCH FAIL"):
                bench = line
            elif line.startswith("FIGURE cycles "):
                cycles = int(line.split()[2])
            if not line.startswith(PREFIX):
                continue
            body = line[len(PREFIX):]
            if ERROR_LINE.match(body):
                errors.append(body)
                continue
            match = GATE_LINE.match(body)
            if match:
                gates[gate_name(match.group("path"))] = match.groupdict()
                continue
            match = RESET_LINE.match(body)
            if match:
                resets[match.group("name")] = match.groupdict()
                continue
            if RELEASE_LINE.match(body):
                releases += 1
                continue
            match = SCAN_LINE.match(body)
            if match:
                scan_errors = int(match.group("errors"))
                continue
            problems.append(f"unparsed line: {line}")

    # BENCH RUN
    if args.status != 0:
        problems.append(f"the simulation exited with {args.status}")
    if cycles is None:
        problems.append("the run did not reach its end (no cycle count)")
    if bench != "PASS":
        problems.append(f"the bench did not pass ({bench or 'no verdict'})")

    # CLOCK GATES
    print(f"{args.label}: clock gates, clk edges in functional mode")
    print(f"  {'gate':<52} {'edges':>8} {'open':>8} {'closed':>8} {'rises':>8} {'violations':>10} {'skipped':>8}")
    for name in sorted(gates):
        gate = gates[name]
        print(f"  {name:<52} {gate['edges']:>8} {gate['open']:>8} {gate['closed']:>8} {gate['rises']:>8} "
              f"{gate['violations']:>10} {gate['skipped']:>8}")
        if int(gate["violations"]) != 0:
            problems.append(f"{name}: {gate['violations']} gated clock rises with the gate closed, first at "
                            f"{gate['first']} ns")
    if not gates:
        problems.append("no clock gate reported")

    if args.netlist:
        cells = netlist_gates(args.netlist)
        if not cells:
            problems.append(f"no latch clock gate cell found in {args.netlist}")
        for name in sorted(set(cells) - set(gates)):
            problems.append(f"{name}: in the netlist but not monitored")
        for name in sorted(set(gates) - set(cells)):
            problems.append(f"{name}: monitored but not in the netlist")

    if args.gates_out:
        with open(args.gates_out, "w") as out:
            for name in sorted(gates):
                gate = gates[name]
                out.write(f"{name} {gate['cell']} {gate['edges']} {gate['open']} {gate['closed']} {gate['rises']}\n")

    # RESET SYNCHRONIZERS
    print(f"{args.label}: reset releases after rst_n rises")
    for name, clock in RESETS.items():
        reset = resets.get(name)
        if reset is None:
            problems.append(f"{name}: no report")
            continue
        print(f"  {name:<24} clock {reset['clock']:<8} rst_n rises {reset['rises']:>3}, judged {reset['judged']:>3}, "
              f"at edge 2 {reset['expected']:>3}, elsewhere {reset['wrong']:>3}, not judged {reset['unjudged']:>3}")
        if reset["clock"] != clock:
            problems.append(f"{name}: counted on {reset['clock']}, not {clock}")
        if int(reset["judged"]) == 0:
            problems.append(f"{name}: no release judged")
        if int(reset["wrong"]) != 0 or reset["expected"] != reset["judged"]:
            problems.append(f"{name}: {reset['wrong']} of {reset['judged']} releases not at the second edge")
    for name in sorted(set(resets) - set(RESETS)):
        problems.append(f"{name}: reported but not expected")

    if scan_errors is None:
        problems.append("no internal scan enable report")
    elif scan_errors != 0:
        problems.append(f"internal scan enable high in functional mode at {scan_errors} clk edges")

    for error in errors[:20]:
        problems.append(error)
    if len(errors) > 20:
        problems.append(f"{len(errors) - 20} more errors in {args.log}")

    print(f"{args.label}: bench {bench or 'no verdict'}, {cycles} clk cycles, {len(gates)} clock gates, "
          f"{releases} release lines")
    for problem in problems:
        print(f"{args.label}: FAIL {problem}")
    print(f"{args.label}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def compare(args):
    lists = []
    for path in (args.first, args.second):
        with open(path) as handle:
            lists.append({line.split()[0] for line in handle if line.strip()})
    problems = [f"{name}: only in {args.first}" for name in sorted(lists[0] - lists[1])]
    problems += [f"{name}: only in {args.second}" for name in sorted(lists[1] - lists[0])]
    if not lists[0]:
        problems.append(f"{args.first} lists no gate")
    for problem in problems:
        print(f"gate lists: FAIL {problem}")
    print(f"gate lists: {len(lists[0])} and {len(lists[1])} gates, {'FAIL' if problems else 'the same'}")
    return 1 if problems else 0


def cover(args):
    """Every gate must be closed for a share of its edges and pass a clock edge, over the runs."""
    problems = []
    runs = []
    for path in args.lists:
        gates = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 6 or not all(field.isdigit() for field in fields[2:]):
                    problems.append(f"{path}: unparsed line: {line.rstrip()}")
                    continue
                gates[fields[0]] = [int(field) for field in fields[2:]]
        if not gates:
            problems.append(f"{path} lists no gate")
        runs.append((path, gates))
    names = set().union(*[set(gates) for _, gates in runs]) if runs else set()
    for path, gates in runs:
        for name in sorted(names - set(gates)):
            problems.append(f"{name}: not reported in {path}")
    closed = 0
    opened = 0
    for name in sorted(names):
        edges = sum(gates[name][0] for _, gates in runs if name in gates)
        shut = sum(gates[name][2] for _, gates in runs if name in gates)
        if shut == 0:
            problems.append(f"{name}: never closed in any run")
        elif shut < args.min_closed_share * edges:
            problems.append(f"{name}: closed for {100.0 * shut / edges:.2f}% of its {edges} edges, under "
                            f"{100.0 * args.min_closed_share:.0f}%")
        else:
            closed += 1
        if sum(gates[name][3] for _, gates in runs if name in gates) == 0:
            problems.append(f"{name}: never opened in any run")
        else:
            opened += 1
    for problem in problems:
        print(f"gate cover: FAIL {problem}")
    print(f"gate cover: {len(names)} gates over {len(runs)} runs, {closed} closed for at least "
          f"{100.0 * args.min_closed_share:.0f}% of their edges, {opened} seen open, "
          f"{'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Judge the gate monitor's report of one bench run, compare two gate lists, or check that every gate was closed for a share of its edges and seen open.")
    commands = parser.add_subparsers(dest="command", required=True)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("log")
    judge_parser.add_argument("--label", required=True)
    judge_parser.add_argument("--status", type=int, required=True, help="the simulation's exit status")
    judge_parser.add_argument("--netlist", help="netlist whose latch clock gate cells must all be monitored")
    judge_parser.add_argument("--gates-out", help="file for the monitored gate names")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("first")
    compare_parser.add_argument("second")
    cover_parser = commands.add_parser("cover")
    cover_parser.add_argument("lists", nargs="+", help="gate lists of the runs, from judge --gates-out")
    # Every gate stands in front of a bank that holds for most of a slot, and over the
    # three runs the least-closed gate is closed for over half of its edges. One closed
    # only after each reset, for a cycle, has an enable stuck open.
    cover_parser.add_argument("--min-closed-share", type=float, default=0.10,
                              help="least share of its edges for which each gate must be closed")
    args = parser.parse_args()
    if args.command == "cover":
        return cover(args)
    return judge(args) if args.command == "judge" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
