#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PROOFS = ROOT / "tests" / "proofs"

# MUTANTS
# Each edit, of the module or of a macro model, must match its source exactly once. The copy also gets
# the module renamed, so that the miter can hold both. The self-test cases that expect a failure must
# fail on outputs_equal with a trace. Without its invariants the serial proof stays undecided, which
# must fail the check.
SERIAL_EDITS = [
    ("            srst_held <= 1'b0;\n", "            srst_held <= 1'b1;\n"),
    ("            srst_held <= srst;\n", "            srst_held <= 1'b1;\n"),
]

SRAM_EDITS = [
    ("        .enable     (dout_enable),\n", "        .enable     (1'b1),\n"),
]

SLOT_EDITS = [
    ("        .enable     (slot_enable),\n", "        .enable     (1'b1),\n"),
]

SRAM_MODEL = "RM_IHPSG13_1P_512x32_c2_bm_bist_model.sv"

MUTANTS = {
    "mutant9": {
        "title": "peak_search.sv:165 slot bank gate stuck open",
        "module": "peak_search",
        "edits": SLOT_EDITS,
        "parameters": {},
        "expect": "pass",
    },
    "mutant25": {
        "title": "synth_serial.sv:35 srst_held stuck at 1",
        "module": "synth_serial",
        "edits": SERIAL_EDITS,
        "parameters": {},
        "expect": "pass",
    },
    "mutant26": {
        "title": "carrier_nco.sv:85 srst sets load_pending",
        "module": "carrier_nco",
        "edits": [
            ("        end else if (srst) begin\n            load_pending <= 1'b0;\n",
             "        end else if (srst) begin\n            load_pending <= 1'b1;\n"),
        ],
        "parameters": {},
        "expect": "pass",
    },
    "mutant27": {
        "title": "host_registers.sv:202 serving from the start branch stuck at 1",
        "module": "host_registers",
        "edits": [
            ("            access_ack <= 1'b0;\n\n            if (access_ack) begin\n",
             "            access_ack <= 1'b0;\n            serving <= 1'b1;\n\n            if (access_ack) begin\n"),
        ],
        "parameters": {},
        "expect": "pass",
    },
    "mutant29": {
        "title": "sram_1p_512x32.sv:64 read register gate stuck open",
        "module": "sram_1p_512x32",
        "edits": SRAM_EDITS,
        "models": [SRAM_MODEL],
        "parameters": {},
        "expect": "pass",
    },
    "selftest_serial_window": {
        "title": "synth_serial.sv:35 srst_held stuck at 1, start outside a start window allowed",
        "module": "synth_serial",
        "edits": SERIAL_EDITS,
        "parameters": {"ASSUME_START_WINDOW": 0, "REGISTER_INVARIANTS": 0},
        "expect": "fail",
    },
    "selftest_nco_apply": {
        "title": "carrier_nco.sv:89 apply sets load_pending",
        "module": "carrier_nco",
        "edits": [
            ("        end else if (apply) begin\n            load_pending <= 1'b0;\n",
             "        end else if (apply) begin\n            load_pending <= 1'b1;\n"),
        ],
        "parameters": {"REGISTER_INVARIANTS": 0},
        "expect": "fail",
        "depth": 40,
    },
    "selftest_host_serving": {
        "title": "host_registers.sv:203 serving from the start branch stuck at 0",
        "module": "host_registers",
        "edits": [
            ("            end else if (start) begin\n                serving <= 1'b1;\n",
             "            end else if (start) begin\n                serving <= 1'b0;\n"),
        ],
        "parameters": {"REGISTER_INVARIANTS": 0},
        "expect": "fail",
    },
    "selftest_slot_free": {
        "title": "peak_search.sv:165 slot bank gate stuck open, slot inputs free while searching",
        "module": "peak_search",
        "edits": SLOT_EDITS,
        "parameters": {"ASSUME_SLOT_HELD": 0, "REGISTER_INVARIANTS": 0},
        "expect": "fail",
    },
    "selftest_sram_free_output": {
        "title": "sram_1p_512x32.sv:64 read register gate stuck open, macro output free at every edge",
        "module": "sram_1p_512x32",
        "edits": SRAM_EDITS,
        "models": [SRAM_MODEL],
        "model_edits": [
            ("        if (enable_mux && read_mux) begin\n", "        if (1'b1) begin\n"),
        ],
        "parameters": {"REGISTER_INVARIANTS": 0},
        "expect": "fail",
        "depth": 20,
    },
    "selftest_sram_from_reset": {
        "title": "sram_1p_512x32.sv:64 read register gate stuck open, compared from reset",
        "module": "sram_1p_512x32",
        "edits": SRAM_EDITS,
        "models": [SRAM_MODEL],
        "parameters": {"COMPARE_FROM_RESET": 1, "REGISTER_INVARIANTS": 0},
        "expect": "fail",
    },
    "selftest_serial_no_invariants": {
        "title": "synth_serial.sv:35 srst_held stuck at 1, outputs alone asserted",
        "module": "synth_serial",
        "edits": SERIAL_EDITS,
        "parameters": {"REGISTER_INVARIANTS": 0},
        "expect": "pass",
    },
}

