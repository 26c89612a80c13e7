#!/usr/bin/env python3
"""Writes the [frozen] exceptions of an ECO configuration from the ECO's cell list."""
import argparse
import re
import sys


def signoff_name(name):
    return name.replace("\\/", ".").replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cells.txt written by eco/eco_apply.tcl")
    parser.add_argument("config", help="sign-off configuration to update in place")
    parser.add_argument("--renamed", action="append", default=[],
                        help="pattern of the changed registers, which take the patched netlist's names")
    args = parser.parse_args()

    removed = []
    added_registers = []
    with open(args.cells) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"eco_frozen: unparsed line in {args.cells}: {line.rstrip()}")
            kind, name, master = fields
            if kind == "removed":
                removed.append(signoff_name(name))
            elif kind == "added" and re.match(r"^(SDF|DFF)", master):
                added_registers.append(signoff_name(name))
            elif kind != "added":
                sys.exit(f"eco_frozen: unknown kind {kind} in {args.cells}")
    if not removed and not added_registers:
        sys.exit("eco_frozen: the cell list is empty")

    names = sorted(added_registers) + args.renamed + sorted(removed)
    lines = ["except = ["]
    lines += [f'  "{name}",' for name in names]
    lines.append("]")
    block = "\n".join(lines)

    with open(args.config) as file:
        text = file.read()
    pattern = re.compile(r"^except = \[.*?^\]$|^except = \[\]$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"eco_frozen: {args.config} has no single except list")
    text = pattern.sub(lambda match: block, text)
    with open(args.config, "w") as file:
        file.write(text)
    print(f"eco_frozen: {len(added_registers)} added registers, {len(args.renamed)} renamed patterns, "
          f"{len(removed)} removed cells")


if __name__ == "__main__":
    main()
