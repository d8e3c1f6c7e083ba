#!/usr/bin/env python3
# ==============================================================================
# floorplan.py - outline and macro slots from the netlist
# ==============================================================================

import argparse
import math
import os
import re
import sys


def setting(name):
    value = os.environ.get(name)
    if value is None or value == "":
        sys.exit(f"floorplan.py: setting {name} is not set")
    return value


def read_lef_sizes(paths):
    sizes = {}
    site = None
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        match = re.search(r"^SITE (\S+)\n(.*?)^END \1", text, re.S | re.M)
        if match and match.group(1) == os.environ.get("PLACE_SITE"):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            site = (float(size.group(1)), float(size.group(2)))
    if site is None:
        sys.exit("floorplan.py: placement site not found in the LEF files")
    return sizes, site


def count_masters(netlist):
    counts = {}
    module_count = 0
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(netlist):
        if line.lstrip().startswith("module "):
            module_count += 1
            continue
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if module_count != 1:
        sys.exit(f"floorplan.py: {netlist} holds {module_count} modules, a flat netlist is expected")
    return counts


def scan_twin(master, rules):
    for pattern, replacement in rules:
        if re.fullmatch(pattern, master):
            return re.sub(pattern, replacement, master)
    return None


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="plan for the floorplan script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, (site_width, row_height) = read_lef_sizes(args.lef)
    counts = count_masters(args.netlist)

    utilization = float(setting("CORE_UTILIZATION")) / 100
    aspect = float(setting("DIE_ASPECT_RATIO"))
    margin = float(setting("CORE_MARGIN"))
    dir_macro = setting("DIR_MACRO")
    buf_macro = setting("BUF_MACRO")
    dir_count = int(setting("DIR_MACRO_COUNT"))
    buf_count = int(setting("BUF_MACRO_COUNT"))
    channel = float(setting("MACRO_CHANNEL"))
    buf_offset = float(setting("BUF_MACRO_OFFSET"))
    buf_channel = float(setting("BUF_MACRO_CHANNEL"))
    strap_pitch = float(setting("PDN_M5_PITCH"))
    halo_y = float(setting("MACRO_ROWS_HALO_Y"))
    rules = [rule.split("=") for rule in setting("SCAN_SWAP").split()]

    # Cell and macro area
    missing = sorted(m for m in counts if m not in sizes)
    if missing:
        sys.exit(f"floorplan.py: no LEF size for {', '.join(missing[:5])}")
    for macro, wanted in ((dir_macro, dir_count), (buf_macro, buf_count)):
        if counts.get(macro, 0) != wanted:
            sys.exit(f"floorplan.py: {counts.get(macro, 0)} instances of {macro}, {wanted} expected")

    macro_area = 0.0
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if master in (dir_macro, buf_macro):
            macro_area += count * width * height
            continue
        cell_area += count * width * height
        twin = scan_twin(master, rules)
        if twin:
            if twin not in sizes:
                sys.exit(f"floorplan.py: scan twin {twin} of {master} not in the LEF files")
            scan_area += count * (sizes[twin][0] * sizes[twin][1] - width * height)
            flops += count

    # Outline at the starting utilization: the die at its aspect ratio, on the
    # row grid in y and the site grid in x, around a core of the area needed
    margin_x = snap(margin, site_width)
    margin_y = snap(margin, row_height)
    core_area = (cell_area + scan_area + macro_area) / utilization
    die_height = snap_up(math.sqrt(core_area / aspect), row_height)
    while (snap(aspect * die_height, site_width) - 2 * margin_x) * (die_height - 2 * margin_y) < core_area:
        die_height += row_height
    core_width = snap(aspect * die_height, site_width) - 2 * margin_x
    core_height = die_height - 2 * margin_y

    # From RTL freeze on the outline is fixed, and the netlist only changes
    # the utilization at it.
    frozen = os.environ.get("FROZEN_CORE", "").split()
    if frozen:
        if len(frozen) != 2:
            sys.exit(f"floorplan.py: FROZEN_CORE '{' '.join(frozen)}' is not a width and a height")
        core_width = snap(float(frozen[0]), site_width)
        core_height = snap(float(frozen[1]), row_height)
        if abs(core_width - float(frozen[0])) > 1e-6 or abs(core_height - float(frozen[1])) > 1e-6:
            sys.exit(f"floorplan.py: FROZEN_CORE {frozen[0]} x {frozen[1]} um is off the site or row grid")
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    if abs(die_width - aspect * die_height) > site_width / 2 + 1e-6:
        sys.exit(f"floorplan.py: die {die_width:.3f} x {die_height:.3f} um is not {aspect}:1 to within half a site")

    # Directory macros in mirrored pairs along the north edge
    dir_width, dir_height = sizes[dir_macro]
    pairs = dir_count // 2
    pair_width = 2 * dir_width + channel
    if pairs * pair_width > core_width:
        sys.exit(f"floorplan.py: {pairs} pairs of {pair_width:.2f} um do not fit a core {core_width:.2f} um wide")
    if dir_height + halo_y + 20 > core_height:
        sys.exit(f"floorplan.py: core {core_height:.2f} um leaves no logic band under the directory macros")
    pitch = core_width / pairs
    # One M4 pitch below the core's top, since placing the macro moves its pins onto tracks
    top = margin_y + core_height - dir_height - float(setting("MACRO_TRACK_MARGIN"))
    dir_slots = []
    channels = []
    gaps = []
    previous_end = margin_x
    for pair in range(pairs):
        left = snap(margin_x + pair * pitch + (pitch - pair_width) / 2, site_width)
        right = left + dir_width + channel
        # Pins face the common channel, and the flip in y puts the control pins at the bottom
        dir_slots.append((left, top, "R180"))
        dir_slots.append((right, top, "MX"))
        channels.append((left + dir_width, top, right, top + dir_height))
        gaps.append((previous_end, top, left, top + dir_height))
        previous_end = right + dir_width
    gaps.append((previous_end, top, margin_x + core_width, top + dir_height))

    # Buffer macros in mirrored pairs on the south edge, near the data ring outputs
    buf_width, buf_height = sizes[buf_macro]
    buf_slots = []
    buf_channels = []
    x = snap(margin_x + buf_offset, site_width)
    for pair in range(buf_count // 2):
        buf_slots.append((x, margin_y, "MY"))
        buf_slots.append((x + buf_width + buf_channel, margin_y, "R0"))
        buf_channels.append((x + buf_width, margin_y, x + buf_width + buf_channel, margin_y + buf_height))
        # Every pair stands at the same place against the M5 straps, so that
        # the straps leave each pin edge the same room for its vias.
        x += math.ceil((2 * buf_width + buf_channel) / strap_pitch) * strap_pitch

    die = (0.0, 0.0, core_width + 2 * margin_x, core_height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)

    def box(values):
        return "{" + " ".join(f"{v:.3f}" for v in values) + "}"

    def slots(items):
        return " ".join("{" + f"{x:.3f} {y:.3f} {orient}" + "}" for x, y, orient in items)

    with open(args.tcl, "w") as out:
        out.write(f"# Written by flow/floorplan.py from {args.netlist}\n")
        out.write(f"set die_area        {box(die)}\n")
        out.write(f"set core_area       {box(core)}\n")
        out.write(f"set dir_slots       {{{slots(dir_slots)}}}\n")
        out.write(f"set dir_channels    {{{' '.join(box(b) for b in channels)}}}\n")
        out.write(f"set dir_gaps        {{{' '.join(box(b) for b in gaps if b[2] - b[0] > 0.001)}}}\n")
        out.write(f"set buf_slots       {{{slots(buf_slots)}}}\n")
        out.write(f"set buf_channels    {{{' '.join(box(b) for b in buf_channels)}}}\n")

    with open(args.report, "w") as out:
        out.write(f"netlist                 {args.netlist}\n")
        out.write(f"standard cells          {sum(c for m, c in counts.items() if m not in (dir_macro, buf_macro))}\n")
        out.write(f"flops to scan           {flops}\n")
        out.write(f"cell area               {cell_area:10.1f} um2\n")
        out.write(f"scan twin increase      {scan_area:10.1f} um2\n")
        out.write(f"macro area              {macro_area:10.1f} um2\n")
        out.write(f"utilization             {utilization * 100:10.1f} %\n")
        out.write(f"core area target        {core_area:10.1f} um2\n")
        out.write(f"core                    {core_width:.3f} x {core_height:.3f} um\n")
        out.write(f"core area               {core_width * core_height:10.1f} um2\n")
        out.write(f"utilization at outline  {100 * (cell_area + scan_area + macro_area) / (core_width * core_height):10.2f} %\n")
        out.write(f"die                     {die[2]:.3f} x {die[3]:.3f} um\n")
        out.write(f"die area                {die[2] * die[3]:10.1f} um2\n")
        out.write(f"die aspect              {die[2] / die[3]:10.4f} : 1\n")
        out.write(f"pair pitch              {pitch:10.3f} um\n")
        out.write(f"channel                 {channel:10.3f} um\n")
        out.write(f"logic band height       {top - margin_y:10.3f} um\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
