#!/usr/bin/env python3
# ==============================================================================
# eqcheck_job.py - eqcheck job for a netlist against the RTL
# ==============================================================================
"""Write and run the eqcheck job that proves a gatesyn netlist equal to the RTL.

The reference, the hints and the library list come from the synthesis run
(tools/synth.tcl). eqcheck refuses inputs reached through a symbolic link or
lying in its working folder, so the job runs in the real path of the output
folder with copies of its inputs one folder below.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

# Findings of the reference under which an x of the RTL may take any value
DONT_CARE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def yaml_list(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def finding_kinds(path):
    kinds = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#"):
                kinds.add(words[0])
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth-dir", required=True)
    parser.add_argument("--netlist", help="netlist to prove, default the synthesized one")
    parser.add_argument("--top", default="snoop_agent")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600, help="seconds")
    parser.add_argument("--checker", default="eqcheck")
    arguments = parser.parse_args()

    synth = arguments.synth_dir
    netlist = arguments.netlist or os.path.join(synth, arguments.top + ".v")
    reference = os.path.join(synth, "reference.v")
    inputs = [netlist, reference, reference + ".boxes", os.path.join(synth, "libraries.list"),
              os.path.join(synth, "reference.found")]
    missing = [name for name in inputs if not os.path.exists(name)]
    if missing:
        sys.exit(f"eqcheck_job.py: missing {' '.join(missing)}")

    # Job folder
    work = os.path.realpath(arguments.out)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(os.path.join(work, "in"))
    shutil.copy(reference, os.path.join(work, "in", "reference.v"))
    shutil.copy(reference + ".boxes", os.path.join(work, "in", "reference.v.boxes"))
    shutil.copy(netlist, os.path.join(work, "in", "netlist.v"))
    hints = os.path.join(synth, "hints")
    if os.path.isdir(hints) and not arguments.netlist:
        shutil.copytree(hints, os.path.join(work, "in", "hints"), symlinks=False)

    with open(os.path.join(synth, "libraries.list")) as handle:
        libraries = [os.path.realpath(line.strip()) for line in handle if line.strip()]

    kinds = finding_kinds(os.path.join(synth, "reference.found"))
    golden_x = "dont_care" if kinds & DONT_CARE_FINDINGS else "free"

    constants = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        constants[port] = int(value)

    # Job
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: {quoted(arguments.top)}",
        f"verilog_design2_top: {quoted(arguments.top)}",
        f"liberty_files: {yaml_list(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {yaml_list(arguments.clock)}",
    ]
    # With several clocks the pulse and crossing guards cannot hold, and the
    # crossings are judged by the sign-off crossing check instead.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")
    if os.path.isdir(os.path.join(work, "in", "hints")):
        lines.append("hints: ['in/hints']")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Run
    start = time.time()
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.call([arguments.checker, "--config", "job.yaml"], cwd=work,
                                 stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start

    meaning = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or reference refused", 5: "tool could not run"}
    verdict = "PASS" if status == 0 else "FAIL"
    result = {"verdict": verdict, "exit": status, "meaning": meaning.get(status, "unknown exit"),
              "seconds": round(seconds, 1), "golden_x": golden_x, "clocks": arguments.clock,
              "constants": constants, "netlist": netlist}
    with open(os.path.join(work, "result.json"), "w") as handle:
        json.dump(result, handle, indent=2)
    print(f"equivalence {verdict}: eqcheck exit {status} ({result['meaning']}) in {seconds:.0f} s, see {work}")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
