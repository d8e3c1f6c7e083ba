#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py - synthesized standard cells by top-level unit
# ==============================================================================
"""Count the standard cells of a synthesized netlist by top-level unit.

A netlist that keeps the units as modules counts each module's cells, its
submodules' included, for the unit that instantiates it. Cells of the top
module, and every cell of a flat netlist, count by name: registers, clock
gates and macros keep their instance path and count for the unit that the
path starts with. Logic cells have no path. Each counts for the units whose
named cells, unit modules or output ports it reaches forward through other
unnamed cells, in equal parts where it reaches several.
"""

import argparse
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:\(.*?\))?\s*;(.*?)^\s*endmodule\b", re.M | re.S)
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
RANGE = re.compile(r"^(\\?\S+?)\s*\[(\d+):(\d+)\]$")
UNNAMED = re.compile(r"^_\d+_$|^clockgate\$_\d+$")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "endmodule")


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


def bit_range(high, low):
    step = 1 if high >= low else -1
    return range(low, high + step, step)


def parse_module(name, body):
    """Ports, vector widths, aliases and cells of one module body"""
    ports = {}
    vectors = {}
    for kind, high, low, net in DECLARATION.findall(body):
        net = net.lstrip("\\")
        bits = [f"{net}[{bit}]" for bit in bit_range(int(high), int(low))] if high else [net]
        if high:
            vectors[net] = bits
        if kind != "wire":
            ports[net] = (kind, bits)

    aliases = dict(ASSIGN.findall(body))

    cells = []
    for match in CELL.finditer(body):
        master, instance = match.groups()
        if master in KEYWORDS:
            continue
        end = body.find(");", match.end())
        if end < 0:
            fail(f"cell {instance} of module {name} is not closed")
        connections = CONNECTION.findall(body[match.end():end])
        if not connections and body[match.end():end].strip():
            fail(f"cannot read the connections of {instance} in module {name}")
        cells.append((master, instance.lstrip("\\"), connections))
    return {"ports": ports, "vectors": vectors, "aliases": aliases, "cells": cells}


