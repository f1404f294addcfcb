#!/usr/bin/env python3
# ============================================================================
# scan_chains.py     Scan chain trace and simulation netlist preparation
# ============================================================================

import argparse
import glob
import os
import re
import sys

KIT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(?:L|R|SL)$")

# ----------------------------------------------------------------------------
# Kit cell pins
# ----------------------------------------------------------------------------


def read_kit_cells(model_dir):
    cells = {}
    for path in sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v"))):
        name = None
        with open(path) as source:
            for line in source:
                header = re.match(r"\s*module\s+(\w+)_ASAP7_75t_R\s*\(", line)
                if header:
                    name = header.group(1)
                    cells[name] = {"inputs": set(), "outputs": set()}
                    continue
                if name is None:
                    continue
                if re.match(r"\s*endmodule", line):
                    name = None
                    continue
                declaration = re.match(r"\s*(input|output)\s+([^;]+);", line)
                if declaration:
                    kind = declaration.group(1) + "s"
                    for pin in declaration.group(2).split(","):
                        cells[name][kind].add(pin.strip())
    return cells


# ----------------------------------------------------------------------------
# Netlist parsing
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def parse_expression(module, items):
    """Bits of a connection expression, most significant first"""
    if not items:
        return []
    if items[0] == "{":
        bits = []
        depth = 0
        part = []
        for item in items[1:-1]:
            if item == "{":
                depth += 1
            if item == "}":
                depth -= 1
            if item == "," and depth == 0:
                bits += parse_expression(module, part)
                part = []
            else:
                part.append(item)
        return bits + parse_expression(module, part)
    if re.match(r"\d+'", items[0]):
        width, value = items[0].split("'")
        digits = value[1:].replace("_", "")
        return [f"const:{digits}"] * int(width)
    name = items[0]
    if len(items) >= 4 and items[1] == "[" and items[3] == "]":
        return [f"{name}[{items[2]}]"]
    if len(items) >= 6 and items[1] == "[" and items[3] == ":":
        msb, lsb = int(items[2]), int(items[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return module.bits(name)


def parse_netlist(path):
    with open(path) as source:
        items = tokens(source.read())
    modules = {}
    position = 0
    module = None
    while position < len(items):
        item = items[position]
        if item == "module":
            module = Module(items[position + 1])
            modules[module.name] = module
            end = items.index(";", position)
            module.ports = [i for i in items[position + 2:end] if i not in "(),"]
            position = end + 1
            continue
        if item == "endmodule":
            module = None
            position += 1
            continue
        end = items.index(";", position)
        statement = items[position:end]
        position = end + 1
        if module is None:
            continue
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            names = statement[1:]
            if names and names[0] == "[":
                bounds = (int(names[1]), int(names[3]))
                names = names[5:]
            else:
                bounds = None
            for name in names:
                if name == ",":
                    continue
                if bounds:
                    module.ranges[name] = bounds
                if head != "wire":
                    module.directions[name] = head
            continue
        if head == "assign":
            equal = statement.index("=")
            left = parse_expression(module, statement[1:equal])
            right = parse_expression(module, statement[equal + 1:])
            module.assigns += list(zip(left, right))
            continue
        master, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                cursor = start
                while True:
                    if statement[cursor] == "(":
                        depth += 1
                    if statement[cursor] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    cursor += 1
                pins[pin] = statement[start:cursor]
                index = cursor + 1
            else:
                index += 1
        module.instances.append((master, name, pins))
    return modules


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.cache = {}

    def kit_cell(self, master):
        match = KIT_SUFFIX.match(master)
        return match.group(1) if match else None

    def pin_bits(self, module, master, pin, expression):
        bits = parse_expression(module, expression)
        if master in self.modules:
            ports = self.modules[master].bits(pin)
            return list(zip(ports, bits))
        return [(pin, bits[0])] if bits else []

    def is_output(self, master, pin):
        if master in self.modules:
            base = pin.split("[")[0]
            return self.modules[master].directions.get(base) == "output"
        cell = self.kit_cell(master)
        return cell is not None and pin in self.cells[cell]["outputs"]

    def drivers(self, module):
        table = {}
        for master, name, pins in module.instances:
            for pin, expression in pins.items():
                for port_bit, net in self.pin_bits(module, master, pin, expression):
                    if self.is_output(master, port_bit):
                        table[net] = ("cell", master, name, port_bit)
        for left, right in module.assigns:
            table[left] = ("assign", right)
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    table[bit] = ("port", bit)
        return table

    def connections(self, module):
        table = {}
        for master, name, pins in module.instances:
            bits = {}
            for pin, expression in pins.items():
                for port_bit, net in self.pin_bits(module, master, pin, expression):
                    bits[port_bit] = net
            table[name] = bits
        return table

    def flop_kind(self, master):
        cell = self.kit_cell(master)
        if cell is None or not re.match(r"^(SDF|DFF)", cell):
            return None
        pins = self.cells[cell]["inputs"]
        return "async" if ("RESETN" in pins or "SETN" in pins) else "scan" if "SI" in pins else "plain"

    def trace(self, module_name):
        """Chains of one module: list of (index, length, inversions, flops, fault)"""
        if module_name in self.cache:
            return self.cache[module_name]
        module = self.modules[module_name]
        drivers = self.drivers(module)
        connections = self.connections(module)
        chains = []
        outputs = module.bits("scan_out")
        for index, output in enumerate(reversed(outputs)):
            length = 0
            inversions = 0
            flops = []
            fault = None
            net = output
            seen = set()
            while fault is None:
                if net in seen:
                    fault = f"loop at net {net}"
                    break
                seen.add(net)
                driver = drivers.get(net)
                if driver is None:
                    fault = f"net {net} has no driver"
                    break
                if driver[0] == "port":
                    if driver[1] != f"scan_in[{index}]":
                        fault = f"chain starts at port {driver[1]}"
                    break
                if driver[0] == "assign":
                    if driver[1].startswith("const:"):
                        fault = f"net {net} is tied to a constant"
                        break
                    net = driver[1]
                    continue
                _, master, name, pin = driver
                pins = connections[name]
                if master in self.modules:
                    match = re.match(r"scan_out\[(\d+)\]$", pin)
                    if not match:
                        fault = f"net {net} is driven by {name}/{pin}"
                        break
                    inner = self.trace(master)[int(match.group(1))]
                    if inner[4]:
                        fault = f"inside {name}: {inner[4]}"
                        break
                    length += inner[1]
                    inversions += inner[2]
                    flops += [f"{name}/{flop}" for flop in inner[3]]
                    net = pins.get(f"scan_in[{match.group(1)}]")
                elif self.flop_kind(master) == "scan" and pin == "QN":
                    length += 1
                    inversions += 1
                    flops.append(name)
                    net = pins.get("SI")
                elif re.match(r"^(BUF|HB)", master) and pin == "Y":
                    net = pins.get("A")
                elif re.match(r"^INV", master) and pin == "Y":
                    inversions += 1
                    net = pins.get("A")
                else:
                    fault = f"net {net} is driven by {master} {name}/{pin}"
                    break
                if net is None:
                    fault = f"{name} has an open scan input"
                    break
            chains.append((index, length, inversions, flops, fault))
        self.cache[module_name] = chains
        return chains

    def all_flops(self, module_name):
        """Flops of a module and its submodules: (scan-able names, async names)"""
        module = self.modules[module_name]
        flops, excepted = [], []
        for master, name, pins in module.instances:
            if master in self.modules:
                inner, inner_excepted = self.all_flops(master)
                flops += [f"{name}/{flop}" for flop in inner]
                excepted += [f"{name}/{flop}" for flop in inner_excepted]
                continue
            kind = self.flop_kind(master)
            if kind == "async":
                excepted.append(name)
            elif kind:
                flops.append(name)
        return flops, excepted


# ----------------------------------------------------------------------------
# Simulation netlist
# ----------------------------------------------------------------------------

# Every Vt flavour simulates with the kit's RVT model, and every flop goes
# through a wrapper that adds 20 ps of clock-to-output. Without that delay,
# a flop behind a clock gate or a clock buffer sees its clock a delta later
# than its chain neighbour on the ungated clock, and may sample the value
# that neighbour loaded on the same edge.
def write_simulation_netlist(paths, design, target):
    flops = set()
    pattern = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(?:L|R|SL)(\s)", re.M)

    def rename(match):
        cell = match.group(2)
        if design.flop_kind(f"{cell}_ASAP7_75t_R"):
            flops.add(cell)
            return f"{match.group(1)}{cell}_delayed{match.group(3)}"
        return f"{match.group(1)}{cell}_ASAP7_75t_R{match.group(3)}"

    with open(target, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for path in paths:
            with open(path) as source:
                output.write(pattern.sub(rename, source.read()))
        for cell in sorted(flops):
            info = design.cells[cell]
            (out_pin,) = info["outputs"]
            pins = sorted(info["inputs"]) + [out_pin]
            connections = ", ".join(f".{pin}({'stored' if pin == out_pin else pin})" for pin in pins)
            output.write(f"\nmodule {cell}_delayed ({', '.join(pins)});\n")
            output.write(f"  input {', '.join(sorted(info['inputs']))};\n")
            output.write(f"  output {out_pin};\n")
            output.write("  wire stored;\n")
            output.write(f"  {cell}_ASAP7_75t_R flop ({connections});\n")
            output.write(f"  assign #0.02 {out_pin} = stored;\n")
            output.write("endmodule\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--margin", type=int, default=256)
    args = parser.parse_args()

    cells = read_kit_cells(args.models)
    modules = {}
    for path in args.netlist:
        modules.update(parse_netlist(path))
    design = Design(modules, cells)

    unknown = set()
    for module in modules.values():
        for master, name, pins in module.instances:
            known = master in modules or master in args.macro
            if not known and design.kit_cell(master) not in cells:
                unknown.add(master)

    chains = design.trace(args.top)
    flops, excepted = design.all_flops(args.top)

    # Report
    faults = []
    if unknown:
        faults.append("cells with no model: " + " ".join(sorted(unknown)))
    print(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  status")
    on_chain = {}
    for index, length, inversions, members, fault in chains:
        status = fault or "traced"
        if not fault and length == 0:
            status = "no flops"
        if status != "traced":
            faults.append(f"chain {index}: {status}")
        print(f"{index:>5}  {length:>6}  {inversions:>10}  {status}")
        for flop in members:
            if flop in on_chain:
                faults.append(f"{flop} is on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
    missing = sorted(set(flops) - set(on_chain))
    print(f"flops {len(flops) + len(excepted)}, asynchronous (excepted) {len(excepted)}, "
          f"on chains {len(on_chain)}, on no chain {len(missing)}")
    for name in excepted:
        print(f"  excepted {name}")
    for name in missing[:20]:
        print(f"  on no chain: {name}")
    if missing:
        faults.append(f"{len(missing)} flops on no chain")
    stray = sorted(set(on_chain) - set(flops))
    if stray:
        faults.append(f"{len(stray)} chain members are not scan flops")

    os.makedirs(args.out, exist_ok=True)
    write_simulation_netlist(args.netlist, design, os.path.join(args.out, "netlist_sim.v"))
    longest = max(chain[1] for chain in chains)
    with open(os.path.join(args.out, "chains.vh"), "w") as include:
        include.write(f"`define SCAN_CHAINS {len(chains)}\n")
        include.write(f"`define SCAN_CYCLES {longest + args.margin}\n")
        include.write("`define SCAN_EXPECTED \\\n")
        for index, length, inversions, _, _ in chains:
            include.write(f"  chain_length[{index}] = {length}; chain_invert[{index}] = {inversions % 2}; \\\n")
        include.write("\n")

    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
