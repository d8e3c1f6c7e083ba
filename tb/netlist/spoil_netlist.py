#!/usr/bin/env python3
# ==============================================================================
# spoil_netlist.py - faulty netlist and chain report copies
# ==============================================================================

import argparse
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDF\w+\s+(\\\S+\s|\S+)\s*\(", re.MULTILINE)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def scan_flops(text):
    flops = []
    for match in SCAN_FLOP.finditer(text):
        end = text.index(");", match.end())
        connection = SCAN_INPUT.search(text, match.end(), end)
        if connection is None:
            sys.exit(f"spoil_netlist: {match.group(1).strip()} has no SI")
        flops.append((match.group(1).strip(), connection))
    return flops


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Two scan flops far apart in the file trade their SI nets, which
# joins the head of one chain to the tail of another.
def swap_chain_wires(text, first, second):
    flops = scan_flops(text)
    if max(first, second) >= len(flops):
        sys.exit(f"spoil_netlist: {len(flops)} scan flops, {max(first, second)} asked")
    (name_one, one), (name_two, two) = sorted([flops[first], flops[second]], key=lambda flop: flop[1].start())
    net_one, net_two = one.group(1), two.group(1)
    text = (text[:one.start(1)] + net_two + text[one.end(1):two.start(1)] + net_one + text[two.end(1):])
    return text, f"swapped SI of {name_one} ({net_one}) and {name_two} ({net_two})"


# One scan flop takes a constant on SI, so its chain carries nothing past it
def cut_chain(text, index):
    flops = scan_flops(text)
    if index >= len(flops):
        sys.exit(f"spoil_netlist: {len(flops)} scan flops, {index} asked")
    name, connection = flops[index]
    text = text[:connection.start(1)] + "1'b0" + text[connection.end(1):]
    return text, f"cut the chain at {name}, SI ({connection.group(1)}) tied low"


# The driver of an output port is moved to a new net, so the port floats
def float_output(text, port):
    pattern = re.compile(r"\.(\w+)\(" + re.escape(port) + r"\)")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"spoil_netlist: port {port} has {len(found)} cell connections, one expected")
    connection = found[0]
    text = text[:connection.start()] + f".{connection.group(1)}(spoiled_{port})" + text[connection.end():]
    return text, f"output {port} left undriven"


# The chain report claims one more flop on one chain than the netlist holds
def misreport_length(report, chain):
    lines = report.splitlines()
    for number, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == f"scan_in[{chain}]":
            fields[2] = str(int(fields[2]) + 1)
            lines[number] = " ".join(fields)
            return "\n".join(lines) + "\n", f"chain scan_in[{chain}] reported {fields[2]} long"
    sys.exit(f"spoil_netlist: no chain scan_in[{chain}] in the chain report")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the netlist and chain report")
    parser.add_argument("--chains", required=True, help="chain report, copied beside the netlist")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap-chain-wires", nargs=2, type=int, metavar=("FLOP", "FLOP"),
                       help="indices of two scan flops in file order")
    fault.add_argument("--cut-chain", type=int, metavar="FLOP")
    fault.add_argument("--float-output", metavar="PORT")
    fault.add_argument("--misreport-length", type=int, metavar="CHAIN")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    report = pathlib.Path(args.chains).read_text()
    if args.swap_chain_wires:
        text, note = swap_chain_wires(text, *args.swap_chain_wires)
    elif args.cut_chain is not None:
        text, note = cut_chain(text, args.cut_chain)
    elif args.float_output:
        text, note = float_output(text, args.float_output)
    else:
        report, note = misreport_length(report, args.misreport_length)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "netlist.v").write_text(text)
    (out / "scan_chains.rpt").write_text(report)
    print(f"spoil_netlist: {out}: {note}")


if __name__ == "__main__":
    sys.exit(main())
