#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist through every scan_in/scan_out pair."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

PLATFORM_LIBS = "platforms/asap7/lib/NLDM"
PLATFORM_LEFS = "platforms/asap7/lef"
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Shortest stretch of a chain's output that must match its input
WINDOW = 256

TOOL_TIMEOUT = 900


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level Verilog; the first holds the top module, further ones hardened blocks")
    parser.add_argument("--top", help="top module (default: the first module of the first netlist)")
    parser.add_argument("--clock", required=True, help="shift clock port")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a constant during shift (default scan_en=1)")
    parser.add_argument("--chains", type=int, help="number of scan_in/scan_out pairs expected")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a macro or block without a netlist, to write its stub")
    parser.add_argument("--block-clock", default="core_clk",
                        help="clock pin of a hardened block that stands as a stub")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


# Netlist reading

MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)\s*[(;](.*?)^\s*endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "endmodule"}
WIRE = re.compile(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)
INSTANCE_NAME = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)


def read_netlist(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    with open(path) as file:
        return file.read()


def rename_instances(text):
    """Verilator refuses an instance named like a net, which the scan enable buffers of the stitch are"""
    nets = set(WIRE.findall(text))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(2) not in nets:
            return match.group(0)
        renamed += 1
        return match.group(1) + match.group(2) + "_instance" + match.group(3)

    return INSTANCE_NAME.sub(rename, text), renamed


def parse_modules(text, path):
    modules = {}
    for match in MODULE.finditer(text):
        name, body = match.group(1), match.group(2)
        ports = []
        for port in PORT.finditer(body):
            direction, msb, lsb, port_name = port.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
            ports.append((port_name, direction, width))
        instances = {}
        empty = set()
        for instance in INSTANCE.finditer(body):
            cell = instance.group(1)
            if cell in KEYWORDS:
                continue
            instances[cell] = instances.get(cell, 0) + 1
            if not instance.group(3).strip():
                empty.add(cell)
        modules[name] = {"ports": ports, "instances": instances, "empty": empty, "file": path}
    if not modules:
        raise CannotRun(f"no module in {path}")
    return modules


def read_lef_pins(path):
    pins = {}
    macro = None
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins.setdefault(macro, {})
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin:
                pins[macro][pin] = {"direction": words[1].lower()}
            elif len(words) >= 2 and words[0] == "USE" and pin and pin in pins[macro]:
                pins[macro][pin]["use"] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return pins


def group_pins(pins):
    """Bus bits of a LEF pin list as Verilog ports: name -> (direction, width)"""
    ports = {}
    for pin, info in pins.items():
        if info.get("use") in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        direction, width = ports.get(name, (info["direction"], 0))
        ports[name] = (direction, max(width, index + 1) if index is not None else 0)
    return ports


# Cell models

def write_cell_models(flow_home, models):
    libraries = sorted(path for path in glob.glob(os.path.join(flow_home, PLATFORM_LIBS, "asap7sc7p5t_*VT_TT_nldm_*.lib*"))
                       if "FAKE" not in path)
    if not libraries:
        raise CannotRun(f"no ASAP7 Liberty files under {os.path.join(flow_home, PLATFORM_LIBS)}")
    script = "read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(libraries) + f"; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], "yosys")
    with open(models) as file:
        return set(re.findall(r"^module\s+(\S+?)\s*\(", file.read(), re.M))


# Read from the Liberty statetable: the enable is latched while CLK is low, so GCLK = CLK & latch.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def port_declarations(ports):
    lines = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {direction} {vector}{name};")
    return lines


def stub_model(name, ports):
    """Macro off the chains: every output low"""
    lines = [f"module {name} ({', '.join(ports)});"] + port_declarations(ports)
    for port, (direction, width) in ports.items():
        if direction == "output":
            lines.append(f"  assign {port} = {max(width, 1)}'b0;")
    return "\n".join(lines + ["endmodule", ""])


def block_model(name, ports, clock):
    """Hardened block without its netlist: one inverting scan stage per chain, as a scan flop with QN"""
    width = min(ports["scan_in"][1], ports["scan_out"][1])
    lines = [f"module {name} ({', '.join(ports)});"] + port_declarations(ports)
    lines.append(f"  reg [{width - 1}:0] stage;")
    lines.append(f"  always @(posedge {clock})")
    lines.append("    if (scan_en)")
    lines.append("      stage <= ~scan_in;")
    lines.append("  assign scan_out = stage;")
    for port, (direction, port_width) in ports.items():
        if direction == "output" and port != "scan_out":
            lines.append(f"  assign {port} = {max(port_width, 1)}'b0;")
    return "\n".join(lines + ["endmodule", ""])


def find_lef(name, lefs):
    for path in lefs:
        if name in read_lef_pins(path):
            return path
    for path in (os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), PLATFORM_LEFS, name + ".lef"),
                 os.path.join(PROJECT, "views", name + ".lef")):
        if os.path.isfile(path):
            return path
    return None