# One clk cycle takes at least two solver steps, since clk is a free input under multiclock.
DEPTH = 12

JOB = """[options]
mode prove
depth {depth}
multiclock on
timeout {timeout}

[engines]
smtbmc yices

[script]
read_verilog -formal proof_properties.v
read_slang --ignore-assertions{parameters} {sources} --top {module}_miter
prep -top {module}_miter

[files]
{files}
"""


def fail(name, message):
    print(f"{name}: FAIL, {message}")
    sys.exit(1)


# MUTATED COPY
def apply_edits(name, text, edits, source):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            fail(name, f"an edit matched {count} times in {source}: {old.strip()!r}")
        text = text.replace(old, new)
    return text


def make_copy(name, mutant, folder, rtl):
    module = mutant["module"]
    edits = mutant["edits"] + [(f"module {module} ", f"module {module}_mutant ")]
    text = apply_edits(name, (rtl / f"{module}.sv").read_text(), edits, f"{rtl}/{module}.sv")
    copy = folder / f"{module}_mutant.sv"
    copy.write_text(text)
    return copy


# A case may replace a macro by a model from tests/proofs, which a self-test edits in a copy of its own.
def make_models(name, mutant, folder, proofs):
    models = []
    for model in mutant.get("models", []):
        edits = mutant.get("model_edits", [])
        if edits:
            text = apply_edits(name, (proofs / model).read_text(), edits, f"{proofs}/{model}")
            (folder / model).write_text(text)
            models.append(folder / model)
        else:
            models.append(proofs / model)
    return models


def write_job(mutant, folder, copy, models, depth, timeout, rtl, proofs):
    module = mutant["module"]
    files = [
        proofs / "proof_properties.v",
        rtl / "clock_gate.sv",
        proofs / "sg13g2_slgcp_1_model.sv",
        *models,
        rtl / f"{module}.sv",
        copy,
        proofs / f"{module}_miter.sv",
    ]
    parameters = "".join(f" -G {key}={value}" for key, value in mutant["parameters"].items())
    sources = " ".join(path.name for path in files[1:])
    job = folder / "proof.sby"
    job.write_text(JOB.format(depth=depth, timeout=timeout, parameters=parameters, sources=sources, module=module,
                              files="\n".join(str(path) for path in files)))
    return job


# PROOF RUN
# sby runs in a process group of its own, so that a time-out also ends its yosys and solver processes.
def run_job(sby, job, folder, timeout):
    log = folder / "sby.log"
    start = time.monotonic()
    with log.open("w") as stream:
        process = subprocess.Popen([sby, "-f", job.name], cwd=folder, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout + 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=10)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
            code = None
    return code, time.monotonic() - start, log.read_text()


