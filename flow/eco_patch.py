#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py - functional patch of a routed netlist from new RTL
# ==============================================================================

import argparse
import gzip
import heapq
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1

# Values of cut points in counterexamples of the equivalence check, one bit
# each above the random ones, by key
EXTRA = {}
EXTRA_COUNT = 0


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise ValueError("unbalanced braces in Liberty")


def groups(text, kind):
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        end = block_end(text, match.end() - 1)
        yield match.group(1).strip().strip('"'), text[match.end():end]


def top_groups(body, kind):
    # Groups of one kind at the first level of a body only
    pattern = re.compile(r"\b%s\s*\(([^)]*)\)\s*\{|[{}]" % kind)
    depth = 0
    index = 0
    while True:
        match = pattern.search(body, index)
        if not match:
            return
        token = match.group()
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        elif depth == 0:
            end = block_end(body, match.end() - 1)
            yield match.group(1).strip().strip('"'), body[match.end():end]
            index = end + 1
            continue
        else:
            depth += 1
        index = match.end()


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            if name in cells:
                continue
            cell = {"inputs": [], "outputs": {}, "ff": None, "icg": False, "bus": {}}
            if "clock_gating_integrated_cell" in body:
                cell["icg"] = True
            for bus_name, bus_body in top_groups(body, "bus"):
                cell["bus"][bus_name] = attribute(bus_body, "direction")
            for pin_name, pin_body in top_groups(body, "pin"):
                direction = attribute(pin_body, "direction")
                if direction == "input":
                    cell["inputs"].append(pin_name)
                elif direction == "output":
                    cell["outputs"][pin_name] = attribute(pin_body, "function") \
                        or attribute(pin_body, "state_function")
            for variables, ff_body in top_groups(body, "ff"):
                names = [item.strip() for item in variables.split(",")]
                cell["ff"] = {"vars": names, "next": attribute(ff_body, "next_state"),
                              "clock": attribute(ff_body, "clocked_on")}
            cells[name] = cell
    return cells


# Liberty function to a Python expression over masked integers
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(MASK ^ %s)" % primary()
        if token == "(":
            inner = expression()
            take()
            result = "(%s)" % inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(MASK ^ %s)" % result
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join("(%s)" % term for term in terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join("(%s)" % term for term in terms)

    source = expression()
    return eval("lambda v: " + source, {"MASK": MASK})


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{}.,;:=]|\S")


