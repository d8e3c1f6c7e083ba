#!/usr/bin/env python3
# ==============================================================================
# eqcheck_paired.py - eqcheck of two netlists, registers paired by name
# ==============================================================================
"""Prove a patched netlist equal to the netlist it was patched towards, register
by register and pin by pin, and keep the waves of a difference. eqcheck runs
in the real path of the output folder with copies of its inputs one folder
below, as it refuses links and inputs in its working folder.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--libraries", required=True, help="file listing the Liberty files")
    parser.add_argument("--top", default="snoop_agent")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--trace", required=True, help="where the waves of a difference go")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--points", help="where the golden's differing compare points go, one a line")
    arguments = parser.parse_args()

    work = os.path.realpath(arguments.out)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(os.path.join(work, "in"))
    shutil.copy(arguments.golden, os.path.join(work, "in", "golden.v"))
    shutil.copy(arguments.candidate, os.path.join(work, "in", "candidate.v"))
    with open(arguments.libraries) as handle:
        libraries = [os.path.realpath(line.strip()) for line in handle if line.strip()]
    constants = dict(item.split("=") for item in arguments.hold)

    # Clock gates stand for enables, so that gates that synthesis numbered
    # differently in the two netlists need no partner.
    lines = [
        "input_paths: [in/golden.v, in/candidate.v]",
        f"verilog_design1_top: {quoted(arguments.top)}",
        f"verilog_design2_top: {quoted(arguments.top)}",
        "liberty_files: [" + ", ".join(quoted(item) for item in libraries) + "]",
        "registers: paired",
        "clock_gates: as_enables",
        "clock: [" + ", ".join(quoted(item) for item in arguments.clock) + "]",
        "control_rule: off",
        "constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "max_reported_differences: 100000",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    start = time.time()
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.call([arguments.checker, "--config", "job.yaml"], cwd=work,
                                 stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    meaning = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or golden refused", 5: "tool could not run"}
    if status == 1:
        trace = os.path.join(work, "difference.vcd")
        if not os.path.exists(trace):
            sys.exit(f"paired equivalence: eqcheck found a difference but wrote no waves, see {work}")
        shutil.copy(trace, arguments.trace)
        if arguments.points:
            with open(os.path.join(work, "report.json")) as handle:
                report = json.load(handle)
            comparison = report.get("comparison") or {}
            differences = comparison.get("differences") or []
            # The search stops at the first frame that differs, so the list
            # can be short of all the points that differ: the caller patches
            # what is listed and checks again
            if not differences:
                sys.exit(f"paired equivalence: the report lists no differences, see {work}")
            with open(arguments.points, "w") as handle:
                for item in differences:
                    handle.write(item["golden"] + "\n")
    with open(os.path.join(work, "result.json"), "w") as handle:
        json.dump({"exit": status, "meaning": meaning.get(status, "unknown exit"),
                   "seconds": round(seconds, 1)}, handle, indent=2)
    print(f"paired equivalence: eqcheck exit {status} ({meaning.get(status, 'unknown exit')}) in {seconds:.0f} s")
    sys.exit(status)


if __name__ == "__main__":
    main()
