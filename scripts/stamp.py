#!/usr/bin/env python3
# ==============================================================================
# stamp.py - content stamp for make stages
# ==============================================================================
"""Rewrite a stamp file only when the content of its inputs changes.

A make stage depends on the stamp, and the stamp's rule runs every time. The
stamp keeps its date while the files and values that it covers are unchanged,
so the stage is redone on a change of content and never on a change of date.
"""

import argparse
import hashlib
import os
import sys


def digest(values, files):
    total = hashlib.sha256()
    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")
    for name in files:
        total.update(b"file\0" + name.encode() + b"\0")
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
        total.update(b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("--value", action="append", default=[])
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_intermixed_args()

    missing = [name for name in arguments.files if not os.path.isfile(name)]
    if missing:
        sys.exit(f"stamp.py: missing input {' '.join(missing)}")
    if not arguments.files and not arguments.value:
        sys.exit("stamp.py: nothing to stamp")

    lines = [f"value {value}" for value in arguments.value]
    lines += [f"file {name}" for name in arguments.files]
    text = digest(arguments.value, arguments.files) + "\n" + "\n".join(lines) + "\n"

    try:
        with open(arguments.stamp) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass

    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    temporary = arguments.stamp + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, arguments.stamp)


if __name__ == "__main__":
    main()
