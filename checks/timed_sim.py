#!/usr/bin/env python3
"""Timed netlist simulation: the cell models, the SDF for them, and the judgement of a run.

models Writes a run-time copy of the kit's cell models in which the data checks of a flop
       with an asynchronous reset act only while its reset is released: while RESET_B is
       low the flop ignores D, SCD and SCE, and the kit's checks would report the reset's
       own assertion, which reaches the flops at any phase of the clock.
sdf    Reads the SDF that static timing wrote for one corner and the log of that run, and
       writes the SDF that the simulation reads, with a list of what it changed and what
       stays untimed:
       - each SRAM timing check is put under the condition of the model's check for the
         same clock and data pin, since the Liberty's conditions are written otherwise,
       - a BIST clock pin, which has no read arc in the Liberty, takes the read delay of its
         functional clock pin, since both pins are on one clock net,
       - the data checks of the synchronizers' first stages are taken out, since their data
         is asynchronous by design and their outputs settle in the second stage,
       - for a self-test, the hold limit of one flop's data pin can be raised, or the SRAM
         entries left as static timing wrote them.
judge  Reads the simulator's log and violation file, and fails the run on a failed bench, a
       timing check violation, an annotation that missed an entry the list does not name,
       or a line it cannot parse.
"""
import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

CHECK = re.compile(r"^(\s*)\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE)\s+(.*)\)\s*$")
IOPATH = re.compile(r"^(\s*)\(IOPATH\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
INTERCONNECT = re.compile(r"^(\s*)\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
PORT_EVENT = re.compile(r"^\((?:COND\s+(?P<cond>.+?)\s+)?\((?P<edge>posedge|negedge)\s+(?P<pin>\S+?)\)\)$")
TRIPLE = re.compile(r"\(([^()]*)\)")


def fail(message):
    print(f"timed_sim: FAIL, {message}")
    sys.exit(1)


def plain(name):
    """An SDF name without its escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def top_groups(text):
    """The top-level parenthesized groups and bare words of a text, in order; None if unbalanced."""
    groups, depth, start = [], 0, 0
    for token in re.finditer(r"\(|\)|[^()\s]+", text):
        if token.group() == "(":
            if depth == 0:
                start = token.start()
            depth += 1
        elif token.group() == ")":
            depth -= 1
            if depth < 0:
                return None
            if depth == 0:
                groups.append(text[start:token.end()])
        elif depth == 0:
            groups.append(token.group())
    return None if depth else groups


def port_event(text):
    """(condition, edge, pin) of a check's port; a bare pin, or a conditioned one, may have no edge."""
    text = text.strip()
    match = PORT_EVENT.match(text)
    if match:
        return match.group("cond"), match.group("edge"), match.group("pin")
    match = re.match(r"^\((posedge|negedge)\s+(\S+?)\)$", text)
    if match:
        return None, match.group(1), match.group(2)
    # A conditioned port without an edge: static timing writes it so where the rise and fall
    # limits of a check are equal.
    match = re.match(r"^\(COND\s+(.+?)\s+([^()\s]+)\)$", text)
    if match:
        return match.group(1), None, match.group(2)
    if re.fullmatch(r"[^()\s]+", text):
        return None, None, text
    return None


def event_text(cond, edge, pin):
    port = f"({edge} {pin})" if edge else pin
    return f"(COND {cond} {port})" if cond else port


# MODELS
def strip_comments(text):
    """Verilog text without comments; strings are kept, in which // and /* are no comment."""
    return re.sub(r'//[^\n]*|/\*.*?\*/|("(?:\\.|[^"\\\n])*")',
                  lambda match: match.group(1) or " ", text, flags=re.S)


def read_models(paths):
    """Per module: whether it has a specify block, its path sources and the conditions of its checks."""
    models = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            specify = re.search(r"\bspecify\b(.*?)\bendspecify\b", body, re.S)
            model = {"specify": bool(specify), "sources": set(), "conditions": {}}
            if specify:
                block = specify.group(1)
                for source in re.finditer(r"\(\s*(?:posedge|negedge)?\s*(\w+)\s*[*=]>", block):
                    model["sources"].add(source.group(1))
                for check in re.finditer(r"\$(setuphold|setup|hold|recrem|recovery|removal)\s*\(([^;]*)\)\s*;", block):
                    arguments = [argument.strip() for argument in check.group(2).split(",")]
                    reference, data = arguments[0], arguments[1]
                    if check.group(1) == "setup":
                        reference, data = data, reference
                    ref = re.match(r"(?:posedge|negedge)?\s*(\w+)\s*(?:&&&\s*(.+))?$", reference)
                    dat = re.match(r"(?:posedge|negedge)?\s*(\w+)", data)
                    if not ref or not dat:
                        fail(f"{path}: a check of {name} that does not parse: {check.group(0)}")
                    key = (ref.group(1), dat.group(1))
                    model["conditions"].setdefault(key, set()).add((ref.group(2) or "").strip())
            models[name] = model
    return models


def command_models(args):
    text = Path(args.cells).read_text()
    conditioned = collections.Counter()

    def module(match):
        body = match.group(0)
        if not re.search(r"\binput\b[^;]*\bRESET_B\b", body):
            return body

        def check(found):
            conditioned[match.group(1)] += 1
            return f"{found.group(1)}posedge CLK &&& RESET_B,"

        return re.sub(r"(\$setuphold\s*\(\s*)posedge CLK\s*,(?=\s*(?:posedge|negedge)\s+(?:D|SCD|SCE)\s*,)", check, body)

    text = re.sub(r"^module\s+(\w+).*?^endmodule\b", module, text, flags=re.S | re.M)
    if not conditioned:
        fail(f"{args.cells}: no flop data check found to condition on RESET_B")
    header = (f"// Run-time copy of {args.cells}, written by checks/timed_sim.py models: the data checks\n"
              f"// of flops with RESET_B act only while RESET_B is high.\n")
    Path(args.out).write_text(header + text)
    print(f"cell models: data checks conditioned on RESET_B high in {len(conditioned)} flops "
          f"({sum(conditioned.values())} checks): {' '.join(sorted(conditioned))}")


# STATIC TIMING LOG
def connected_pins(netlist):
    """The pins that the netlist connects to a net, by instance."""
    connected = {}
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\S+)\s*\((.*?)\);", netlist, re.S | re.M):
        instance = match.group(1).lstrip("\\")
        connected[instance] = {pin for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(2)) if net}
    return connected


