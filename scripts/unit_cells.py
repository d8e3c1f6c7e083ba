#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py - synthesized standard cells by top-level unit
# ==============================================================================
"""Count the standard cells of a flat synthesized netlist by top-level unit.

Registers, clock gates and macros keep their instance path, so they count for
the unit that the path starts with. Logic cells have no path. Each counts for
the units whose named cells or output ports it reaches forward through other
unnamed cells, in equal parts where it reaches several.
"""

import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
UNNAMED = re.compile(r"^_\d+_$|^clockgate\$_\d+$")


def fail(message):
    sys.exit(f"unit_cells.py: {message}")


def lef_pins(paths):
    """{master: {pin: direction}} of every macro in the LEF files"""
    pins = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not pins:
        fail("no macros in the LEF files")
    return pins


def top_instances(rtl_files, top):
    """{instance: module} of the top module's own instances"""
    modules = set()
    text = {}
    for path in rtl_files:
        with open(path) as source:
            text[path] = source.read()
        modules.update(re.findall(r"^\s*module\s+(\w+)", text[path], re.M))
    if top not in modules:
        fail(f"no module {top} in the RTL files")
    body = next(t for t in text.values() if re.search(rf"^\s*module\s+{top}\b", t, re.M))
    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.M)
    found = {name: module for module, name in instance.findall(body) if module in modules}
    if not found:
        fail(f"no instances in module {top}")
    return found


def parse_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)

    outputs = set()
    for direction, high, low, name in PORT.findall(text):
        if direction != "output":
            continue
        if high:
            step = 1 if int(high) >= int(low) else -1
            outputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
        else:
            outputs.add(name)

    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases[target] = source

    cells = []
    for match in CELL.finditer(text):
        master, name = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        end = text.find(");", match.end())
        if end < 0:
            fail(f"cell {name} is not closed")
        body = text[match.end():end]
        connections = CONNECTION.findall(body)
        if not connections and body.strip():
            fail(f"cannot read the connections of {name}")
        cells.append((master, name.lstrip("\\"), connections))
    if not cells:
        fail(f"no cells in {path}")
    return cells, outputs, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", default="snoop_agent")
    parser.add_argument("--flops", default=r"^(DFF|SDF)", help="masters counted as flops")
    parser.add_argument("--run", default="", help="run named in the note under the table")
    args = parser.parse_args()

    directions = lef_pins(args.lef)
    units = top_instances(args.rtl, args.top)
    cells, outputs, aliases = parse_netlist(args.netlist)

    def net_name(net):
        net = net.strip().lstrip("\\").strip()
        while net in aliases:
            net = aliases[net].lstrip("\\")
        return net

    instances = defaultdict(set)

    def unit_of(name):
        parts = name.split(".")
        for depth, part in enumerate(parts):
            unit = re.sub(r"\[\d+\]$", "", part)
            if unit in units:
                instances[unit].add(".".join(parts[:depth + 1]))
                return unit
        return args.top

    def bits(net):
        """Nets of a connection, a concatenation split into its bits"""
        parts = net[1:-1].split(",") if net.startswith("{") and net.endswith("}") else [net]
        return [net_name(part) for part in parts if part.strip() and not re.match(r"^\s*\d+'[bh]", part)]

    # Connectivity
    sinks = defaultdict(list)
    driven = {}
    macros = set()
    for index, (master, name, connections) in enumerate(cells):
        if master not in directions:
            fail(f"{master} of {name} is in no LEF file")
        for pin, _ in connections:
            if pin not in directions[master] and f"{pin}[0]" not in directions[master]:
                fail(f"{master} has no pin {pin} ({name})")
        for pin, net in connections:
            for bit_net in bits(net):
                if directions[master].get(pin, directions[master].get(f"{pin}[0]")) == "OUTPUT":
                    driven[bit_net] = index
                else:
                    sinks[bit_net].append(index)
        if master.startswith("fake"):
            macros.add(index)

    # Units reached forward, as a set of unit names per unnamed cell
    named = {index: unit_of(name) for index, (_, name, _) in enumerate(cells) if not UNNAMED.match(name)}
    reached = {}
    opened = set()

    def output_nets(index):
        master, _, connections = cells[index]
        return [bit_net for pin, net in connections
                if directions[master].get(pin, directions[master].get(f"{pin}[0]")) == "OUTPUT"
                for bit_net in bits(net)]

    # Depth first, each cell closed after the cells it drives
    def reach(start):
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in reached:
                continue
            name = cells[index][1]
            nets = output_nets(index)
            if not expanded:
                if index in opened:
                    fail(f"combinational loop through {name}")
                opened.add(index)
                stack.append((index, True))
                stack.extend((sink, False) for net in nets for sink in sinks[net]
                             if sink not in named and sink not in reached)
                continue
            found = set()
            for net in nets:
                if net in outputs:
                    found.add("(output ports)")
                for sink in sinks[net]:
                    if sink in named:
                        found.add(named[sink])
                    else:
                        found |= reached[sink]
            reached[index] = found

    for index in range(len(cells)):
        if index not in named:
            reach(index)

    # Counts
    flops = defaultdict(int)
    named_cells = defaultdict(int)
    logic = defaultdict(float)
    shared = 0
    flop_pattern = re.compile(args.flops)
    for index, (master, name, _) in enumerate(cells):
        if index in macros:
            continue
        if index in named:
            named_cells[named[index]] += 1
            if flop_pattern.search(master):
                flops[named[index]] += 1
            continue
        if not reached[index]:
            fail(f"{name} drives nothing")
        if len(reached[index]) > 1:
            shared += 1
        for unit in reached[index]:
            logic[unit] += 1.0 / len(reached[index])

    total = sum(1 for index in range(len(cells)) if index not in macros)
    keys = set(named_cells) | set(logic)
    counted = sum(named_cells[key] + logic[key] for key in keys)
    if abs(counted - total) > 0.01:
        fail(f"the units add up to {counted:.1f}, not {total}")

    def module_of(key):
        return units.get(key, "top level" if key == args.top else "")

    def label(key):
        count = len(instances[key])
        return f"{key} ({count})" if count > 1 else key

    rows = sorted(keys, key=lambda key: (-(named_cells[key] + logic[key]), key))
    header = ("Unit", "Module", "Flops", "Other cells", "Cells", "Share")
    body = [(label(key), module_of(key), f"{flops[key]:,}", f"{named_cells[key] - flops[key] + logic[key]:,.0f}",
             f"{named_cells[key] + logic[key]:,.0f}", f"{100.0 * (named_cells[key] + logic[key]) / total:.1f}%")
            for key in rows]
    body.append(("Total", "", f"{sum(flops.values()):,}", f"{total - sum(flops.values()):,}", f"{total:,}", "100.0%"))
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    print(".. Generated by scripts/unit_cells.py" + (f" from {args.run}" if args.run else "") + ".")
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in body:
        print(line(row))
    print(rule)
    print()
    named_cells_total = sum(named_cells.values())
    print(f"{total:,} standard cells and {len(macros)} macros in {args.netlist}. {named_cells_total:,} named cells "
          f"count for the unit of their path and {total - named_cells_total:,} logic cells for the units they reach, "
          f"{shared:,} of them in parts for several units.")


if __name__ == "__main__":
    main()
