#!/usr/bin/env python3
"""Copy a DEF with the first spare group's xor2 removed and its first flop's D pin left floating."""

import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
REMOVED_MASTER = "sg13g2_xor2_1"
FLOP_MASTER = "sg13g2_sdfrbpq_1"
FLOATING_PIN = "D"


def fail(message):
    print(f"spare_probe_def: {message}")
    sys.exit(1)


def spare_prefix():
    with open(os.path.join(PROJECT, "flow", "spare_plan.tcl")) as handle:
        match = re.search(r"^set spare_prefix (\S+)\s*$", handle.read(), re.M)
    if not match:
        fail("flow/spare_plan.tcl sets no spare_prefix")
    return match.group(1)


# Statements of a section as line ranges: name, master, first line, last line
def component_statements(lines, start, end):
    found = []
    first = None
    for index in range(start, end):
        stripped = lines[index].strip()
        if stripped.startswith("- "):
            first = index
        if first is not None and stripped.endswith(";"):
            words = " ".join(line.strip() for line in lines[first:index + 1]).split()
            found.append((words[1], words[2], first, index))
            first = None
    return found


def section(lines, name):
    start = next((index for index, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_probe_def.py IN.def OUT.def")
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()
    prefix = spare_prefix()
    spare_name = re.compile("^" + re.escape(prefix) + r"(\d+)_")

    # First group's xor2 and first flop
    start, end = section(lines, "COMPONENTS")
    components = component_statements(lines, start + 1, end)
    groups = sorted({int(spare_name.match(name).group(1)) for name, *_ in components if spare_name.match(name)})
    if not groups:
        fail(f"no spare cells named {prefix}NN_* in {source}")
    group = f"{prefix}{groups[0]:02d}_"
    members = [item for item in components if item[0].startswith(group)]
    removed = next((item for item in members if item[1] == REMOVED_MASTER), None)
    flops = sorted((item for item in members if item[1] == FLOP_MASTER), key=lambda item: item[0])
    if removed is None:
        fail(f"no {REMOVED_MASTER} in group {group.rstrip('_')}")
    if not flops:
        fail(f"no {FLOP_MASTER} in group {group.rstrip('_')}")
    flop = flops[0][0]

    # Count and statement of the removed cell
    declared = re.match(r"COMPONENTS\s+(\d+)\s*;", lines[start])
    if not declared or int(declared.group(1)) != len(components):
        fail(f"COMPONENTS declares {declared.group(1) if declared else '?'} and lists {len(components)}")
    lines[start] = f"COMPONENTS {len(components) - 1} ;\n"
    name, master, first, last = removed
    del lines[first:last + 1]

    # Connections in NETS, before each net's first '+'
    start, end = section(lines, "NETS")
    removed_pin = re.compile(r"\(\s*" + re.escape(name) + r"\s+\S+\s*\)")
    floating_pin = re.compile(r"\(\s*" + re.escape(flop) + r"\s+" + FLOATING_PIN + r"\s*\)")
    removed_from = []
    floated_from = []
    net = None
    in_connections = False
    for index in range(start + 1, end):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
            in_connections = True
        if not in_connections:
            continue
        head, plus, tail = line.partition(" + ")
        head, count = removed_pin.subn("", head)
        removed_from += [net] * count
        head, count = floating_pin.subn("", head)
        floated_from += [net] * count
        lines[index] = head + plus + tail
        if plus or stripped.endswith(";"):
            in_connections = False
    if not floated_from:
        fail(f"{flop}/{FLOATING_PIN} is on no net")

    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"spare_probe_def: removed {name} ({master}) and its {len(removed_from)} pins on "
          f"{', '.join(removed_from) or 'no net'}")
    print(f"spare_probe_def: disconnected {flop}/{FLOATING_PIN} from {', '.join(floated_from)}")
    print(f"spare_probe_def: COMPONENTS {len(components)} -> {len(components) - 1}, written to {target}")


if __name__ == "__main__":
    main()
