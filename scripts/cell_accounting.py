#!/usr/bin/env python3
# ==============================================================================
# cell_accounting.py - placed standard cells by origin and layout stage
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase

# Origins of the cells that the layout stages add, by the names that the
# router gives them. Tie cells are found by their LEF class and the
# synthesized cells by their presence in the first stage.
ADDED = (
    ("Clock tree buffers", r"^clkbuf_"),
    ("Hold buffers", r"^hold\d+$"),
    ("Repair buffers", r"^(rebuffer|load_slew|fanout|split|max_cap|max_length|wire)\d+$"),
    ("Restructured logic", r"^(remap|clone|gate_clone)\d+$"),
    ("Port buffers", r"^(input|output)\d+$|^port_(input|output)\d*$"),
    ("Scan output buffers", r"^scan_out_buffer_"),
)
SYNTHESIZED = "Synthesized cells"
TIES = "Tie cells"
ORIGINS = [SYNTHESIZED] + [name for name, _ in ADDED] + [TIES]
TIE_TYPES = ("CORE_TIEHIGH", "CORE_TIELOW")

# Column titles of the flow's stage databases
TITLES = {"floorplan": "Netlist", "placed": "Placement", "cts": "Clock tree", "routed": "Routing", "final": "ECO"}


def fail(message):
    sys.exit(f"cell_accounting.py: {message}")