def parse_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        if name in modules:
            fail(f"module {name} is defined twice in {path}")
        modules[name] = parse_module(name, match.group(2))
    if not modules:
        fail(f"no modules in {path}")
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", default="snoop_agent")
    parser.add_argument("--summary", help="synthesis summary whose cell and macro counts the table must match")
    parser.add_argument("--flops", default=r"^(DFF|SDF)", help="masters counted as flops")
    parser.add_argument("--run", default="", help="run named in the note under the table")
    args = parser.parse_args()

    directions = lef_pins(args.lef)
    units = top_instances(args.rtl, args.top)
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    flop_pattern = re.compile(args.flops)

    def pin_direction(master, pin):
        if master in modules:
            port = modules[master]["ports"].get(pin)
            return port[0].upper() if port else None
        return directions[master].get(pin, directions[master].get(f"{pin}[0]"))

    # Cells of each module, submodules included
    totals = {}

    def module_totals(name, path):
        if name in path:
            fail(f"module {name} instantiates itself through {' > '.join(path[path.index(name):])}")
        if name in totals:
            return totals[name]
        found = {"cells": 0, "flops": 0, "macros": 0}
        for master, instance, connections in modules[name]["cells"]:
            if master in modules:
                inner = module_totals(master, path + [name])
                for key in found:
                    found[key] += inner[key]
                continue
            if master not in directions:
                fail(f"{master} of {instance} in module {name} is in no LEF file and no module of the netlist")
            for pin, _ in connections:
                if pin_direction(master, pin) is None:
                    fail(f"{master} has no pin {pin} ({instance} in module {name})")
            if master.startswith("fake"):
                found["macros"] += 1
            else:
                found["cells"] += 1
                if flop_pattern.search(master):
                    found["flops"] += 1
        totals[name] = found
        return found

    top = modules[args.top]
    cells = top["cells"]
    for master, instance, connections in cells:
        if master in modules:
            module_totals(master, [args.top])
            for pin, _ in connections:
                if pin_direction(master, pin) is None:
                    fail(f"module {master} has no port {pin} ({instance})")
        elif master not in directions:
            fail(f"{master} of {instance} is in no LEF file and no module of the netlist")
    outputs = {bit for kind, bits in top["ports"].values() if kind == "output" for bit in bits}

    def net_name(net):
        net = net.strip().lstrip("\\").strip()
        while net in top["aliases"]:
            net = top["aliases"][net].strip().lstrip("\\")
        return net

    def bits(net):
        """Nets of a connection, with concatenations, ranges and vectors split into bits"""
        parts = net[1:-1].split(",") if net.startswith("{") and net.endswith("}") else [net]
        found = []
        for part in parts:
            part = part.strip()
            if not part or re.match(r"^\d+'[bh]", part):
                continue
            selected = RANGE.match(part)
            if selected:
                base, high, low = selected.groups()
                found.extend(net_name(f"{base.lstrip(chr(92))}[{bit}]") for bit in bit_range(int(high), int(low)))
            elif part.lstrip("\\") in top["vectors"]:
                found.extend(top["vectors"][part.lstrip("\\")])
            else:
                found.append(net_name(part))
        return found

    instances = defaultdict(set)

    def unit_of(name):
        parts = name.split(".")
        for depth, part in enumerate(parts):
            unit = re.sub(r"\[\d+\]$", "", part)
            if unit in units:
                instances[unit].add(".".join(parts[:depth + 1]))
                return unit
        return args.top

    # Connectivity of the top module
    sinks = defaultdict(list)
    macros = set()
    for index, (master, name, connections) in enumerate(cells):
        if master not in modules:
            for pin, _ in connections:
                if pin_direction(master, pin) is None:
                    fail(f"{master} has no pin {pin} ({name})")
        for pin, net in connections:
            if pin_direction(master, pin) != "OUTPUT":
                for bit_net in bits(net):
                    sinks[bit_net].append(index)
        if master.startswith("fake"):
            macros.add(index)

    # Units reached forward, as a set of unit names per unnamed cell. A unit
    # module counts as a named cell of its instance's unit.
    named = {index: unit_of(name) for index, (master, name, _) in enumerate(cells)
             if master in modules or not UNNAMED.match(name)}
    reached = {}
    opened = set()

    def output_nets(index):
        master, _, connections = cells[index]
        return [bit_net for pin, net in connections if pin_direction(master, pin) == "OUTPUT"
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
    module_cells = 0
    module_macros = 0
    shared = 0
    for index, (master, name, _) in enumerate(cells):
        if index in macros:
            continue
        if master in modules:
            inner = totals[master]
            named_cells[named[index]] += inner["cells"]
            flops[named[index]] += inner["flops"]
            module_cells += inner["cells"]
            module_macros += inner["macros"]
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

    total = module_cells + sum(1 for index, (master, _, _) in enumerate(cells)
                               if index not in macros and master not in modules)
    macro_count = len(macros) + module_macros
    keys = set(named_cells) | set(logic)
    counted = sum(named_cells[key] + logic[key] for key in keys)
    if abs(counted - total) > 0.01:
        fail(f"the units add up to {counted:.1f}, not {total}")

    # The synthesis tool's own counts
    if args.summary:
        with open(args.summary) as summary:
            figures = dict(line.split()[:2] for line in summary if len(line.split()) >= 2)
        for key, value in (("cells", total), ("macros", macro_count)):
            if key not in figures:
                fail(f"no {key} line in {args.summary}")
            if int(figures[key]) != value:
                fail(f"{value:,} {key} counted in {args.netlist}, but {args.summary} gives {int(figures[key]):,}")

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
    top_named = sum(named_cells.values()) - module_cells
    logic_total = total - module_cells - top_named
    text = f"{total:,} standard cells and {macro_count} macros in {args.netlist}."
    if module_cells:
        text += f" {module_cells:,} cells lie in the units' modules and count for their unit."
    text += (f" {top_named:,} named cells{' of the top module' if module_cells else ''} count for the unit of "
             f"their path and {logic_total:,} logic cells for the units they reach, {shared:,} of them in parts "
             f"for several units.")
    if args.summary:
        text += f" The cell and macro counts match {args.summary}."
    print(text)


if __name__ == "__main__":
    main()
