#!/usr/bin/env python3
"""Power of two layouts side by side: by group, by what sets its rate, and per accepted sample."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import (BUFFER, CLOCK_GATE, CLOCK_PORTS, PHYSICAL, STORAGE, classify, clock_groups, fail,
                             read_netlist, read_power)

CORE = "clk_core"


def root_of(group, sink_group):
    """The clock port at the top of a gate chain."""
    seen = set()
    while group not in CLOCK_PORTS:
        if group in seen or group not in sink_group:
            fail(f"clock gate {group} reaches no clock port")
        seen.add(group)
        group = sink_group[group]
    return group


def rate_class(name, cell, buffer_group, sink_group):
    """Whether the instance switches in every core cycle or follows the accepts."""
    if cell.startswith("RM_"):
        return "accepts"
    if name in buffer_group:
        group = buffer_group[name]
        if group == CORE:
            return "clock"
        return "accepts"
    if CLOCK_GATE.match(cell):
        # A spare gate has no clock
        if name not in sink_group:
            return "accepts"
        return "clock" if root_of(sink_group[name], sink_group) == CORE else "accepts"
    if STORAGE.match(cell) and sink_group.get(name) == CORE:
        return "clock"
    return "accepts"


def summarize(instances, netlist):
    cells = read_netlist(netlist)
    rows = read_power(instances)
    buffer_group, sink_group = clock_groups(cells)
    groups = collections.defaultdict(float)
    rates = collections.defaultdict(float)
    parts = collections.defaultdict(float)
    total = 0.0
    for name, cell, (internal, switching, leakage, power) in rows:
        if name not in cells:
            if PHYSICAL.match(cell):
                continue
            fail(f"instance {name} ({cell}) of {instances} is not in {netlist}")
        group = classify(name, cell, buffer_group)
        groups[group] += power
        kind = rate_class(name, cell, buffer_group, sink_group)
        rates[kind] += power
        if kind == "clock":
            if name in buffer_group:
                parts["clk_core tree above the gates"] += power
            elif CLOCK_GATE.match(cell):
                parts["clk_core clock gates"] += power
            else:
                parts["ungated clk_core flops"] += power
        total += power
    if total <= 0.0:
        fail(f"{instances}: total power is not positive")
    return total, groups, rates, parts


def window_seconds(report):
    """The length of the workload run, from the layout tool's power report on its port VCD."""
    for line in open(report):
        match = re.match(r"^Energy:\s+\S+ J in (\S+) s", line)
        if match:
            return float(match.group(1))
    fail(f"no energy line in {report}")


def accepted_samples(vcd):
    """Four samples for each rising clk_adc edge that finds rxa_valid high in the port VCD."""
    codes = {}
    values = {}
    beats = 0
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["$var"] and words[4] in ("clk_adc", "rxa_valid"):
                codes[words[3]] = words[4]
            elif len(line) > 1 and line[0] in "01xz" and line[1:].strip() in codes:
                name = codes[line[1:].strip()]
                if name == "clk_adc" and line[0] == "1" and values.get("rxa_valid") == "1":
                    beats += 1
                values[name] = line[0]
    if len(codes) != 2 or beats == 0:
        fail(f"no accepted beat counted in {vcd}")
    return 4 * beats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    fields = ("LABEL", "INSTANCES", "NETLIST", "POWER_REPORT", "PORT_VCD")
    parser.add_argument("--base", nargs=5, metavar=fields, required=True)
    parser.add_argument("--new", nargs=5, metavar=fields, required=True)
    args = parser.parse_args()

    results = []
    counts = set()
    for label, instances, netlist, report, vcd in (args.base, args.new):
        counts.add(accepted_samples(vcd))
        results.append((label, window_seconds(report) * 1e6) + summarize(instances, netlist))
    if len(counts) != 1:
        fail(f"the two workload runs accept different numbers of samples: {sorted(counts)}")
    samples = counts.pop()
    (base_label, base_window, base_total, base_groups, base_rates, base_parts), \
        (new_label, new_window, new_total, new_groups, new_rates, new_parts) = results

    def row(label, base, new):
        return [f"   * - {label}", f"     - {base * 1e3:.2f}", f"     - {new * 1e3:.2f}", f"     - {(new - base) * 1e3:+.2f}"]

    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 46 18 18 18", "",
             "   * - Group, mW", f"     - {base_label}", f"     - {new_label}", "     - Change"]
    for group in sorted(base_groups, key=lambda key: -base_groups[key]):
        lines += row(group, base_groups[group], new_groups.get(group, 0.0))
    lines += row("Total", base_total, new_total)
    lines += ["", ".. list-table::", "   :header-rows: 1", "   :widths: 46 18 18 18", "",
              "   * - Share, mW", f"     - {base_label}", f"     - {new_label}", "     - Change"]
    for part in ("clk_core tree above the gates", "clk_core clock gates", "ungated clk_core flops"):
        lines += row(part, base_parts[part], new_parts[part])
    lines += row("Every core cycle", base_rates["clock"], new_rates["clock"])
    lines += row("Follows the accepts", base_rates["accepts"], new_rates["accepts"])
    lines += ["", f"Energy per accepted sample over the workload run ({samples:,} samples): "
              f"{base_label} {base_total * base_window * 1e-6 / samples * 1e12:.1f} pJ "
              f"({base_window:.2f} us), {new_label} {new_total * new_window * 1e-6 / samples * 1e12:.1f} pJ "
              f"({new_window:.2f} us)"]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