def read_sta_log(path, physical_only, notes, netlist):
    """Sorts what the parasitics missed; fails on anything it cannot account for."""
    text = Path(path).read_text()
    if "write_sdf: wrote" not in text:
        fail(f"{path}: the SDF was not written")
    for line in text.splitlines():
        if re.match(r"^(Error|\[ERROR)", line):
            fail(f"{path}: {line}")
    unannotated = re.search(r"^Found (\d+) unannotated drivers\.", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.", text, re.M)
    if not unannotated or not partial or "write_sdf: end of parasitic annotation" not in text:
        fail(f"{path}: no parasitic annotation summary")

    # Drivers without parasitics must be outputs that the netlist leaves open, such as the
    # free spare cells' outputs, which drive no wire and need no delay.
    listed = re.findall(r"^ (\S+)/(\w+)$", text[unannotated.end():partial.start()], re.M)
    if len(listed) != int(unannotated.group(1)):
        fail(f"{path}: {unannotated.group(1)} drivers without parasitics counted, {len(listed)} listed")
    if listed:
        connected = connected_pins(netlist)
        unknown = [instance for instance, pin in listed if instance not in connected]
        if unknown:
            fail(f"{path}: drivers without parasitics on instances that the netlist lacks: {' '.join(unknown[:5])}")
        driven = [f"{instance}/{pin}" for instance, pin in listed if pin in connected[instance]]
        if driven:
            fail(f"{path}: {len(driven)} connected drivers without parasitics, such as {' '.join(driven[:5])}")
        notes.append(("NOTE", f"open outputs without a wire, and so without parasitics: {len(listed)}"))

    # Partly annotated nets must be port nets, which run through a bond pad node: the port
    # is their driver or one of their loads.
    section = text[partial.end():].split("write_sdf: end of parasitic annotation", 1)[0]
    nets = []
    for line in section.splitlines():
        if re.match(r"^ \S", line):
            nets.append([line.strip()])
        elif re.match(r"^  \S", line) and nets:
            nets[-1].append(line.strip())
    drivers = [net[0] for net in nets]
    if len(drivers) != int(partial.group(1)):
        fail(f"{path}: {partial.group(1)} partly annotated drivers counted, {len(drivers)} listed")
    inner = [net[0] for net in nets if all("/" in pin for pin in net)]
    if inner:
        fail(f"{path}: partly annotated nets that reach no port: {' '.join(inner[:10])}")
    if drivers:
        notes.append(("MISS", f"port nets timed without their extracted wire, which runs through a bond pad "
                              f"node that the netlist lacks: {len(drivers)}"))

    # SPEF names that the netlist lacks: only instances that the layout alone holds.
    missing = collections.Counter()
    for line in text.splitlines():
        match = re.match(r"^Warning \d+: .*\.spef line \d+, (instance|net) (\S+?)(:\S+)? not found\.$", line)
        if match:
            name = match.group(2)
            prefix = next((prefix for prefix in physical_only if name.startswith(prefix)), None)
            if prefix is None:
                fail(f"{path}: the SPEF names {match.group(1)} {name}, which the netlist lacks")
            missing[prefix] += 1
        elif line.startswith("Warning"):
            notes.append(("NOTE", f"static timing: {line}"))
    for prefix, count in sorted(missing.items()):
        notes.append(("MISS", f"SPEF nodes of layout-only instances {prefix}*, not in the netlist: {count} warnings"))


# SDF
def split_cells(text):
    body = text.rstrip()
    if not body.endswith(")"):
        fail("the SDF does not end with a closing parenthesis")
    body = body[:-1]
    start = body.find("\n (CELL\n")
    if start < 0:
        fail("the SDF holds no cell")
    return body[:start + 1], re.split(r"\n(?= \(CELL\n)", body[start + 1:].rstrip())


def cell_header(cell):
    celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', cell)
    instance = re.search(r"\(INSTANCE\s*([^)]*)\)", cell)
    if not celltype or not instance:
        fail(f"an SDF cell without CELLTYPE or INSTANCE: {cell[:200]}")
    return celltype.group(1), instance.group(1).strip()


def split_check(line):
    """Indent, kind, data event, reference event and value groups of a two-port check."""
    match = CHECK.match(line)
    groups = top_groups(match.group(3))
    if groups is None or len(groups) < 3:
        fail(f"a check that does not parse: {line.strip()}")
    data, reference = port_event(groups[0]), port_event(groups[1])
    if data is None or reference is None:
        fail(f"a check that does not parse: {line.strip()}")
    return match.group(1), match.group(2), data, reference, groups[2:]


def adapt_macro(cell, model, counts):
    """SRAM checks under the model's conditions; BIST clocks take their functional clock's read delay."""
    lines = cell.split("\n")
    iopaths = collections.defaultdict(list)
    for line in lines:
        match = IOPATH.match(line)
        if match:
            iopaths[match.group(2)].append((match.group(3), match.group(4)))
    out = []
    for line in lines:
        match = CHECK.match(line)
        if not match or match.group(2) not in ("SETUP", "HOLD", "SETUPHOLD"):
            out.append(line)
            continue
        indent, kind, (data_cond, data_edge, data_pin), (ref_cond, ref_edge, ref_pin), values = split_check(line)
        if data_cond:
            counts[("NOTE", f"macro checks whose condition on the data pin is dropped, the model's being on "
                            f"the clock pin alone")] += 1
        conditions = model["conditions"].get((bus_base(ref_pin), bus_base(data_pin)))
        if not conditions:
            counts[("MISS", f"macro {kind} checks of {bus_base(data_pin)} to {ref_pin} that the model lacks (left out)")] += 1
            continue
        if len(conditions) != 1:
            fail(f"the model has {len(conditions)} conditions for {ref_pin} and {data_pin}")
        condition = next(iter(conditions))
        if (ref_cond or "") != condition:
            counts[("NOTE", f"macro checks of {bus_base(data_pin)} put under the model's condition "
                            f"'{condition or 'none'}' from the Liberty's '{ref_cond or 'none'}'")] += 1
        out.append(f"{indent}({kind} {event_text(None, data_edge, data_pin)} "
                   f"{event_text(condition or None, ref_edge, ref_pin)} {' '.join(values)})")
    for source in sorted(model["sources"]):
        if source in iopaths:
            continue
        functional = source.replace("_BIST_CLK", "_CLK")
        if functional == source or functional not in iopaths:
            counts[("MISS", f"macro read paths from {source} left at the model's default delay")] += 1
            continue
        last = max(index for index, line in enumerate(out) if IOPATH.match(line))
        indent = IOPATH.match(out[last]).group(1)
        out[last + 1:last + 1] = [f"{indent}(IOPATH {source} {output} {values})" for output, values in iopaths[functional]]
        counts[("NOTE", f"macro read paths from a BIST clock pin given its functional clock pin's delay")] += 1
    return "\n".join(out)


def drop_data_checks(cell, pins, counts):
    out = []
    for line in cell.split("\n"):
        match = CHECK.match(line)
        if match and match.group(2) in ("SETUP", "HOLD", "SETUPHOLD"):
            _, _, (_, _, data_pin), _, _ = split_check(line)
            if data_pin in pins:
                counts[("NOTE", f"synchronizer first-stage {'/'.join(sorted(pins))} checks taken out")] += 1
                continue
        out.append(line)
    return "\n".join(out)


def raise_hold(cell, limit, counts):
    out = []
    for line in cell.split("\n"):
        match = CHECK.match(line)
        if match and match.group(2) == "HOLD":
            indent, kind, (data_cond, data_edge, data_pin), reference, _ = split_check(line)
            if data_pin == "D":
                line = (f"{indent}({kind} {event_text(data_cond, data_edge, data_pin)} {event_text(*reference)} "
                        f"({limit:.4f}::{limit:.4f}))")
                counts["hold"] += 1
        out.append(line)
    return "\n".join(out)


def command_sdf(args):
    notes = []
    read_sta_log(args.sta_log, args.physical_only, notes, strip_comments(Path(args.netlist).read_text()))
    macros = read_models(args.macro_models)
    models = read_models(args.models)
    models.update(macros)

    header, cells = split_cells(Path(args.sdf).read_text())
    divider = re.search(r"\(DIVIDER\s+(\S)\s*\)", header)
    if not divider or divider.group(1) != "/":
        fail("the SDF's hierarchy divider is not /")
    holds = {}
    for item in args.set_hold:
        pattern, _, value = item.rpartition("=")
        holds[pattern] = float(value)
    holds_done = collections.defaultdict(list)
    counts = collections.Counter()
    entries = collections.Counter()
    synchronizers = []
    port_wires = 0
    out = []
    for cell in cells:
        celltype, instance = cell_header(cell)
        name = plain(instance)
        entries["cells"] += 1
        if celltype in macros and not args.no_macro_fit:
            cell = adapt_macro(cell, macros[celltype], counts)
        if name and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.asynchronous):
            synchronizers.append(name)
            cell = drop_data_checks(cell, set(args.asynchronous_pins), counts)
        for pattern, limit in holds.items():
            if name and fnmatch.fnmatchcase(name, pattern):
                changed = collections.Counter()
                cell = raise_hold(cell, limit, changed)
                holds_done[pattern].append((name, changed["hold"]))
        for line in cell.split("\n"):
            if IOPATH.match(line):
                entries["IOPATH"] += 1
            elif CHECK.match(line):
                entries["TIMINGCHECK"] += 1
            elif INTERCONNECT.match(line):
                entries["INTERCONNECT"] += 1
                match = INTERCONNECT.match(line)
                destination = plain(match.group(3))
                if "/" not in destination:
                    # a wire into a port of the top, from an output pad
                    port_wires += 1
                    values = [part for triple in TRIPLE.findall(match.group(4)) for part in triple.split(":")]
                    if any(part.strip() and float(part) != 0.0 for part in values):
                        fail(f"a wire into the port {destination} has a delay: {line.strip()}")
        out.append(cell)
    if args.no_macro_fit:
        notes.append(("NOTE", "self-test: SRAM entries left as static timing wrote them"))
    for pattern, limit in holds.items():
        done = holds_done[pattern]
        if len(done) != 1 or not done[0][1]:
            fail(f"the hold pattern {pattern} matched {len(done)} instances, expected one flop with a D hold check")
        notes.append(("NOTE", f"self-test: hold limit of D raised to {limit:.3f} ns on {done[0][0]} "
                              f"({done[0][1]} checks)"))
    if args.asynchronous and not synchronizers:
        fail(f"no instance matches the synchronizer patterns {' '.join(args.asynchronous)}")

    # Instances whose models have no specify block take no delay and no check.
    netlist = strip_comments(Path(args.netlist).read_text())
    masters = collections.Counter(re.findall(r"^\s*(\w+)\s+\\?[^\s(]+\s*\(", netlist, re.M))
    masters.pop("module", None)
    unknown = sorted(master for master in masters if master not in models)
    if unknown:
        fail(f"netlist cells without a model: {' '.join(unknown)}")
    untimed = {master: count for master, count in masters.items() if not models[master]["specify"]}

    Path(args.out).write_text(header + "\n".join(out) + "\n)\n")
    report = [f"SDF for the simulation: {args.out}",
              f"entries: {entries['cells']} cells, {entries['IOPATH']} IOPATH, {entries['INTERCONNECT']} INTERCONNECT, "
              f"{entries['TIMINGCHECK']} timing checks"]
    report += [f"{kind} {text}" for kind, text in notes]
    report += [f"{kind} {text}: {count}" for (kind, text), count in sorted(counts.items())]
    report.append(f"NOTE synchronizer first stages ({len(synchronizers)}): {' '.join(sorted(synchronizers))}")
    for master, count in sorted(untimed.items()):
        report.append(f"MISS untimed, the model has no specify block: {master} x{count}")
    report.append(f"MISS wires from the output pads into the top's ports, all 0 ns, on no instance pin: {port_wires}")
    Path(args.report).write_text("\n".join(report) + "\n")
    Path(args.expect).write_text(f"port_wires {port_wires}\n")
    print("\n".join(report))


