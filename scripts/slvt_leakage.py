#!/usr/bin/env python3
# ==============================================================================
# slvt_leakage.py - leakage of the SLVT cells against their LVT twins
# ==============================================================================

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from fnmatch import fnmatchcase

UNITS = {"1pW": 1e-12, "10pW": 1e-11, "100pW": 1e-10, "1nW": 1e-9, "10nW": 1e-8, "100nW": 1e-7,
         "1uW": 1e-6, "10uW": 1e-5, "100uW": 1e-4, "1mW": 1e-3, "1W": 1.0}


def fail(message):
    sys.exit(f"slvt_leakage.py: {message}")


def cell_leakage(paths):
    """{cell: leakage in W}, the mean over the Liberty's leakage states

    Every state counts alike, since no activity is read. A cell's state is
    the sum of its entries for all supply pins under one condition.
    """
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        unit = None
        cell = None
        states = None
        entry = None
        try:
            with opener(path, "rt") as liberty:
                for line in liberty:
                    words = line.strip()
                    if words.startswith("leakage_power_unit"):
                        text = re.search(r'"?(\d+[munp]?W)"?', words)
                        if not text or text.group(1) not in UNITS:
                            fail(f"{path}: cannot read {words}")
                        unit = UNITS[text.group(1)]
                    elif words.startswith("cell (") or words.startswith("cell("):
                        if cell is not None:
                            leakage[cell] = states
                        cell = re.search(r"cell\s*\(\s*\"?([^\")\s]+)", words).group(1)
                        states = defaultdict(float)
                    elif words.startswith("leakage_power") and cell is not None:
                        entry = {"value": None, "when": ""}
                    elif entry is not None:
                        if words.startswith("value"):
                            entry["value"] = float(words.split(":")[1].strip(' ;"'))
                        elif words.startswith("when"):
                            entry["when"] = words.split(":", 1)[1].strip(' ;"')
                        elif words.startswith("}"):
                            if entry["value"] is None:
                                fail(f"{path}: a leakage entry of {cell} has no value")
                            if unit is None:
                                fail(f"{path}: no leakage_power_unit before {cell}")
                            states[entry["when"]] += entry["value"] * unit
                            entry = None
                if cell is not None:
                    leakage[cell] = states
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    result = {}
    for cell, states in leakage.items():
        conditional = [value for when, value in states.items() if when]
        result[cell] = sum(conditional) / len(conditional) if conditional else states.get("", 0.0)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell listing of the database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--flavours", required=True, help="pairs of flavour and master pattern")
    parser.add_argument("--limited", default="SLVT")
    parser.add_argument("--twin", default="LVT")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--listing", required=True, help="each cell's leakage and its twin's, written here")
    parser.add_argument("--run", default="", help="layout named in the report")
    args = parser.parse_args()

    words = args.flavours.split()
    flavours = dict(zip(words[0::2], words[1::2]))
    if len(words) % 2 or args.limited not in flavours or args.twin not in flavours:
        fail(f"--flavours must pair names with master patterns and name {args.limited} and {args.twin}")
    suffix = {}
    for flavour in (args.limited, args.twin):
        match = re.match(r"^\*([^*?\[]+)$", flavours[flavour])
        if not match:
            fail(f"the pattern of {flavour} is not *SUFFIX, so its twins cannot be named")
        suffix[flavour] = match.group(1)

    library = cell_leakage(args.liberty)

    # Cells of the database, logic only
    cells = []
    try:
        with open(args.cells) as listing:
            if listing.readline().split() != ["instance", "master", "type", "class"]:
                fail(f"{args.cells} is not a cell listing")
            for line in listing:
                name, master, _, kind = line.rstrip("\n").split("\t")
                if kind == "logic":
                    cells.append((name, master))
    except OSError as error:
        fail(f"cannot read {args.cells}: {error.strerror}")
    if not cells:
        fail(f"{args.cells} has no standard cells")

    # A master without a Liberty view would add no leakage.
    count = defaultdict(int)
    power = defaultdict(float)
    chosen = []
    for name, master in cells:
        matched = [flavour for flavour, pattern in flavours.items() if fnmatchcase(master, pattern)]
        if len(matched) != 1:
            fail(f"{master} falls in {len(matched)} flavours of --flavours")
        if master not in library:
            fail(f"{master} of {name} has no view in the Liberty files")
        count[matched[0]] += 1
        power[matched[0]] += library[master]
        if matched[0] == args.limited:
            chosen.append((name, master))

    by_master = defaultdict(lambda: [0, 0.0, 0.0])
    twin_total = 0.0
    with open(args.listing + ".part", "w") as out:
        out.write("instance\tmaster\tleakage_w\ttwin\ttwin_leakage_w\n")
        for name, master in chosen:
            twin = master[:-len(suffix[args.limited])] + suffix[args.twin]
            if twin not in library:
                fail(f"{master} of {name} has no {args.twin} twin ({twin}) in the Liberty files")
            twin_total += library[twin]
            entry = by_master[master]
            entry[0] += 1
            entry[1] += library[master]
            entry[2] += library[twin]
            out.write(f"{name}\t{master}\t{library[master]:.6e}\t{twin}\t{library[twin]:.6e}\n")
    os.replace(args.listing + ".part", args.listing)

    # Report in uW
    total = sum(power.values())
    slvt = power[args.limited]
    lines = [f"Leakage of the {args.limited} cells against their {args.twin} twins, {args.corner}", ""]
    lines.append(f"{'cells':<14} {args.cells}" + (f" ({args.run})" if args.run else ""))
    lines.append(f"{'leakage':<14} mean of each cell's Liberty leakage states, every state alike, "
                 f"from {len(args.liberty)} files")
    lines.append("")
    lines.append(f"{'flavour':<8} {'cells':>9} {'leakage (uW)':>14} {'share':>8}")
    for flavour in flavours:
        lines.append(f"{flavour:<8} {count[flavour]:>9,} {power[flavour] * 1e6:>14.2f} "
                     f"{100.0 * power[flavour] / total if total else 0:>7.1f}%")
    lines.append(f"{'all':<8} {len(cells):>9,} {total * 1e6:>14.2f}")
    lines.append("")
    lines.append(f"{args.limited + ' cells as placed':<32} {count[args.limited]:>9,} {slvt * 1e6:>14.2f}")
    lines.append(f"{'the same cells in ' + args.twin:<32} {count[args.limited]:>9,} {twin_total * 1e6:>14.2f}")
    lines.append(f"{'cost of ' + args.limited:<32} {'':>9} {(slvt - twin_total) * 1e6:>14.2f}")
    if twin_total:
        lines.append(f"{'ratio':<32} {'':>9} {slvt / twin_total:>14.1f}")
    lines.append("")
    lines.append(f"{args.limited} masters by leakage, first 15")
    lines.append("")
    lines.append(f"{'master':<26} {'cells':>7} {'leakage (uW)':>14} {'as ' + args.twin + ' (uW)':>14}")
    for master, (number, own, twin) in sorted(by_master.items(), key=lambda item: -item[1][1])[:15]:
        lines.append(f"{master:<26} {number:>7,} {own * 1e6:>14.3f} {twin * 1e6:>14.3f}")
    lines.append("")
    lines.append(f"Each cell's leakage and its twin's are in {args.listing}.")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
