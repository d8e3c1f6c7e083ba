#!/usr/bin/env python3
# ==============================================================================
# eco_sources.py - patched copy of the released sources
# ==============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies the sources and applies the ECO patches to the copy.")
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--folders", nargs="+", required=True, help="source folders copied whole")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--design", required=True, help="the design description, rewritten for the copy")
    arguments = parser.parse_args()

    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    for folder in arguments.folders:
        shutil.copytree(folder, os.path.join(arguments.out, folder))

    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", arguments.out, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            raise SystemExit("eco_sources: %s does not apply to the released sources" % patch)
        rejects = [name for root, _, files in os.walk(arguments.out) for name in files
                   if name.endswith((".rej", ".orig"))]
        if rejects:
            raise SystemExit("eco_sources: %s left %s" % (patch, rejects))
        print("eco_sources: applied %s" % patch)

    # Design and bench files name the copy; scenario data stays where the
    # bench opens it, relative to the run folder
    with open(arguments.design) as handle:
        design = json.load(handle)

    def moved(path):
        top = path.split("/")[0]
        return os.path.join(arguments.out, path) if top in arguments.folders and top != "tests" else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(os.path.join(arguments.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    sys.exit(main())
