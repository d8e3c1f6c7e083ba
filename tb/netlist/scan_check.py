#!/usr/bin/env python3
# ==============================================================================
# scan_check.py - scan chain lengths and ends from a shift trace
# ==============================================================================

import argparse
import pathlib
import re
import sys

# A lag is accepted only over this many compared bits, so that a random
# pattern cannot match by chance.
MIN_OVERLAP = 64

ROW = re.compile(r"^(\S+)\[(\d+)\]\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$")
MOVED = re.compile(r"^first synchronizer stage moved from a chain end: ")


# ------------------------------------------------------------------------------
# Chain report of the flow
# ------------------------------------------------------------------------------

def read_chains(path, width):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "length"]:
        sys.exit(f"scan_check: {path}: no chain table header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip() or MOVED.match(line):
            continue
        match = ROW.match(line.strip())
        if not match:
            sys.exit(f"scan_check: {path}:{number}: unparsed line: {line}")
        port, index, clock, length, first, last = match.groups()
        index = int(index)
        if index in chains or not 0 <= index < width:
            sys.exit(f"scan_check: {path}:{number}: chain {port}[{index}] repeated or out of range")
        chains[index] = {"port": f"{port}[{index}]", "clock": clock, "length": int(length),
                         "first": first, "last": last}
    if sorted(chains) != list(range(width)):
        sys.exit(f"scan_check: {path}: {len(chains)} chains listed, {width} expected")
    return chains


# The report escapes brackets as the layout database does. In Verilog a
# flattened name is an escaped identifier, ended by a space.
def verilog_name(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def write_ends(args):
    chains = read_chains(args.chains, args.width)
    netlist = pathlib.Path(args.netlist).read_text()
    lines = []
    for index, chain in sorted(chains.items()):
        for end in ("first", "last"):
            if verilog_name(chain[end]) not in netlist:
                sys.exit(f"scan_check: {chain['port']}: {end} flop {chain[end]} is not in {args.netlist}; "
                         f"the chain report and the netlist differ")
        lines.append(f"assign first_qn[{index}] = dut.{verilog_name(chain['first'])}.QN;")
        lines.append(f"assign last_qn[{index}] = dut.{verilog_name(chain['last'])}.QN;")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Trace of the shift simulation
# ------------------------------------------------------------------------------

def read_trace(path, width):
    columns = {"in": [], "out": [], "first": [], "last": []}
    text = pathlib.Path(path).read_text().splitlines()
    for number, line in enumerate(text, start=1):
        fields = line.split()
        if len(fields) != 5 or fields[0] != str(number - 1) \
                or any(len(field) != width for field in fields[1:]) \
                or not re.fullmatch(r"[01]+", fields[1]):
            sys.exit(f"scan_check: {path}:{number}: unparsed line: {line}")
        for name, field in zip(columns, fields[1:]):
            columns[name].append(field.lower())
    if not text:
        sys.exit(f"scan_check: {path}: empty trace")

    # One string a bit, in cycle order; %b prints the highest bit first
    bits = {}
    for name, rows in columns.items():
        bits[name] = ["".join(row[width - 1 - index] for row in rows) for index in range(width)]
    return bits


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


# Lags at which the output repeats the input, inverted at odd lags because
# each scan flop passes its inverted output on.
def matching_lags(inputs, outputs):
    cycles = len(inputs)
    inverted = invert(inputs)
    lags = []
    for lag in range(1, cycles - MIN_OVERLAP + 1):
        source = inverted if lag % 2 else inputs
        if outputs[lag:] == source[:cycles - lag]:
            lags.append(lag)
    return lags


def check(args):
    chains = read_chains(args.chains, args.width)
    bits = read_trace(args.trace, args.width)
    cycles = len(bits["in"][0])
    if cycles != args.cycles:
        sys.exit(f"scan_check: {args.trace}: {cycles} shift cycles, {args.cycles} expected")

    rows = []
    failures = []
    for index, chain in sorted(chains.items()):
        found = []
        for output in range(args.width):
            found += [(output, lag) for lag in matching_lags(bits["in"][index], bits["out"][output])]
        problems = []
        if len(found) != 1:
            problems.append(f"pattern found {len(found)} times ({found[:4]})")
        elif found[0][0] != index:
            problems.append(f"pattern leaves at scan_out[{found[0][0]}] after {found[0][1]} flops")
        elif found[0][1] != chain["length"]:
            problems.append(f"length {found[0][1]} against {chain['length']} reported")

        # Ends: the first flop takes scan_in at each edge, and the last drives scan_out
        first = bits["first"][index]
        if first[1:] != invert(bits["in"][index][:-1]):
            problems.append(f"first flop {chain['first']} does not take scan_in")
        if bits["last"][index] != bits["out"][index]:
            problems.append(f"last flop {chain['last']} does not drive scan_out")

        length = found[0][1] if len(found) == 1 else 0
        rows.append((chain["port"], f"scan_out[{found[0][0]}]" if len(found) == 1 else "-",
                     chain["clock"], chain["length"], length,
                     "inverted" if length % 2 else "true", cycles - length,
                     "pass" if not problems else "FAIL"))
        failures += [f"{chain['port']}: {problem}" for problem in problems]

    header = ("chain", "output", "clock", "reported", "simulated", "polarity", "compared", "verdict")
    table = [f"{header[0]:<13} {header[1]:<13} {header[2]:<9} {header[3]:>8} {header[4]:>9}  "
             f"{header[5]:<9} {header[6]:>8}  {header[7]}"]
    for row in rows:
        table.append(f"{row[0]:<13} {row[1]:<13} {row[2]:<9} {row[3]:>8} {row[4]:>9}  "
                     f"{row[5]:<9} {row[6]:>8}  {row[7]}")
    lengths = sorted({row[4] for row in rows})
    summary = (f"scan shift: {len(rows)} chains checked over {cycles} shift cycles, "
               f"lengths {', '.join(str(length) for length in lengths)}, "
               f"{len(failures)} faults")
    verdict = "SCAN SHIFT PASS" if not failures else "SCAN SHIFT FAIL"

    report = [f"netlist  {args.netlist}", f"chains   {args.chains}", f"trace    {args.trace}", ""]
    report += table + [""] + failures + ([""] if failures else []) + [summary, verdict]
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")

    for line in failures[:20]:
        print(f"  {line}")
    print(f"netlist {args.netlist}, report {args.report}")
    print(summary)
    print(verdict)
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    ends = sub.add_parser("ends", help="bench include naming each chain's end flops")
    ends.add_argument("--chains", required=True)
    ends.add_argument("--width", type=int, default=16)
    ends.add_argument("--netlist", required=True)
    ends.add_argument("--out", required=True)
    trace = sub.add_parser("check", help="lengths and ends against the chain report")
    trace.add_argument("--chains", required=True)
    trace.add_argument("--width", type=int, default=16)
    trace.add_argument("--trace", required=True)
    trace.add_argument("--cycles", type=int, required=True)
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "ends":
        write_ends(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
