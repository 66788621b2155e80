#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Lay out the inputs and the job file of an equivalence check.")
    parser.add_argument("--work", required=True, help="working folder of the check (a real path)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference written from the RTL")
    parser.add_argument("--netlist", required=True, help="netlist under test")
    parser.add_argument("--stages", help="inner stages of the synthesis that built the netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--pad-liberty", action="append", default=[], help="library of pad cells")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--reset-cycles", type=int, default=4)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=300, help="wall budget in seconds")
    return parser.parse_args()


def real_folder(path):
    folder = os.path.realpath(path)
    if folder != os.path.abspath(path):
        sys.exit(f"equiv: {path} passes through a symbolic link; give its real path {folder}")
    return folder


# PORT REMOVAL
def top_module_span(text, top):
    start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\b", text, re.MULTILINE)
    if not start:
        sys.exit(f"equiv: the netlist holds no module {top}")
    end = re.compile(r"^\s*endmodule\b", re.MULTILINE).search(text, start.end())
    if not end:
        sys.exit(f"equiv: module {top} has no end")
    return start.start(), end.end()


def drop_ports(module, ports):
    header_end = module.index(";") + 1
    header, body = module[:header_end], module[header_end:]
    if re.search(r"\b(input|output|inout)\b", header):
        sys.exit("equiv: the netlist declares its ports in the module header, which is not handled")
    for port in ports:
        listed = re.compile(r"(,\s*)?\b" + re.escape(port) + r"\b(\s*,)?")
        found = listed.search(header)
        if not found:
            sys.exit(f"equiv: port {port} is not in the port list of the netlist")
        keep_comma = found.group(1) and found.group(2)
        header = header[:found.start()] + ("," if keep_comma else "") + header[found.end():]

        # The output becomes a plain wire, so that its driver stays in place.
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;",
                                 re.MULTILINE)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", body)
        if count != 1:
            sys.exit(f"equiv: port {port} is declared {count} times as an output in the netlist")

        # A netlist that also declares the port as a wire keeps one declaration.
        wires = re.compile(r"^[ \t]*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;[ \t]*\n", re.MULTILINE)
        if len(wires.findall(body)) > 1:
            body = wires.sub("", body, count=1)
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*\)", ")", header)
    return header + body


# Bond pads are metal alone, with no function and no Liberty, so the checker gets them out of the way.
BOND_PAD = re.compile(r"^[ \t]*(?:bondpad_\w+|pager_bondpad)\s+\S+\s*\([^;]*\);[ \t]*\n", re.MULTILINE)


def copy_netlist(source, target, top, ports):
    with open(source) as stream:
        text = stream.read()
    text = BOND_PAD.sub("", text)
    if ports:
        start, end = top_module_span(text, top)
        text = text[:start] + drop_ports(text[start:end], ports) + text[end:]
    with open(target, "w") as stream:
        stream.write(text)


# JOB FILE
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def port_values(items):
    values = []
    for item in items:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equiv: {item} is not PORT=0 or PORT=1")
        values.append(f"{port}: {value}")
    return "{" + ", ".join(values) + "}"


# eqcheck takes a pad cell for a box, whose outputs are an unknown function of its
# inputs, so a constant or a reset at a port would not reach the core. A copy of the
# library without the pad marks makes each pad the buffer that its function describes.
def copy_pad_liberty(source, target):
    marks = re.compile(r"^\s*(pad_cell|is_pad)\s*:\s*true\s*;\s*$")
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if not marks.match(line):
                writer.write(line)


def write_job(path, arguments, reference, boxes, netlist, stages, liberty):
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([netlist, boxes])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]

    # Both designs start from a reset, as the chip does. A fault then ends as a difference
    # with a trace in about a third of the time that the search from any power-up state
    # takes, which otherwise comes close to the wall budget.
    if arguments.reset:
        lines.append(f"reset: {port_values(arguments.reset)}")
        lines.append(f"reset_cycles: {arguments.reset_cycles}")

    # The three clocks are asynchronous to one another. Pulses and crossings are left
    # to the crossing and timing checks.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if arguments.constant:
        lines.append(f"constants: {port_values(arguments.constant)}")
    if stages:
        lines.append(f"hints: {quoted([stages])}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    arguments = parse_arguments()
    work = real_folder(arguments.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for stale in ("job.yaml", "report.json", "eqcheck.log", "eqcheck.out", "result.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # Inputs
    # eqcheck refuses inputs in its own folder and paths through links, so real copies
    # go one folder below it.
    reference = "inputs/" + os.path.basename(arguments.reference)
    boxes = reference + ".boxes"
    shutil.copyfile(arguments.reference, os.path.join(work, reference))
    shutil.copyfile(arguments.reference + ".boxes", os.path.join(work, boxes))
    netlist = "inputs/" + arguments.top + ".v"
    copy_netlist(arguments.netlist, os.path.join(work, netlist), arguments.top, arguments.remove_port)
    stages = None
    if arguments.stages:
        stages = "inputs/stages"
        shutil.copytree(arguments.stages, os.path.join(work, stages))

    liberty = list(arguments.liberty)
    for source in arguments.pad_liberty:
        target = "inputs/" + os.path.basename(source)
        copy_pad_liberty(source, os.path.join(work, target))
        liberty.insert(1, target)

    write_job(os.path.join(work, "job.yaml"), arguments, reference, boxes, netlist, stages, liberty)


if __name__ == "__main__":
    main()
