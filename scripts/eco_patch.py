#!/usr/bin/env python3
"""Functional patch for a routed database: the logic of a new synthesis that the old one lacks.

The new synthesis and the netlist of the routed database are simulated on the same random
values of the registers, ports and macro outputs, which keep their names, at several
densities of ones, so that one-hot selects and wide ORs show their differences too. The
database's own netlist is the reference, because its repairs resized, buffered and rebuilt
gates under their synthesis names. A register, macro or output whose inputs then differ, or
read a new register, has changed. Its fan-in cone is taken from the new netlist back to nets
that the database also computes (the same signature, or the same gate on paired inputs, and
no new register behind them), and those nets are joined at their drivers. New registers come
with their cones. The result is a list of commands for the layout's change stage. A mistake here is
caught by the sign-off's equivalence checks, which prove the patched netlist.
"""

import argparse
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([\w\[\]]+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")

SEQUENTIAL = re.compile(r"^sg13g2_(s?df\w+|dl(?!y)\w+|s?lgcp_\d+)$|^RM_")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
CONSTANT = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}

# Simulation width, in random patterns: blocks in which a leaf is 1 with probability 1/2,
# 1/4 ... 1/32, 3/4 and 1/2 again
BLOCK = 4096
DENSITIES = [1, 2, 3, 4, 5, -2, 1, 6]
WIDTH = BLOCK * len(DENSITIES)
MASK = (1 << WIDTH) - 1
# A net pairs by its signature alone only when both values are common in it
INFORMATIVE = 64


class PatchError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def function_class(master):
    return re.sub(r"_\d+$", "", master)


