#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists and the routed database's netlist."""

import argparse
import collections
import gzip
import os
import re
import subprocess
import sys


class PlanError(Exception):
    pass


# Liberty

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", re.M)
PIN_START = re.compile(r"^\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", re.M)
BUS_START = re.compile(r"^\s*bus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)\"?")


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start"""
    depth = 0
    index = text.index("{", start)
    while True:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def read_liberty(path, cells):
    """Pins, their direction and the cell's kind: logic, flop, gate (clock gate) or macro"""
    text = liberty_text(path)
    starts = list(CELL_START.finditer(text))
    for number, match in enumerate(starts):
        name = match.group(1)
        body_end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        body = text[match.end():body_end]
        if name in cells:
            continue
        pins = {}
        for pin in PIN_START.finditer(body):
            end = block_end(body, pin.start())
            direction = DIRECTION.search(body[pin.end():end])
            pins[pin.group(1)] = direction.group(1) if direction else "input"
        for bus in BUS_START.finditer(body):
            end = block_end(body, bus.start())
            direction = DIRECTION.search(body[bus.end():end])
            pins.setdefault("bus:" + bus.group(1), direction.group(1) if direction else "input")
        if "clock_gating_integrated_cell" in body:
            kind = "gate"
        elif re.search(r"^\s*(ff|latch|ff_bank)\s*\(", body, re.M):
            kind = "flop"
        elif not re.search(r"_ASAP7_75t_\w+$", name) or any(key.startswith("bus:") for key in pins):
            kind = "macro"
        else:
            kind = "logic"
        cells[name] = {"pins": pins, "kind": kind}


def pin_direction(cells, master, pin):
    cell = cells[master]
    if pin in cell["pins"]:
        return cell["pins"][pin]
    bus = re.sub(r"\[\d+\]$", "", pin)
    return cell["pins"].get("bus:" + bus, cell["pins"].get(bus, "input"))


def read_cells(path):
    cells = {}
    read_liberty(path, cells)
    return cells


# Netlists

MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
TOKEN = re.compile(r"\\\S+|[\w$]+(?:\s*\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[{},]")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}


