#!/usr/bin/env python3
"""Copy a SPEF file without the nets that a list names.

The ECO's apply step (eco/eco_apply.tcl) times the nets that it made or changed on placement
estimates, and every other net on 1.0's extracted wires: it estimates every net, then reads this
copy, which leaves out the changed nets, so that their old wires are not taken for their new ones.

Names are compared with their escapes removed, since the database and the SPEF escape differently
(u_regs/x\\[3\\] against u_regs\\/x\\[3\\]). Listed names that the SPEF lacks (nets that the ECO made,
or nets of 1.0 without wires) are counted and shown; a list of which none is found is an error, since
the names then do not match at all.
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.drop) as file:
        drop = {plain(line.strip()) for line in file if line.strip()}

    names = {}
    dropped = set()
    kept = 0
    skipping = False
    in_map = False
    with open(args.spef) as src, open(args.out, "w") as out:
        for line in src:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = plain(parts[1])
            if line.startswith("*D_NET"):
                in_map = False
                parts = line.split()
                if len(parts) < 2:
                    sys.exit(f"spef_filter: unparsed line: {line.rstrip()}")
                name = names.get(parts[1], plain(parts[1]))
                if name in drop:
                    skipping = True
                    dropped.add(name)
                    continue
                kept += 1
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if skipping:
        sys.exit("spef_filter: the SPEF ends inside a dropped net")
    missing = sorted(drop - dropped)
    print(f"spef_filter: {kept} nets kept, {len(dropped)} dropped; {len(missing)} listed nets not in the SPEF,"
          f" such as {missing[:3]}")
    if drop and not dropped:
        sys.exit("spef_filter: no listed net is in the SPEF")


if __name__ == "__main__":
    main()