# JUDGEMENT
def command_judge(args):
    log = Path(args.log).read_text(errors="replace")
    expect = dict((name, int(value)) for name, value in
                  (line.split() for line in Path(args.expect).read_text().splitlines()))
    failures = []

    # annotation
    annotation = [line for line in log.splitlines() if re.search(args.annotation_line, line)]
    if len(annotation) != 1:
        fail(f"{args.log}: {len(annotation)} annotation summaries, expected 1")
    print(annotation[0])
    match = re.search(args.annotation_counts, annotation[0])
    if not match:
        fail(f"{args.log}: the annotation summary does not parse")
    count = {name: int(value or 0) for name, value in match.groupdict().items()}
    if count["not_found"] or count["mismatch"] or count["parse_errors"] or count["unresolved"]:
        failures.append("SDF cells or wires that the design lacks, or SDF text that does not parse")
    if count["iopath_applied"] != count["iopath"]:
        failures.append(f"{count['iopath'] - count['iopath_applied']} IOPATH entries not applied")
    if count["checks_applied"] != count["checks"]:
        failures.append(f"{count['checks'] - count['checks_applied']} timing checks not applied")
    if count["wires"] - count["wires_applied"] > expect["port_wires"]:
        failures.append(f"{count['wires'] - count['wires_applied']} INTERCONNECT entries not applied, "
                        f"{expect['port_wires']} listed")
    if count["partial"] or count["not_annotated"] or count["default_rows"]:
        failures.append(f"{count['partial']} instances partly and {count['not_annotated']} not annotated, "
                        f"{count['default_rows']} model paths at their default delay")

    # violations
    summary = [line for line in log.splitlines() if re.search(args.violation_line, line)]
    if len(summary) != 1:
        fail(f"{args.log}: {len(summary)} timing check summaries, expected 1")
    said = int(re.search(args.violation_line, summary[0]).group("violations"))
    report = Path(args.violations)
    if not report.exists():
        fail(f"no violation file {report}")
    rows = report.read_text().splitlines()
    if not rows or rows[0].split("\t") != args.violation_columns:
        fail(f"{report}: the header is not {' '.join(args.violation_columns)}")
    violations = []
    for line in rows[1:]:
        fields = line.split("\t")
        row = dict(zip(args.violation_columns, fields))
        if len(fields) != len(args.violation_columns) or \
                not all(re.fullmatch(r"-?\d+", row[name]) for name in ("t", "limit", "short_by")):
            fail(f"{report}: a line that does not parse: {line}")
        violations.append(row)
    if len(violations) != said:
        fail(f"{report}: {len(violations)} rows, the log says {said} violations")
    scale = {"ps": 1000.0, "ns": 1.0}[args.time_unit]
    for row in violations[:args.show]:
        print(f"VIOLATION {row['check']} at {int(row['t']) / scale:.3f} ns on {row['instance']} ({row['cell']}), "
              f"limit {int(row['limit']) / scale:.3f} ns, short by {int(row['short_by']) / scale:.3f} ns")
    if len(violations) > args.show:
        print(f"VIOLATION and {len(violations) - args.show} more in {report}")
    kinds = collections.Counter(row["check"] for row in violations)
    print(f"timing check violations: {len(violations)}" +
          "".join(f", {kind} {number}" for kind, number in sorted(kinds.items())))
    if violations:
        failures.append(f"{len(violations)} timing check violations")

    # bench
    for line in log.splitlines():
        if re.search(args.bench_lines, line):
            print(line)
    if not re.search(args.bench_pass, log, re.M):
        failures.append("the bench did not pass")
    if args.exit_status != 0:
        failures.append(f"the simulator exited with {args.exit_status}")
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