def read_listing(path):
    """{instance: (master, LEF type)} of the logic cells of one stage"""
    cells = {}
    try:
        with open(path) as listing:
            header = listing.readline().split()
            if header != ["instance", "master", "type", "class"]:
                fail(f"{path} is not a cell listing")
            for number, line in enumerate(listing, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    fail(f"{path}, line {number}: {len(fields)} fields, not 4")
                name, master, lef_type, kind = fields
                if kind == "logic":
                    cells[name] = (master, lef_type)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not cells:
        fail(f"{path} has no standard cells")
    return cells


def read_leakage(path):
    """{instance: (master, leakage, twin leakage)} in W"""
    cells = {}
    try:
        with open(path) as listing:
            header = listing.readline().split()
            if header != ["instance", "master", "leakage_w", "twin", "twin_leakage_w"]:
                fail(f"{path} is not a leakage listing")
            for number, line in enumerate(listing, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    fail(f"{path}, line {number}: {len(fields)} fields, not 5")
                cells[fields[0]] = (fields[1], float(fields[2]), float(fields[4]))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return cells


def table(header, rows):
    """A simple reStructuredText table, first column left, the rest right"""
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    out = [rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule]
    return "\n".join(out)


def signed(value):
    return f"{value:+,}" if value else "0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=LISTING",
                        help="cell listing of each stage in flow order, the synthesized netlist first")
    parser.add_argument("--flavours", required=True, help="pairs of flavour and master pattern")
    parser.add_argument("--limited", default="SLVT", help="flavour whose share is followed")
    parser.add_argument("--clock-gates", default="ICG*", help="master pattern of the clock gates")
    parser.add_argument("--clock-muxes", default="*clock_mux.mux_cell", help="instance pattern of the clock muxes")
    parser.add_argument("--leakage", help="leakage listing of the last stage's cells of that flavour and their twins")
    parser.add_argument("--twin", default="LVT", help="flavour of the twins in the leakage listing")
    parser.add_argument("--run", default="", help="layout named in the note under the tables")
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not name or not path:
            fail(f"--stage {item} is not NAME=LISTING")
        stages.append((name, read_listing(path)))
    if len(stages) < 2:
        fail("give the synthesized netlist's stage and at least one layout stage")

    words = args.flavours.split()
    if len(words) % 2 or args.limited not in words[0::2]:
        fail(f"--flavours must pair names with master patterns and name {args.limited}")
    flavours = list(zip(words[0::2], words[1::2]))

    # Every cell falls in exactly one flavour, so that a pattern that matches
    # nothing cannot read as a share of zero.
    flavour_of = {}

    def flavour(master):
        if master not in flavour_of:
            matched = [name for name, pattern in flavours if fnmatchcase(master, pattern)]
            if len(matched) != 1:
                fail(f"{master} falls in {len(matched)} flavours of --flavours")
            flavour_of[master] = matched[0]
        return flavour_of[master]

    first = stages[0][1]

    def origin(name, lef_type):
        if name in first:
            return SYNTHESIZED
        if lef_type in TIE_TYPES:
            return TIES
        matched = [origin for origin, pattern in ADDED if re.search(pattern, name)]
        if len(matched) != 1:
            fail(f"{name} matches {len(matched)} origins, so its stage cannot be told")
        return matched[0]

    # Counts and changes by stage
    counts = []
    changes = []
    limited = []
    flips = []
    became = {}
    previous = None
    for stage, cells in stages:
        by_origin = Counter(origin(name, lef_type) for name, (_, lef_type) in cells.items())
        counts.append(by_origin)
        limited.append(sum(1 for master, _ in cells.values() if flavour(master) == args.limited))
        flip = Counter()
        if previous is None:
            for name, (master, _) in cells.items():
                if flavour(master) == args.limited:
                    became[name] = stage
        else:
            added = Counter(origin(name, cells[name][1]) for name in cells.keys() - previous.keys())
            removed = Counter(origin(name, previous[name][1]) for name in previous.keys() - cells.keys())
            changes.append((added, removed))
            for name, (master, _) in cells.items():
                now = flavour(master) == args.limited
                before = name in previous and flavour(previous[name][0]) == args.limited
                if now and not before:
                    became[name] = stage
                    flip["new" if name not in previous else "swapped in"] += 1
                elif before and not now:
                    flip["swapped out"] += 1
            for name in previous.keys() - cells.keys():
                if flavour(previous[name][0]) == args.limited:
                    flip["removed"] += 1
        flips.append(flip)
        previous = cells

    names = [stage for stage, _ in stages]
    titles = [TITLES.get(stage, stage) for stage in names]
    last_name, last = stages[-1]
    total = len(last)

    source = f" of {args.run}" if args.run else ""
    print(f".. Generated by scripts/cell_accounting.py from the layout databases{source}.")
    print()

    # Cells by origin and stage
    header = ["Cells"] + titles + ["Placed"]
    rows = []
    for kind in ORIGINS:
        row = [kind, f"{counts[0][kind]:,}"]
        for added, removed in changes:
            row.append(signed(added[kind] - removed[kind]))
        row.append(f"{counts[-1][kind]:,}")
        rows.append(row)
    rows.append(["Total", f"{len(stages[0][1]):,}"]
                + [signed(sum(a.values()) - sum(r.values())) for a, r in changes] + [f"{total:,}"])
    print(table(header, rows))
    print()

    # Added and removed in each stage
    header = ["Added / removed"] + titles[1:]
    rows = []
    for kind in ORIGINS:
        if not any(added[kind] or removed[kind] for added, removed in changes):
            continue
        rows.append([kind] + [f"{added[kind]:,} / {removed[kind]:,}" for added, removed in changes])
    rows.append(["Total"] + [f"{sum(a.values()):,} / {sum(r.values()):,}" for a, r in changes])
    print(table(header, rows))
    print()

    # The followed flavour by stage
    header = ["Stage", "Cells", args.limited, "Share", "New", "Swapped in", "Swapped out", "Removed"]
    rows = []
    for index, (stage, cells) in enumerate(stages):
        flip = flips[index]
        rows.append([titles[index], f"{len(cells):,}", f"{limited[index]:,}", f"{100.0 * limited[index] / len(cells):.2f}%",
                     f"{flip['new']:,}", f"{flip['swapped in']:,}", f"{flip['swapped out']:,}", f"{flip['removed']:,}"])
    print(table(header, rows))
    print()

    # The followed flavour in the last stage, by origin and by the stage that
    # made each cell so
    def detail(name, master):
        kind = origin(name, last[name][1])
        if kind != SYNTHESIZED:
            return kind
        if fnmatchcase(master, args.clock_gates):
            return "Clock gates"
        if fnmatchcase(name, args.clock_muxes):
            return "Clock muxes"
        return "Synthesized logic, as synthesized" if first[name][0] == master else "Synthesized logic, resized"

    grid = defaultdict(Counter)
    for name, (master, _) in last.items():
        if flavour(master) == args.limited:
            grid[detail(name, master)][became[name]] += 1

    # Leakage of those cells and of their twins, in uW
    leakage = defaultdict(lambda: [0.0, 0.0])
    if args.leakage:
        listed = read_leakage(args.leakage)
        chosen = {name for name, (master, _) in last.items() if flavour(master) == args.limited}
        if listed.keys() != chosen:
            fail(f"{args.leakage} lists {len(listed):,} cells, but {last_name} holds {len(chosen):,} "
                 f"{args.limited} cells, {len(listed.keys() ^ chosen):,} of them differ")
        for name, (master, power, twin_power) in listed.items():
            if last[name][0] != master:
                fail(f"{args.leakage} gives {master} for {name}, but {last_name} holds {last[name][0]}")
            kind = detail(name, master)
            leakage[kind][0] += power * 1e6
            leakage[kind][1] += twin_power * 1e6
    order = ["Synthesized logic, as synthesized", "Synthesized logic, resized", "Clock gates", "Clock muxes"] \
        + ORIGINS[1:]
    header = [f"{args.limited} cells, placed"] + titles + ["Cells", "Share"]
    if args.leakage:
        header += ["Leakage (uW)", f"As {args.twin} (uW)"]

    def powers(kinds):
        if not args.leakage:
            return []
        return [f"{sum(leakage[kind][0] for kind in kinds):.2f}", f"{sum(leakage[kind][1] for kind in kinds):.2f}"]

    rows = []
    for kind in order:
        if kind not in grid:
            continue
        count = sum(grid[kind].values())
        rows.append([kind] + [f"{grid[kind][stage]:,}" for stage in names]
                    + [f"{count:,}", f"{100.0 * count / total:.2f}%"] + powers([kind]))
    all_limited = sum(sum(counter.values()) for counter in grid.values())
    rows.append(["Total"] + [f"{sum(grid[kind][stage] for kind in grid):,}" for stage in names]
                + [f"{all_limited:,}", f"{100.0 * all_limited / total:.2f}%"] + powers(list(grid)))
    print(table(header, rows))
    print()
    print(f"{total:,} standard cells placed in {last_name} (LEF classes CORE and tie, without macros, fill, decap "
          f"and taps). The first table gives the change in each stage and the second what it added and removed. "
          f"A stage column of the last table counts the {args.limited} cells that took that flavour in that stage, "
          f"new or swapped in, and kept it to {last_name}.")


if __name__ == "__main__":
    main()
