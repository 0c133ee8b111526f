#!/usr/bin/env python3
"""Input setup and hold requirements of messina_pac from its hand-off Liberty views.

Reads the slow view for setup and the fast view for hold, takes the worst port of
each interface at two points of the constraint tables (ideal transitions, and
0.174 ns on both the clock and the data pin), and writes a reStructuredText
table for the integration notes. Fails when a view cannot be read, when a line of
a constraint table cannot be parsed, or when a data input has no setup or hold
arc against its clock.

    python3 scripts/port_requirements.py SLOW.lib FAST.lib OUT.rst
"""

import argparse
import bisect
import re
import sys

# Interfaces in the order of the integration notes: label, port pattern, clock
INTERFACES = [
    ("Chain A", re.compile(r"^rxa_(valid|i\[\d+\]|q\[\d+\])$"), "clk_adc"),
    ("Through bus", re.compile(r"^rxb_in\[\d+\]$"), "clk_adc"),
    ("Register port", re.compile(r"^reg_(req|we|addr\[\d+\]|wdata\[\d+\])$"), "clk_reg"),
    ("Scan inputs", re.compile(r"^scan_in\[\d+\]$"), "clk_core"),
]
# Transition points, ns: ideal, and a chip-level edge of 0.174 ns on both pins
POINTS = [(0.0, 0.0), (0.174, 0.174)]


class LibertyError(Exception):
    pass


def numbers(text, where):
    try:
        return [float(x) for x in text.replace('"', "").replace("\\", "").split(",") if x.strip()]
    except ValueError as err:
        raise LibertyError(f"{where}: cannot parse {text!r}") from err


def read_liberty(path):
    """Return templates {name: (var1, idx1, var2, idx2)} and arcs {(pin, type): [(template, rows)]}."""
    try:
        text = open(path).read()
    except OSError as err:
        raise LibertyError(f"cannot read {path}: {err}") from err
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body)
        indexes = re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", body)
        var = dict(variables)
        idx = {k: numbers(v, f"{path} template {match.group(1)}") for k, v in indexes}
        if "1" in var and "2" in var and "1" in idx and "2" in idx:
            templates[match.group(1)] = (var["1"], idx["1"], var["2"], idx["2"])
    if not templates:
        raise LibertyError(f"{path}: no two-dimensional table template")

    arcs = {}
    pin = None
    timing_type = None
    related = None
    lines = text.splitlines()
    i = 0
    while i < len(lines):
        line = lines[i].strip()
        m = re.match(r'pin\("?([^")]+)"?\)\s*\{', line)
        if m:
            pin = m.group(1)
            timing_type = related = None
        m = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if m:
            related = m.group(1)
        m = re.match(r"timing_type\s*:\s*(\w+)\s*;", line)
        if m:
            timing_type = m.group(1)
        m = re.match(r"(rise|fall)_constraint\((\w+)\)\s*\{", line)
        if m and timing_type in ("setup_rising", "hold_rising"):
            template = m.group(2)
            if template not in templates:
                raise LibertyError(f"{path}:{i + 1}: unknown template {template}")
            # values(...) may run over several lines, up to the closing ');'
            i += 1
            block = ""
            while i < len(lines) and ");" not in lines[i]:
                block += lines[i]
                i += 1
            if i >= len(lines):
                raise LibertyError(f"{path}: table of {pin} does not end")
            block += lines[i]
            vm = re.search(r"values\((.*)\);", block, re.S)
            if not vm:
                raise LibertyError(f"{path}:{i + 1}: no values in the table of {pin}")
            rows = [numbers(r, f"{path}:{i + 1}") for r in re.findall(r'"([^"]*)"', vm.group(1))]
            _, idx1, _, idx2 = templates[template]
            if len(rows) != len(idx1) or any(len(r) != len(idx2) for r in rows):
                raise LibertyError(f"{path}:{i + 1}: table of {pin} does not match template {template}")
            if pin is None or timing_type is None or related is None:
                raise LibertyError(f"{path}:{i + 1}: constraint table outside a pin's timing group")
            arcs.setdefault((pin, timing_type, related), []).append((template, rows))
        i += 1
    return templates, arcs


def lookup(template, rows, clock_tran, data_tran):
    var1, idx1, var2, idx2 = template
    values = {"related_pin_transition": clock_tran, "constrained_pin_transition": data_tran}
    if var1 not in values or var2 not in values:
        raise LibertyError(f"template variables {var1}, {var2} not understood")
    x, y = values[var1], values[var2]

    def bracket(index, v):
        k = min(max(bisect.bisect_right(index, v) - 1, 0), len(index) - 2)
        return k, (v - index[k]) / (index[k + 1] - index[k])

    i, fx = bracket(idx1, x)
    j, fy = bracket(idx2, y)
    top = rows[i][j] + fy * (rows[i][j + 1] - rows[i][j])
    bottom = rows[i + 1][j] + fy * (rows[i + 1][j + 1] - rows[i + 1][j])
    return top + fx * (bottom - top)


def worst(templates, arcs, kind, label, pattern, clock):
    """Largest requirement of one interface at each point, with the port that sets it."""
    ports = sorted({p for (p, t, r) in arcs if pattern.match(p)})
    result = []
    for point in POINTS:
        best = None
        for port in ports:
            tables = arcs.get((port, kind, clock))
            if not tables:
                raise LibertyError(f"{port} has no {kind} arc against {clock}")
            value = max(lookup(templates[t], rows, *point) for t, rows in tables)
            if best is None or value > best[0]:
                best = (value, port)
        result.append(best)
    return ports, result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("slow_lib")
    parser.add_argument("fast_lib")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        slow_templates, slow_arcs = read_liberty(args.slow_lib)
        fast_templates, fast_arcs = read_liberty(args.fast_lib)
        rows = []
        for label, pattern, clock in INTERFACES:
            ports, setup = worst(slow_templates, slow_arcs, "setup_rising", label, pattern, clock)
            fast_ports, hold = worst(fast_templates, fast_arcs, "hold_rising", label, pattern, clock)
            if not ports or ports != fast_ports:
                raise LibertyError(f"{label}: {len(ports)} ports in the slow view, {len(fast_ports)} in the fast one")
            rows.append((label, clock, len(ports), setup, hold))
    except LibertyError as err:
        print(f"PORT-REQUIREMENTS FAIL: {err}")
        return 1

    out = [
        ".. Generated by scripts/port_requirements.py from the hand-off Liberty views. Do not edit by hand.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 16 10 8 16 16 17 17",
        "",
        "   * - Interface",
        "     - Clock",
        "     - Ports",
        "     - Setup, slow, ideal edges (ns)",
        "     - Setup, slow, 0.174 ns edges (ns)",
        "     - Hold, fast, ideal edges (ns)",
        "     - Hold, fast, 0.174 ns edges (ns)",
    ]
    for label, clock, count, setup, hold in rows:
        out.append(f"   * - {label}")
        out.append(f"     - ``{clock}``")
        out.append(f"     - {count}")
        for value, port in setup + hold:
            out.append(f"     - {value:.3f} (``{port}``)")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for label, clock, count, setup, hold in rows:
        print(f"PORT-REQUIREMENTS {label}: {count} ports, setup {setup[0][0]:.3f}/{setup[1][0]:.3f} ns, "
              f"hold {hold[0][0]:.3f}/{hold[1][0]:.3f} ns")
    print(f"PORT-REQUIREMENTS PASS: {len(rows)} interfaces in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