# COUNTEREXAMPLE TABLE
# One row per solver step, in hexadecimal: both copies' outputs and the miter's signals that change.
def trace_table(vcd):
    scope = []
    names = {}
    values = {}
    rows = []
    for line in vcd.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scope.append(fields[2])
        elif fields[0] == "$upscope":
            scope.pop()
        elif fields[0] == "$var":
            if fields[4] == "smt_step" or len(scope) == 1:
                names[fields[3]] = fields[4]
        elif fields[0].startswith("b") and len(fields) == 2:
            if fields[1] in names:
                bits = fields[0][1:]
                values[names[fields[1]]] = "x" if set(bits) - set("01") else f"{int(bits, 2):x}"
        elif fields[0][0] in "01xz" and len(fields) == 1 and fields[0][1:] in names:
            values[names[fields[0][1:]]] = fields[0][0]
        if names.get(fields[-1]) == "smt_step" or fields[0].startswith("#"):
            step = values.get("smt_step")
            if step is not None and (not rows or rows[-1][0] != step):
                rows.append((step, dict(values)))
            elif rows:
                rows[-1] = (step, dict(values))
    columns = [name for name in dict.fromkeys(names.values())
               if name != "smt_step" and (name.startswith(("original_", "mutant_"))
                                          or len({row.get(name) for _, row in rows}) > 1)]
    lines = ["step " + " ".join(columns)]
    for step, row in rows:
        lines.append(f"{int(step, 16):4d} " + " ".join(row.get(name, "?") for name in columns))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--depth", type=int,
                        help="solver steps of the base case and the induction, instead of the case's depth")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--sby", default="sby", help="the SymbiYosys command")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="the RTL folder, such as a patched copy")
    parser.add_argument("--proofs", type=Path, default=PROOFS, help="the miters and models, such as a patched copy")
    args = parser.parse_args()
    rtl = args.rtl.absolute()
    proofs = args.proofs.absolute()

    name = args.name
    mutant = MUTANTS[name]
    depth = args.depth or mutant.get("depth", DEPTH)
    for tool in (args.sby, "yosys", "yosys-smtbmc", "yices-smt2"):
        if shutil.which(tool) is None:
            fail(name, f"no {tool} on PATH")

    folder = args.out.absolute() / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    copy = make_copy(name, mutant, folder, rtl)
    models = make_models(name, mutant, folder, proofs)
    job = write_job(mutant, folder, copy, models, depth, args.timeout, rtl, proofs)
    code, elapsed, log = run_job(args.sby, job, folder, args.timeout)

    status_file = folder / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "NONE"
    if code is None:
        status = "TIMEOUT"
    summary = f"{mutant['title']}, depth {depth}, {elapsed:.0f} s"
    shown = folder.relative_to(Path.cwd()) if folder.is_relative_to(Path.cwd()) else folder

    # VERDICT
    traces = sorted((folder / "proof").glob("engine_*/trace.vcd"))
    table = folder / "trace.txt"
    if traces:
        table.write_text(trace_table(traces[0]))
    if mutant["expect"] == "pass":
        if status != "PASS" or code != 0:
            if traces:
                print(table.read_text(), end="")
            fail(name, f"proof ended {status} (exit {code}), {summary}, see {shown / 'sby.log'}")
        if "successful proof by k-induction" not in log:
            fail(name, f"no k-induction proof in the log, {summary}")
        print(f"{name}: PASS, equivalent by k-induction, {summary}")
        return

    failed = re.findall(r"Assert failed in \S+?\.(\w+):", log)
    if status != "FAIL" or not traces:
        fail(name, f"expected a counterexample, proof ended {status} (exit {code}), {summary}")
    if "outputs_equal" not in failed:
        fail(name, f"the counterexample failed {failed or 'no assertion'} instead of outputs_equal, {summary}")
    steps = len(table.read_text().splitlines()) - 1
    print(f"{name}: caught, outputs differ after {steps} steps, {summary}, trace {shown / table.name}")


if __name__ == "__main__":
    main()
