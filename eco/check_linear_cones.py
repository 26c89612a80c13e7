#!/usr/bin/env python3
"""Prove registers' next states equal when their input cones are parity (XOR) trees.

The sign-off command's equivalence check proves every register of the ECO'd partition against the
patched synthesis except five CRC registers, which it leaves undecided (runs/eco1_layout.rst). The
ECO does not touch their cones, but synthesis of the patched RTL built the same parity functions
with other XOR trees than 1.0's synthesis, whose trees the layout keeps, and the sign-off's proof
stops at its conflict limit on them. This check stands in for those registers only.

A cone of buffers, inverters, XOR2 and XNOR2 cells is a sum over GF(2): each net is a set of
leaves and a constant bit. The walk goes back from the register's D pin to register outputs, ports
and ties, which are the leaves (a register's QN is its name with the constant 1). Both netlists must
give each named register the same set and constant. A cone with any other cell, an undriven net or
a register that is missing fails the check, which then decides nothing.
"""
import argparse
import re
import sys

LINEAR = re.compile(r"^(BUF|HB\d|INV|XOR2|XNOR2)")
REGISTER = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    """Register names as both netlists give them: escapes and the flow's suffix removed."""
    name = name.replace("\\", "").strip()
    return re.sub(r"\$_\w+$", "", name).replace(".", "/")


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//.*", "", text)
    drivers = {}
    registers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "reg", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins.items():
            if pin in ("Y", "Q", "QN"):
                drivers[net] = (cell, name, pin, pins)
        if REGISTER.match(cell):
            registers[plain(name)] = (cell, pins)
    return drivers, registers


def linear_form(drivers, net, memo, depth=0):
    """Leaves and constant of a net, or raise ValueError."""
    if net in memo:
        return memo[net]
    if depth > 500:
        raise ValueError(f"cone deeper than 500 cells at {net}")
    if net in ("1'b0", "1'h0"):
        return frozenset(), 0
    if net in ("1'b1", "1'h1"):
        return frozenset(), 1
    if net not in drivers:
        # A port or an undriven net: a port is a leaf by its own name
        if net.startswith("_") and net.endswith("_"):
            raise ValueError(f"net {net} has no driver")
        return frozenset([("port", net.replace("\\", "").strip())]), 0
    cell, name, pin, pins = drivers[net]
    if REGISTER.match(cell):
        result = frozenset([("register", plain(name))]), 1 if pin == "QN" else 0
    elif cell.startswith("TIELO"):
        result = frozenset(), 0
    elif cell.startswith("TIEHI"):
        result = frozenset(), 1
    elif LINEAR.match(cell):
        inputs = [net_in for pin_in, net_in in sorted(pins.items()) if pin_in not in ("Y",)]
        leaves = frozenset()
        const = 1 if cell.startswith(("INV", "XNOR2")) else 0
        for net_in in inputs:
            sub_leaves, sub_const = linear_form(drivers, net_in, memo, depth + 1)
            leaves = leaves.symmetric_difference(sub_leaves)
            const ^= sub_const
        result = leaves, const
    else:
        raise ValueError(f"{name} is a {cell}, not a parity cell")
    memo[net] = result
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the ECO'd layout")
    parser.add_argument("registers", nargs="+", help="register names, as u_crc/partial_high[26]")
    args = parser.parse_args()

    ref_drivers, ref_registers = read_netlist(args.reference)
    lay_drivers, lay_registers = read_netlist(args.layout)
    ref_memo, lay_memo = {}, {}
    failed = 0
    for register in args.registers:
        key = plain(register)
        if key not in ref_registers or key not in lay_registers:
            print(f"FAIL {register}: not a register of both netlists")
            failed += 1
            continue
        try:
            ref = linear_form(ref_drivers, ref_registers[key][1]["D"], ref_memo)
            lay = linear_form(lay_drivers, lay_registers[key][1]["D"], lay_memo)
        except (ValueError, KeyError) as error:
            print(f"FAIL {register}: {error}")
            failed += 1
            continue
        if ref == lay:
            print(f"PASS {register}: parity of {len(ref[0])} leaves, constant {ref[1]}, equal in both")
        else:
            only_ref = sorted(str(leaf) for leaf in ref[0] - lay[0])
            only_lay = sorted(str(leaf) for leaf in lay[0] - ref[0])
            print(f"FAIL {register}: differ; only in the reference {only_ref[:4]}, only in the layout "
                  f"{only_lay[:4]}, constants {ref[1]} and {lay[1]}")
            failed += 1
    print(f"{len(args.registers) - failed} of {len(args.registers)} registers proved")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
