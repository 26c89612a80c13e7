#!/usr/bin/env python3
"""Bad inputs for the scan shift check: a copy of a netlist with one chain cut, or with an inverter at one scan input."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)


def cut(text):
    """SI of the middle scan flop by name tied low, so its chain stops responding"""
    flops = sorted(SCAN_FLOP.finditer(text), key=lambda match: match.group(2))
    if not flops:
        sys.exit("scan_shift_break: no scan flops in the netlist")
    victim = flops[len(flops) // 2]
    pins = victim.group(3)
    connection = re.search(r"\.SI\(([^()]*)\)", pins)
    if connection is None:
        sys.exit(f"scan_shift_break: {victim.group(2)} has no SI connection")
    print(f"scan_shift_break: SI of {victim.group(2)} cut from {connection.group(1).strip()}")
    pins = pins[:connection.start()] + ".SI(1'b0)" + pins[connection.end():]
    return text[:victim.start(3)] + pins + text[victim.end(3):]


def invert(text, chain):
    """One inverter between scan_in[chain] and its first load, so the chain inverts against its length"""
    port = re.escape(f"scan_in[{chain}]")
    load = re.search(r"(\.\w+\(\s*)" + port + r"(\s*\))", text)
    if load is None:
        sys.exit(f"scan_shift_break: no pin connected to scan_in[{chain}]")
    print(f"scan_shift_break: inverter added behind scan_in[{chain}]")
    text = text[:load.start()] + load.group(1) + "scan_shift_inverted" + load.group(2) + text[load.end():]
    declarations = re.search(r"^\s*wire\b", text, re.M).start()
    text = text[:declarations] + " wire scan_shift_inverted;\n" + text[declarations:]
    end = text.rindex("endmodule")
    inverter = f" INVx1_ASAP7_75t_R scan_shift_inverter (.A(scan_in[{chain}]),\n    .Y(scan_shift_inverted));\n"
    return text[:end] + inverter + text[end:]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("mode", choices=["cut", "invert"])
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=0, help="scan input that gets the inverter")
arguments = parser.parse_args()

with open(arguments.netlist) as file:
    netlist = file.read()
broken = cut(netlist) if arguments.mode == "cut" else invert(netlist, arguments.chain)
with open(arguments.output, "w") as file:
    file.write(broken)