def plain(name):
    """Name as the database keeps it: an escaped identifier's brackets and slashes take a backslash"""
    name = name.strip()
    if name.startswith("\\"):
        return re.sub(r"([\[\]/])", r"\\\1", name[1:])
    return name


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path, cells, physical=False):
        if not os.path.isfile(path):
            raise PlanError(f"no netlist {path}")
        with open(path) as file:
            text = file.read()
        modules = list(MODULE.finditer(text))
        if len(modules) != 1:
            raise PlanError(f"{path}: {len(modules)} modules, a flat netlist has one")
        body = modules[0].group(3)
        self.path = path
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        for kind, msb, lsb, name in DECLARATION.findall(body):
            name = plain(name)
            bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in self.bit_range(int(msb), int(lsb))]
            self.widths[name] = bits
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
        self.instances = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            if master not in cells:
                if physical:
                    continue
                raise PlanError(f"{path}: no Liberty cell {master} for {plain(name)}")
            pins = {}
            for pin, expression in CONNECTION.findall(connections.strip()):
                bits = self.expand(expression)
                if not bits:
                    continue
                if len(bits) == 1 and "bus:" + pin not in cells[master]["pins"]:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.instances[plain(name)] = (master, pins)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin_direction(cells, master, pin) == "output":
                    if net in self.drivers:
                        raise PlanError(f"{path}: {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def bit_range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def expand(self, expression):
        bits = []
        for token in TOKEN.findall(expression):
            if token in "{},":
                continue
            if re.match(r"^\d+'", token):
                bits.extend(constant_bits(token))
                continue
            token = re.sub(r"\s+", "", token) if not token.startswith("\\") else token
            select = re.match(r"^([\w$]+)\[(\d+):(\d+)\]$", token)
            if select:
                bits.extend(f"{select.group(1)}[{bit}]" for bit in self.bit_range(int(select.group(2)), int(select.group(3))))
                continue
            name = plain(token)
            bits.extend(self.widths.get(name, [name]))
        return bits


# Cones

def register_key(name):
    """Register name without the suffix that Yosys gives by the flop's kind"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


FLAVOUR = re.compile(r"(x\d+(p\d+)?f?)?_ASAP7_75t_\w+$")


class Cones:
    """Structural hash of every net's fan-in, cut at registers, clock gates, macros, ports and constants"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}

    def leaf(self, net):
        if net.startswith("1'b"):
            return ("const", net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net in self.netlist.inputs:
                return ("port", net)
            return ("undriven", net)
        name, pin = driver
        master = self.netlist.instances[name][0]
        kind = self.cells[master]["kind"]
        if kind == "flop":
            return ("register", register_key(name), pin)
        if kind == "gate":
            return ("gate", name, pin)
        if kind == "macro":
            return ("macro", name, pin)
        return None

    def hash(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hash(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            inputs = sorted((p, n) for p, n in pins.items() if pin_direction(self.cells, master, p) != "output")
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            # Buffers, drive strength and threshold flavour leave the function as it is.
            function = FLAVOUR.sub("", master)
            if function == "BUF" and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                self.memo[current] = hash((function, pin, tuple((p, self.memo[n]) for p, n in inputs)))
            stack.pop()
        return self.memo[net]

    def gates(self, net, found, kept=None):
        """Logic cells of a net's fan-in, added to found, stopping at the nets that kept() accepts"""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None or (kept is not None and kept(current)):
                continue
            name = self.netlist.drivers[current][0]
            if name in found:
                continue
            found.add(name)
            master, pins = self.netlist.instances[name]
            stack.extend(n for p, n in pins.items() if pin_direction(self.cells, master, p) != "output")
        return found

    def leaves(self, net, found):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                found[current] = leaf
                continue
            name = self.netlist.drivers[current][0]
            master, pins = self.netlist.instances[name]
            stack.extend(n for p, n in pins.items() if pin_direction(self.cells, master, p) != "output")
        return found


def roots(netlist, cells):
    """Cone roots: register D and clock pins, clock gate inputs, macro inputs and output ports"""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        kind = cells[master]["kind"]
        if kind == "logic":
            continue
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) == "output":
                continue
            if kind == "flop":
                found[("register", register_key(name), pin)] = net
            else:
                found[(kind, name, pin)] = net
    for port in netlist.outputs:
        found[("output", port)] = port
    return found


# Proof of the flagged roots

def cone_module(module, netlist, cells, cones, flagged, leaf_names, root_names):
    lines = []
    local_names = {}
    gates = set()
    for key in flagged:
        cones.gates(flagged[key], gates)
    ports = sorted(leaf_names.values()) + sorted(root_names.values())
    lines.append(f"module {module} ({', '.join(ports)});")
    for name in sorted(leaf_names.values()):
        lines.append(f"  input {name};")
    for name in sorted(root_names.values()):
        lines.append(f"  output {name};")

    def net_name(net):
        leaf = cones.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                return net
            return leaf_names[leaf]
        return local_names.setdefault(net, f"{module}_n_{len(local_names)}")

    for name in sorted(gates):
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if pin_direction(cells, master, pin) == "output":
                lines.append(f"  wire {net_name(net)};")
    for name in sorted(gates):
        master, pins = netlist.instances[name]
        connections = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {module}_g_{len(lines)} ({connections});")
    for key, net in flagged.items():
        lines.append(f"  assign {root_names[key]} = {net_name(net)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(base, patched, cells, base_cones, eco_cones, flagged_keys, base_roots, eco_roots, libraries, work):
    """Roots whose functions are equal, with the registers' outputs as shared free inputs"""
    if not flagged_keys:
        return set()
    leaf_keys = {}
    for cones, root_map in ((base_cones, base_roots), (eco_cones, eco_roots)):
        for key in flagged_keys:
            found = cones.leaves(root_map[key], {})
            for leaf in found.values():
                if leaf[0] != "const":
                    leaf_keys[leaf] = True
    leaf_names = {leaf: f"leaf_{index}" for index, leaf in enumerate(sorted(leaf_keys, key=repr))}
    root_names = {key: f"root_{index}" for index, key in enumerate(flagged_keys)}
    text = cone_module("base_cones", base, cells, base_cones, {k: base_roots[k] for k in flagged_keys}, leaf_names, root_names)
    text += cone_module("eco_cones", patched, cells, eco_cones, {k: eco_roots[k] for k in flagged_keys}, leaf_names, root_names)
    os.makedirs(work, exist_ok=True)
    cones_path = os.path.join(work, "cones.v")
    with open(cones_path, "w") as file:
        file.write(text)
    script = os.path.join(work, "prove.ys")
    with open(script, "w") as file:
        for library in libraries:
            file.write(f"read_liberty -ignore_miss_func {library}\n")
        file.write(f"read_verilog {cones_path}\n")
        file.write("hierarchy -check\nflatten\nopt_clean\n")
        file.write("equiv_make base_cones eco_cones equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status\n")
    log_path = os.path.join(work, "prove.log")
    with open(log_path, "w") as log:
        status = subprocess.run(["yosys", "-q", "-l", log_path + ".full", "-s", script], stdout=log, stderr=subprocess.STDOUT)
    with open(log_path + ".full") as file:
        log_text = file.read()
    if status.returncode != 0 or "Found" not in log_text:
        raise PlanError(f"the proof did not run (yosys exit {status.returncode}), see {log_path}.full")
    unproven = set(re.findall(r"Unproven \$equiv \S+: \\?(root_\d+)_gold \\?root_\d+_gate", log_text))
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", log_text)
    if not summary or int(summary.group(1)) != len(flagged_keys):
        raise PlanError(f"the proof's summary is missing or counts other roots than {len(flagged_keys)}, see {log_path}.full")
    if int(summary.group(3)) != len(unproven):
        raise PlanError(f"the proof names {len(unproven)} unproven roots where it counts {summary.group(3)}")
    names_to_keys = {name: key for key, name in root_names.items()}
    return {key for name, key in names_to_keys.items() if name not in unproven}


# Final database netlist

class Final:
    """Nets of the routed database for the cone leaves"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.registers = {}
        for name, (master, pins) in netlist.instances.items():
            if cells[master]["kind"] == "flop":
                self.registers[register_key(name)] = name

    def is_buffer(self, name):
        return re.match(r"^(BUF|HB\d)", self.netlist.instances[name][0]) is not None

    def port_net(self, port):
        """Net of an input port after its buffers, or None when the port has no load yet"""
        net = port
        while True:
            loads = self.netlist.loads.get(net, [])
            if not loads:
                return None if net == port else net
            if len(loads) != 1 or not self.is_buffer(loads[0][0]):
                return net
            name = loads[0][0]
            output = [n for p, n in self.netlist.instances[name][1].items() if pin_direction(self.cells, self.netlist.instances[name][0], p) == "output"]
            net = output[0]

    def pin_net(self, instance, pin):
        if instance not in self.netlist.instances:
            raise PlanError(f"{instance} is not in the routed database's netlist")
        pins = self.netlist.instances[instance][1]
        return pins.get(pin)


# Plan

BIT = re.compile(r"\\?\[(\d+)\\?\]$")


def bus_name(name):
    return BIT.sub("", name)


def bit_index(name):
    match = BIT.search(name)
    return int(match.group(1)) if match else 0


def tcl_word(text):
    return "{" + text + "}"


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="1.0's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--final", required=True, help="1.0's routed netlist (6_final.v)")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of every cell, macro and block")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--copy-whole-cones", action="store_true", help="copy every gate of a changed cone, keeping none of 1.0's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan for the apply step")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    base = Netlist(arguments.base, cells)
    patched = Netlist(arguments.patched, cells)
    final = Netlist(arguments.final, cells, physical=True)
    database = Final(final, cells)

    base_cones = Cones(base, cells)
    eco_cones = Cones(patched, cells)
    base_roots = roots(base, cells)
    eco_roots = roots(patched, cells)

    # Structural filter
    flagged = []
    for key, net in eco_roots.items():
        if key in base_roots and eco_cones.hash(net) != base_cones.hash(base_roots[key]):
            flagged.append(key)
    new_roots = sorted((key for key in eco_roots if key not in base_roots), key=repr)
    lost_roots = sorted((key for key in base_roots if key not in eco_roots), key=repr)
    flagged.sort(key=repr)

    # Proof
    libraries = [path for path in arguments.liberty]
    plain_libraries = []
    for path in libraries:
        if path.endswith(".gz"):
            target = os.path.join(arguments.work, "liberty", os.path.basename(path)[:-3])
            os.makedirs(os.path.dirname(target), exist_ok=True)
            if not os.path.exists(target):
                with open(target, "w") as file:
                    file.write(liberty_text(path))
            plain_libraries.append(target)
        elif not any(cell["kind"] == "macro" for cell in read_cells(path).values()):
            plain_libraries.append(path)
    equal = prove(base, patched, cells, base_cones, eco_cones, flagged, base_roots, eco_roots, plain_libraries, arguments.work)
    changed = [key for key in flagged if key not in equal]

    # Registers that the plan adds, changes or leaves
    new_registers = sorted({key[1] for key in new_roots if key[0] == "register"})
    for key in lost_roots:
        if key[0] != "register":
            raise PlanError(f"root {key} of 1.0 is gone from the patched netlist, which this plan cannot remove")
    for key in new_roots + changed:
        if key[0] == "register" and key[2] not in ("D", "CLK"):
            raise PlanError(f"register pin {key} is neither D nor CLK")
        if key[0] in ("output", "gate") or (key[0] == "register" and key[2] == "CLK" and key[1] not in new_registers):
            raise PlanError(f"root {key} changed; the plan rewires register D and macro pins only")
    lost_registers = sorted({key[1] for key in lost_roots if key[0] == "register"} - set(new_registers))

    # Gates of 1.0 that the new cones keep
    # A net of the patched netlist whose fan-in hashes like a net of 1.0's synthesis is taken from the
    # routed database, when that net's driver is still there under its name, pin and function. Copied
    # whole, the partition's cones brought 3,619 cells, the read mux and the load decode among them,
    # and their routing overflowed.
    base_by_hash = {}
    for net in base.drivers:
        if base_cones.leaf(net) is None:
            base_by_hash.setdefault(base_cones.hash(net), net)
    kept_nets = {}

    def kept(net):
        if net in kept_nets:
            return kept_nets[net] is not None
        kept_nets[net] = None
        base_net = base_by_hash.get(eco_cones.hash(net))
        if base_net is not None and base_net in final.drivers:
            base_driver, base_pin = base.drivers[base_net]
            final_driver, final_pin = final.drivers[base_net]
            base_master = base.instances[base_driver][0]
            final_master = final.instances[final_driver][0]
            if (base_driver, base_pin) == (final_driver, final_pin) and \
                    FLAVOUR.sub("", base_master) == FLAVOUR.sub("", final_master):
                kept_nets[net] = base_net
        return kept_nets[net] is not None

    # New cone gates
    rewire = [key for key in changed if not (key[0] == "register" and key[1] in new_registers)]
    gates = set()
    reuse = not arguments.copy_whole_cones
    for key in rewire + new_roots:
        eco_cones.gates(eco_roots[key], gates, kept if reuse else None)
    prefix = arguments.prefix

    registers_by_key = {register_key(name): name for name, (master, _) in patched.instances.items() if cells[master]["kind"] == "flop"}
    port_buffers = {}

    def leaf_net(net):
        """Routed database's net for a leaf of the patched netlist, or a new net of the plan"""
        if reuse and eco_cones.leaf(net) is None and kept(net):
            return kept_nets[net]
        leaf = eco_cones.leaf(net)
        if leaf is None:
            return prefix + "net_" + sanitize(net)
        kind = leaf[0]
        if kind == "const":
            raise PlanError(f"constant {net} on a new cone's pin: the patched netlist should tie it by a cell")
        if kind == "register":
            if leaf[1] in new_registers:
                return prefix + "net_" + sanitize(net)
            if leaf[1] not in database.registers:
                raise PlanError(f"register {leaf[1]} is not in the routed database")
            routed = database.pin_net(database.registers[leaf[1]], leaf[2])
            if routed is None:
                raise PlanError(f"{leaf[1]}/{leaf[2]} is unconnected in the routed database")
            return routed
        if kind == "port":
            routed = database.port_net(net)
            if routed is None:
                port_buffers[net] = prefix + "net_" + sanitize(net)
                return port_buffers[net]
            return routed
        if kind in ("macro", "gate"):
            routed = database.pin_net(leaf[1], leaf[2])
            if routed is None:
                raise PlanError(f"{leaf[1]}/{leaf[2]} is unconnected in the routed database")
            return routed
        raise PlanError(f"leaf {leaf} of {net} cannot be mapped")

    lines = ["# Generated by eco/eco_plan.py from", f"#   {arguments.base}", f"#   {arguments.patched}", f"#   {arguments.final}"]
    lines.append(f"set eco_prefix {prefix}")

    # Port buffers come first, so that leaf_net fills them while cells are written
    cell_lines = []
    for name in sorted(gates):
        master, pins = patched.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin_direction(cells, master, pin) == "output":
                connections.append(f"{pin} {tcl_word(prefix + 'net_' + sanitize(net))}")
            else:
                connections.append(f"{pin} {tcl_word(leaf_net(net))}")
        cell_lines.append(f"  {{{prefix}{sanitize(name)} {master} {{{' '.join(connections)}}}}}")

    register_lines = []
    for name in new_registers:
        full = registers_by_key[name]
        master, pins = patched.instances[full]
        d_net = leaf_net(pins["D"])
        q_pins = [p for p in pins if pin_direction(cells, master, p) == "output"]
        q_net = prefix + "net_" + sanitize(pins[q_pins[0]]) if q_pins else ""
        bus = bus_name(name)
        siblings = sorted((key for key in database.registers if bus_name(key) == bus),
                          key=lambda key: abs(bit_index(key) - bit_index(name)))
        if not siblings:
            raise PlanError(f"new register {name} has no sibling bit in the routed database")
        register_lines.append(f"  {{{tcl_word(full)} {master} {tcl_word(d_net)} {tcl_word(q_net)} {tcl_word(database.registers[siblings[0]])}}}")

    rewire_lines = []
    for key in rewire:
        kind = key[0]
        net = eco_roots[key]
        if kind == "register":
            if key[1] not in database.registers:
                raise PlanError(f"changed register {key[1]} is not in the routed database")
            instance, pin = database.registers[key[1]], key[2]
            name = registers_by_key[key[1]]
        else:
            instance, pin = key[1], key[2]
            name = instance
        rewire_lines.append(f"  {{{tcl_word(instance)} {pin} {tcl_word(leaf_net(net))} {tcl_word(name)}}}")

    buffer_lines = [f"  {{{tcl_word(port)} {tcl_word(net)}}}" for port, net in sorted(port_buffers.items())]
    lines.append("set eco_port_buffers {\n" + "\n".join(buffer_lines) + "\n}")
    lines.append("set eco_registers {\n" + "\n".join(register_lines) + "\n}")
    lines.append("set eco_cells {\n" + "\n".join(cell_lines) + "\n}")
    lines.append("set eco_rewire {\n" + "\n".join(rewire_lines) + "\n}")
    with open(arguments.plan, "w") as file:
        file.write("\n".join(lines) + "\n")

    # Report
    masters = collections.Counter(patched.instances[name][0] for name in gates)
    changed_registers = collections.Counter(bus_name(key[1]) for key in rewire if key[0] == "register")
    new_buses = collections.Counter(bus_name(name) for name in new_registers)
    report = [
        f"base netlist       {arguments.base}: {len(base.instances)} cells, {len(base_roots)} roots",
        f"patched netlist    {arguments.patched}: {len(patched.instances)} cells, {len(eco_roots)} roots",
        f"routed netlist     {arguments.final}: {len(final.instances)} cells",
        f"flagged by hash    {len(flagged)}",
        f"proved equal       {len(equal)} (dropped)",
        f"changed roots      {len(changed)}",
        f"new roots          {len(new_roots)}",
        f"registers gone     {len(lost_registers)} {' '.join(lost_registers[:8])}",
        f"new registers      {len(new_registers)}",
    ]
    report += [f"  new      {count:4d}  {bus}" for bus, count in sorted(new_buses.items())]
    report += [f"  changed  {count:4d}  {bus}" for bus, count in sorted(changed_registers.items())]
    report += [f"  changed  macro pin {key[1]}/{key[2]}" for key in rewire if key[0] != "register"]
    report.append(f"kept nets of 1.0   {sum(1 for net in kept_nets.values() if net is not None)}")
    report.append(f"new cone cells     {len(gates)}")
    report += [f"  {count:5d}  {master}" for master, count in masters.most_common()]
    report.append(f"port buffers       {len(port_buffers)} {' '.join(sorted(port_buffers))}")
    report.append(f"D pins rewired     {len(rewire_lines)}")
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print(f"eco_plan: {error}", file=sys.stderr)
        sys.exit(1)