def read_liberty(paths):
    outputs = defaultdict(set)
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIB_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIRECTION.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                    continue
                match = FUNCTION.match(line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    if not outputs:
        raise PatchError("no output pins read from the Liberty files")
    return outputs, functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval(f"lambda v: ({expression}) & MASK")


def is_output(outputs, master, pin):
    return pin.split("[")[0] in outputs.get(master, ())


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    generator = random.Random(seed)
    value = 0
    for index, density in enumerate(DENSITIES):
        word = generator.getrandbits(BLOCK)
        for _ in range(abs(density) - 1):
            if density > 0:
                word &= generator.getrandbits(BLOCK)
            else:
                word |= generator.getrandbits(BLOCK)
        value |= word << (index * BLOCK)
    return value


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.output_pins = outputs
        for master, name, body in INSTANCE.findall(text):
            if master == "module":
                continue
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net_name(net)
            name = net_name(name)
            if master not in outputs and pins:
                raise PatchError(f"{path}: {master} of {name} has no Liberty pins")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if is_output(outputs, master, pin) and net:
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        if not self.cells:
            raise PatchError(f"{path}: no cell instances")

    def input_pins(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not is_output(self.output_pins, master, pin) and net}

    def simulate(self, functions):
        """Signature of every net, with registers, macros and inputs as named random leaves."""
        values = {}
        compiled = {}
        for net, leaf in CONSTANT.items():
            values[net] = MASK if leaf else 0
        for port in self.inputs:
            values[port] = leaf_value("port " + port)
        for net, (cell, pin) in self.driver.items():
            master = self.cells[cell][0]
            if SEQUENTIAL.match(master):
                values[net] = leaf_value(f"cell {cell} {pin}")
            elif master in TIE:
                values[net] = MASK if TIE[master] else 0
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master) or master in TIE or not pins:
                continue
            for pin in pins:
                if is_output(self.output_pins, master, pin) and (master, pin) not in compiled:
                    if (master, pin) not in functions:
                        raise PatchError(f"{master} pin {pin} has no Liberty function")
                    compiled[(master, pin)] = compile_function(functions[(master, pin)])

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    values[current] = 0
                    stack.pop()
                    continue
                cell, pin = driver
                inputs = self.input_pins(cell)
                missing = [net for net in inputs.values() if net not in values]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 10 * len(self.cells):
                        raise PatchError(f"{self.path}: a combinational loop through {cell}")
                    continue
                master = self.cells[cell][0]
                arguments = {input_pin: values[input_net] for input_pin, input_net in inputs.items()}
                values[current] = compiled[(master, pin)](arguments)
                stack.pop()

        for net in list(self.driver):
            evaluate(net)
        for name in self.cells:
            for net in self.input_pins(name).values():
                evaluate(net)
        for port in self.outputs:
            evaluate(port)
        return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--placed", required=True, help="netlist written from the routed database")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files")
    parser.add_argument("--scan-map", default="sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1,sg13g2_dfrbp_1:sg13g2_sdfrbp_1")
    parser.add_argument("--inserted", default="scan_out", help="outputs that the layout added or rewired")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libs = args.lib or [os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
                        os.path.join(kit, "sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib")]
    outputs, functions = read_liberty(libs)
    new = Netlist(args.new, outputs)
    old = Netlist(args.placed, outputs)
    scan_map = dict(item.split(":") for item in args.scan_map.split(","))
    old_values = old.simulate(functions)
    new_values = new.simulate(functions)

    # Nets of the database by signature, each taken at the root of its buffer tree
    def database_net(net):
        if net in CONSTANT:
            return True
        driver = old.driver.get(net)
        if driver is None:
            return net in old.inputs
        return not BUFFER.match(old.cells[driver[0]][0])

    def informative(value):
        ones = bin(value).count("1")
        return INFORMATIVE <= ones <= WIDTH - INFORMATIVE

    by_signature = {}
    for net, value in sorted(old_values.items()):
        if informative(value) and database_net(net):
            by_signature.setdefault(value, net)

    def canon(net):
        seen = 0
        while net in old.driver and BUFFER.match(old.cells[old.driver[net][0]][0]) and seen < 1000:
            net = old.cells[old.driver[net][0]][1]["A"]
            seen += 1
        return net

    by_gate = {}
    for name, (master, pins) in old.cells.items():
        if SEQUENTIAL.match(master) or BUFFER.match(master) or master in TIE or not pins:
            continue
        key = (function_class(master), tuple(sorted((pin, canon(net)) for pin, net in old.input_pins(name).items())))
        for pin, net in pins.items():
            if is_output(outputs, master, pin):
                by_gate[key + (pin,)] = net

    # Nets of the new netlist behind a new register
    tainted = {}

    def reads_new_register(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in tainted:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                tainted[current] = False
                stack.pop()
                continue
            cell, pin = driver
            master = new.cells[cell][0]
            if SEQUENTIAL.match(master):
                tainted[current] = cell not in old.cells
                stack.pop()
                continue
            inputs = list(new.input_pins(cell).values())
            missing = [item for item in inputs if item not in tainted]
            if missing:
                stack.extend(missing)
                continue
            tainted[current] = any(tainted[item] for item in inputs)
            stack.pop()
        return tainted[net]

    # A new net pairs with an old net that the database drives and that computes the same
    paired = {}

    def pair(net):
        if net in paired:
            return paired[net]
        result = None
        if net in CONSTANT:
            result = net
        elif net not in new.driver:
            if net in new.inputs and net in old.inputs:
                result = net
        else:
            cell, pin = new.driver[net]
            master, pins = new.cells[cell]
            if master in TIE:
                result = "1'b1" if TIE[master] else "1'b0"
            elif SEQUENTIAL.match(master):
                if cell in old.cells:
                    result = old.cells[cell][1].get(pin)
            elif BUFFER.match(master):
                result = pair(pins["A"])
            elif not reads_new_register(net):
                value = new_values[net]
                if informative(value):
                    result = by_signature.get(value)
                if result is None:
                    inputs = {input_pin: pair(input_net) for input_pin, input_net in new.input_pins(cell).items()}
                    if None not in inputs.values():
                        key = (function_class(master), tuple(sorted((p, canon(n)) for p, n in inputs.items())), pin)
                        result = by_gate.get(key)
        paired[net] = result
        return result

    # Changed pins of old registers and macros, and new registers
    changed = []
    new_registers = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not SEQUENTIAL.match(master):
            continue
        if name not in old.cells:
            new_registers.append(name)
            continue
        old_pins = old.cells[name][1]
        for pin, net in sorted(new.input_pins(name).items()):
            old_net = old_pins.get(pin)
            if old_net is None or new_values[net] != old_values[old_net] or reads_new_register(net):
                changed.append((name, pin, net))
    # Scan lockup latches are the layout's own
    missing = sorted(name for name, (master, _) in old.cells.items()
                     if SEQUENTIAL.match(master) and name not in new.cells and not name.startswith("scan_lockup_"))
    if missing:
        raise PatchError(f"registers of the database are not in the new netlist: {' '.join(missing[:10])}")
    inserted = tuple(args.inserted.split(","))
    changed_outputs = [port for port in sorted(new.outputs & old.outputs)
                       if new_values[port] != old_values[port] and not port.startswith(inserted)]
    if changed_outputs or new.outputs != old.outputs or new.inputs != old.inputs:
        print(f"ECO-PATCH outputs that differ: {' '.join(changed_outputs[:10])}")
        raise PatchError("the ports or the logic of output ports change, which a patch of register cones does not cover")

    # Commands
    commands = []
    patch_gates = []
    new_nets = {}
    references = {}
    gate_inputs = {}
    net_drivers = {}
    connections = []

    def format_ref(ref):
        return "{" + " ".join("{" + part + "}" for part in ref) + "}"

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = "eco_" + re.sub(r"[^\w\[\].$]", "_", net)
            commands.append(f"eco_net {{{new_nets[net]}}}")
        return ("net", new_nets[net])

    def old_reference(old_net):
        if old_net in CONSTANT:
            return ("const", str(CONSTANT[old_net]))
        driver = old.driver.get(old_net)
        if driver is None:
            return ("port", old_net)
        cell, pin = driver
        master = old.cells[cell][0]
        if master in TIE:
            return ("const", str(TIE[master]))
        return ("pin", cell, pin)

    def reference(net):
        if net in references:
            return references[net]
        old_net = pair(net)
        if old_net is not None:
            result = old_reference(old_net)
        else:
            driver = new.driver.get(net)
            if driver is None:
                raise PatchError(f"net {net} has no driver in {new.path}")
            cell, pin = driver
            master, pins = new.cells[cell]
            if BUFFER.match(master):
                result = reference(pins["A"])
            elif SEQUENTIAL.match(master):
                if cell not in new_registers:
                    raise PatchError(f"register {cell} drives {net} but is not in the routed database")
                result = new_net(net)
            else:
                result = new_net(net)
                references[net] = result
                patch_gates.append(cell)
                instance = "eco_" + cell.strip("_")
                commands.append(f"eco_cell {{{instance}}} {master}")
                gate_inputs[instance] = (master, {})
                for output_pin, output_net in pins.items():
                    if is_output(outputs, master, output_pin) and output_net:
                        net_drivers[new_net(output_net)[1]] = ("gate", instance, output_pin)
                        commands.append(f"eco_connect {{{instance}}} {output_pin} {format_ref(new_net(output_net))}")
                for input_pin, input_net in sorted(new.input_pins(cell).items()):
                    gate_inputs[instance][1][input_pin] = reference(input_net)
                    commands.append(f"eco_connect {{{instance}}} {input_pin} {format_ref(reference(input_net))}")
        references[net] = result
        return result

    for name in new_registers:
        master, pins = new.cells[name]
        commands.append(f"eco_register {{{name}}} {scan_map.get(master, master)}")
        for pin, net in pins.items():
            if is_output(outputs, master, pin) and net:
                net_drivers[new_net(net)[1]] = ("register", name, pin)
                commands.append(f"eco_connect {{{name}}} {pin} {format_ref(new_net(net))}")
    for name in new_registers:
        for pin, net in sorted(new.input_pins(name).items()):
            connections.append((name, pin, net, reference(net)))
            commands.append(f"eco_connect {{{name}}} {pin} {format_ref(reference(net))}")
    for name, pin, net in changed:
        connections.append((name, pin, net, reference(net)))
        commands.append(f"eco_move {{{name}}} {pin} {format_ref(reference(net))}")

    # The patched database must give every joined pin the new netlist's function
    compiled = {}
    patched = {}

    def value_of(ref):
        kind = ref[0]
        if kind == "const":
            return MASK if ref[1] == "1" else 0
        if kind == "port":
            return old_values[ref[1]]
        if kind == "pin":
            return old_values[old.cells[ref[1]][1][ref[2]]]
        name = ref[1]
        if name not in patched:
            source = net_drivers[name]
            if source[0] == "register":
                patched[name] = leaf_value(f"cell {source[1]} {source[2]}")
            else:
                master, inputs = gate_inputs[source[1]]
                key = (master, source[2])
                if key not in compiled:
                    compiled[key] = compile_function(functions[key])
                patched[name] = compiled[key]({pin: value_of(item) for pin, item in inputs.items()})
        return patched[name]

    wrong = [f"{name}/{pin}" for name, pin, net, ref in connections if value_of(ref) != new_values[net]]
    if wrong:
        raise PatchError(f"{len(wrong)} joined pins differ from the new netlist in simulation: {' '.join(wrong[:10])}")
    print(f"ECO-PATCH {len(connections)} joined pins of the patched database simulate as the new netlist")

    # Results
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "patch.tcl"), "w") as handle:
        handle.write(f"# Patch of {args.new} against {args.placed}, written by scripts/eco_patch.py\n")
        handle.write("\n".join(commands) + "\n")
    masters = defaultdict(int)
    for cell in patch_gates:
        masters[new.cells[cell][0]] += 1
    with open(os.path.join(args.out, "patch_summary.txt"), "w") as handle:
        handle.write(f"new_registers {len(new_registers)}\n")
        handle.write(f"changed_register_pins {len(changed)}\n")
        handle.write(f"patch_gates {len(patch_gates)}\n")
        handle.write(f"new_nets {len(new_nets)}\n")
        for master in sorted(masters):
            handle.write(f"gates {master} {masters[master]}\n")
        for name in new_registers:
            handle.write(f"register new {name} {new.cells[name][0]}\n")
        for name, pin, net in changed:
            handle.write(f"register changed {name} {pin}\n")
    print(f"ECO-PATCH {len(new_registers)} new registers, {len(changed)} changed register pins, "
          f"{len(patch_gates)} patch gates, {len(new_nets)} new nets")
    if not new_registers and not changed:
        raise PatchError("the new netlist computes what the old one does: no patch")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        sys.exit(f"ECO-PATCH FAIL: {error}")
