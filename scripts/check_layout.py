#!/usr/bin/env python3
# ==============================================================================
# check_layout.py - placed layout against floorplan and scan targets
# ==============================================================================

import argparse
import copy
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets of the specification (floorplan, power and test sections)
# ------------------------------------------------------------------------------

UTILIZATION = 53.0          # starting utilization, cells and macros over the core
UTILIZATION_GROWTH = 6.0    # taps and repair buffers allowed on top by placement
ASPECT = 1.6                # die width over height, to within one site
SITE_WIDTH = 0.054
DIR_MACRO = "fakeram_256x128"
DIR_MACRO_COUNT = 12
BUF_MACRO = "fakeregfile_128x64"
BUF_MACRO_COUNT = 4
CHANNEL = 10.0              # common channel of a directory pair
CONTROL_PIN = {DIR_MACRO: "clk", BUF_MACRO: "rclk"}
DATA_PIN = {DIR_MACRO: "rd_out[0]", BUF_MACRO: "rdata_out[0]"}
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"},
               "north": {"M5", "M7"}, "south": {"M5", "M7"}}
TOP_LAYER = "M7"
CHAINS = {"clk_nest": 15, "clk_reg": 1}
SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE_FANOUT = 64     # most loads on one net of the scan enable tree

MUTATIONS = ["settings", "outline", "utilization", "keepout", "orientation", "channel", "pin-side",
             "pin-layer", "chain-break", "chain-balance", "chain-end", "routing"]


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^([A-Z_][A-Z0-9_]*)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = " ".join(match.group(2).split())
    return values


def read_lefs(paths):
    layers = []
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", body):
                layers.append(name)
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
                pins[pin] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rect": tuple(float(v) for v in rect.groups()) if rect else None,
                }
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1).strip() if kind else "CORE",
                "pins": pins,
            }
    return layers, masters


def def_statements(lines):
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "special_layers": set(), "net_layers": set()}
    sections = defaultdict(list)
    section = None
    for line in open(path):
        head = line.split(None, 1)[0] if line.strip() else ""
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and line.rstrip().endswith(";"):
            section = head
            continue
        if head == "END" and section and line.split()[1:2] == [section]:
            section = None
            continue
        if section:
            sections[section].append(line)
        elif head == "UNITS":
            design["dbu"] = int(line.split()[3])
        elif head == "DIEAREA":
            numbers = [int(v) for v in re.findall(r"-?\d+", line)]
            design["die"] = tuple(numbers[:4])
        elif head == "ROW":
            fields = line.split()
            x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
            design["rows"].append((x, y, x + count * step))

    for text in def_statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER|UNPLACED)\s*(?:\( (-?\d+) (-?\d+) \) (\S+))?", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status,
                                          "x": int(x or 0), "y": int(y or 0), "orient": orient or "N"}

    for text in def_statements(sections["PINS"]):
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        if not match:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        pin = design["pins"].setdefault(match.group(1), {"net": match.group(2), "shapes": [],
                                                         "direction": direction.group(1) if direction else "INOUT"})
        if place:
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in shapes:
                pin["shapes"].append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))

    for text in def_statements(sections["BLOCKAGES"]):
        match = re.match(r"- PLACEMENT .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            design["blockages"].append(tuple(int(v) for v in match.groups()))

    for text in def_statements(sections["SPECIALNETS"]):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))

    for text in def_statements(sections["NETS"]):
        match = re.match(r"- (\S+)(.*?)(?:\+ |;)", text)
        if not match:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        design["nets"][match.group(1)] = connections
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
    return design


def read_interface(path):
    ports = {}
    for line in open(path):
        match = re.match(r"^\s+(SW|west|east|north|south)\s+(\w+)\s+(in|out)\s+(\d+)\s", line)
        if match:
            ports[match.group(2)] = (match.group(1), int(match.group(4)))
    if not ports:
        raise Failure(f"no port table in {path}")
    return ports


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def oriented_rect(rect, size, orient):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("S",):
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    elif orient in ("FS",):
        y0, y1 = height - y1, height - y0
    elif orient in ("FN",):
        x0, x1 = width - x1, width - x0
    elif orient not in ("N",):
        raise Failure(f"orientation {orient} of an upright macro")
    return x0, y0, x1, y1


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return x, y, x + width, y + height


