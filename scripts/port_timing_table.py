#!/usr/bin/env python3
# ==============================================================================
# port_timing_table.py - integration tables from the hand-off views
# ==============================================================================
"""Write the generated tables of the integration notes.

The outline comes from the LEF and the DEF of the routed block, the pins from
its LEF, the port timing from its Liberty models, the port budgets from the
functional constraints, and the skew schedule's arrivals from the hand-off
constraints of the functional mode. Each table replaces the text between its
two markers in the document.
"""

import argparse
import re
import sys
from bisect import bisect_right

# Interfaces of the port timing table, by port name
INTERFACES = [
    ("ring port", ["ring_*"]),
    ("L2 port", ["l2_*"]),
    ("register port", ["reg_in*", "reg_out*"]),
    ("strap port", ["core_id*"]),
    ("scan and test", ["scan_*", "test_mode"]),
]

# Ports without a budget of their own
UNBUDGETED = ["clk_*", "rst_*"]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def fail(message):
    sys.exit(f"port_timing_table.py: {message}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)

    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1].attributes[name] = value.strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            fail(f"{path}: cannot read the Liberty text at '{name} {following}'")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library")
    return libraries[0]


def numbers(text):
    return [float(item) for item in ",".join(text).split(",") if item.strip()]


def interpolate(axis, values, point):
    """Linear interpolation, clamped to the table's range"""
    if len(axis) == 1:
        return values[0]
    point = min(max(point, axis[0]), axis[-1])
    upper = min(max(bisect_right(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Model:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        if library.attributes.get("time_unit") != "1ps":
            fail(f"{path}: time unit is {library.attributes.get('time_unit')}, not 1ps")
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
            indices = [numbers(template.attributes.get(f"index_{index}", [])) for index in (1, 2)]
            self.templates[template.args[0]] = (variables, indices)
        cells = library.children("cell")
        if len(cells) != 1:
            fail(f"{path}: expected one cell")
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.args[0]] = pin
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                name = pin.args[0] if "[" in pin.args[0] else f"{bus.args[0]}[{pin.args[0]}]"
                pin.attributes.setdefault("direction", bus.attributes.get("direction"))
                self.pins[name] = pin
        for name, pin in self.pins.items():
            if pin.attributes.get("direction") not in ("input", "output"):
                fail(f"{path}: pin {name} has no direction of input or output")

    def table(self, group, point):
        """Value of a table at the point, a dict of variable to value"""
        if group.args[0] == "scalar":
            return numbers(group.attributes["values"])[0]
        variables, indices = self.templates.get(group.args[0], ([None, None], [[], []]))
        indices = [numbers(group.attributes[f"index_{index}"]) if f"index_{index}" in group.attributes
                   else indices[index - 1] for index in (1, 2)]
        if "values" not in group.attributes:
            fail(f"{self.path}: table {group.kind} without values")
        rows = [numbers([row]) for row in group.attributes["values"]]
        for variable in variables:
            if variable is not None and variable not in point:
                fail(f"{self.path}: no operating point for {variable}")
        if variables[1] is None:
            return interpolate(indices[0], rows[0], point[variables[0]])
        column = [interpolate(indices[1], row, point[variables[1]]) for row in rows]
        return interpolate(indices[0], column, point[variables[0]])

    def arcs(self, port, kinds, clock=None):
        """(timing group, early) for each timing group of the port of the given
        types, where the clock is given, only those related to it"""
        found = []
        for timing in self.pins[port].children("timing"):
            if timing.attributes.get("timing_type") not in kinds:
                continue
            if clock is not None and timing.attributes.get("related_pin") != clock:
                continue
            found.append((timing, "sdf_cond" in timing.attributes))
        return found

    def worst_constraint(self, port, kind, clock, point):
        values = []
        for timing, early in self.arcs(port, {kind}, clock):
            for table in timing.children("rise_constraint") + timing.children("fall_constraint"):
                values.append(self.table(table, point))
        return max(values) if values else None

    def clock_to_output(self, port, clock, point):
        late, early = [], []
        for timing, is_early in self.arcs(port, {"rising_edge"}, clock):
            for table in timing.children("cell_rise") + timing.children("cell_fall"):
                (early if is_early else late).append(self.table(table, point))
        return (max(late) if late else None, min(early) if early else None)

    def clock_latency(self, port, point):
        found = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = []
            for timing, early in self.arcs(port, {kind}):
                for table in timing.children("cell_rise"):
                    values.append(self.table(table, point))
            found[kind] = min(values) if kind.startswith("min") and values else (max(values) if values else None)
        return found["min_clock_tree_path"], found["max_clock_tree_path"]


# ------------------------------------------------------------------------------
# Budgets of the functional constraints
# ------------------------------------------------------------------------------

PORT_SET = re.compile(r"^set (\w+)\s+\[get_ports \{([^}]*)\}\]", re.M)
PORT_CLOCK = re.compile(r"^set (\w+)\s+\[at_mean_arrival (\w+)\]", re.M)
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+\$(\w+)\s*$", re.M)


def read_budgets(paths):
    """{pattern: {(direction, side): (clock, delay)}} of the port delays"""
    text = ""
    for path in paths:
        with open(path) as handle:
            text += handle.read() + "\n"
    sets = {name: patterns.split() for name, patterns in PORT_SET.findall(text)}
    clocks = dict(PORT_CLOCK.findall(text))
    budgets = {}
    for direction, clock_variable, side, delay, port_variable in PORT_DELAY.findall(text):
        if port_variable not in sets or clock_variable not in clocks:
            fail(f"port delay on ${port_variable} with ${clock_variable} is not understood")
        for pattern in sets[port_variable]:
            budgets.setdefault(pattern, {})[(direction, side)] = (clocks[clock_variable], float(delay))
    if not budgets:
        fail("no port delays found in the constraints")
    return budgets


def sdc_match(name, pattern):
    """A get_ports pattern, in which only * is a wildcard"""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def budget_of(port, budgets):
    found = [entry for pattern, entry in budgets.items() if sdc_match(port, pattern)]
    if len(found) > 1:
        fail(f"{port} has more than one budget")
    return found[0] if found else None


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------


def read_outline(lef_path, def_path):
    with open(lef_path) as handle:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
    if not size:
        fail(f"{lef_path} has no SIZE")
    die = (float(size.group(1)), float(size.group(2)))

    rows = []
    scale = None
    row = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("ROW "):
                match = row.match(line)
                if not match:
                    fail(f"{def_path}: cannot read {line.strip()}")
                rows.append([int(value) for value in match.groups()])
            elif line.startswith("COMPONENTS"):
                break
    if not rows or scale is None:
        fail(f"{def_path} has no rows or no units")
    heights = sorted({y for x, y, *rest in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    left = min(x for x, *rest in rows)
    right = max(x + count * step for x, y, count, number, step, rise in rows)
    bottom = heights[0]
    top = heights[-1] + pitch
    core = ((right - left) / scale, (top - bottom) / scale)
    return die, core, (left / scale, bottom / scale)


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

EDGES = ["west", "east", "north", "south"]
LEF_PIN = re.compile(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", re.M | re.S)
LEF_RECT = re.compile(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;")


def read_pins(lef_path):
    """{(edge, layer): [centre along the edge]} of the signal pins"""
    with open(lef_path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{lef_path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    found = {}
    for name, body in LEF_PIN.findall(text):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = LEF_RECT.findall(body)
        if len(shapes) != 1:
            fail(f"{lef_path}: pin {name} has {len(shapes)} shapes, not one")
        layer, *corners = shapes[0]
        left, bottom, right, top = (float(value) for value in corners)
        edges = [edge for edge, touches in zip(EDGES, [
            left <= 0, right >= width, top >= height, bottom <= 0]) if touches]
        if len(edges) != 1:
            fail(f"{lef_path}: pin {name} touches {len(edges)} edges of the die")
        along = (bottom + top) / 2 if edges[0] in ("west", "east") else (left + right) / 2
        found.setdefault((edges[0], layer), []).append(along)
    if not found:
        fail(f"{lef_path} has no signal pins")
    return found


# ------------------------------------------------------------------------------
# Skew schedule of the hand-off constraints
# ------------------------------------------------------------------------------

SCHEDULE_ROW = re.compile(r"^#\s+(\w+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$", re.M)


def read_schedule(path):
    """Group rows, nominal by clock and tolerance of the skew schedule section"""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^# Skew schedule$(.*)", text, re.M | re.S)
    if not section:
        fail(f"{path} has no skew schedule section")
    text = section.group(1)
    rows = SCHEDULE_ROW.findall(text)
    nominal = {clock: float(value) for value, clock in re.findall(r"(-?[\d.]+) ps on (\w+)", text)}
    tolerance = re.search(r"within ([\d.]+) ps of its target", text)
    if not rows or not nominal or not tolerance:
        fail(f"{path}: the skew schedule section lacks its groups, nominal or tolerance")
    for group, clock, *rest in rows:
        if clock not in nominal:
            fail(f"{path}: no nominal arrival of {clock} for group {group}")
    return rows, nominal, float(tolerance.group(1))


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------


def rst_table(caption, header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(item) for item in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(items):
        return "  ".join(item.ljust(width) for item, width in zip(items, widths)).rstrip()

    return [f".. table:: {caption}", ""] + [
        "   " + text for text in [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    ]


def figure(value):
    return "none" if value is None else f"{value:.0f}"


def pair(first, second):
    if first is None and second is None:
        return "none"
    return f"{figure(first)} / {figure(second)}"


def port_table(models, budgets, clock_transition, data_transition, load):
    ports = sorted(next(iter(models.values())).pins)
    members = {name: [] for name, patterns in INTERFACES}
    for port in ports:
        matches = [name for name, patterns in INTERFACES
                   if any(sdc_match(port, pattern) for pattern in patterns)]
        if len(matches) > 1:
            fail(f"{port} falls in more than one interface")
        if matches:
            members[matches[0]].append(port)
        elif not any(sdc_match(port, pattern) for pattern in UNBUDGETED):
            fail(f"{port} belongs to no interface")
    for name, names in members.items():
        if not names:
            fail(f"the models have no port of the {name}")

    constraint_point = {"related_pin_transition": clock_transition,
                        "constrained_pin_transition": data_transition}
    output_point = {"input_net_transition": clock_transition, "total_output_net_capacitance": load}

    rows = []
    for name, names in members.items():
        port_budgets = [budget_of(port, budgets) for port in names]
        if any(entry is None for entry in port_budgets):
            fail(f"a port of the {name} has no budget")

        def budget(direction, side):
            values = {entry[(direction, side)] for entry in port_budgets if (direction, side) in entry}
            if len(values) > 1:
                fail(f"the {name} has several {direction} budgets")
            return values.pop() if values else None

        in_max, in_min = budget("input", "max"), budget("input", "min")
        out_max, out_min = budget("output", "max"), budget("output", "min")
        clock = (in_max or out_max)[0]
        for corner, model in models.items():
            inputs = [port for port in names if model.pins[port].attributes.get("direction") == "input"]
            outputs = [port for port in names if model.pins[port].attributes.get("direction") == "output"]
            setup = [value for port in inputs
                     for value in [model.worst_constraint(port, "setup_rising", clock, constraint_point)] if value is not None]
            hold = [value for port in inputs
                    for value in [model.worst_constraint(port, "hold_rising", clock, constraint_point)] if value is not None]
            late, early = [], []
            for port in outputs:
                port_late, port_early = model.clock_to_output(port, clock, output_point)
                if port_late is not None:
                    late.append(port_late)
                if port_early is not None:
                    early.append(port_early)
            rows.append([
                name if corner == next(iter(models)) else "",
                corner,
                clock,
                pair(in_max[1], in_min[1]) if in_max else "none",
                figure(max(setup) if setup else None),
                figure(max(hold) if hold else None),
                pair(out_max[1], out_min[1]) if out_max else "none",
                pair(max(late) if late else None, min(early) if early else None),
            ])
    return rst_table(
        "Port timing of the Liberty models against the port budgets (ps)",
        ["Interface", "Corner", "Clock", "Input budget max / min", "Setup", "Hold",
         "Output budget max / min", "Clock to output late / early"],
        rows,
    )


def latency_table(models, clock_transition):
    rows = []
    for corner, model in models.items():
        for clock in sorted(port for port in model.pins if port.startswith("clk_")):
            low, high = model.clock_latency(clock, {"input_net_transition": clock_transition})
            if low is None and high is None:
                continue
            rows.append([corner, clock, figure(low), figure(high)])
    if not rows:
        fail("the models carry no clock latency")
    return rst_table("Clock latency of the Liberty models (ps)",
                     ["Corner", "Clock", "Shortest", "Longest"], rows)


def outline_table(die, core, origin):
    rows = [
        ["die", f"{die[0]:.3f}", f"{die[1]:.3f}", f"{die[0] * die[1]:,.0f}", f"{die[0] / die[1]:.3f}"],
        ["core", f"{core[0]:.3f}", f"{core[1]:.3f}", f"{core[0] * core[1]:,.0f}", f"{core[0] / core[1]:.3f}"],
    ]
    table = rst_table("Outline", ["Area", "Width (um)", "Height (um)", "Area (um2)", "Aspect"], rows)
    return table + ["", f"The core's lower left corner stands at ({origin[0]:.3f}, {origin[1]:.3f}) um."]


def pin_table(pins):
    rows = []
    for edge in EDGES:
        for layer in sorted(layer for side, layer in pins if side == edge):
            centres = sorted(pins[(edge, layer)])
            gaps = [upper - lower for lower, upper in zip(centres, centres[1:])]
            rows.append([edge, layer, str(len(centres)), f"{min(gaps):.3f}" if gaps else "none",
                         f"{centres[0]:.3f}", f"{centres[-1]:.3f}"])
    return rst_table("Signal pins by edge and layer",
                     ["Edge", "Layer", "Pins", "Pitch (um)", "First (um)", "Last (um)"], rows)


def schedule_table(schedules):
    rows = []
    for corner, (groups, nominal, tolerance) in schedules.items():
        for group, clock, count, target, low, mean, high in groups:
            if target == "none":
                window = "no target"
            else:
                inside = float(target) - tolerance <= float(low) and float(high) <= float(target) + tolerance
                window = "within" if inside else "outside"
            rows.append([group, corner, clock, count, f"{nominal[clock]:.1f}", target, low, mean, high, window])
    return rst_table("Skew schedule, arrivals against nominal (ps)",
                     ["Group", "Corner", "Clock", "Pins", "Nominal", "Target", "Min", "Mean", "Max",
                      "Window"], rows)


def replace_between(text, marker, lines, source_note):
    begin = f".. {marker} begins"
    end = f".. {marker} ends"
    pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.S)
    if len(pattern.findall(text)) != 1:
        fail(f"the document needs exactly one pair of markers '{begin}' and '{end}'")
    block = "\n".join([begin, f".. {source_note}", ""] + lines + ["", end])
    return pattern.sub(lambda match: block, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--schedule", nargs="+", required=True, metavar="CORNER=FILE",
                        help="hand-off SDC of the functional mode")
    parser.add_argument("--constraints", nargs="+", required=True, help="functional SDC files with the port delays")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--document", required=True)
    parser.add_argument("--source", required=True, help="the layout or run that the views come from")
    parser.add_argument("--clock-transition", type=float, default=20.0, help="ps")
    parser.add_argument("--data-transition", type=float, default=20.0, help="ps")
    parser.add_argument("--load", type=float, default=10.0, help="fF")
    args = parser.parse_args()

    def by_corner(option, items):
        pairs = [item.partition("=")[::2] for item in items]
        for item, (corner, path) in zip(items, pairs):
            if not path:
                fail(f"{option} {item} is not CORNER=FILE")
        return dict(pairs)

    models = {corner: Model(path) for corner, path in by_corner("--lib", args.lib).items()}
    schedules = {corner: read_schedule(path) for corner, path in by_corner("--schedule", args.schedule).items()}
    port_sets = [set(model.pins) for model in models.values()]
    if any(ports != port_sets[0] for ports in port_sets):
        fail("the models differ in their ports")

    budgets = read_budgets(args.constraints)
    die, core, origin = read_outline(args.lef, args.def_file)
    pins = read_pins(args.lef)

    note = (f"Generated by scripts/port_timing_table.py from the views of {args.source}; "
            "do not edit by hand.")
    with open(args.document) as handle:
        text = handle.read()
    text = replace_between(text, "outline table", outline_table(die, core, origin), note)
    text = replace_between(text, "pin table", pin_table(pins), note)
    text = replace_between(text, "schedule table", schedule_table(schedules), note)
    text = replace_between(text, "port timing table",
                           port_table(models, budgets, args.clock_transition, args.data_transition, args.load), note)
    text = replace_between(text, "clock latency table", latency_table(models, args.clock_transition), note)
    with open(args.document, "w") as handle:
        handle.write(text)
    print(f"port_timing_table.py: {args.document} updated from {len(models)} models")


if __name__ == "__main__":
    main()