def database_name(token, index=None):
    # Escaped names keep their brackets escaped in the database; a bus bit
    # of a declared bus does not
    if token.startswith("\\"):
        name = token[1:].replace("[", "\\[").replace("]", "\\]")
    else:
        name = token
    if index is not None:
        name = "%s[%d]" % (name, index)
    return name


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.buses = {}
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        self.parse(tokens)
        self.connect()

    def parse(self, tokens):
        position = 0
        count = len(tokens)

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                items = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    items.extend(expression())
                position += 1
                return items
            position += 1
            if re.match(r"\d+'", token):
                value = token.split("'")[1]
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                width = int(token.split("'")[0])
                return ["1'b%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)]
            if position < count and tokens[position] == "[":
                index = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    high, low = index, int(tokens[position + 3])
                    position += 5
                    step = -1 if high >= low else 1
                    return [database_name(token, bit) for bit in range(high, low + step, step)]
                position += 3
                return [database_name(token, index)]
            name = database_name(token)
            if name in self.buses:
                high, low = self.buses[name]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            return [name]

        while position < count:
            token = tokens[position]
            if token in ("module", "endmodule"):
                while position < count and tokens[position] != ";" and token == "module":
                    position += 1
                position += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if tokens[position] == "[":
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = database_name(tokens[position])
                        if bus:
                            self.buses[name] = bus
                        if token != "wire":
                            bits = [name] if not bus else \
                                ["%s[%d]" % (name, bit) for bit in range(min(bus), max(bus) + 1)]
                            for bit in bits:
                                self.ports[bit] = token
                    position += 1
                position += 1
                continue
            if token == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                position += 1
                for target, source in zip(left, right):
                    self.instances["assign:" + target] = {"master": "_ASSIGN", "pins": {"A": source, "Y": target}}
                continue
            master = token
            name = database_name(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                raise ValueError("unexpected token %r after %s" % (tokens[position], name))
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError("positional connection in %s" % name)
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                bits = expression()
                position += 1
                if len(bits) == 1 and master in self.cells and pin not in self.cells[master]["bus"]:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, width - 1 - offset)] = bit
            position += 2
            self.instances[name] = {"master": master, "pins": pins}

    def pin_direction(self, master, pin):
        if master == "_ASSIGN":
            return "output" if pin == "Y" else "input"
        cell = self.cells.get(master)
        if cell is None:
            raise ValueError("no Liberty for cell %s" % master)
        base = pin.split("[")[0]
        if pin in cell["outputs"]:
            return "output"
        if pin in cell["inputs"]:
            return "input"
        if base in cell["bus"]:
            return cell["bus"][base]
        raise ValueError("cell %s has no pin %s" % (master, pin))

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                if self.pin_direction(instance["master"], pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        instance = self.instances[name]
        master = instance["master"]
        if master == "_ASSIGN":
            return "comb"
        cell = self.cells.get(master)
        if cell is None:
            if not instance["pins"]:
                return "physical"
            raise ValueError("no Liberty for cell %s of %s" % (master, name))
        if cell["icg"]:
            return "icg"
        if cell["ff"]:
            return "ff"
        if not cell["outputs"] and not cell["bus"]:
            return "physical"
        if cell["bus"] or any(function is None for function in cell["outputs"].values()):
            return "macro"
        return "comb"


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------

# Signatures are drawn in segments of different weight, so that functions
# which uniform bits almost never set (a priority pick among 48 places, a
# compare of ten bits) are seen set and cleared too. Each segment holds one
# eighth of the bits: uniform, and the AND or OR of 3, 6 and 9 uniform words.
SEGMENTS = [(None, 0), ("and", 3), ("or", 3), ("and", 6), ("or", 6), ("and", 9), ("or", 9), (None, 0)]
SEGMENT_MASKS = []
for position in range(len(SEGMENTS)):
    size = WIDTH // len(SEGMENTS)
    SEGMENT_MASKS.append(((1 << size) - 1) << (position * size))


def read_vcd_first_frame(path, scope, boxes=None):
    """Values of one scope's nets at the first time of a VCD. The outputs of
    black boxes are named by cell and pin only, and come in the netlist's
    order of instances: with boxes, each is kept under a running number."""
    codes = {}
    values = {}
    current = []
    box_count = defaultdict(int)
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                current.append(line.split()[2])
            elif line.startswith("$upscope"):
                current.pop()
            elif line.startswith("$var") and current and current[0] == scope:
                fields = line.split()
                name = " ".join(fields[4:-1])
                if name.startswith("$box") and boxes is not None:
                    box_count[name] += 1
                    name = "%s#%d" % (name, box_count[name])
                codes.setdefault(fields[3], []).append(name)
            elif line.startswith("$enddefinitions"):
                break
        started = False
        for line in handle:
            line = line.strip()
            if line.startswith("#"):
                if started:
                    break
                started = True
                continue
            if line and line[0] in "01xz" and line[1:] in codes:
                for name in codes[line[1:]]:
                    values[name] = 1 if line[0] == "1" else 0
    return values


def macro_output(net, values, netlist, cells):
    """A macro's output in a counterexample, which names its black boxes'
    outputs by cell, not by instance: read back through a buffer or inverter
    that the output drives."""
    name = net.replace("\\", "")
    if name in values:
        return values[name]
    for instance, pin in netlist.loads.get(net, []):
        if instance == "PORT":
            continue
        record = netlist.instances[instance]
        cell = cells.get(record["master"])
        if not cell or len(cell["inputs"]) != 1:
            continue
        for output, output_net in record["pins"].items():
            function = cell["outputs"].get(output)
            value = values.get(output_net.replace("\\", ""))
            if value is None or function is None:
                continue
            if function.replace(" ", "") == pin:
                return value
            if function.replace(" ", "") in ("!%s" % pin, "(!%s)" % pin, "%s'" % pin):
                return 1 - value
    return 0


def read_vectors(paths, netlist, cells):
    """Cut-point values of the golden design in each counterexample."""
    global WIDTH, MASK, EXTRA_COUNT
    for path in paths:
        values = read_vcd_first_frame(path, "golden", boxes=True)
        seen = defaultdict(int)
        for name, instance in netlist.instances.items():
            if netlist.kind(name) != "macro":
                continue
            seen[instance["master"]] += 1
            for pin, net in instance["pins"].items():
                box = "$box.cell:%s.%s#%d" % (instance["master"], pin, seen[instance["master"]])
                if box in values:
                    values[net.replace("\\", "")] = values[box]
        if not values:
            raise SystemExit("eco_patch: %s holds no values of the golden design" % path)
        position = EXTRA_COUNT
        EXTRA_COUNT += 1

        def put(key, bit):
            EXTRA.setdefault(key, [])
            EXTRA[key].extend([0] * (position - len(EXTRA[key])))
            EXTRA[key].append(bit)

        for port, direction in netlist.ports.items():
            if direction == "input":
                put("port:" + port, values.get(port.replace("\\", ""), 0))
        for name, instance in netlist.instances.items():
            kind = netlist.kind(name)
            if kind == "ff":
                ff = cells[instance["master"]]["ff"]
                for pin, net in instance["pins"].items():
                    function = cells[instance["master"]]["outputs"].get(pin)
                    if function in ff["vars"]:
                        bit = values.get(net.replace("\\", ""), 0)
                        variable = bit if function == ff["vars"][0] else 1 - bit
                        polarity = 0 if compile_function(ff["next"])(
                            defaultdict(int, {"D": MASK, "SE": 0, "SI": 0})) & 1 else 1
                        put("register:" + register_key(name), variable ^ polarity)
                        break
            elif kind == "macro":
                for pin, net in instance["pins"].items():
                    if netlist.pin_direction(instance["master"], pin) == "output":
                        put("macro:%s/%s" % (name, pin), macro_output(net, values, netlist, cells))
    for key in EXTRA:
        EXTRA[key].extend([0] * (EXTRA_COUNT - len(EXTRA[key])))
    WIDTH_TOTAL = WIDTH + EXTRA_COUNT
    MASK = (1 << WIDTH_TOTAL) - 1


def random_word(key):
    source = random.Random(key)
    words = [source.getrandbits(WIDTH) for _ in range(9)]
    value = 0
    for (kind, count), mask in zip(SEGMENTS, SEGMENT_MASKS):
        if kind is None:
            part = words[0]
        elif kind == "and":
            part = words[0]
            for word in words[1:count]:
                part &= word
        else:
            part = words[0]
            for word in words[1:count]:
                part |= word
        value |= part & mask
    for position, bit in enumerate(EXTRA.get(key, ())):
        value |= bit << (WIDTH + position)
    return value


REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Simulator:
    """Values of every net of a netlist with registers, macros and ports cut."""

    def __init__(self, netlist, holds, fixed=None):
        self.netlist = netlist
        self.holds = holds
        self.fixed = fixed or {}
        self.functions = {}
        self.values = {}
        self.level = {}
        self.clock_nets = set()
        self.find_clock_nets()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            if master == "_ASSIGN":
                self.functions[key] = lambda v: v["A"]
            else:
                self.functions[key] = compile_function(self.netlist.cells[master]["outputs"][pin])
        return self.functions[key]

    def find_clock_nets(self):
        netlist = self.netlist
        pending = []
        for name, instance in netlist.instances.items():
            kind = netlist.kind(name)
            master = instance["master"]
            if kind == "ff":
                clock = netlist.cells[master]["ff"]["clock"].strip("!")
                pending.append(instance["pins"].get(clock))
            elif kind == "icg":
                pending.append(instance["pins"].get("CLK"))
            elif kind == "macro":
                pending.extend(net for pin, net in instance["pins"].items() if "clk" in pin)
        while pending:
            net = pending.pop()
            if net is None or net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PORT":
                continue
            name = driver[0]
            kind = netlist.kind(name)
            instance = netlist.instances[name]
            if kind == "icg":
                pending.append(instance["pins"].get("CLK"))
            elif kind == "comb":
                for pin in netlist.cells[instance["master"]]["inputs"] if instance["master"] != "_ASSIGN" else ["A"]:
                    source = instance["pins"].get(pin)
                    if source and self.is_clockish(source):
                        pending.append(source)

    def is_clockish(self, net):
        # Clock muxes select between clock ports and static selects; only
        # clock sources are followed
        driver = self.netlist.driver.get(net)
        if driver is None:
            return False
        if driver[0] == "PORT":
            return driver[1].startswith("clk")
        name = driver[0]
        kind = self.netlist.kind(name)
        if kind == "icg":
            return True
        if kind != "comb":
            return False
        instance = self.netlist.instances[name]
        master = instance["master"]
        if master == "_ASSIGN":
            return self.is_clockish(instance["pins"]["A"])
        inputs = self.netlist.cells[master]["inputs"]
        return any(self.is_clockish(instance["pins"].get(pin)) for pin in inputs if instance["pins"].get(pin))

    def state(self, name):
        key = register_key(name)
        if key in self.fixed:
            return MASK if self.fixed[key] else 0
        return random_word("register:" + key)

    def register_polarity(self, master):
        ff = self.netlist.cells[master]["ff"]
        function = compile_function(ff["next"])
        probe = defaultdict(int, {"D": MASK, "SE": 0, "SI": 0})
        return 0 if function(probe) & 1 else MASK

    def net_value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
            else:
                stack.pop()
        return self.values[net]

    def evaluate(self, net):
        """Sets the net's value, or returns the input nets still needed."""
        netlist = self.netlist
        if net.startswith("1'b"):
            self.values[net] = MASK if net.endswith("1") else 0
            self.level[net] = 0
            return None
        driver = netlist.driver.get(net)
        if driver is None:
            self.values[net] = 0
            self.level[net] = 0
            return None
        if driver[0] == "PORT":
            port = driver[1]
            if port in self.holds:
                self.values[net] = MASK if self.holds[port] else 0
            else:
                self.values[net] = random_word("port:" + port)
            self.level[net] = 0
            return None
        name, pin = driver
        instance = netlist.instances[name]
        master = instance["master"]
        kind = netlist.kind(name)
        if kind == "macro":
            self.values[net] = random_word("macro:%s/%s" % (name, pin))
            self.level[net] = 0
            return None
        if kind == "icg":
            self.values[net] = random_word("clock:" + name)
            self.level[net] = 0
            return None
        if kind == "ff":
            ff = netlist.cells[master]["ff"]
            stored = self.state(name)
            variable = stored ^ self.register_polarity(master)
            values = {ff["vars"][0]: variable, ff["vars"][1]: MASK ^ variable}
            self.values[net] = self.function(master, pin)(values)
            self.level[net] = 0
            return None
        inputs = ["A"] if master == "_ASSIGN" else netlist.cells[master]["inputs"]
        missing = [instance["pins"][item] for item in inputs
                   if item in instance["pins"] and instance["pins"][item] not in self.values]
        if missing:
            return missing
        values = {item: self.values[instance["pins"][item]] if item in instance["pins"] else 0 for item in inputs}
        self.values[net] = self.function(master, pin)(values)
        self.level[net] = 1 + max([self.level[instance["pins"][item]] for item in inputs if item in instance["pins"]] or [0])
        return None

    def clock_root(self, clock_net):
        """The clock gate or clock source that a clock pin hangs on."""
        netlist = self.netlist
        net = clock_net
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None:
                return ("none", net)
            if driver[0] == "PORT":
                return ("port", driver[1])
            name = driver[0]
            kind = netlist.kind(name)
            instance = netlist.instances[name]
            if kind == "icg":
                return ("gate", name)
            inputs = ["A"] if instance["master"] == "_ASSIGN" else netlist.cells[instance["master"]]["inputs"]
            sources = [instance["pins"][pin] for pin in inputs
                       if instance["pins"].get(pin) and self.is_clockish(instance["pins"][pin])]
            if len(sources) != 1:
                return ("mux", name)
            net = sources[0]
        raise ValueError("clock path of %s too deep" % clock_net)

    def point_keys(self):
        """Next state of each register, and values of outputs and macro inputs."""
        netlist = self.netlist
        keys = {}
        for name, instance in netlist.instances.items():
            kind = netlist.kind(name)
            if kind == "ff":
                clock = netlist.cells[instance["master"]]["ff"]["clock"].strip("!")
                if clock in instance["pins"] and "D" in instance["pins"]:
                    keys["register:" + register_key(name)] = name
            elif kind == "macro":
                for pin, net in instance["pins"].items():
                    if netlist.pin_direction(instance["master"], pin) == "input" and net not in self.clock_nets:
                        keys["macro:%s/%s" % (name, pin)] = name
        for port, direction in netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                keys["port:" + port] = port
        return keys

    def point_value(self, key, instance_name, get):
        netlist = self.netlist
        kind, name = key.split(":", 1)
        if kind == "port":
            return get(name)
        if kind == "macro":
            pin = name.split("/", 1)[1]
            return get(netlist.instances[instance_name]["pins"][pin])
        instance = netlist.instances[instance_name]
        master = instance["master"]
        ff = netlist.cells[master]["ff"]
        data = self.data_value(instance_name, get)
        enable = MASK
        for net in self.enable_nets(instance["pins"][ff["clock"].strip("!")]):
            enable &= get(net)
        # The data pin must match as well as the next state, since the
        # equivalence check pairs registers pin by pin
        return (data, (enable & data) | ((MASK ^ enable) & self.state(instance_name)))

    def data_value(self, instance_name, get):
        """Next state of a register with its clock enabled, as stored data."""
        netlist = self.netlist
        instance = netlist.instances[instance_name]
        master = instance["master"]
        key = (master, "next")
        if key not in self.functions:
            self.functions[key] = compile_function(netlist.cells[master]["ff"]["next"])
        inputs = {pin: get(instance["pins"][pin]) if pin in instance["pins"] else 0
                  for pin in netlist.cells[master]["inputs"]}
        inputs.update(self.holds_of(instance))
        return self.functions[key](inputs) ^ self.register_polarity(master)

    def first_gate(self, clock_net):
        root = self.clock_root(clock_net)
        return root[1] if root[0] == "gate" else None

    def enable_nets(self, clock_net):
        """Enable nets of the clock gates on a clock pin's path, ORed with their test enables."""
        netlist = self.netlist
        nets = []
        net = clock_net
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return nets
            name = driver[0]
            instance = netlist.instances[name]
            kind = netlist.kind(name)
            if kind == "icg":
                nets.append(instance["pins"]["ENA"])
                net = instance["pins"]["CLK"]
                continue
            if kind == "comb":
                inputs = ["A"] if instance["master"] == "_ASSIGN" else netlist.cells[instance["master"]]["inputs"]
                sources = [instance["pins"][pin] for pin in inputs
                           if instance["pins"].get(pin) and self.is_clockish(instance["pins"][pin])]
                if len(sources) != 1:
                    return nets
                net = sources[0]
                continue
            return nets
        raise ValueError("clock path of %s too deep" % clock_net)

    def compare_points(self):
        keys = self.point_keys()
        return {key: self.point_value(key, name, self.net_value) for key, name in keys.items()}

    def holds_of(self, instance):
        # Scan enables of scan flops are held off in the functional mode
        return {"SE": 0} if "SE" in instance["pins"] else {}

    def all_values(self):
        for net in list(self.netlist.driver):
            self.net_value(net)
        return self.values


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

BUFFER_FUNCTIONS = ("A",)


class Patch:
    def __init__(self, old, new, old_sim, new_sim, idle_sim, scan_map, prefix):
        self.old = old
        self.new = new
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.idle_sim = idle_sim
        self.scan_map = scan_map
        self.prefix = prefix
        self.counter = 0
        self.mapped = {}
        self.added = []
        self.new_nets = []
        self.edits = []
        self.redriven = set()
        self.index = defaultdict(set)
        for net, value in old_sim.values.items():
            self.add_index(net, value)

    def usable(self, net):
        if net in self.old_sim.clock_nets or net.startswith("1'b"):
            return False
        driver = self.old.driver.get(net)
        if driver is None:
            return False
        if driver[0] == "PORT":
            return not driver[1].startswith("clk")
        return self.old.kind(driver[0]) in ("comb", "ff", "macro")

    def add_index(self, net, value):
        if value not in (0, MASK) and self.usable(net):
            self.index[value].add(net)

    def drop_index(self, net, value):
        if value in self.index:
            self.index[value].discard(net)

    def fresh(self, kind):
        self.counter += 1
        return "%s%s_%d" % (self.prefix, kind, self.counter)

    # Editing the old netlist, with the record kept for the database script
    def create_net(self):
        name = self.fresh("net")
        self.new_nets.append(name)
        self.edits.append(("net", name))
        return name

    def create_instance(self, name, master):
        self.old.instances[name] = {"master": master, "pins": {}}
        self.added.append(name)
        self.edits.append(("instance", name, master))

    def connect(self, instance, pin, net):
        record = self.old.instances[instance]
        if pin in record["pins"]:
            self.disconnect(instance, pin)
        record["pins"][pin] = net
        if self.old.pin_direction(record["master"], pin) == "output":
            self.old.driver[net] = (instance, pin)
        else:
            self.old.loads[net].append((instance, pin))
        self.edits.append(("connect", instance, pin, net))

    def disconnect(self, instance, pin):
        record = self.old.instances[instance]
        net = record["pins"].pop(pin)
        left_nets.append((instance, net))
        if self.old.driver.get(net) == (instance, pin):
            del self.old.driver[net]
        else:
            self.old.loads[net] = [load for load in self.old.loads[net] if load != (instance, pin)]
        self.edits.append(("disconnect", instance, pin))
        return net

    def best(self, candidates):
        # A net that a logic cell or register drives, before its buffered copies
        def rank(net):
            driver = self.old.driver[net]
            if driver[0] == "PORT":
                return (1, 0, net)
            master = self.old.instances[driver[0]]["master"]
            function = self.old.cells[master]["outputs"].get(driver[1]) if master in self.old.cells else None
            return (1 if function in BUFFER_FUNCTIONS else 0, len(self.old.loads[net]), net)
        candidates = [net for net in candidates if net in self.old.driver]
        return min(candidates, key=rank) if candidates else None

    def resolve(self, net):
        """An old net that carries the function of a new net, made if needed."""
        if net in self.mapped:
            return self.mapped[net]
        value = self.new_sim.net_value(net)
        driver = self.new.driver.get(net)
        if driver is not None and driver[0] == "PORT" and self.old.ports.get(driver[1]) == "input":
            result = driver[1]
        elif net.startswith("1'b") or (value in (0, MASK) and self.is_tied(net)):
            result = self.constant(value == MASK)
        elif self.best(self.index.get(value, ())):
            result = self.best(self.index[value])
        elif self.best(self.index.get(MASK ^ value, ())):
            source = self.best(self.index[MASK ^ value])
            result = self.create_net()
            name = self.fresh("inv")
            self.create_instance(name, self.inverter)
            self.connect(name, "A", source)
            self.connect(name, "Y", result)
            self.set_value(result, value)
        else:
            result = self.copy_driver(net)
        self.mapped[net] = result
        return result

    def is_tied(self, net):
        """A net that a tie cell drives, which alone may be taken for a constant."""
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return driver is None
        instance = self.new.instances[driver[0]]
        if self.new.kind(driver[0]) != "comb" or instance["master"] == "_ASSIGN":
            return False
        return self.new.cells[instance["master"]]["inputs"] == []

    def constant(self, high):
        result = self.create_net()
        name = self.fresh("tie")
        master = self.tie_high if high else self.tie_low
        self.create_instance(name, master)
        self.connect(name, "H" if high else "L", result)
        self.old_sim.values[result] = MASK if high else 0
        return result

    def copy_driver(self, net, target=None):
        driver = self.new.driver.get(net)
        if driver is None or driver[0] == "PORT":
            raise ValueError("new net %s has no counterpart and no cell to copy" % net)
        name, pin = driver
        instance = self.new.instances[name]
        master = instance["master"]
        kind = self.new.kind(name)
        if kind == "ff":
            raise ValueError("register output %s reached as logic" % net)
        if kind != "comb":
            raise ValueError("new net %s is driven by %s (%s), which cannot be copied" % (net, name, kind))
        function = self.new.cells[master]["outputs"][pin]
        if function in BUFFER_FUNCTIONS:
            return self.resolve(instance["pins"]["A"])
        inputs = {item: self.resolve(instance["pins"][item]) for item in self.new.cells[master]["inputs"]
                  if item in instance["pins"]}
        if target is not None and self.drive_of is not None:
            master = self.stronger(master, self.drive_of)
        copy = self.fresh("cell")
        self.create_instance(copy, master)
        for item, source in inputs.items():
            self.connect(copy, item, source)
        outputs = {}
        for output, new_net in instance["pins"].items():
            if self.new.pin_direction(master, output) != "output":
                continue
            if output == pin and target is not None:
                result = target
            else:
                result = self.create_net()
            self.connect(copy, output, result)
            outputs[new_net] = result
        for new_net, result in outputs.items():
            if new_net != net or target is None:
                self.set_value(result, self.new_sim.net_value(new_net))
            if new_net != net:
                self.mapped.setdefault(new_net, result)
        return outputs[net]

    drive_of = None

    def stronger(self, master, old_master):
        """The variant of a cell that drives at least as hard as the cell it replaces."""
        match = re.match(r"(.*?x)(\d+(?:p\d+)?)(f|DC)?(_ASAP7_75t_\w+)$", master)
        old = re.match(r".*?x(\d+(?:p\d+)?)(?:f|DC)?_ASAP7_75t_\w+$", old_master)
        if not match or not old:
            return master
        def strength(text):
            return float(text.replace("p", "."))
        wanted = strength(old.group(1))
        variants = []
        for name in self.old.cells:
            other = re.match(r"(.*?x)(\d+(?:p\d+)?)(f|DC)?(_ASAP7_75t_\w+)$", name)
            if other and other.group(1) == match.group(1) and other.group(4) == match.group(4) \
                    and "p" not in other.group(2) and other.group(3) is None:
                variants.append((strength(other.group(2)), name))
        variants.sort()
        for drive, name in variants:
            if drive >= wanted:
                return name
        return variants[-1][1] if variants else master

    def set_value(self, net, value):
        previous = self.old_sim.values.get(net)
        if previous is not None:
            self.drop_index(net, previous)
        self.old_sim.values[net] = value
        self.add_index(net, value)

    def fanout_values(self, start_values):
        """New values in the fanout of nets that take new values, with nothing edited."""
        overlay = dict(start_values)
        values = self.old_sim.values

        def get(net):
            return overlay[net] if net in overlay else values.get(net, 0)

        queue = [(self.old_sim.level.get(net, 0), net) for net in start_values]
        heapq.heapify(queue)
        while queue:
            _, net = heapq.heappop(queue)
            for instance, pin in self.old.loads.get(net, []):
                if instance == "PORT" or self.old.kind(instance) != "comb":
                    continue
                record = self.old.instances[instance]
                master = record["master"]
                inputs = ["A"] if master == "_ASSIGN" else self.old.cells[master]["inputs"]
                arguments = {item: get(record["pins"][item]) if item in record["pins"] else 0 for item in inputs}
                for output, output_net in record["pins"].items():
                    if self.old.pin_direction(master, output) != "output":
                        continue
                    value = self.old_sim.function(master, output)(arguments)
                    if get(output_net) != value:
                        overlay[output_net] = value
                        heapq.heappush(queue, (self.old_sim.level.get(output_net, 0), output_net))
        return overlay

    def readers(self, nets):
        """Compare points that read any of the nets."""
        keys = set()
        for net in nets:
            for instance, pin in self.old.loads.get(net, []):
                if instance == "PORT":
                    keys.add("port:" + pin)
                    continue
                kind = self.old.kind(instance)
                if kind == "ff":
                    keys.add("register:" + register_key(instance))
                elif kind == "icg":
                    keys.update(self.gate_members.get(instance, ()))
                elif kind == "macro":
                    keys.add("macro:%s/%s" % (instance, pin))
        return keys

    def broken(self, overlay, unchanged, targets):
        values = self.old_sim.values

        def get(net):
            return overlay[net] if net in overlay else values.get(net, 0)

        result = []
        for key in self.readers(overlay) & unchanged:
            if self.old_sim.point_value(key, self.point_names[key], get) != targets[key]:
                result.append(key)
        return sorted(result)

    def apply(self, overlay):
        for net, value in overlay.items():
            self.set_value(net, value)

    def propagate(self, start):
        self.apply(self.fanout_values({net: self.old_sim.values[net] for net in start}))

    def redrive(self, old_net, new_net, unchanged, targets):
        """Gives an old net the new function, keeping its loads and buffers, if
        no compare point that must stay changes."""
        overlay = self.fanout_values({old_net: self.new_sim.net_value(new_net)})
        broken = self.broken(overlay, unchanged, targets)
        if broken:
            return broken
        for net in overlay:
            self.drop_index(net, self.old_sim.values.get(net))
        driver = self.old.driver[old_net]
        self.drive_of = self.old.instances[driver[0]]["master"]
        self.disconnect(*driver)
        self.copy_driver(new_net, target=old_net)
        self.drive_of = None
        self.apply(overlay)
        self.redriven.add(old_net)
        return None


removed_pins = {}
left_nets = []


def sweep(netlist, keep):
    """Cells that drive nothing, removed until none is left."""
    removed = []
    while True:
        dead = []
        for name, instance in netlist.instances.items():
            if name in keep or netlist.kind(name) not in ("comb", "icg"):
                continue
            outputs = [net for pin, net in instance["pins"].items()
                       if netlist.pin_direction(instance["master"], pin) == "output"]
            if all(not netlist.loads.get(net) for net in outputs):
                dead.append(name)
        if not dead:
            return removed
        for name in dead:
            instance = netlist.instances.pop(name)
            removed_pins[name] = dict(instance["pins"])
            for pin, net in instance["pins"].items():
                if netlist.driver.get(net) == (name, pin):
                    del netlist.driver[net]
                else:
                    netlist.loads[net] = [load for load in netlist.loads[net] if load != (name, pin)]
            removed.append(name)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Patches a routed netlist to the function of a new one.")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in the functional mode")
    parser.add_argument("--scan-map", nargs="*", default=[], help="FLOP=SCANFLOP masters for new registers")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--verilog", help="writes the patched netlist")
    parser.add_argument("--vectors", nargs="*", default=[], help="counterexamples of the equivalence check (VCD)")
    parser.add_argument("--spoil", action="store_true", help="leaves the first new register's data pin open, "
                        "which the final check must refuse")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    holds = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
    scan_map = dict(item.split("=") for item in arguments.scan_map)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    if arguments.vectors:
        read_vectors(arguments.vectors, new, cells)

    old_sim = Simulator(old, holds)
    new_sim = Simulator(new, holds)
    old_sim.all_values()
    new_sim.all_values()
    old_points = old_sim.compare_points()
    new_points = new_sim.compare_points()

    old_registers = {register_key(name): name for name in old.instances if old.kind(name) == "ff"}
    new_registers = {register_key(name): name for name in new.instances if new.kind(name) == "ff"}
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))
    if removed_registers:
        raise SystemExit("eco_patch: registers removed by the new RTL are not handled: %s" % removed_registers[:10])
    old_gates = {name for name in old.instances if old.kind(name) == "icg"}
    new_gates = {name for name in new.instances if new.kind(name) == "icg"}

    # New registers at the value that gives the old behaviour, one at a time
    fixed = {}
    for key in added_registers:
        best = None
        for value in (0, 1):
            trial = Simulator(new, holds, dict(fixed, **{key: value}))
            points = trial.compare_points()
            matched = sum(1 for point, result in points.items() if old_points.get(point) == result)
            if best is None or matched > best[0]:
                best = (matched, value)
        fixed[key] = best[1]
    idle_sim = Simulator(new, holds, fixed)
    idle_sim.all_values()

    changed = sorted(point for point, value in new_points.items()
                     if point in old_points and old_points[point] != value)
    missing = sorted(point for point in old_points if point not in new_points)
    if missing:
        raise SystemExit("eco_patch: compare points of the old netlist missing in the new one: %s" % missing[:10])

    patch = Patch(old, new, old_sim, new_sim, idle_sim, scan_map, arguments.prefix)
    patch.inverter = "INVx1_ASAP7_75t_L"
    patch.tie_high = "TIEHIx1_ASAP7_75t_L"
    patch.tie_low = "TIELOx1_ASAP7_75t_L"
    unchanged = {point for point, value in new_points.items() if old_points.get(point) == value}

    # New registers and their outputs, so that logic reaches them
    new_register_records = []
    for key in added_registers:
        name = new_registers[key]
        instance = new.instances[name]
        master = scan_map.get(instance["master"])
        if master is None:
            raise SystemExit("eco_patch: no scan flop given for %s" % instance["master"])
        patch.create_instance(name, master)
        root = new_sim.clock_root(instance["pins"]["CLK"])
        new_register_records.append({"name": name, "master": master, "clock": root})
    for record in new_register_records:
        name = record["name"]
        instance = new.instances[name]
        for pin, net in instance["pins"].items():
            if new.pin_direction(instance["master"], pin) == "output":
                result = patch.mapped.get(net)
                if result is None:
                    result = patch.create_net()
                    patch.mapped[net] = result
                patch.connect(name, pin, result)
                patch.set_value(result, new_sim.net_value(net))

    # Changed nets of the new netlist, earliest first, given to the old net
    # that plays their part while the new registers are idle
    changed_nets = [net for net, value in new_sim.values.items()
                    if net not in new_sim.clock_nets and not net.startswith("1'b")
                    and value not in (0, MASK) and value not in patch.index and (MASK ^ value) not in patch.index]
    changed_nets.sort(key=lambda net: (new_sim.level.get(net, 0), net))
    redriven = []
    refused = []
    decisions = {}
    original_index = {value: set(nets) for value, nets in patch.index.items()}
    patch.point_names = old_sim.point_keys()
    patch.gate_members = defaultdict(set)
    for key, name in patch.point_names.items():
        if key.startswith("register:"):
            instance = old.instances[name]
            clock = old.cells[instance["master"]]["ff"]["clock"].strip("!")
            net = instance["pins"][clock]
            for _ in range(64):
                driver = old.driver.get(net)
                if driver is None or driver[0] == "PORT":
                    break
                if old.kind(driver[0]) == "icg":
                    patch.gate_members[driver[0]].add(key)
                    net = old.instances[driver[0]]["pins"]["CLK"]
                    continue
                if old.kind(driver[0]) != "comb":
                    break
                sources = [source for pin, source in old.instances[driver[0]]["pins"].items()
                           if old.pin_direction(old.instances[driver[0]]["master"], pin) == "input"
                           and old_sim.is_clockish(source)]
                if len(sources) != 1:
                    break
                net = sources[0]
    for net in changed_nets:
        value = new_sim.values[net]
        if patch.best(patch.index.get(value, ())):
            patch.mapped[net] = patch.best(patch.index[value])
            decisions[net] = "found " + patch.mapped[net]
            continue
        driver = new.driver.get(net)
        if driver is None or driver[0] == "PORT" or new.kind(driver[0]) != "comb":
            decisions[net] = "not logic"
            continue
        if new.cells[new.instances[driver[0]]["master"]]["outputs"][driver[1]] in BUFFER_FUNCTIONS:
            decisions[net] = "buffer"
            continue
        idle = idle_sim.values.get(net)
        candidates = [candidate for candidate in original_index.get(idle, ())
                      if candidate not in patch.redriven and candidate in old.driver and old.driver[candidate][0] != "PORT"
                      and old.kind(old.driver[candidate][0]) == "comb"]
        if not candidates or idle == value:
            decisions[net] = "no counterpart" if not candidates else "not from new registers"
            continue
        roots = [candidate for candidate in candidates
                 if not any(old.instances[old.driver[candidate][0]]["pins"].get("A") == other for other in candidates)]
        # Logic that repair cloned has a root for each copy, and each takes
        # its own copy of the new cell
        done = []
        for target in sorted(roots):
            broken = patch.redrive(target, net, unchanged, new_points)
            if broken:
                refused.append((net, target, broken[:3]))
                continue
            done.append(target)
            redriven.append((net, target))
        if done:
            patch.mapped[net] = patch.best(done)
            decisions[net] = "redriven " + " ".join(done)
        else:
            decisions[net] = "refused"
    for net, target, broken in refused:
        print("eco_patch: %s kept, giving it new net %s would change %s" % (target, net, broken))
    print("eco_patch: %d nets given the new function in place" % len(redriven))

    # Compare points that still differ take the new function at their pin:
    # the data pin of a register, the enable of its clock gate, a macro pin
    rewired = []
    points_now = old_sim.compare_points()
    broken = sorted(point for point in unchanged if points_now.get(point) != new_points[point])
    if broken:
        raise SystemExit("eco_patch: a rectified net changed points that must stay: %s" % broken[:10])
    for point in sorted(new_points):
        if point.startswith("register:") and point.split(":", 1)[1] in added_registers:
            continue
        if old_sim.point_value(point, patch.point_names[point], old_sim.net_value) == new_points[point]:
            continue
        kind, name = point.split(":", 1)
        if kind == "register":
            old_name = old_registers[name]
            new_name = new_registers[name]
            new_data = new_sim.data_value(new_name, new_sim.net_value)
            if old_sim.data_value(old_name, old_sim.net_value) != new_data:
                target = patch.resolve(new.instances[new_name]["pins"]["D"])
                patch.connect(old_name, "D", target)
                rewired.append((old_name, "D"))
            if old_sim.point_value(point, old_name, old_sim.net_value) != new_points[point]:
                old_clock = old.instances[old_name]["pins"]["CLK"]
                old_gate = old_sim.first_gate(old_clock)
                new_gate = new_sim.first_gate(new.instances[new_name]["pins"]["CLK"])
                if old_gate is None or new_gate is None:
                    raise SystemExit("eco_patch: the clock enable of %s changed without a clock gate" % old_name)
                if (old_gate, "ENA") not in rewired:
                    target = patch.resolve(new.instances[new_gate]["pins"]["ENA"])
                    patch.connect(old_gate, "ENA", target)
                    rewired.append((old_gate, "ENA"))
        elif kind == "macro":
            instance, pin = name.split("/")
            target = patch.resolve(new.instances[instance]["pins"][pin])
            patch.connect(instance, pin, target)
            rewired.append((instance, pin))
        else:
            raise SystemExit("eco_patch: output port %s changed; not handled" % name)

    # New registers' data, clock gates, clock and scan hook-up
    for record in new_register_records:
        name = record["name"]
        instance = new.instances[name]
        patch.connect(name, "D", patch.resolve(instance["pins"]["D"]))
        record["clock_net"] = instance["pins"]["CLK"]

    # Clock: a new register takes the leaf net of an old register on the
    # same gate or root, preferring one of its own unit
    def sibling(root, name):
        unit = name.split(".")[0]
        best = None
        for key, old_name in old_registers.items():
            new_name = new_registers.get(key)
            if new_name is None:
                continue
            if new_sim.clock_root(new.instances[new_name]["pins"]["CLK"]) != root:
                continue
            score = (0 if old_name.split(".")[0] == unit else 1, old_name)
            if best is None or score < best[0]:
                best = (score, old_name)
        return best[1] if best else None

    gates_made = {}
    for record in new_register_records:
        root = record["clock"]
        name = record["name"]
        if root[0] == "gate" and root[1] not in old_gates:
            gate = root[1]
            if gate not in gates_made:
                gate_instance = new.instances[gate]
                gate_root = new_sim.clock_root(gate_instance["pins"]["CLK"])
                anchor = sibling(gate_root, gate)
                if anchor is None:
                    raise SystemExit("eco_patch: no register shares the clock of gate %s" % gate)
                patch.create_instance(gate, gate_instance["master"])
                clock_net = old.instances[anchor]["pins"]["CLK"]
                patch.connect(gate, "CLK", clock_net)
                patch.connect(gate, "SE", old.instances[anchor]["pins"]["SE"])
                patch.connect(gate, "ENA", patch.resolve(gate_instance["pins"]["ENA"]))
                output = patch.create_net()
                patch.connect(gate, "GCLK", output)
                gates_made[gate] = {"net": output, "anchor": anchor}
            patch.connect(name, "CLK", gates_made[gate]["net"])
            anchor = gates_made[gate]["anchor"]
        else:
            anchor = sibling(root, name)
            if anchor is None:
                raise SystemExit("eco_patch: no old register shares the clock of %s" % name)
            patch.connect(name, "CLK", old.instances[anchor]["pins"]["CLK"])
        patch.connect(name, "SE", old.instances[anchor]["pins"]["SE"])
        record["anchor"] = anchor

    # Dead cells
    keep = set(patch.added)
    removed = sweep(old, keep)
    removed_set = set(removed)

    if arguments.spoil and new_register_records:
        patch.disconnect(new_register_records[0]["name"], "D")

    # Check: every compare point of the patched netlist equals the new one
    final_sim = Simulator(old, holds)
    final_sim.all_values()
    final_points = final_sim.compare_points()
    wrong = sorted(point for point, value in new_points.items() if final_points.get(point) != value)
    if wrong:
        raise SystemExit("eco_patch: the patched netlist differs at %d points, first %s" % (len(wrong), wrong[:10]))

    # Nets whose pins change: those of new and removed cells, and those that
    # a pin leaves or joins
    touched = set()
    for edit in patch.edits:
        if edit[0] == "connect":
            touched.add(edit[3])
    for name in removed:
        for pin, net in removed_pins[name].items():
            touched.add(net)
    for name, net in left_nets:
        touched.add(net)

    # Registers whose name synthesis changed with their function take the new
    # name, which the equivalence checks pair by
    renamed = sorted((old_registers[key], new_registers[key]) for key in old_registers
                     if key in new_registers and old_registers[key] != new_registers[key])

    write_tcl(arguments.tcl, patch, removed, new_register_records, renamed)
    if arguments.verilog:
        for old_name, new_name in renamed:
            old.instances[new_name] = old.instances.pop(old_name)
        write_verilog(arguments.verilog, old, "snoop_agent")
    report = {
        "changed_points": changed,
        "new_registers": [record["name"] for record in new_register_records],
        "clock_gates_added": sorted(gates_made),
        "redriven_nets": [target for _, target in redriven],
        "rewired_pins": ["%s/%s" % item for item in rewired],
        "cells_added": len(patch.added),
        "cells_removed": len(removed),
        "nets_changed": len(touched),
        "added": patch.added,
        "removed": removed,
        "renamed": renamed,
        "idle_values": fixed,
        "decisions": decisions,
        "scan": [{"register": record["name"], "after": record["anchor"]} for record in new_register_records],
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print("eco_patch: %d compare points changed, %d new registers, %d nets given new drivers, "
          "%d pins rewired, %d cells added, %d removed" % (len(changed), len(new_register_records),
                                                            len(redriven), len(rewired), len(patch.added), len(removed)))


def verilog_name(name, buses):
    if name.startswith("1'b"):
        return name
    base = name.split("[")[0]
    if "\\" not in name and base in buses and re.match(r"^[A-Za-z_][A-Za-z0-9_$]*\[\d+\]$", name):
        return name
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name.replace("\\[", "[").replace("\\]", "]") + " "


def write_verilog(path, netlist, top):
    """The patched netlist, for the equivalence check before layout."""
    buses = netlist.buses
    nets = set()
    for instance in netlist.instances.values():
        nets.update(instance["pins"].values())
    port_bits = set(netlist.ports)
    declared = {}
    for port, direction in netlist.ports.items():
        declared.setdefault(port.split("[")[0] if port.split("[")[0] in buses else port, direction)
    lines = ["module %s (%s);" % (top, ", ".join(verilog_name(name, {}) for name in declared))]
    for name, direction in declared.items():
        if name in buses:
            high, low = buses[name]
            lines.append("  %s [%d:%d] %s;" % (direction, high, low, name))
        else:
            lines.append("  %s %s;" % (direction, verilog_name(name, {})))
    for net in sorted(nets - port_bits):
        if not net.startswith("1'b"):
            lines.append("  wire %s;" % verilog_name(net, {}))
    chain_ends = []
    for name, instance in sorted(netlist.instances.items()):
        if instance["master"] == "_ASSIGN":
            lines.append("  assign %s = %s;" % (verilog_name(instance["pins"]["Y"], buses),
                                                 verilog_name(instance["pins"]["A"], buses)))
            continue
        if netlist.kind(name) == "physical":
            continue
        groups = defaultdict(dict)
        singles = {}
        for pin, net in instance["pins"].items():
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if match and match.group(1) in netlist.cells[instance["master"]]["bus"]:
                groups[match.group(1)][int(match.group(2))] = net
            else:
                singles[pin] = net
        # New registers join their chains in the layout, so their scan input is
        # tied here; the check holds scan_en at 0
        if netlist.kind(name) == "ff" and "SI" in netlist.cells[instance["master"]]["inputs"] and "SI" not in singles:
            singles["SI"] = "1'b0"
        # The chains end on the scan outputs, which the RTL ties low and the
        # check leaves out, so their drivers are given wires of their own
        for pin, net in list(singles.items()):
            if net.startswith("scan_out") and netlist.pin_direction(instance["master"], pin) == "output":
                singles[pin] = "eco_unread_" + net.replace("[", "_").replace("]", "")
                chain_ends.append(singles[pin])
        connections = [".%s(%s)" % (pin, verilog_name(net, buses)) for pin, net in sorted(singles.items())]
        for pin, bits in sorted(groups.items()):
            order = [bits[index] for index in sorted(bits, reverse=True)]
            connections.append(".%s({%s})" % (pin, ", ".join(verilog_name(net, buses) for net in order)))
        lines.append("  %s %s (%s);" % (instance["master"], verilog_name(name, {}), ", ".join(connections)))
    for net in chain_ends:
        lines.insert(1, "  wire %s;" % net)
    for port in sorted(netlist.ports):
        if port.startswith("scan_out"):
            lines.append("  assign %s = 1'b0;" % port)
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def tcl_quote(name):
    return "{%s}" % name


def write_tcl(path, patch, removed, registers, renamed):
    lines = [
        "# Generated by flow/eco_patch.py from the routed and the new netlist",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "proc eco_net {name} {",
        "    set net [[ord::get_db_block] findNet $name]",
        "    if {$net eq \"NULL\"} { error \"eco: no net $name\" }",
        "    return $net",
        "}",
        "proc eco_inst {name} {",
        "    set inst [[ord::get_db_block] findInst $name]",
        "    if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
        "    return $inst",
        "}",
        "proc eco_pin {inst pin} {",
        "    set iterm [[eco_inst $inst] findITerm $pin]",
        "    if {$iterm eq \"NULL\"} { error \"eco: no pin $inst/$pin\" }",
        "    return $iterm",
        "}",
        "set eco_added {}",
        "set eco_touched {}",
    ]
    for edit in patch.edits:
        if edit[0] == "net":
            lines.append("odb::dbNet_create $block %s" % tcl_quote(edit[1]))
        elif edit[0] == "instance":
            lines.append("set master [$db findMaster %s]" % edit[2])
            lines.append("if {$master eq \"NULL\"} { error \"eco: no master %s\" }" % edit[2])
            lines.append("odb::dbInst_create $block $master %s" % tcl_quote(edit[1]))
            lines.append("lappend eco_added %s" % tcl_quote(edit[1]))
        elif edit[0] == "connect":
            lines.append("[eco_pin %s %s] connect [eco_net %s]" % (tcl_quote(edit[1]), edit[2], tcl_quote(edit[3])))
            lines.append("lappend eco_touched %s" % tcl_quote(edit[3]))
        elif edit[0] == "disconnect":
            lines.append("set iterm [eco_pin %s %s]" % (tcl_quote(edit[1]), edit[2]))
            lines.append("if {[$iterm getNet] ne \"NULL\"} { lappend eco_touched [[$iterm getNet] getName] }")
            lines.append("$iterm disconnect")
    lines.append("set eco_removed {}")
    for name in removed:
        lines.append("set inst [eco_inst %s]" % tcl_quote(name))
        lines.append("foreach iterm [$inst getITerms] { if {[$iterm getNet] ne \"NULL\" && ![$iterm isSpecial]} "
                     "{ lappend eco_touched [[$iterm getNet] getName] } }")
        lines.append("lappend eco_removed %s" % tcl_quote(name))
        lines.append("odb::dbInst_destroy $inst")
    lines.append("set eco_renamed {}")
    for old_name, new_name in renamed:
        lines.append("[eco_inst %s] rename %s" % (tcl_quote(old_name), tcl_quote(new_name)))
        lines.append("lappend eco_renamed %s" % tcl_quote(new_name))
    final_name = dict(renamed)
    lines.append("set eco_registers {%s}" % " ".join(
        "{%s %s}" % (record["name"], final_name.get(record["anchor"], record["anchor"])) for record in registers))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
