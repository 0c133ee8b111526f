#!/usr/bin/env python3
"""Write the chain lengths and flop probes of a stitched netlist for the shift testbench."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf(rbp|rbpq|bbp)_\d+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
SPARE = re.compile(r"(spare_g\d+)_")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq_\d+$")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
CLOCK_INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SCAN_PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.M)
IDENTIFIER = re.compile(r"[A-Za-z_]\w*$")


class ChainError(Exception):
    pass


def net_name(text):
    return text[1:].strip() if text.startswith("\\") else text.strip()


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    match = SCAN_PORT.search(text)
    if match is None:
        raise ChainError(f"{path}: no scan_in port")
    chain_count = int(match.group(1)) + 1
    cells = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        cells[net_name(match.group(2))] = (match.group(1), pins)
    if not cells:
        raise ChainError(f"{path}: no cell instances")
    return cells, chain_count


# Buffers, inverters and clock gates between a clock port and the flops
def clock_drivers(cells):
    drivers = {}
    for cell, pins in cells.values():
        if CLOCK_BUFFER.match(cell):
            drivers[pins.get("X")] = (pins.get("A"), 0)
        elif CLOCK_INVERTER.match(cell):
            drivers[pins.get("Y")] = (pins.get("A"), 1)
        elif CLOCK_GATE.match(cell):
            drivers[pins.get("GCLK")] = (pins.get("CLK"), 0)
    return drivers


def clock_source(drivers, net):
    inverted = 0
    for _ in range(64):
        if net not in drivers:
            break
        net, inversion = drivers[net]
        inverted ^= inversion
    return net, inverted


def describe(source):
    net, inverted = source
    return f"inverted {net}" if inverted else net


def read_report(path, chain_count):
    chains = {chain: [] for chain in range(chain_count)}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ChainError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            chain, position, kind, name, clock = int(fields[0]), int(fields[1]), *fields[2:]
            if chain not in chains:
                raise ChainError(f"{path}:{number}: chain {chain} has no scan port")
            if kind not in ("flop", "lockup"):
                raise ChainError(f"{path}:{number}: unknown kind '{kind}'")
            if position != len(chains[chain]):
                raise ChainError(f"{path}:{number}: chain {chain} position {position}, expected {len(chains[chain])}")
            chains[chain].append((kind, re.sub(r"\\(.)", r"\1", name), clock))
    for chain, elements in chains.items():
        if not elements:
            raise ChainError(f"{path}: chain {chain} is empty")
        if elements[0][0] != "flop" or elements[-1][0] != "flop":
            raise ChainError(f"{path}: chain {chain} must start and end on a flop")
    return chains


# Every flop rises on its clock, and a lockup latch is open while the clock of the flop
# before it is low. The latch then passes that flop's bit on the falling phase, and the
# next flop takes it one cycle after it was launched, as without the latch. A chain
# therefore takes exactly one cycle a flop.
def check_chains(chains, cells):
    drivers = clock_drivers(cells)
    seen = set()
    for chain, elements in chains.items():
        for index, (kind, name, clock) in enumerate(elements):
            if name not in cells:
                raise ChainError(f"chain {chain}: {name} is not in the netlist")
            cell, pins = cells[name]
            if kind == "flop":
                if not SCAN_FLOP.match(cell):
                    raise ChainError(f"chain {chain}: {name} is a {cell}, not a rising-edge scan flop")
                if name in seen:
                    raise ChainError(f"chain {chain}: {name} is stitched twice")
                seen.add(name)
                source = clock_source(drivers, pins.get("CLK"))
                if source != (clock, 0):
                    raise ChainError(f"chain {chain}: {name} is clocked from {describe(source)}, the report gives {clock}")
            else:
                if not LOCKUP_LATCH.match(cell):
                    raise ChainError(f"chain {chain}: lockup {name} is a {cell}")
                if elements[index + 1][2] == clock:
                    raise ChainError(f"chain {chain}: lockup {name} joins two flops of {clock}")
                source = clock_source(drivers, pins.get("GATE_N"))
                if source != (clock, 0):
                    raise ChainError(f"chain {chain}: lockup {name} is gated from {describe(source)}, not from {clock}")
    # A spare flop that a change in metal alone used is in the chain report and checked above.
    # Every other spare flop stays out of the chains with its clock and scan pins on its group's
    # ties.
    spares = [name for name, (cell, _) in cells.items()
              if SCAN_FLOP.match(cell) and SPARE.match(name) and name not in seen]
    for name in spares:
        group = SPARE.match(name).group(1)
        pins = cells[name][1]
        for pin in ("CLK", "SCD", "SCE"):
            if not re.fullmatch(re.escape(group) + r"_low_\d+", pins.get(pin) or ""):
                raise ChainError(f"spare flop {name}: {pin} is on {pins.get(pin)}, not on a tie of {group}")
    unstitched = sorted(name for name, (cell, _) in cells.items()
                        if SCAN_FLOP.match(cell) and name not in seen and name not in spares)
    plain = sorted(name for name, (cell, _) in cells.items() if PLAIN_FLOP.match(cell))
    if unstitched:
        raise ChainError(f"scan flops in no chain: {len(unstitched)}, the first {unstitched[0]}")
    if plain:
        raise ChainError(f"flops without scan: {len(plain)}, the first {plain[0]}")


def reference(name):
    if IDENTIFIER.match(name):
        return name
    return "\\" + name + " "


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_include(path, chains):
    lengths = [sum(1 for kind, _, _ in elements if kind == "flop") for elements in chains.values()]
    lockups = [len(elements) - length for elements, length in zip(chains.values(), lengths)]
    longest = max(lengths)
    lines = [
        "// Generated by tests/scan/chain_probes.py from the chain report and the netlist",
        f"localparam int CHAIN_COUNT = {len(lengths)};",
        f"localparam int MAX_LENGTH = {longest};",
        f"localparam int FLOP_COUNT = {sum(lengths)};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = {sv_list(lengths)};",
        f"localparam int LOCKUP_COUNT [CHAIN_COUNT] = {sv_list(lockups)};",
        "wire [MAX_LENGTH-1:0] chain_state [CHAIN_COUNT];",
        "string flop_name [CHAIN_COUNT][MAX_LENGTH];",
    ]

    # Probes, flop 0 nearest scan_in
    for chain, elements in chains.items():
        flops = [name for kind, name, _ in elements if kind == "flop"]
        for index, name in enumerate(flops):
            lines.append(f"assign chain_state[{chain}][{index}] = dut.{reference(name)}.Q;")
        for index in range(len(flops), longest):
            lines.append(f"assign chain_state[{chain}][{index}] = 1'b0;")

    lines.append("initial begin")
    for chain, elements in chains.items():
        flops = [name for kind, name, _ in elements if kind == "flop"]
        for index, name in enumerate(flops):
            lines.append(f"  flop_name[{chain}][{index}] = {sv_string(name)};")
    lines.append("end")

    with open(path, "w") as include:
        include.write("\n".join(lines) + "\n")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("include")
    args = parser.parse_args()
    try:
        cells, chain_count = read_netlist(args.netlist)
        chains = read_report(args.report, chain_count)
        check_chains(chains, cells)
        lengths = write_include(args.include, chains)
    except (OSError, ChainError) as error:
        print(f"SCAN FAIL: {error}")
        return 1
    print(f"Chains: {chain_count}, flops: {sum(lengths)}, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
