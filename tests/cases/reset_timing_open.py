#!/usr/bin/env python3
"""Bad case for the reset timing check: the top netlist with the ctrl_clken register's data input and the
sensor clock gate's enable tied high, so that both stay open through the unit reset.

Usage: reset_timing_open.py NETLIST OUT
"""
import re
import sys


def tie(text, instance, pin):
    start = re.search(r"\\" + re.escape(instance) + r"\S*\s*\(", text)
    if not start:
        sys.exit(f"reset_timing_open: no instance {instance}")
    end = text.index(");", start.end())
    block = text[start.end():end]
    tied, count = re.subn(r"\.%s\([^()]*\)" % pin, f".{pin}(1'b1)", block)
    if count != 1:
        sys.exit(f"reset_timing_open: {instance} has {count} pins {pin}")
    return text[:start.end()] + tied + text[end:]


netlist, out = sys.argv[1:3]
text = open(netlist).read()
text = tie(text, "u_clock_reset/ctrl_clken$", "D")
text = tie(text, "u_clock_reset/u_sensor_gate/u_icg", "ENA")
open(out, "w").write(text)
print(f"reset_timing_open: {out} with ctrl_clken's D and the sensor gate's ENA tied high")