def command_unwired(args):
    text = Path(args.spef).read_text()
    escaped = re.sub(r"([.\[\]$])", r"\\\1", args.net)
    mapped = re.search(rf"^(\*\d+) {re.escape(escaped)}$", text, re.M)
    name = mapped.group(1) if mapped else args.net
    block = re.search(rf"^\*D_NET {re.escape(name)} .*?^\*END\n", text, re.S | re.M)
    if not block:
        fail(f"{args.spef}: no parasitics of net {args.net}")
    Path(args.out).write_text(text[:block.start()] + text[block.end():])
    print(f"unwired: {args.out} without the parasitics of net {args.net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--cells", required=True, help="the kit's cell models")
    models.add_argument("--out", required=True)

    sdf = commands.add_parser("sdf")
    sdf.add_argument("--sdf", required=True, help="SDF written by static timing")
    sdf.add_argument("--sta-log", required=True)
    sdf.add_argument("--netlist", required=True)
    sdf.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells")
    sdf.add_argument("--macro-models", nargs="+", required=True, help="Verilog models of the SRAM macros")
    sdf.add_argument("--physical-only", nargs="*", default=[], help="name prefixes of instances that only the layout holds")
    sdf.add_argument("--asynchronous", nargs="*", default=[], help="instance patterns of synchronizer first stages")
    sdf.add_argument("--asynchronous-pins", nargs="+", default=["D"])
    sdf.add_argument("--no-macro-fit", action="store_true", help="self-test: SRAM entries as static timing wrote them")
    sdf.add_argument("--set-hold", nargs="*", default=[], help="PATTERN=NS: hold limit of D on the one matching flop")
    sdf.add_argument("--out", required=True)
    sdf.add_argument("--report", required=True)
    sdf.add_argument("--expect", required=True, help="counts that the judgement reads")

    judge = commands.add_parser("judge")
    judge.add_argument("--log", required=True)
    judge.add_argument("--exit-status", type=int, required=True)
    judge.add_argument("--violations", required=True)
    judge.add_argument("--expect", required=True)
    judge.add_argument("--annotation-line", required=True, help="pattern of the simulator's annotation summary")
    judge.add_argument("--annotation-counts", required=True, help="pattern with the named counts in it")
    judge.add_argument("--violation-line", required=True, help="pattern of the violation summary, with (?P<violations>)")
    judge.add_argument("--violation-columns", nargs="+", required=True)
    judge.add_argument("--time-unit", choices=("ps", "ns"), default="ps")
    judge.add_argument("--bench-pass", required=True)
    judge.add_argument("--bench-lines", required=True)
    judge.add_argument("--show", type=int, default=20)

    unwired = commands.add_parser("unwired", help="self-test: a SPEF copy without one signal net's parasitics")
    unwired.add_argument("--spef", required=True)
    unwired.add_argument("--net", required=True, help="a signal net of the netlist")
    unwired.add_argument("--out", required=True)

    args = parser.parse_args()
    {"models": command_models, "sdf": command_sdf, "judge": command_judge, "unwired": command_unwired}[args.command](args)


if __name__ == "__main__":
    main()