# Design and its scan stages

def count_stages(module, modules, blocks, cells):
    stages = 0
    for cell, count in modules[module]["instances"].items():
        if cell in modules:
            stages += count * count_stages(cell, modules, blocks, cells)
        elif cell in blocks:
            stages += count * blocks[cell]
        elif cell.startswith("SDF"):
            stages += count
    return stages


def run(command, label, cwd=None, timeout=TOOL_TIMEOUT):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{label}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{label}: no result after {timeout} s")
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise CannotRun(f"{label} failed (exit {result.returncode}):\n{tail}")
    return result.stdout


# Testbench

def write_bench(path, top, ports, clock, held, cycles, chains):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f"    .{name}({name})")
    lines += [f"  logic [{chains - 1}:0] stimulus [0:{cycles - 1}];", "  integer cycle;", "  integer file;", ""]
    lines += [f"  {top} dut (", ",\n".join(connections), "  );", ""]

    # Held inputs, clock low
    lines += ["  initial begin"]
    lines.append(f"    {clock} = 1'b0;")
    for name, value in held.items():
        lines.append(f"    {name} = {value};")
    lines += ['    $readmemb("stimulus.txt", stimulus);', '    file = $fopen("response.txt", "w");']

    # Shift cycles, with every other input random
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    for name, direction, width in ports:
        if direction != "input" or name in held or name in (clock, "scan_in"):
            continue
        if width <= 32:
            lines.append(f"      {name} = $urandom;")
        else:
            for low in range(0, width, 32):
                high = min(low + 31, width - 1)
                lines.append(f"      {name}[{high}:{low}] = $urandom;")
    lines += ["      #5;", '      $fwrite(file, "%b\\n", scan_out);', f"      {clock} = 1'b1;", "      #5;",
              f"      {clock} = 1'b0;", "    end", "    $fclose(file);", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


# Response

def find_delay(sent, received):
    """Smallest delay and inversion at which the received bits repeat the sent ones"""
    cycles = len(sent)
    best = None
    for inverted in (0, 1):
        expected = sent if not inverted else sent.translate(str.maketrans("01", "10"))
        signature = expected[:WINDOW]
        position = received.find(signature)
        while position >= 0 and position <= cycles - WINDOW:
            if received[position:] == expected[:cycles - position]:
                if best is None or position < best[0]:
                    best = (position, inverted)
                break
            position = received.find(signature, position + 1)
    return best


def main():
    arguments = parse_arguments()
    started = time.time()
    work = os.path.abspath(arguments.work)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    os.makedirs(work, exist_ok=True)
    for stale in ("response.txt", "scan_shift.rpt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # Netlists, copied with instance names apart from net names
    modules = {}
    netlists = []
    top = arguments.top
    for index, path in enumerate(arguments.netlist):
        text = read_netlist(path)
        found = parse_modules(text, path)
        top = top or next(iter(found))
        modules.update(found)
        text, renamed = rename_instances(text)
        if renamed:
            print(f"scan_shift: {renamed} instances of {path} renamed, as they share a net's name")
        netlists.append(os.path.join(work, f"netlist{index}.v"))
        with open(netlists[-1], "w") as file:
            file.write(text)
    if top not in modules:
        raise CannotRun(f"no module {top} in the netlists")
    ports = modules[top]["ports"]
    port_names = {name: (direction, width) for name, direction, width in ports}
    for name in ("scan_in", "scan_out", "scan_en", arguments.clock):
        if name not in port_names:
            raise CannotRun(f"{top} has no port {name}")
    chains = port_names["scan_in"][1]
    if chains == 0 or port_names["scan_out"][1] != chains:
        raise CannotRun(f"scan_in and scan_out of {top} are not buses of one width")
    if arguments.chains is not None and chains != arguments.chains:
        raise CannotRun(f"{top} has {chains} scan ports, {arguments.chains} expected")
    held = {"scan_en": "1'b1"}
    for setting in arguments.set:
        name, _, value = setting.partition("=")
        if port_names.get(name) != ("input", 0) or value not in ("0", "1"):
            raise CannotRun(f"--set {setting}: not a one-bit input of {top} held at 0 or 1")
        held[name] = f"1'b{value}"

    # Models: kit cells from Liberty, clock gates, stubs for macros and blocks
    models = os.path.join(work, "cells.v")
    cells = write_cell_models(flow_home, models)
    used = set()
    for module in modules.values():
        used.update(module["instances"])
    extra = []
    blocks = {}
    for cell in sorted(used - cells - set(modules)):
        if re.fullmatch(r"ICGx\w+_ASAP7_75t_\w+", cell):
            extra.append(ICG_MODEL.format(name=cell))
            continue
        if all(cell in module["empty"] or cell not in module["instances"] for module in modules.values()):
            extra.append(f"module {cell};\nendmodule\n")
            continue
        lef = find_lef(cell, arguments.lef)
        if lef is None:
            raise CannotRun(f"no model, netlist or LEF for cell {cell}")
        pins = group_pins(read_lef_pins(lef)[cell])
        if "scan_in" in pins and "scan_out" in pins:
            if arguments.block_clock not in pins or "scan_en" not in pins:
                raise CannotRun(f"block {cell} has scan ports but no {arguments.block_clock} or scan_en")
            extra.append(block_model(cell, pins, arguments.block_clock))
            blocks[cell] = min(pins["scan_in"][1], pins["scan_out"][1])
            print(f"scan_shift: {cell} stands as a stub of one scan stage per chain ({lef})")
        else:
            extra.append(stub_model(cell, pins))
    with open(os.path.join(work, "macros.v"), "w") as file:
        file.write("\n".join(extra))
    stages = count_stages(top, modules, blocks, cells)
    if stages == 0:
        raise CannotRun(f"{top} has no scan flops")

    # Stimulus: a pseudo-random sequence of its own on each chain, longer than every chain can be
    cycles = stages + WINDOW
    sent = []
    for chain in range(chains):
        generator = random.Random(arguments.seed * 1000 + chain)
        sent.append("".join(str(generator.getrandbits(1)) for _ in range(cycles)))
    with open(os.path.join(work, "stimulus.txt"), "w") as file:
        for cycle in range(cycles):
            file.write("".join(sent[chain][cycle] for chain in reversed(range(chains))) + "\n")
    write_bench(os.path.join(work, "bench.sv"), top, ports, arguments.clock, held, cycles, chains)

    # Hardened blocks with a netlist of their own are built once, as hierarchical blocks
    options = []
    hardened = [name for name in modules if name != top and modules[name]["file"] != arguments.netlist[0]]
    if hardened:
        with open(os.path.join(work, "blocks.vlt"), "w") as file:
            file.write("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in hardened))
        options = ["--hierarchical", "blocks.vlt"]

    # Build and run
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    built = time.time()
    # C++ at -O0 builds in half the time, and the run takes about a second either way.
    run(["verilator", "--binary", "-j", "2", "--build-jobs", "2", "--threads", "1", "-Mdir", objects,
         "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
         "--top-module", "scan_shift_bench", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
         "-Wno-MULTIDRIVEN"] + options + ["bench.sv", models, "macros.v"] + netlists, "verilator", cwd=work)
    simulated = time.time()
    run([os.path.join(objects, "Vscan_shift_bench")], "simulation", cwd=work)
    finished = time.time()

    # Compare
    response = os.path.join(work, "response.txt")
    if not os.path.isfile(response):
        raise CannotRun("the simulation wrote no response")
    with open(response) as file:
        rows = file.read().split()
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        raise CannotRun(f"response has {len(rows)} rows, {cycles} expected")
    received = ["".join(row[chains - 1 - chain] for row in rows) for chain in range(chains)]

    failures = 0
    total = 0
    report = [f"{'chain':<6} {'length':>6}  {'inverted':<8}  result"]
    for chain in range(chains):
        found = find_delay(sent[chain], received[chain])
        if found is None:
            failures += 1
            others = [other for other in range(chains) if other != chain and find_delay(sent[other], received[chain])]
            if others:
                result = f"FAIL carries scan_in[{others[0]}]"
            elif len(set(received[chain][-WINDOW:])) == 1:
                level = received[chain][-1]
                settled = len(received[chain].rstrip(level))
                result = f"FAIL no response, scan_out stays at {level}" + (f" from cycle {settled} on" if settled else "")
            else:
                result = "FAIL output does not repeat the input"
            report.append(f"{chain:<6} {'-':>6}  {'-':<8}  {result}")
            continue
        length, inverted = found
        total += length
        if length == 0:
            failures += 1
            result = "FAIL scan_in reaches scan_out with no scan flop"
        elif inverted != length % 2:
            # Every ASAP7 scan flop drives QN, so a chain inverts exactly when its length is odd.
            failures += 1
            result = "FAIL inversion does not follow the length (an inverting cell in the chain)"
        else:
            result = "pass"
        report.append(f"{chain:<6} {length:>6}  {'yes' if inverted else 'no':<8}  {result}")

    if failures == 0 and total != stages:
        failures += 1
        report.append(f"FAIL the chains hold {total} scan stages, the netlist has {stages}")

    report.append(f"scan_shift: {top}, {chains} chains, {stages} scan stages, {cycles} shift cycles, "
                  f"build {simulated - built:.0f} s, simulation {finished - simulated:.0f} s, "
                  f"total {time.time() - started:.0f} s")
    report.append(f"scan_shift: FAIL ({failures} {'finding' if failures == 1 else 'findings'})" if failures
                  else "scan_shift: PASS")
    with open(os.path.join(work, "scan_shift.rpt"), "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"scan_shift: cannot run: {error}")
        sys.exit(2)
