#!/usr/bin/env python3
"""Power of the final layout summed by unit and register group."""

import argparse
import collections
import csv
import re
import sys

CLOCK_PORTS = ("clk_core", "clk_adc", "clk_reg")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)")
STORAGE = re.compile(r"sg13g2_(s?df\w+|dl[lh]\w+)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
REPAIR_NAME = re.compile(r"^(rebuffer|hold|fanout|input|output|split|wire|max_cap|max_length)\d")
LANE = re.compile(r"^u_lane\d+\.")
STORAGE_NAMES = ("taps_i", "taps_q", "slot_i", "slot_q")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    cells = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[words[1].replace("\\", "")] = (words[2], {})
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    instance = instance.replace("\\", "")
                    if instance != "PIN" and instance in cells:
                        cells[instance][1][pin] = net
    if not cells:
        fail(f"no component read from {path}")
    return cells


def read_netlist(path):
    if path.endswith(".def"):
        return read_def(path)
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell, pins)
    if not cells:
        fail(f"no cell instance read from {path}")
    return cells


def read_power(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != wanted:
            fail(f"{path} has columns {reader.fieldnames}, not {wanted}")
        rows = []
        for row in reader:
            try:
                values = [float(row[key]) for key in wanted[2:]]
            except (TypeError, ValueError):
                fail(f"unparsed line in {path}: {row}")
            rows.append((row["instance"], row["cell"], values))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def clock_groups(cells):
    """Each clock buffer and each register's clock pin, keyed by the clock or gate above it."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, cell, pin))
    buffer_group = {}
    sink_group = {}
    queue = [(port, port) for port in CLOCK_PORTS]
    seen = set()
    while queue:
        net, group = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, cell, pin in loads[net]:
            pins = cells[name][1]
            if CLOCK_GATE.match(cell) and pin == "CLK":
                sink_group[name] = group
                queue.append((pins["GCLK"], name))
            elif BUFFER.match(cell) and pin == "A":
                buffer_group[name] = group
                queue.append((pins.get("X", pins.get("Y")), group))
            else:
                sink_group.setdefault(name, group)
    return buffer_group, sink_group


def gate_kind(gate):
    """The register group that a clock gate serves."""
    if gate in CLOCK_PORTS:
        return f"{gate} tree"
    if LANE.match(gate):
        if ".u_tap_gate" in gate:
            return "tap-line gates"
        if ".g_slot" in gate:
            return "slot gates"
        return "lane stage and tag gates"
    unit = gate.split(".")[0]
    return f"{unit} gates"


def unit_of(name):
    unit = name.split(".")[0]
    return re.sub(r"\d+$", "N", unit) if unit.startswith("u_") else "top"


def classify(name, cell, buffer_group):
    if cell.startswith("RM_"):
        return "SRAM macros"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if name in buffer_group:
        return "clock-tree buffers"
    if STORAGE.match(cell):
        if LANE.match(name) and any(f".{word}" in name for word in STORAGE_NAMES):
            return "lane sample storage"
        if LANE.match(name) or name.startswith(("u_code.", "u_track.")):
            return "lane other flops"
        return "other flops"
    if REPAIR_NAME.match(name) or cell.startswith("sg13g2_dlygate"):
        return "other buffers and delay cells"
    if re.match(r"sg13g2_tie", cell) or PHYSICAL.match(cell):
        return "ties and physical cells"
    return "combinational logic"


def bus_capacitance(cells, spef, pattern):
    """Wire capacitance of the nets that the matching flops drive, through buffers and inverters."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, cell, pin))
    queue = [pins["Q"] for name, (cell, pins) in cells.items() if re.search(pattern, name) and "Q" in pins]
    if not queue:
        fail(f"no flop matches {pattern}")
    flops = len(queue)
    nets = set()
    sinks = 0
    while queue:
        net = queue.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, cell, pin in loads[net]:
            if BUFFER.match(cell) and pin == "A":
                pins = cells[name][1]
                queue.append(pins.get("X", pins.get("Y")))
            else:
                sinks += 1
    names = {}
    capacitance = {}
    with open(spef) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
            elif line.startswith("*D_NET"):
                capacitance[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2])
    unread = [net for net in nets if net not in capacitance]
    if unread:
        fail(f"{len(unread)} bus nets have no capacitance in {spef}, first {unread[:3]}")
    total = sum(capacitance[net] for net in nets)
    return f"Bus of {flops} flops matching {pattern}: {len(nets):,} nets, {sinks:,} sinks, {total:.2f} pF of wire\n"


def table(title, rows, total):
    lines = [title, "", ".. list-table::", "   :header-rows: 1", "   :widths: 40 12 12 12 12 12", "",
             "   * - Group", "     - Cells", "     - Internal mW", "     - Switching mW", "     - Total mW", "     - Share"]
    for label, count, internal, switching, power in rows:
        lines += [f"   * - {label}", f"     - {count:,}", f"     - {internal * 1e3:.2f}", f"     - {switching * 1e3:.2f}",
                  f"     - {power * 1e3:.2f}", f"     - {100 * power / total:.1f}%"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="per-instance power table of the sign-off run")
    parser.add_argument("netlist", help="netlist of the layout, Verilog or DEF")
    parser.add_argument("--spef", help="parasitics, for the wire capacitance of a bus")
    parser.add_argument("--bus", help="pattern of the flops that drive the bus")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    rows = read_power(args.instances)
    buffer_group, sink_group = clock_groups(cells)
    if not any(CLOCK_GATE.match(cell) for cell, _ in cells.values()):
        fail("no clock gate found in the netlist")

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    clock = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    flops = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    total = 0.0
    for name, cell, (internal, switching, leakage, power) in rows:
        if name not in cells:
            if PHYSICAL.match(cell):
                continue
            fail(f"instance {name} ({cell}) of the power table is not in the netlist")
        if cells[name][0] != cell:
            fail(f"instance {name} is {cell} in the power table and {cells[name][0]} in the netlist")
        if abs(internal + switching + leakage - power) > 1e-9 + 1e-6 * abs(power):
            fail(f"instance {name}: the parts do not add up to its total")
        group = classify(name, cell, buffer_group)
        for entry in (groups[group],):
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += power
        if group == "clock-tree buffers":
            entry = clock[gate_kind(buffer_group[name])]
        elif group == "other flops":
            entry = flops[unit_of(name)]
        else:
            entry = None
        if entry is not None:
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += power
        total += power
    known = {name for name, _, _ in rows}
    absent = [name for name, (cell, _) in cells.items() if name not in known and not PHYSICAL.match(cell)]
    if absent:
        fail(f"{len(absent)} netlist instances have no power, first {absent[:3]}")
    if total <= 0.0:
        fail("total power is not positive")

    def ranked(source):
        return [(label, *values) for label, values in sorted(source.items(), key=lambda item: -item[1][3])]

    print(f"Total {total * 1e3:.2f} mW over {sum(entry[0] for entry in groups.values()):,} cells\n")
    print(table("By group", ranked(groups), total))
    print(table("Clock-tree buffers by the clock or gate group above them", ranked(clock), total))
    print(table("Other flops by unit", ranked(flops), total))
    if args.bus:
        if not args.spef:
            fail("--bus needs --spef")
        print(bus_capacitance(cells, args.spef, args.bus))


if __name__ == "__main__":
    main()
