#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py - functional patch of a routed netlist from new RTL
# ==============================================================================
"""Patches the routed netlist of a release towards a netlist synthesized from
new RTL. Every compare point (a register's data pin and clock enable, a macro
input, an output) is given the new netlist's function. An old net stands for a
new one only where that is proved: a port, a register or macro output of the
same name, a cell of the same function on the same old nets (buffers seen
through), or a net that the SAT solver proves equal over the cones of both.
Any other new cell is copied. Before that, input pins of old cells move to the
new form of the net they read, where signatures of random values show that this
mends points that changed and breaks none; such a move is then proved with the
rest, since each point keeps its old pin only where its old logic is proved to
give the new function. Copies whose work a dead old cell of the same function
can do give it back to that cell. A final simulation compares every point, and
the caller proves the result with an equivalence check."""

import argparse
import gzip
import heapq
import json
import random
import re
import subprocess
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


# Liberty function to an SMT-LIB term, with {PIN} for each input
def smt_function(text):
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
            return "(not %s)" % primary()
        if token == "(":
            result = expression()
            take()
        elif token == "0":
            result = "false"
        elif token == "1":
            result = "true"
        else:
            result = "{%s}" % token
        while peek() == "'":
            take()
            result = "(not %s)" % result
        return result

    def join(operator, terms):
        return terms[0] if len(terms) == 1 else "(%s %s)" % (operator, " ".join(terms))

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return join("and", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return join("xor", terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return join("or", terms)

    return expression()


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


class Prover:
    """Proves that a cell of the new netlist, put on old nets, gives the function
    of an old net. Both are expanded in the old netlist from the top, down to
    registers, ports and macros or to a bound on cells, beyond which nets are
    free; a free net can only keep a proof from being found, never make a
    wrong one. The SAT solver runs once and takes each query in a scope."""

    def __init__(self, netlist, solver, limit, timeout):
        self.netlist = netlist
        self.limit = limit
        self.templates = {}
        self.levels = {}
        self.ids = {}
        self.queries = 0
        self.proved = 0
        self.process = subprocess.Popen([solver, "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send("(set-option :timeout %d)" % timeout)

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def close(self):
        self.process.stdin.close()
        self.process.wait()

    def template(self, master, pin):
        key = (master, pin)
        if key not in self.templates:
            if master == "_ASSIGN":
                self.templates[key] = "{A}"
            else:
                self.templates[key] = smt_function(self.netlist.cells[master]["outputs"][pin])
        return self.templates[key]

    def symbol(self, net):
        if net not in self.ids:
            self.ids[net] = "n%d" % len(self.ids)
        return self.ids[net]

    def cell_of(self, net):
        """The logic cell that drives a net, or None at a boundary."""
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "PORT" or self.netlist.kind(driver[0]) != "comb":
            return None
        return driver

    def level(self, net):
        if net in self.levels:
            return self.levels[net]
        stack = [net]
        while stack:
            current = stack[-1]
            driver = self.cell_of(current)
            if driver is None:
                self.levels[current] = 0
                stack.pop()
                continue
            instance = self.netlist.instances[driver[0]]
            sources = [source for pin, source in instance["pins"].items()
                       if self.netlist.pin_direction(instance["master"], pin) == "input"]
            missing = [source for source in sources if source not in self.levels]
            if missing:
                stack.extend(missing)
                continue
            self.levels[current] = 1 + max([self.levels[source] for source in sources] or [0])
            stack.pop()
        return self.levels[net]

    def term(self, master, pin, inputs):
        text = self.template(master, pin)
        for item, net in inputs.items():
            text = text.replace("{%s}" % item, self.symbol(net))
        if "{" in text:
            return None
        return text

    def topological(self, defined):
        """Defined nets, each after the nets it reads."""
        order = []
        done = set()
        for start in defined:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                driver = self.netlist.driver[net]
                record = self.netlist.instances[driver[0]]
                for pin, source in record["pins"].items():
                    if source in defined and source not in done \
                            and self.netlist.pin_direction(record["master"], pin) == "input":
                        stack.append((source, False))
        return order

    def same(self, first, second):
        """True where two old nets are proved to carry one function."""
        return self.equal("_ASSIGN", "Y", {"A": first}, second, False)

    def equal(self, master, pin, inputs, target, inverted):
        """True where the cell on the old input nets is proved to give target
        (or its complement)."""
        left = self.term(master, pin, inputs)
        if left is None:
            return False
        defined = {}
        free = set()
        queue = [(-self.level(net), net) for net in set(inputs.values()) | {target}]
        heapq.heapify(queue)
        seen = set(net for _, net in queue)
        while queue:
            _, net = heapq.heappop(queue)
            driver = self.cell_of(net)
            if net.startswith("1'b") or driver is None or len(defined) >= self.limit:
                free.add(net)
                continue
            instance = self.netlist.instances[driver[0]]
            master_old = instance["master"]
            sources = {item: source for item, source in instance["pins"].items()
                       if self.netlist.pin_direction(master_old, item) == "input"}
            body = self.term(master_old, driver[1], sources)
            if body is None:
                free.add(net)
                continue
            defined[net] = body
            for source in sources.values():
                if source not in seen:
                    seen.add(source)
                    heapq.heappush(queue, (-self.level(source), source))
        lines = ["(push)"]
        for net in free:
            if net.startswith("1'b"):
                lines.append("(define-fun %s () Bool %s)" % (self.symbol(net), "true" if net.endswith("1") else "false"))
            else:
                lines.append("(declare-fun %s () Bool)" % self.symbol(net))
        for net in self.topological(defined):
            lines.append("(define-fun %s () Bool %s)" % (self.symbol(net), defined[net]))
        right = self.symbol(target)
        if inverted:
            right = "(not %s)" % right
        lines.append("(assert (not (= %s %s)))" % (left, right))
        lines.append("(check-sat)")
        lines.append("(pop)")
        self.send("\n".join(lines))
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise SystemExit("eco_patch: the SAT solver answered %r" % answer)
        self.queries += 1
        if answer == "unsat":
            self.proved += 1
            return True
        return False


class Patch:
    """Edits the old netlist towards the new one. A net of the new netlist is
    given an old net only where that is proved by construction: a port, a
    register or macro output of the same name, or a cell of the same function
    on the same old inputs (buffers seen through). Any other cell is copied."""

    def __init__(self, old, new, old_sim, new_sim, scan_map, prefix):
        self.old = old
        self.new = new
        self.old_sim = old_sim
        self.new_sim = new_sim
        self.scan_map = scan_map
        self.prefix = prefix
        self.counter = 0
        self.mapped = {}
        self.added = []
        self.copied = 0
        self.reused = 0
        self.proved = 0
        self.new_nets = []
        self.edits = []
        self.constants = {}
        self.start = set(old.instances)
        self.signatures = {}
        self.structure = {}
        self.leaves = {}
        self.prover = None
        self.candidates = defaultdict(list)
        for net, value in old_sim.values.items():
            if value in (0, MASK) or net in old_sim.clock_nets or net.startswith("1'b"):
                continue
            driver = old.driver.get(net)
            if driver is not None and driver[0] == "PORT" and self.port_buffer(net) != net:
                continue
            if driver is not None and (driver[0] == "PORT" or old.kind(driver[0]) in ("comb", "ff", "macro")):
                self.candidates[value].append(net)
        for name, instance in old.instances.items():
            kind = old.kind(name)
            if kind in ("ff", "macro"):
                for pin, net in instance["pins"].items():
                    if old.pin_direction(instance["master"], pin) == "output" and net in old_sim.values:
                        self.leaves.setdefault(old_sim.values[net], net)
            elif kind == "comb":
                self.add_structure(name)

    def signature(self, master):
        """Cells of one function with the same pin names, whatever their drive."""
        if master not in self.signatures:
            cell = self.old.cells[master]
            self.signatures[master] = (tuple(sorted((pin, function) for pin, function in cell["outputs"].items())),
                                       tuple(cell["inputs"]))
        return self.signatures[master]

    def canonical(self, net):
        """The net that a chain of buffers on an old net starts from."""
        for _ in range(256):
            driver = self.old.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return net
            instance = self.old.instances[driver[0]]
            master = instance["master"]
            if master == "_ASSIGN":
                net = instance["pins"]["A"]
                continue
            if self.old.kind(driver[0]) != "comb":
                return net
            if self.old.cells[master]["outputs"].get(driver[1]) not in BUFFER_FUNCTIONS:
                return net
            net = instance["pins"]["A"]
        raise ValueError("buffer chain on %s too long" % net)

    def key(self, master, pin, inputs):
        return (self.signature(master), pin, tuple(sorted((item, self.canonical(net)) for item, net in inputs.items())))

    def add_structure(self, name):
        instance = self.old.instances[name]
        master = instance["master"]
        if master == "_ASSIGN":
            return
        cell = self.old.cells[master]
        if not cell["inputs"] or any(function in BUFFER_FUNCTIONS for function in cell["outputs"].values()):
            return
        inputs = {item: instance["pins"][item] for item in cell["inputs"] if item in instance["pins"]}
        if len(inputs) != len(cell["inputs"]):
            return
        for pin, net in instance["pins"].items():
            if pin in cell["outputs"]:
                self.structure.setdefault(self.key(master, pin, inputs), net)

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

    def resolve(self, net):
        """An old net that carries the function of a new net, made if needed."""
        if net not in self.mapped:
            self.mapped[net] = self.find(net)
        return self.mapped[net]

    def find(self, net):
        if net.startswith("1'b"):
            return self.constant(net.endswith("1"))
        driver = self.new.driver.get(net)
        if driver is None:
            raise ValueError("new net %s has no driver" % net)
        if driver[0] == "PORT":
            if self.old.ports.get(driver[1]) != "input":
                raise ValueError("new input %s is no input of the old netlist" % driver[1])
            return self.port_buffer(driver[1])
        name, pin = driver
        kind = self.new.kind(name)
        if kind in ("ff", "macro"):
            # A register or macro output has the same value in both netlists
            # when it is the same register or pin, by the names the values
            # are drawn from
            value = self.new_sim.net_value(net)
            if value in self.leaves:
                return self.leaves[value]
            if (MASK ^ value) in self.leaves:
                return self.inverted(self.leaves[MASK ^ value])
            raise ValueError("no old register or macro output for new net %s of %s" % (net, name))
        if kind != "comb":
            raise ValueError("new net %s is driven by %s (%s), which cannot be copied" % (net, name, kind))
        instance = self.new.instances[name]
        master = instance["master"]
        if master == "_ASSIGN":
            return self.resolve(instance["pins"]["A"])
        cell = self.new.cells[master]
        if cell["outputs"][pin] in BUFFER_FUNCTIONS:
            return self.resolve(instance["pins"]["A"])
        if not cell["inputs"]:
            value = self.new_sim.net_value(net)
            if value not in (0, MASK):
                raise ValueError("cell %s without inputs is no constant" % name)
            return self.constant(value == MASK)
        inputs = {item: self.resolve(instance["pins"][item]) for item in cell["inputs"] if item in instance["pins"]}
        key = self.key(master, pin, inputs)
        if key in self.structure:
            self.reused += 1
            return self.structure[key]
        # An old net whose values agree is taken once the SAT solver proves it
        if self.prover is not None:
            value = self.new_sim.net_value(net)
            for inverted, group in ((False, value), (True, MASK ^ value)):
                for candidate in self.ranked(self.candidates.get(group, ()))[:3]:
                    if self.prover.equal(master, pin, inputs, candidate, inverted):
                        self.proved += 1
                        result = self.inverted(candidate) if inverted else candidate
                        self.structure[key] = result
                        return result
        return self.copy(name, pin, inputs)

    def ranked(self, nets):
        """Logic and register outputs first, before buffered copies."""
        def rank(net):
            driver = self.old.driver.get(net)
            if driver is None:
                return (2, 0, net)
            if driver[0] == "PORT":
                return (0, 0, net)
            master = self.old.instances[driver[0]]["master"]
            function = self.old.cells[master]["outputs"].get(driver[1]) if master in self.old.cells else "A"
            return (1 if function in BUFFER_FUNCTIONS else 0, len(self.old.loads.get(net, ())), net)
        return sorted(nets, key=rank)

    def copy(self, name, pin, inputs):
        instance = self.new.instances[name]
        master = instance["master"]
        copy = self.fresh("cell")
        self.create_instance(copy, master)
        self.copied += 1
        for item, source in inputs.items():
            self.connect(copy, item, source)
        result = None
        for output, new_net in instance["pins"].items():
            if self.new.pin_direction(master, output) != "output":
                continue
            net = self.create_net()
            self.connect(copy, output, net)
            self.structure[self.key(master, output, inputs)] = net
            self.mapped.setdefault(new_net, net)
            if output == pin:
                result = net
        return result

    # Signatures of the old netlist, used only to choose a pin move: whether it
    # is right is proved later, point by point
    def fanout_values(self, start_values, limit=None):
        """Values in the fanout of nets that take new values, with nothing edited;
        None where more than limit nets change."""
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
                        if limit is not None and len(overlay) > limit:
                            return None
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

    def effect(self, overlay, targets):
        """Points that a change of values mends and points that it breaks."""
        values = self.old_sim.values

        def get(net):
            return overlay[net] if net in overlay else values.get(net, 0)

        mended = broken = still_open = 0
        for key in self.readers(overlay):
            if key not in targets or key not in self.point_names:
                continue
            before = self.old_sim.point_value(key, self.point_names[key], self.old_sim.net_value)
            after = self.old_sim.point_value(key, self.point_names[key], get)
            if before == targets[key] and after != targets[key]:
                broken += 1
            elif before != targets[key] and after == targets[key]:
                mended += 1
            elif before != targets[key]:
                still_open += 1
        return mended, broken, still_open

    def fanout(self, net):
        """Nets that a net reaches through logic, itself included."""
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for instance, pin in self.old.loads.get(current, []):
                if instance == "PORT" or self.old.kind(instance) != "comb":
                    continue
                record = self.old.instances[instance]
                for output, output_net in record["pins"].items():
                    if self.old.pin_direction(record["master"], output) == "output" and output_net not in seen:
                        seen.add(output_net)
                        stack.append(output_net)
        return seen

    def fanin(self, net, limit=20000):
        """Nets that a net is computed from through logic, itself included."""
        seen = {net}
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            driver = self.old.driver.get(current)
            if driver is None or driver[0] == "PORT" or self.old.kind(driver[0]) != "comb":
                continue
            record = self.old.instances[driver[0]]
            for pin, source in record["pins"].items():
                if self.old.pin_direction(record["master"], pin) == "input" and source not in seen:
                    seen.add(source)
                    stack.append(source)
        return seen

    def move(self, instance, pin, source, overlay):
        """An old cell's input pin reads source, a net of the new function.
        What was found for nets that the cell reaches is found again, and the
        cell is known by its new inputs."""
        record = self.old.instances[instance]
        master = record["master"]
        outputs = [output for output in record["pins"] if self.old.pin_direction(master, output) == "output"]
        inputs = ["A"] if master == "_ASSIGN" else self.old.cells[master]["inputs"]
        if master != "_ASSIGN":
            before = {item: record["pins"][item] for item in inputs if item in record["pins"]}
            for output in outputs:
                key = self.key(master, output, before)
                if self.structure.get(key) == record["pins"][output]:
                    del self.structure[key]
        self.connect(instance, pin, source)
        if master != "_ASSIGN":
            after = {item: record["pins"][item] for item in inputs if item in record["pins"]}
            for output in outputs:
                self.structure.setdefault(self.key(master, output, after), record["pins"][output])
        reached = set()
        for output, net in record["pins"].items():
            if self.old.pin_direction(record["master"], output) == "output":
                reached |= self.fanout(net)
        for net, old_net in list(self.mapped.items()):
            if old_net in reached:
                del self.mapped[net]
        for net, value in overlay.items():
            previous = self.old_sim.values.get(net)
            if previous is not None and net in self.candidates.get(previous, ()):
                self.candidates[previous].remove(net)
                self.candidates[value].append(net)
            self.old_sim.values[net] = value

    def port_buffer(self, port):
        """The net of an input port's buffer, where the port feeds one buffer
        alone, so that new logic stays behind the buffer as old logic does."""
        loads = self.old.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "PORT" and self.old.kind(loads[0][0]) == "comb":
            record = self.old.instances[loads[0][0]]
            master = record["master"]
            if master != "_ASSIGN" and self.old.cells[master]["outputs"] \
                    and all(function in BUFFER_FUNCTIONS for function in self.old.cells[master]["outputs"].values()):
                outputs = [net for pin, net in record["pins"].items() if pin in self.old.cells[master]["outputs"]]
                if len(outputs) == 1:
                    return outputs[0]
        return port

    def inverted(self, net):
        key = self.key(self.inverter, "Y", {"A": net})
        if key in self.structure:
            return self.structure[key]
        name = self.fresh("inv")
        self.create_instance(name, self.inverter)
        self.connect(name, "A", net)
        result = self.create_net()
        self.connect(name, "Y", result)
        self.structure[key] = result
        return result

    def constant(self, high):
        if high not in self.constants:
            result = self.create_net()
            name = self.fresh("tie")
            master = self.tie_high if high else self.tie_low
            self.create_instance(name, master)
            self.connect(name, "H" if high else "L", result)
            self.constants[high] = result
        return self.constants[high]


removed_pins = {}
left_nets = []


def compact(netlist, original, patch):
    """Gives a copy's work back to the old cell that it replaces.

    A copy and a dead old cell of the same function, met going back from a pin
    that the patch moved (the pin's old net and its new one), are partners: the
    old cell is kept, and its output carries the copy's function once each of
    its inputs does. An input does where it is the copy's input, or an old net
    whose own driver is kept as the partner of that input's driver; any other
    input is moved to the copy's input. A pin whose old net ends up carrying
    its new net's function goes back to the old net. An old net is given to one
    new net only, and a cell to one copy, so that no old net is asked for two
    functions. Returns the number of old cells kept."""
    cells = netlist.cells
    driver = {}
    for name, record in original.items():
        for pin, net in record["pins"].items():
            if netlist.pin_direction(record["master"], pin) == "output":
                driver[net] = (name, pin)
    dead = set(name for name in original if name not in netlist.instances)

    def is_buffer(name, pin):
        master = original[name]["master"]
        return master == "_ASSIGN" or cells[master]["outputs"].get(pin) in BUFFER_FUNCTIONS

    def inputs_of(master):
        return ["A"] if master == "_ASSIGN" else cells[master]["inputs"]

    pair = {}
    partner = {}
    buffers = set()
    queue = []
    for name, record in original.items():
        if name not in netlist.instances:
            continue
        for pin, net in record["pins"].items():
            now = netlist.instances[name]["pins"].get(pin)
            if now is not None and now != net and netlist.pin_direction(record["master"], pin) == "input":
                queue.append((net, now))
    position = 0
    while position < len(queue):
        net, target = queue[position]
        position += 1
        if net in pair:
            continue
        chain = []
        source = net
        while source in driver and driver[source][0] in dead and is_buffer(*driver[source]) \
                and driver[source][0] not in buffers:
            chain.append(source)
            source = original[driver[source][0]]["pins"]["A"]
        if source not in driver or driver[source][0] not in dead or source in pair:
            continue
        old_cell, old_pin = driver[source]
        new_driver = netlist.driver.get(target)
        if new_driver is None or new_driver[0] == "PORT" or new_driver[0] in original:
            continue
        copy_cell, copy_pin = new_driver
        if old_pin != copy_pin or old_cell in partner or original[old_cell]["master"] == "_ASSIGN" \
                or patch.signature(original[old_cell]["master"]) != patch.signature(netlist.instances[copy_cell]["master"]):
            continue
        outputs = [net for pin, net in original[old_cell]["pins"].items()
                   if pin in cells[original[old_cell]["master"]]["outputs"]]
        if any(net in netlist.driver for net in outputs):
            continue
        partner[old_cell] = copy_cell
        for item in chain:
            pair[item] = target
            buffers.add(driver[item][0])
        for pin, old_net in original[old_cell]["pins"].items():
            if pin in cells[original[old_cell]["master"]]["outputs"]:
                copy_net = netlist.instances[copy_cell]["pins"].get(pin)
                if copy_net is not None:
                    pair.setdefault(old_net, copy_net)
        for pin in inputs_of(original[old_cell]["master"]):
            old_net = original[old_cell]["pins"].get(pin)
            copy_net = netlist.instances[copy_cell]["pins"].get(pin)
            if old_net is not None and copy_net is not None and old_net != copy_net:
                queue.append((old_net, copy_net))

    # Kept cells come back with their old pins
    for name in list(partner) + sorted(buffers):
        record = {"master": original[name]["master"], "pins": dict(original[name]["pins"])}
        netlist.instances[name] = record
        for pin, net in record["pins"].items():
            if netlist.pin_direction(record["master"], pin) == "output":
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))

    def carries(old_net, new_net):
        if old_net == new_net or pair.get(old_net) == new_net:
            return True
        source = netlist.driver.get(old_net)
        return source is not None and (source[0] == "PORT" or source[0] not in dead or source[0] in partner
                                       or source[0] in buffers) \
            and patch.canonical(old_net) == patch.canonical(new_net)

    for old_cell, copy_cell in partner.items():
        for pin in inputs_of(original[old_cell]["master"]):
            old_net = original[old_cell]["pins"].get(pin)
            copy_net = netlist.instances[copy_cell]["pins"].get(pin)
            if copy_net is not None and not carries(old_net, copy_net):
                patch.connect(old_cell, pin, copy_net)
    for name, record in original.items():
        if name in partner or name in buffers or name not in netlist.instances:
            continue
        for pin, net in record["pins"].items():
            now = netlist.instances[name]["pins"].get(pin)
            if now is not None and now != net and pair.get(net) == now:
                patch.connect(name, pin, net)
    return len(partner) + len(buffers)


def difference(netlist, original):
    """Cells added and removed, pins moved, and the nets that all of it touches."""
    added = [name for name in netlist.instances if name not in original]
    removed = [name for name in original if name not in netlist.instances]
    start_nets = set()
    for record in original.values():
        start_nets.update(record["pins"].values())
    start_nets.update(netlist.ports)
    pins = []
    for name, record in original.items():
        if name not in netlist.instances:
            continue
        now = netlist.instances[name]["pins"]
        for pin in sorted(set(record["pins"]) | set(now)):
            if record["pins"].get(pin) != now.get(pin):
                pins.append((name, pin, record["pins"].get(pin), now.get(pin)))
    nets = []
    seen = set()
    for name in added:
        for net in netlist.instances[name]["pins"].values():
            if net not in start_nets and net not in seen and not net.startswith("1'b"):
                seen.add(net)
                nets.append(net)
    for _, _, _, net in pins:
        if net is not None and net not in start_nets and net not in seen:
            seen.add(net)
            nets.append(net)
    touched = set(nets)
    for name in added:
        touched.update(netlist.instances[name]["pins"].values())
    for name in removed:
        touched.update(original[name]["pins"].values())
    for _, _, before, after in pins:
        touched.update(net for net in (before, after) if net is not None)
    touched = set(net for net in touched if not net.startswith("1'b"))
    return {"added": added, "removed": removed, "pins": pins, "nets": nets, "touched": touched}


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
    parser.add_argument("--force", nargs="*", default=[],
                        help="files of compare points that the equivalence check found different")
    parser.add_argument("--solver", default="z3", help="SAT solver that takes SMT-LIB on its input ('' for none)")
    parser.add_argument("--cone-limit", type=int, default=12000, help="cells of a cone given to the solver")
    parser.add_argument("--solver-timeout", type=int, default=30000, help="milliseconds for each proof")
    parser.add_argument("--no-compact", dest="compact", action="store_false",
                        help="keeps every copy, without giving its work back to the old cell it replaces")
    parser.add_argument("--no-redrive", dest="redrive", action="store_false",
                        help="moves no old pin to a new function before the points are settled")
    parser.add_argument("--idle", type=int, choices=(0, 1),
                        help="value of every new register at idle, in place of the value found for each")
    parser.add_argument("--refusals", type=int, default=24,
                        help="pin moves refused for one net before the next net is taken")
    parser.add_argument("--overlay-limit", type=int, default=2000,
                        help="nets that a pin moved to a new function may change, at most")
    parser.add_argument("--spoil", action="store_true", help="leaves the first new register's data pin open, "
                        "which the final check must refuse")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    holds = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold}
    scan_map = dict(item.split("=") for item in arguments.scan_map)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    original = {name: {"master": instance["master"], "pins": dict(instance["pins"])}
                for name, instance in old.instances.items()}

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

    changed = sorted(point for point, value in new_points.items()
                     if point in old_points and old_points[point] != value)
    missing = sorted(point for point in old_points if point not in new_points)
    if missing:
        raise SystemExit("eco_patch: compare points of the old netlist missing in the new one: %s" % missing[:10])
    # Points named as the equivalence check names them: a register of the new
    # netlist and its pin, after a colon
    forced = []
    register_names = {name.replace("\\[", "[").replace("\\]", "]"): name for name in new_registers.values()}
    for path in arguments.force:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line:
                    continue
                name = line.rsplit(":", 1)[0]
                if name not in register_names:
                    raise SystemExit("eco_patch: forced point %s is no register of the new netlist" % line)
                forced.append("register:" + register_key(register_names[name]))
    unknown = sorted(set(forced) - set(new_points))
    if unknown:
        raise SystemExit("eco_patch: forced points that the new netlist lacks: %s" % unknown[:10])

    patch = Patch(old, new, old_sim, new_sim, scan_map, arguments.prefix)
    patch.inverter = "INVx1_ASAP7_75t_L"
    patch.tie_high = "TIEHIx1_ASAP7_75t_L"
    patch.tie_low = "TIELOx1_ASAP7_75t_L"
    patch.point_names = old_sim.point_keys()
    if arguments.solver:
        patch.prover = Prover(old, arguments.solver, arguments.cone_limit, arguments.solver_timeout)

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
                old_sim.values[result] = new_sim.net_value(net)
                old_sim.level[result] = 0

    # With the new registers at their idle values, the new netlist computes
    # what the old one does: a net of the new netlist whose idle values are
    # those of an old net is the new form of that net. An input pin of an old
    # cell that reads the old net moves to the new form where signatures show
    # it mends or moves towards a point that changed and breaks none. Whether
    # that is right is proved below, point by point.
    redriven = []
    if arguments.redrive:
        fixed = {}
        for key in added_registers:
            if arguments.idle is not None:
                fixed[key] = arguments.idle
                continue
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
        patch.gate_members = defaultdict(set)
        for key, name in patch.point_names.items():
            if not key.startswith("register:"):
                continue
            net = old.instances[name]["pins"]["CLK"]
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
        logic_index = defaultdict(list)
        for net, value in old_sim.values.items():
            driver = old.driver.get(net)
            if driver is not None and driver[0] != "PORT" and driver[0] in original and old.kind(driver[0]) in ("comb", "ff") \
                    and net not in old_sim.clock_nets and value not in (0, MASK):
                logic_index[value].append(net)
        changed_nets = [net for net, value in new_sim.values.items()
                        if net not in new_sim.clock_nets and not net.startswith("1'b") and value not in (0, MASK)
                        and value not in patch.candidates and (MASK ^ value) not in patch.candidates]
        changed_nets.sort(key=lambda net: (new_sim.level.get(net, 0), net))
        reasons = defaultdict(int)
        reasons["changed nets"] = len(changed_nets)
        for net in changed_nets:
            driver = new.driver.get(net)
            if driver is None or driver[0] == "PORT" or new.kind(driver[0]) != "comb":
                continue
            master = new.instances[driver[0]]["master"]
            if master == "_ASSIGN" or new.cells[master]["outputs"][driver[1]] in BUFFER_FUNCTIONS:
                continue
            idle = idle_sim.values.get(net)
            if idle == new_sim.values[net]:
                continue
            if patch.candidates.get(new_sim.values[net]) or patch.candidates.get(MASK ^ new_sim.values[net]):
                reasons["found"] += 1
                continue
            candidates = [candidate for candidate in logic_index.get(idle, ())
                          if old.driver.get(candidate) is not None]
            reasons[("none" if not candidates else "candidates")] += 1
            value = new_sim.values[net]
            source = None
            refused = 0
            for target in sorted(candidates):
                if refused >= arguments.refusals:
                    break
                for instance, pin in list(old.loads.get(target, [])):
                    if instance == "PORT" or instance not in patch.start or old.kind(instance) != "comb":
                        continue
                    record = old.instances[instance]
                    master = record["master"]
                    inputs = ["A"] if master == "_ASSIGN" else old.cells[master]["inputs"]
                    arguments_now = {item: old_sim.net_value(record["pins"][item]) for item in inputs
                                     if item in record["pins"]}
                    arguments_now[pin] = value
                    start_values = {}
                    for output, output_net in record["pins"].items():
                        if old.pin_direction(master, output) == "output":
                            result = old_sim.function(master, output)(arguments_now)
                            if result != old_sim.net_value(output_net):
                                start_values[output_net] = result
                    if not start_values:
                        continue
                    overlay = patch.fanout_values(start_values, limit=arguments.overlay_limit)
                    if overlay is None:
                        reasons["too wide"] += 1
                        continue
                    mended, broken, open_points = patch.effect(overlay, new_points)
                    if broken or not (mended or open_points):
                        reasons["breaks" if broken else "no use"] += 1
                        refused += 1
                        if refused >= arguments.refusals:
                            break
                        continue
                    if source is None:
                        source = patch.resolve(net)
                    if any(output_net in patch.fanin(source) for output_net in start_values):
                        reasons["loop"] += 1
                        continue
                    patch.move(instance, pin, source, overlay)
                    redriven.append((net, "%s/%s" % (instance, pin)))
                    reasons["moved"] += 1
        print("eco_patch: %d old pins moved to new functions (%s)" % (
            len(redriven), ", ".join("%s %d" % item for item in sorted(reasons.items()))))

    # Every compare point is given the new netlist's function at its pin: the
    # data pin of a register, the enable of its clock gate, a macro pin, an
    # output. Where the old net at the pin is the net found, or is proved to
    # carry its function, the pin stays; otherwise it takes the net found,
    # whose logic is right by construction. Signatures only order the work.
    rewired = []
    kept_by_proof = 0
    settled_gates = set()

    def settle(instance, pin, new_net):
        nonlocal kept_by_proof
        target = patch.resolve(new_net)
        current = old.instances[instance]["pins"].get(pin)
        if current is not None and patch.canonical(current) == patch.canonical(target):
            return
        if current is not None and patch.prover is not None and patch.prover.same(current, target):
            kept_by_proof += 1
            return
        patch.connect(instance, pin, target)
        rewired.append((instance, pin))

    order = sorted(new_points, key=lambda point: (point not in set(changed) | set(forced), point))
    for point in order:
        kind, name = point.split(":", 1)
        if kind == "register":
            if name in added_registers:
                continue
            old_name = old_registers[name]
            new_name = new_registers[name]
            settle(old_name, "D", new.instances[new_name]["pins"]["D"])
            old_gate = old_sim.first_gate(old.instances[old_name]["pins"]["CLK"])
            new_gate = new_sim.first_gate(new.instances[new_name]["pins"]["CLK"])
            if (old_gate is None) != (new_gate is None):
                raise SystemExit("eco_patch: the clock gating of %s changed" % old_name)
            if old_gate is not None and old_gate not in settled_gates:
                settled_gates.add(old_gate)
                settle(old_gate, "ENA", new.instances[new_gate]["pins"]["ENA"])
        elif kind == "macro":
            instance, pin = name.split("/")
            settle(instance, pin, new.instances[instance]["pins"][pin])
        else:
            target = patch.resolve(name)
            if patch.canonical(name) != patch.canonical(target) and \
                    not (patch.prover is not None and patch.prover.same(name, target)):
                raise SystemExit("eco_patch: output port %s changed; not handled" % name)
    print("eco_patch: %d pins kept by proof, %d rewired" % (kept_by_proof, len(rewired)))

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
    # Dead cells, then the old cells that can do a copy's work, then the
    # copies that no pin takes any more
    keep = set(record["name"] for record in new_register_records) | set(gates_made)
    sweep(old, keep)
    restored = 0
    if arguments.compact:
        restored = compact(old, original, patch)
    sweep(old, keep)

    if arguments.spoil and new_register_records:
        patch.disconnect(new_register_records[0]["name"], "D")

    # Check: every compare point of the patched netlist equals the new one
    final_sim = Simulator(old, holds)
    final_sim.all_values()
    final_points = final_sim.compare_points()
    wrong = sorted(point for point, value in new_points.items() if final_points.get(point) != value)
    if wrong:
        raise SystemExit("eco_patch: the patched netlist differs at %d points, first %s" % (len(wrong), wrong[:10]))

    # The edit is the difference between the start netlist and the patched one
    diff = difference(old, original)
    removed = diff["removed"]
    touched = diff["touched"]
    rewired = [(name, pin) for name, pin, _, _ in diff["pins"]]

    # Registers whose name synthesis changed with their function take the new
    # name, which the equivalence checks pair by
    renamed = sorted((old_registers[key], new_registers[key]) for key in old_registers
                     if key in new_registers and old_registers[key] != new_registers[key])

    if patch.prover is not None:
        patch.prover.close()
    write_tcl(arguments.tcl, old, diff, new_register_records, renamed)
    if arguments.verilog:
        for old_name, new_name in renamed:
            old.instances[new_name] = old.instances.pop(old_name)
        write_verilog(arguments.verilog, old, "snoop_agent")
    report = {
        "changed_points": changed,
        "new_registers": [record["name"] for record in new_register_records],
        "clock_gates_added": sorted(gates_made),
        "forced_points": sorted(set(forced)),
        "cells_copied": patch.copied,
        "cells_reused": patch.reused,
        "nets_proved": patch.proved,
        "solver_queries": patch.prover.queries if patch.prover else 0,
        "rewired_pins": ["%s/%s" % item for item in rewired],
        "old_cells_restored": restored,
        "redriven_nets": [target for _, target in redriven],
        "cells_added": len(diff["added"]),
        "cells_removed": len(removed),
        "nets_changed": len(touched),
        "added": diff["added"],
        "removed": removed,
        "renamed": renamed,
        "scan": [{"register": record["name"], "after": record["anchor"]} for record in new_register_records],
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print("eco_patch: %d compare points changed, %d forced, %d new registers, %d pins rewired, %d old cells reused, "
          "%d proved, %d old cells restored, %d cells added, %d removed, %d nets changed" % (
              len(changed), len(set(forced)), len(new_register_records), len(rewired), patch.reused, patch.proved,
              restored, len(diff["added"]), len(removed), len(touched)))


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


def write_tcl(path, netlist, diff, registers, renamed):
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
    for net in diff["nets"]:
        lines.append("odb::dbNet_create $block %s" % tcl_quote(net))
    for name in diff["added"]:
        master = netlist.instances[name]["master"]
        lines.append("set master [$db findMaster %s]" % master)
        lines.append("if {$master eq \"NULL\"} { error \"eco: no master %s\" }" % master)
        lines.append("odb::dbInst_create $block $master %s" % tcl_quote(name))
        lines.append("lappend eco_added %s" % tcl_quote(name))
    for name in diff["added"]:
        for pin, net in sorted(netlist.instances[name]["pins"].items()):
            lines.append("[eco_pin %s %s] connect [eco_net %s]" % (tcl_quote(name), pin, tcl_quote(net)))
            lines.append("lappend eco_touched %s" % tcl_quote(net))
    for name, pin, before, after in diff["pins"]:
        if before is not None:
            lines.append("set iterm [eco_pin %s %s]" % (tcl_quote(name), pin))
            lines.append("if {[$iterm getNet] ne \"NULL\"} { lappend eco_touched [[$iterm getNet] getName] }")
            lines.append("$iterm disconnect")
        if after is not None:
            lines.append("[eco_pin %s %s] connect [eco_net %s]" % (tcl_quote(name), pin, tcl_quote(after)))
            lines.append("lappend eco_touched %s" % tcl_quote(after))
    lines.append("set eco_removed {}")
    for name in diff["removed"]:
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