def overlaps(a, b, tolerance=0.001):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


# ------------------------------------------------------------------------------
# Netlist views
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.port_net = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(inst, pin)] = net
        self.memo = {}

    def master(self, inst):
        return self.masters[self.design["components"][inst]["master"]]

    def has_pin(self, inst, pin):
        return pin in self.master(inst)["pins"]

    def is_register(self, inst):
        master = self.master(inst)
        return master["class"] == "CORE" and "CLK" in master["pins"] and "GCLK" not in master["pins"]

    def signal_pins(self, inst, direction):
        return [pin for pin, info in self.master(inst)["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def drivers(self, net):
        found = []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    found.append(("PIN", pin))
            elif self.master(inst)["pins"].get(pin, {}).get("direction") == "OUTPUT":
                found.append((inst, pin))
        return found

    def loads(self, net):
        found = []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    found.append(("PIN", pin))
            elif self.master(inst)["pins"].get(pin, {}).get("direction") == "INPUT":
                found.append((inst, pin))
        return found

    def single_input(self, inst):
        return (not self.is_register(inst) and "GCLK" not in self.master(inst)["pins"]
                and len(self.signal_pins(inst, "INPUT")) == 1 and len(self.signal_pins(inst, "OUTPUT")) == 1)

    def clock_ports(self, net, depth=0):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = set()
        ports = set()
        if depth < 64:
            for inst, pin in self.drivers(net):
                if inst == "PIN":
                    ports.add(pin)
                    continue
                if self.is_register(inst):
                    continue
                inputs = ["CLK"] if "GCLK" in self.master(inst)["pins"] else self.signal_pins(inst, "INPUT")
                for input_pin in inputs:
                    source = self.pin_net.get((inst, input_pin))
                    if source:
                        ports |= self.clock_ports(source, depth + 1)
        self.memo[net] = ports
        return ports

    def domain(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        found = sorted(self.clock_ports(net) & set(CHAINS)) if net else []
        if len(found) != 1:
            raise Failure(f"register {inst} is clocked from {found or 'nothing'}")
        return found[0]

    def launching_register(self, net):
        for _ in range(8):
            drivers = [d for d in self.drivers(net) if d[0] != "PIN"]
            if len(drivers) != 1:
                return None
            inst = drivers[0][0]
            if self.is_register(inst):
                return inst
            if not self.single_input(inst):
                return None
            net = self.pin_net.get((inst, self.signal_pins(inst, "INPUT")[0]))
            if not net:
                return None
        return None

    def foreign_source(self, net, domain, depth=4):
        """Whether a register of another domain feeds the net through at most 'depth' gates."""
        for inst, pin in self.drivers(net):
            if inst == "PIN":
                continue
            if self.is_register(inst):
                return self.domain(inst) != domain
            if depth == 0 or "GCLK" in self.master(inst)["pins"]:
                continue
            for input_pin in self.signal_pins(inst, "INPUT"):
                source = self.pin_net.get((inst, input_pin))
                if source and self.foreign_source(source, domain, depth - 1):
                    return True
        return False

    def forward(self, net, wanted):
        """Pins of kind 'wanted' reached from a net through buffers and inverters."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if inst == "PIN":
                    reached.append((inst, pin))
                elif pin == wanted:
                    reached.append((inst, pin))
                elif self.single_input(inst):
                    out = self.pin_net.get((inst, self.signal_pins(inst, "OUTPUT")[0]))
                    if out:
                        pending.append(out)
        return reached


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_settings(settings, layers, results):
    problems = []
    if float(settings.get("CORE_UTILIZATION", 0)) != UTILIZATION:
        problems.append(f"CORE_UTILIZATION {settings.get('CORE_UTILIZATION')} for {UTILIZATION}")
    if float(settings.get("DIE_ASPECT_RATIO", 0)) != ASPECT:
        problems.append(f"DIE_ASPECT_RATIO {settings.get('DIE_ASPECT_RATIO')} for {ASPECT}")
    if float(settings.get("MACRO_CHANNEL", 0)) != CHANNEL:
        problems.append(f"MACRO_CHANNEL {settings.get('MACRO_CHANNEL')} for {CHANNEL}")
    if set(settings.get("IO_PLACER_H", "").split()) != EDGE_LAYERS["west"]:
        problems.append(f"IO_PLACER_H {settings.get('IO_PLACER_H')}")
    if set(settings.get("IO_PLACER_V", "").split()) != EDGE_LAYERS["north"]:
        problems.append(f"IO_PLACER_V {settings.get('IO_PLACER_V')}")
    for name in ("MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        layer = settings.get(name)
        if layer not in layers or layers.index(layer) > layers.index(TOP_LAYER):
            problems.append(f"{name} {layer} above {TOP_LAYER}")
    domains = dict(item.split(":") for item in settings.get("SCAN_DOMAINS", "").split())
    if {k: int(v) for k, v in domains.items()} != CHAINS:
        problems.append(f"SCAN_DOMAINS {settings.get('SCAN_DOMAINS')}")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if not 0 < float(settings.get(name, 0)) < CHANNEL / 2:
            problems.append(f"{name} {settings.get(name)}")
    results.append(("settings", not problems, "; ".join(problems) or "targets of the floorplan, pins, scan and layers"))


def check_outline(design, masters, results):
    dbu = design["dbu"]
    xs = [r[0] for r in design["rows"]] + [r[2] for r in design["rows"]]
    ys = [r[1] for r in design["rows"]]
    steps = sorted({b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:])})
    row_height = steps[0] / dbu
    core = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100 * area / (width * height)
    die = [v / dbu for v in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    ok_aspect = abs(die_width - ASPECT * die_height) <= SITE_WIDTH + 1e-6
    ok_utilization = UTILIZATION - 1 <= utilization <= UTILIZATION + UTILIZATION_GROWTH
    results.append(("outline", ok_aspect,
                    f"die {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.4f}:1 "
                    f"({die_width - ASPECT * die_height:+.3f} um from {ASPECT}:1, one site allowed); "
                    f"core {width:.3f} x {height:.3f} um"))
    results.append(("utilization", ok_utilization,
                    f"{utilization:.2f}% (cells, taps and macros over the core), "
                    f"{UTILIZATION:.0f} to {UTILIZATION + UTILIZATION_GROWTH:.0f}% allowed"))
    return core


def check_macros(design, masters, settings, core, results):
    dbu = design["dbu"]
    problems = []
    macros = {DIR_MACRO: [], BUF_MACRO: []}
    for name, component in design["components"].items():
        if component["master"] in macros:
            macros[component["master"]].append(name)
    for master, count in ((DIR_MACRO, DIR_MACRO_COUNT), (BUF_MACRO, BUF_MACRO_COUNT)):
        if len(macros[master]) != count:
            problems.append(f"{len(macros[master])} {master} for {count}")

    def pin_centre(name, pin):
        component = design["components"][name]
        info = masters[component["master"]]
        x0, y0, x1, y1 = oriented_rect(info["pins"][pin]["rect"], info["size"], component["orient"])
        box = component_box(component, masters, dbu)
        return box[0] + (x0 + x1) / 2, box[1] + (y0 + y1) / 2

    core_middle_y = (core[1] + core[3]) / 2
    for master, names in macros.items():
        for name in names:
            component = design["components"][name]
            box = component_box(component, masters, dbu)
            if component["status"] != "FIXED":
                problems.append(f"{name} is {component['status']}")
            if box[0] < core[0] - 0.001 or box[2] > core[2] + 0.001 or box[1] < core[1] - 0.001 or box[3] > core[3] + 0.001:
                problems.append(f"{name} leaves the core")
            middle_y = (box[1] + box[3]) / 2
            control_y = pin_centre(name, CONTROL_PIN[master])[1]
            if (control_y - middle_y) * (core_middle_y - middle_y) <= 0:
                problems.append(f"{name} ({component['orient']}) turns its control pins away from the logic")

    # Directory pairs along the north edge, pins facing a common channel
    directory = sorted(macros[DIR_MACRO], key=lambda n: design["components"][n]["x"])
    for name in directory:
        if core[3] - component_box(design["components"][name], masters, dbu)[3] > 0.5:
            problems.append(f"{name} is not on the north edge")
    channels = []
    for left, right in zip(directory[0::2], directory[1::2]):
        left_box = component_box(design["components"][left], masters, dbu)
        right_box = component_box(design["components"][right], masters, dbu)
        left_pin = pin_centre(left, DATA_PIN[DIR_MACRO])[0]
        right_pin = pin_centre(right, DATA_PIN[DIR_MACRO])[0]
        if abs(left_pin - left_box[2]) > 0.1 or abs(right_pin - right_box[0]) > 0.1:
            problems.append(f"pins of {left} and {right} do not face each other")
        channel = right_box[0] - left_box[2]
        channels.append(channel)
        if abs(channel - CHANNEL) > 0.06:
            problems.append(f"channel between {left} and {right} is {channel:.3f} um")

    # Intervention buffer in the logic band, west of the middle
    for name in macros[BUF_MACRO]:
        box = component_box(design["components"][name], masters, dbu)
        if box[2] > core[0] + 0.4 * (core[2] - core[0]):
            problems.append(f"{name} lies east of the west two fifths")
        if directory and box[3] > min(component_box(design["components"][n], masters, dbu)[1] for n in directory):
            problems.append(f"{name} is not in the logic band")
    figures = ", ".join(f"{c:.2f}" for c in channels)
    results.append(("macros", not problems, "; ".join(problems[:6]) or
                    f"{len(directory)} directory macros in {len(channels)} pairs, channels {figures} um, "
                    f"control pins towards the logic"))
    return macros


def check_keepouts(design, masters, settings, macros, results):
    dbu = design["dbu"]
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    zones = []
    for names in macros.values():
        for name in names:
            x0, y0, x1, y1 = component_box(design["components"][name], masters, dbu)
            zones.append((name, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    directory = [component_box(design["components"][n], masters, dbu) for n in macros[DIR_MACRO]]
    row_bottom = min(b[1] for b in directory)
    directory_x = sorted(directory)
    channels = [(a[2] + halo_x, b[0] - halo_x) for a, b in zip(directory_x[0::2], directory_x[1::2])]

    intruders = []
    outside = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        box = component_box(component, masters, dbu)
        for macro, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{name} in the keep-out of {macro}")
                break
        if box[3] > row_bottom + 0.001 and not any(c[0] - 0.001 <= box[0] and box[2] <= c[1] + 0.001 for c in channels):
            outside.append(f"{name} beside the directory macros outside a channel")
    problems = intruders + outside
    results.append(("keep-outs", not problems, "; ".join(problems[:4]) or
                    f"no cell within {halo_x} um (x) or {halo_y} um (y) of a macro, none between the pairs"))


def check_pins(design, masters, settings, interface, layers, results):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    corner = float(settings.get("PIN_CORNER_SPAN", 8)) + 1
    problems = []
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base in ("VDD", "VSS"):
            continue
        if base not in interface:
            problems.append(f"{name} is not in the interface")
            continue
        counts[base] += 1
        if not pin["shapes"]:
            problems.append(f"{name} is not placed")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x0, y0, x1, y1 = x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu
        if abs(x0 - die[0]) < 0.01:
            edge = "west"
        elif abs(x1 - die[2]) < 0.01:
            edge = "east"
        elif abs(y0 - die[1]) < 0.01:
            edge = "south"
        elif abs(y1 - die[3]) < 0.01:
            edge = "north"
        else:
            problems.append(f"{name} is off the die edge")
            continue
        wanted = interface[base][0]
        if wanted == "SW":
            near = (edge == "south" and x1 - die[0] <= corner) or (edge == "west" and y1 - die[1] <= corner)
            if not near:
                problems.append(f"{name} on the {edge} edge away from the south-west corner")
        elif edge != wanted:
            problems.append(f"{name} on the {edge} edge, {wanted} wanted")
        if layer not in EDGE_LAYERS[edge]:
            problems.append(f"{name} on {layer} at the {edge} edge")
    for base, (edge, bits) in interface.items():
        if counts[base] != bits:
            problems.append(f"{base} has {counts[base]} pins for {bits}")
    results.append(("pins", not problems, "; ".join(problems[:6]) or
                    f"{sum(counts.values())} pins on their edges, M4/M6 west and east, M5/M7 north and south"))


def check_chains(netlist, settings, results):
    design = netlist.design
    sync_pattern = settings.get("SCAN_SYNC_PATTERN", "")
    problems = []
    scan_flops = {n for n in design["components"] if netlist.is_register(n) and netlist.has_pin(n, "SI")}
    plain = [n for n in design["components"] if netlist.is_register(n) and n not in scan_flops]
    for name in plain:
        if not {"RESETN", "SETN"} & set(netlist.master(name)["pins"]):
            problems.append(f"register {name} is not a scan flop")

    chains = []
    on_chain = {}
    ports = sorted((p for p in netlist.port_net if p.startswith(SCAN_IN + "[")),
                   key=lambda p: int(re.search(r"\[(\d+)\]", p).group(1)))
    for port in ports:
        order = []
        net = netlist.port_net[port]
        while True:
            reached = netlist.forward(net, "SI")
            flops = [inst for inst, pin in reached if inst != "PIN"]
            outputs = [pin for inst, pin in reached if inst == "PIN" and pin.startswith(SCAN_OUT + "[")]
            if len(flops) + len(outputs) != 1:
                problems.append(f"chain from {port} forks or stops after {len(order)} flops")
                break
            if outputs:
                chains.append((port, outputs[0], order))
                break
            flop = flops[0]
            if flop in on_chain or flop not in scan_flops:
                problems.append(f"chain from {port} meets {flop} again or a plain cell")
                break
            on_chain[flop] = port
            order.append(flop)
            net = netlist.pin_net.get((flop, "QN")) or netlist.pin_net.get((flop, "Q"))
            if not net:
                problems.append(f"{flop} output is open")
                break
    missing = scan_flops - set(on_chain)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    by_domain = defaultdict(list)
    for port, output, order in chains:
        domains = {netlist.domain(flop) for flop in order}
        if len(domains) != 1:
            problems.append(f"chain from {port} mixes {sorted(domains)}")
            continue
        domain = domains.pop()
        by_domain[domain].append(len(order))
        last = order[-1]
        d_net = netlist.pin_net.get((last, "D"))
        named = sync_pattern and re.search(sync_pattern, last)
        if named or (d_net and netlist.foreign_source(d_net, domain)):
            problems.append(f"chain from {port} ends on {last}, a first synchronizer stage")
    for domain, count in CHAINS.items():
        lengths = by_domain.get(domain, [])
        if len(lengths) != count:
            problems.append(f"{len(lengths)} chains on {domain} for {count}")
        elif max(lengths) - min(lengths) > 1:
            problems.append(f"chains on {domain} from {min(lengths)} to {max(lengths)} flops")

    # Scan enable tree
    enable_net = netlist.port_net.get(SCAN_ENABLE)
    widest = 0
    enabled = set()
    pending = [enable_net] if enable_net else []
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = netlist.loads(net)
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if inst == "PIN":
                continue
            if pin == "SE":
                enabled.add(inst)
            elif netlist.single_input(inst):
                out = netlist.pin_net.get((inst, netlist.signal_pins(inst, "OUTPUT")[0]))
                if out:
                    pending.append(out)
    if scan_flops - enabled:
        problems.append(f"{len(scan_flops - enabled)} scan flops without {SCAN_ENABLE}")
    if widest > SCAN_ENABLE_FANOUT:
        problems.append(f"a {SCAN_ENABLE} net drives {widest} pins")

    summary = ", ".join(f"{d} {len(v)} chains of {min(v)} to {max(v)}" for d, v in sorted(by_domain.items()) if v)
    results.append(("chains", not problems, "; ".join(problems[:6]) or
                    f"{summary}; {len(plain)} reset synchronizer flops without scan; "
                    f"{SCAN_ENABLE} tree of {len(seen)} nets, widest {widest}"))


def check_layers(design, layers, results):
    top = layers.index(TOP_LAYER)
    used = set(design["special_layers"]) | set(design["net_layers"])
    for pin in design["pins"].values():
        used.update(shape[0] for shape in pin["shapes"])
    above = sorted(layer for layer in used if layer in layers and layers.index(layer) > top)
    supply_pins = {name for name, pin in design["pins"].items()
                   if pin["net"] in ("VDD", "VSS") and any(s[0] == TOP_LAYER for s in pin["shapes"])}
    problems = []
    if above:
        problems.append(f"shapes on {', '.join(above)}")
    if not {"VDD", "VSS"} <= {design["pins"][p]["net"] for p in supply_pins}:
        problems.append(f"no supply pins on {TOP_LAYER}")
    results.append(("layers", not problems, "; ".join(problems) or
                    f"pins, grid and wires on M1 to {TOP_LAYER}, supply pins on {TOP_LAYER}"))


# ------------------------------------------------------------------------------
# Mutations, each of which the checks must catch
# ------------------------------------------------------------------------------

def move_chain_end(design, masters):
    """Move the last flop of one clk_nest chain to the end of another."""
    netlist = Netlist(design, masters)
    ends = []
    for index in range(sum(CHAINS.values())):
        port = f"{SCAN_OUT}[{index}]"
        last = netlist.launching_register(netlist.port_net[port])
        if last and netlist.domain(last) == "clk_nest":
            out = netlist.pin_net[(last, "QN")]
            exit_pin = next(c for c in design["nets"][out] if c[0] != "PIN" and netlist.single_input(c[0])
                            and ("PIN", port) in netlist.forward(netlist.pin_net[(c[0], netlist.signal_pins(c[0], "OUTPUT")[0])], "SI"))
            ends.append((last, out, exit_pin))
    (keep, keep_out, keep_exit), (moved, moved_out, moved_exit) = ends[:2]
    before = netlist.pin_net[(moved, "SI")]
    design["nets"][before] = [c for c in design["nets"][before] if c != (moved, "SI")] + [moved_exit]
    design["nets"][moved_out] = [c for c in design["nets"][moved_out] if c != moved_exit] + [keep_exit]
    design["nets"][keep_out] = [c for c in design["nets"][keep_out] if c != keep_exit] + [(moved, "SI")]


def mutate(kind, design, settings, masters):
    components = design["components"]
    directory = sorted((n for n, c in components.items() if c["master"] == DIR_MACRO),
                       key=lambda n: components[n]["x"])
    if kind == "settings":
        settings["MAX_ROUTING_LAYER"] = "M8"
    elif kind == "outline":
        die = design["die"]
        design["die"] = (die[0], die[1], die[2] + round(2 * SITE_WIDTH * design["dbu"]), die[3])
    elif kind == "utilization":
        design["rows"] = [(x0, y, x0 + int((x1 - x0) * 1.3)) for x0, y, x1 in design["rows"]]
    elif kind == "keepout":
        cell = next(n for n, c in components.items() if masters[c["master"]]["class"] == "CORE")
        macro = components[directory[0]]
        components[cell].update(x=macro["x"], y=macro["y"] - 500)
    elif kind == "orientation":
        components[directory[0]]["orient"] = "N"
    elif kind == "channel":
        components[directory[1]]["x"] += 2000
    elif kind == "pin-side":
        pin = design["pins"]["clk_nest"]
        die = design["die"]
        pin["shapes"] = [(layer, x0, die[3] - (y1 - y0), x1, die[3]) for layer, x0, y0, x1, y1 in pin["shapes"]]
    elif kind == "pin-layer":
        pin = design["pins"]["ring_snoop_valid"]
        pin["shapes"] = [("M5",) + shape[1:] for shape in pin["shapes"]]
    elif kind in ("chain-break", "chain-balance", "chain-end"):
        netlist = Netlist(design, masters)
        flops = [n for n in components if netlist.is_register(n) and netlist.has_pin(n, "SI")]
        if kind == "chain-break":
            victim = flops[len(flops) // 2]
            net = netlist.pin_net[(victim, "SI")]
            design["nets"][net] = [c for c in design["nets"][net] if c != (victim, "SI")]
        elif kind == "chain-balance":
            # Move the last two flops of one clk_nest chain to the end of another
            for _ in range(2):
                move_chain_end(design, masters)
        else:
            # Feed the last flop of a clk_nest chain from a clk_reg register
            reg_flop = next(f for f in flops if netlist.domain(f) == "clk_reg")
            reg_net = netlist.pin_net[(reg_flop, "QN")]
            for index in range(sum(CHAINS.values())):
                last = netlist.launching_register(netlist.port_net[f"{SCAN_OUT}[{index}]"])
                if last and netlist.domain(last) == "clk_nest":
                    break
            d_net = netlist.pin_net[(last, "D")]
            design["nets"][d_net] = [c for c in design["nets"][d_net] if c != (last, "D")]
            design["nets"][reg_net].append((last, "D"))
    elif kind == "routing":
        design["special_layers"].add("M8")
    else:
        raise Failure(f"unknown mutation {kind}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def run(design, settings, layers, masters, interface):
    results = []
    try:
        check_settings(settings, layers, results)
        core = check_outline(design, masters, results)
        macros = check_macros(design, masters, settings, core, results)
        check_keepouts(design, masters, settings, macros, results)
        check_pins(design, masters, settings, interface, layers, results)
        check_chains(Netlist(design, masters), settings, results)
        check_layers(design, layers, results)
    except (Failure, KeyError, ValueError, ZeroDivisionError, IndexError, StopIteration) as error:
        results.append(("run", False, f"check could not run: {error!r}"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mutate", choices=MUTATIONS + ["all"],
                        help="spoil the layout in memory first; the check must then fail")
    args = parser.parse_args()

    layers, masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    interface = read_interface(args.interface)

    if args.mutate == "all":
        base = {name for name, ok, _ in run(design, settings, layers, masters, interface) if not ok}
        caught = 0
        for kind in MUTATIONS:
            spoiled_design = copy.deepcopy(design)
            spoiled_settings = dict(settings)
            mutate(kind, spoiled_design, spoiled_settings, masters)
            results = run(spoiled_design, spoiled_settings, layers, masters, interface)
            failed = [name for name, ok, _ in results if not ok and name not in base]
            caught += bool(failed)
            detail = next((text for name, ok, text in results if not ok and name not in base), "")
            print(f"mutation {kind:14s} {'caught by ' + ', '.join(failed) if failed else 'MISSED'}: {detail[:100]}")
        print(f"{caught} of {len(MUTATIONS)} mutations caught")
        sys.exit(0 if caught == len(MUTATIONS) and not base else 1)

    if args.mutate:
        mutate(args.mutate, design, settings, masters)
    results = run(design, settings, layers, masters, interface)
    for name, ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name:12s} {text}")
    failed = sum(not ok for _, ok, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
