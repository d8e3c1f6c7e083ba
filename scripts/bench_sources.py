#!/usr/bin/env python3
# ==============================================================================
# bench_sources.py - patched copy of the released testbench
# ==============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies the testbench and applies the bench patches to the copy.")
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--design", required=True, help="the design description, rewritten for the copy")
    arguments = parser.parse_args()

    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    shutil.copytree("tb", os.path.join(arguments.out, "tb"))

    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", arguments.out, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            raise SystemExit("bench_sources: %s does not apply to the released testbench" % patch)
        rejects = [name for root, _, files in os.walk(arguments.out) for name in files
                   if name.endswith((".rej", ".orig"))]
        if rejects:
            raise SystemExit("bench_sources: %s left %s" % (patch, rejects))
        print("bench_sources: applied %s" % patch)

    # Only the bench files move to the copy; the RTL, the model and the
    # scenario data stay where they are
    with open(arguments.design) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(arguments.out, path) if path.startswith("tb/") else path

    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    with open(os.path.join(arguments.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    sys.exit(main())
