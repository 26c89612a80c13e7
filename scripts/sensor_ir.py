#!/usr/bin/env python3
"""Static drop at the thermal sensor's supply pins, from the sign-off command's ir output.

Usage: sensor_ir.py IR_DIR [--instance u_sensor] [--limit 1.5]
IR_DIR holds VDD.voltage.csv, VSS.voltage.csv and VDD.tcl of one ir run. Exits 1 on a drop over the
limit, and also when a file, the supply voltage or the instance's pins are missing.
"""
import argparse
import csv
import pathlib
import re
import sys


def fail(message):
    print(f"sensor-ir: FAIL, {message}")
    sys.exit(1)


def pin_voltages(path, instance):
    if not path.exists():
        fail(f"{path} is missing")
    voltages = []
    with path.open() as stream:
        for row in csv.DictReader(stream):
            if row.get("Instance") == instance:
                voltages.append(float(row["Voltage"]))
    if not voltages:
        fail(f"{path} has no pin of {instance}")
    return voltages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", type=pathlib.Path)
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--limit", type=float, default=1.5)
    args = parser.parse_args()

    script = args.ir_dir / "VDD.tcl"
    if not script.exists():
        fail(f"{script} is missing")
    match = re.search(r"set ::so::volts \"?([0-9.eE+-]+)", script.read_text())
    if not match:
        fail(f"no supply voltage in {script}")
    supply = float(match.group(1))

    vdd = pin_voltages(args.ir_dir / "VDD.voltage.csv", args.instance)
    vss = pin_voltages(args.ir_dir / "VSS.voltage.csv", args.instance)
    drops = {
        "VDD": 100.0 * (supply - min(vdd)) / supply,
        "VSS": 100.0 * max(vss) / supply,
    }
    failed = False
    for rail, drop in drops.items():
        verdict = "PASS" if drop <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {rail} at {args.instance}: {drop:.3f}% of {supply} V (at most {args.limit}%)")
    print(f"sensor-ir: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
