#!/usr/bin/env python3
"""Spare cells of a messina_pac layout against the plan in flow/spare_plan.tcl."""

import argparse
import bisect
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

KIT_PREFIX = "sg13g2_"
FLOP_PINS = ("D", "SCD", "SCE", "CLK", "RESET_B")
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
HELD = ("FIXED", "FIRM", "COVER")
FILLER = re.compile(r"^sg13g2_(fill|decap)")
SUPPLY_USES = ("POWER", "GROUND")
MICROWATTS = {"W": 1e6, "mW": 1e3, "uW": 1.0, "nW": 1e-3, "pW": 1e-6, "fW": 1e-9}
LISTED = 4
CHECKS = ["groups", "incomplete_groups", "regions", "cell_types", "untied_inputs", "tie_fanout",
          "unloaded_outputs", "flop_pins", "padding", "fixed", "reach", "clock_reach"]
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")


class FormatError(Exception):
    pass


class CannotRun(Exception):
    pass


# Tcl files of plain set lines
def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            end = index + 1
            while end < len(text) and depth:
                if text[end] == "\\":
                    end += 1
                elif text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            if depth:
                raise FormatError("unbalanced braces")
            words.append(text[index + 1:end - 1])
            index = end
        elif text[index] == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise FormatError("unbalanced quotes")
            words.append(text[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_set_file(path):
    values = {}
    command = []
    depth = 0
    start = 0
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if depth == 0 and (not stripped or stripped.startswith("#")):
            continue
        if not command:
            start = number
        command.append(line)
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise FormatError(f"{path} line {number}: unbalanced braces")
        if depth == 0:
            try:
                words = tcl_words("\n".join(command))
            except FormatError as error:
                raise FormatError(f"{path} line {start}: {error}")
            if len(words) != 3 or words[0] != "set":
                raise FormatError(f"{path} line {start}: not a plain 'set NAME VALUE' line")
            values[words[1]] = words[2]
            command = []
    if command:
        raise FormatError(f"{path} line {start}: braces open at the end of the file")
    return values


class Region:
    def __init__(self, name, x1, y1, x2, y2, planned):
        self.name = name
        self.box = (x1, y1, x2, y2)
        self.planned = planned


class Plan:
    def __init__(self, path):
        values = read_set_file(path)
        needed = ["spare_prefix", "spare_rows", "spare_tie", "spare_tie_pin", "spare_tie_fanout",
                  "spare_regions", "spare_reach"]
        missing = [name for name in needed if name not in values]
        if missing:
            raise FormatError(f"{path} does not set {' '.join(missing)}")
        try:
            self.prefix = values["spare_prefix"]
            self.tie = values["spare_tie"]
            self.tie_pin = values["spare_tie_pin"]
            self.fanout = int(values["spare_tie_fanout"])
            self.reach = float(values["spare_reach"])
            self.open_inputs = set(tcl_words(values.get("spare_open_inputs", "")))
            self.clocks = tcl_words(values.get("spare_clocks", ""))
            self.clock_fanout = int(values.get("spare_clock_fanout", "0"))

            # Cells of one group over all its rows
            self.per_group = Counter()
            for row in tcl_words(values["spare_rows"]):
                words = tcl_words(row)
                if not words or len(words) % 2:
                    raise FormatError(f"spare_rows: row '{row.strip()}' is not master and count pairs")
                for master, count in zip(words[0::2], words[1::2]):
                    self.per_group[master] += int(count)

            words = tcl_words(values["spare_regions"])
            if not words or len(words) % 6:
                raise FormatError("spare_regions is not name, x1, y1, x2, y2 and planned count")
            self.regions = []
            for index in range(0, len(words), 6):
                name = words[index]
                x1, y1, x2, y2 = (float(value) for value in words[index + 1:index + 5])
                self.regions.append(Region(name, x1, y1, x2, y2, int(words[index + 5])))
        except ValueError as error:
            raise FormatError(f"{path}: {error}")
        if self.tie not in self.per_group:
            raise FormatError(f"{path}: no {self.tie} in spare_rows")
        cores = [region for region in self.regions if region.name == "core"]
        if len(cores) != 1:
            raise FormatError(f"{path}: spare_regions has {len(cores)} regions named core")
        self.planned = cores[0].planned
        self.name = re.compile("^" + re.escape(self.prefix) + r"(\d+)_(.+)_(\d+)$")


# LEF masters and sites
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in SUPPLY_USES]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction.startswith("OUTPUT") and use not in SUPPLY_USES]

    def drives(self, pin):
        direction, use = self.pins.get(pin, ("", ""))
        return (direction.startswith("OUTPUT") or direction == "INOUT") and use not in SUPPLY_USES


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if properties or key == "PROPERTYDEFINITIONS":
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif site:
                    if key == "SIZE" and len(words) >= 4:
                        sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:2] == [site]:
                        site = None
                elif master is None:
                    if key == "SITE" and len(words) == 2:
                        site = words[1]
                    elif key == "MACRO" and len(words) >= 2:
                        master = Master(words[1])
                        masters[master.name] = master
                elif key == "END" and words[1:2] == [master.name]:
                    if master.size is None:
                        raise FormatError(f"{path}: macro {master.name} has no SIZE")
                    master = None
                    pin = None
                elif pin is None:
                    if key == "PIN" and len(words) >= 2:
                        pin = words[1]
                        master.pins[pin] = ["", "SIGNAL"]
                    elif key == "CLASS":
                        master.kind = " ".join(words[1:])
                    elif key == "SIZE" and len(words) >= 4:
                        master.size = (float(words[1]), float(words[3]))
                elif key == "END" and words[1:2] == [pin]:
                    master.pins[pin] = tuple(master.pins[pin])
                    pin = None
                elif key == "DIRECTION":
                    master.pins[pin][0] = " ".join(words[1:])
                elif key == "USE":
                    master.pins[pin][1] = words[1]
        if master is not None:
            raise FormatError(f"{path} ends inside macro {master.name}")
    return masters, sites


# DEF placement and connections
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.sections = set()
        self.problems = defaultdict(list)


def statements(handle, section, problems):
    text = []
    for line in handle:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith(f"END {section}"):
            if text:
                problems.append(f"{section} statement without ';': {' '.join(text)[:80]}")
            return
        if not text and not stripped.startswith("- "):
            problems.append(f"{section}: cannot parse '{stripped[:80]}'")
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    problems.append(f"the DEF ends inside {section}")


def read_components(handle, declared, layout):
    problems = layout.problems["COMPONENTS"]
    for text in statements(handle, "COMPONENTS", problems):
        words = text.split()
        if len(words) < 4:
            problems.append(f"cannot parse '{text[:80]}'")
            continue
        name, master = words[1], words[2]
        status, x, y, orient = "UNPLACED", None, None, None
        for index, word in enumerate(words):
            if word in PLACED and words[index - 1] == "+":
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    status = word
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
                except (IndexError, ValueError):
                    problems.append(f"cannot parse the place of {name}")
                break
        if name in layout.components:
            problems.append(f"{name} is listed twice")
        layout.components[name] = Component(name, master, status, x, y, orient)
    if len(layout.components) != declared:
        problems.append(f"COMPONENTS declares {declared} and lists {len(layout.components)}")


# A net's connections come first, then its options and wiring after the first '+'
def read_nets(handle, declared, layout):
    problems = layout.problems["NETS"]
    name = None
    pins = []
    in_connections = False
    count = 0
    for line in handle:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("END NETS"):
            if name is not None:
                problems.append(f"net {name} has no ';'")
            break
        words = stripped.split()
        if words[0] == "-":
            if name is not None:
                problems.append(f"net {name} has no ';'")
            if len(words) < 2:
                problems.append(f"cannot parse '{stripped[:80]}'")
                continue
            name = words[1]
            pins = []
            in_connections = True
            words = words[2:]
        elif name is None:
            problems.append(f"cannot parse '{stripped[:80]}'")
            continue
        index = 0
        while in_connections and index < len(words):
            word = words[index]
            if word == "(":
                try:
                    close = words.index(")", index)
                except ValueError:
                    problems.append(f"net {name}: connection without ')'")
                    break
                if close - index < 3:
                    problems.append(f"net {name}: cannot parse connection {' '.join(words[index:close + 1])}")
                pins.append((words[index + 1], words[index + 2]))
                index = close + 1
            elif word == "MUSTJOIN":
                index += 1
            elif word in ("+", ";"):
                in_connections = False
            else:
                problems.append(f"net {name}: cannot parse '{word}'")
                in_connections = False
        if stripped.endswith(";"):
            if name in layout.nets:
                problems.append(f"net {name} is listed twice")
            layout.nets[name] = pins
            for pin in pins:
                if pin[0] == "PIN":
                    continue
                if pin in layout.pin_net:
                    problems.append(f"{'/'.join(pin)} is on nets {layout.pin_net[pin]} and {name}")
                layout.pin_net[pin] = name
            count += 1
            name = None
            in_connections = False
    else:
        problems.append("the DEF ends inside NETS")
    if count != declared:
        problems.append(f"NETS declares {declared} and lists {count}")


def read_def(path):
    layout = Layout()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    # ROW name site x y orient DO columns BY rows STEP dx dy ;
                    columns = int(words[7]) if "DO" in words else 1
                    step = int(words[words.index("STEP") + 1]) if "STEP" in words else 0
                    layout.rows.append((words[2], int(words[3]), int(words[4]), columns, step))
                elif key == "COMPONENTS":
                    layout.sections.add(key)
                    read_components(handle, int(words[1]), layout)
                elif key == "NETS":
                    layout.sections.add(key)
                    read_nets(handle, int(words[1]), layout)
            except (IndexError, ValueError):
                layout.problems[key].append(f"cannot parse '{line.strip()[:80]}'")
    if layout.units is None:
        layout.problems["UNITS"].append("no UNITS DISTANCE MICRONS")
    if layout.die is None:
        layout.problems["DIEAREA"].append("no DIEAREA")
    if not layout.rows:
        layout.problems["ROW"].append("no ROW")
    for section in ("COMPONENTS", "NETS"):
        if section not in layout.sections:
            layout.problems[section].append(f"no {section} section")
    return layout


# Liberty leakage
def read_liberty(path):
    library = None
    unit = None
    leakage = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(library|cell)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
            if match:
                if match.group(1) == "library":
                    library = match.group(2)
                else:
                    cell = match.group(2)
                continue
            match = re.match(r"\s*leakage_power_unit\s*:\s*\"?\s*([\d.]+)\s*(\w+)\s*\"?", line)
            if match:
                unit = (match.group(1) + match.group(2), float(match.group(1)), match.group(2))
                continue
            match = re.match(r"\s*cell_leakage_power\s*:\s*\"?([-\d.eE+]+)", line)
            if match and cell and cell not in leakage:
                leakage[cell] = float(match.group(1))
    if unit is None or unit[2] not in MICROWATTS:
        raise FormatError(f"{path}: no leakage_power_unit that the report knows")
    return library, unit[0], unit[1] * MICROWATTS[unit[2]], leakage


# Checks
class Report:
    def __init__(self):
        self.problems = defaultdict(list)
        self.lines = []
        self.results = []
        self.tables = []

    def need(self, *inputs):
        found = [problem for name in inputs for problem in self.problems[name]]
        if found:
            more = f", and {len(found) - 2} more" if len(found) > 2 else ""
            raise CannotRun("; ".join(found[:2]) + more)

    def emit(self, line, to_screen=True):
        self.lines.append(line)
        if to_screen:
            print(line, flush=True)

    def run(self, name, check):
        shown = []
        try:
            passed, figures, details, *shown = check()
        except CannotRun as error:
            passed, figures, details = False, f"cannot run: {error}", []
        except (KeyError, ValueError, TypeError, ZeroDivisionError) as error:
            passed, figures, details = False, f"cannot run: {type(error).__name__} {error}", []
        self.results.append(passed)
        self.emit(f"{'PASS' if passed else 'FAIL'} {name} {figures}")
        for line in details:
            self.emit(f"  {line}", to_screen=False)
        for line in shown[0] if shown else []:
            print(f"  {line}")


def listed(items):
    items = list(items)
    more = f" and {len(items) - LISTED} more" if len(items) > LISTED else ""
    return ", ".join(items[:LISTED]) + more


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "+".join("-" * (width + 2) for width in widths)
    lines = [f"+{rule}+"]
    for index, row in enumerate([header] + rows):
        cells = [f" {str(value):<{width}} " if column == 0 else f" {str(value):>{width}} "
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("|" + "|".join(cells) + "|")
        if index == 0:
            lines.append(f"+{rule.replace('-', '=')}+")
    lines.append(f"+{rule}+")
    return lines


class Spares:
    def __init__(self, report, plan, masters, layout, padding, used=()):
        self.report = report
        self.used = set(used)
        self.plan = plan
        self.masters = masters
        self.layout = layout
        self.padding = padding

        # Spares by group
        self.groups = defaultdict(list)
        self.group_of = {}
        self.ties = set()
        self.strays = []
        self.misnamed = []
        for component in layout.components.values():
            if not component.name.startswith(plan.prefix):
                continue
            match = plan.name.match(component.name)
            if not match:
                self.strays.append(component.name)
                continue
            group = f"{plan.prefix}{match.group(1)}"
            self.groups[group].append(component)
            self.group_of[component.name] = group
            stem = match.group(2)
            if stem == "tie":
                self.ties.add(component.name)
                expected = plan.tie
            else:
                expected = KIT_PREFIX + stem
            if component.master != expected:
                self.misnamed.append(f"{component.name} is {component.master}")
        self.group_names = sorted(self.groups, key=lambda group: int(group[len(plan.prefix):]))
        self.spare_count = sum(len(cells) for cells in self.groups.values())

        # Masters that the LEFs lack
        unknown = sorted({component.master for component in layout.components.values()
                          if component.master not in masters})
        if unknown:
            report.problems["masters"].append(f"no LEF macro for {listed(unknown)}")
        unplaced = [component.name for component in layout.components.values() if component.x is None]
        if unplaced:
            report.problems["places"].append(f"{len(unplaced)} components unplaced: {listed(unplaced)}")

        # Site width and row places from the rows
        steps = [row[4] for row in layout.rows if row[4] > 0]
        self.site_width = min(steps) if steps else None
        self.row_ys = sorted({row[2] for row in layout.rows})

        self.complete = {}
        for group in self.group_names:
            self.complete[group] = self.difference(group) == ""

    # Geometry in database units
    def box(self, component):
        width, height = (round(value * self.layout.units) for value in self.masters[component.master].size)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height

    def group_box(self, group):
        boxes = [self.box(component) for component in self.groups[group]]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def um(self, value):
        return value / self.layout.units

    def kind(self, component):
        master = self.masters[component.master]
        if master.kind.startswith("BLOCK"):
            return "macro"
        if master.kind.startswith("CORE SPACER") or FILLER.match(master.name):
            return "filler"
        if component.name in self.group_of:
            return "spare"
        if "WELLTAP" in master.kind or master.kind.startswith("ENDCAP"):
            return "tap"
        return "logic"

    def is_flop(self, master):
        return "CLK" in master.pins and "GCLK" not in master.pins

    def difference(self, group):
        found = Counter(component.master for component in self.groups[group])
        parts = []
        for master in sorted(set(found) | set(self.plan.per_group)):
            delta = found[master] - self.plan.per_group[master]
            if delta < 0:
                parts.append(f"missing {-delta} {master}")
            elif delta > 0:
                parts.append(f"extra {delta} {master}")
        return ", ".join(parts)

    def non_ties(self):
        for group in self.group_names:
            for component in self.groups[group]:
                if component.name not in self.ties:
                    yield group, component

    # Spares that a metal-only change has used are wired by the change, not by the plan
    def free_non_ties(self):
        for group, component in self.non_ties():
            if component.name not in self.used:
                yield group, component

    def need_spares(self):
        if not self.groups:
            raise CannotRun("no spare cells in the layout")

    def drives(self, instance, pin):
        if instance == "PIN":
            return True
        component = self.layout.components.get(instance)
        if component is None or component.master not in self.masters:
            return True
        return self.masters[component.master].drives(pin)

    # Why an input is not tied low by its own group, or None
    def untied(self, instance, pin, group):
        net = self.layout.pin_net.get((instance, pin))
        if net is None:
            return "floating"
        ties = 0
        drivers = []
        for other in self.layout.nets[net]:
            if other == (instance, pin):
                continue
            if other[0] in self.ties and self.group_of[other[0]] == group and other[1] == self.plan.tie_pin:
                ties += 1
            elif self.drives(*other):
                drivers.append("/".join(other))
        if drivers:
            return f"driven by {drivers[0]} on {net}"
        if ties == 0:
            return f"on {net} without a tie cell of {group}"
        return None

    def loads(self, instance, pin):
        net = self.layout.pin_net.get((instance, pin))
        if net is None:
            return net, []
        return net, ["/".join(other) for other in self.layout.nets[net] if other != (instance, pin)]

    # The checks, in report order
    def check_groups(self):
        self.report.need("plan", "def", "COMPONENTS")
        found = len(self.groups)
        figures = f"{found} groups found, {self.plan.planned} planned for core"
        return found == self.plan.planned, figures, []

    def check_incomplete_groups(self):
        self.report.need("plan", "def", "COMPONENTS")
        self.need_spares()
        per_group = sum(self.plan.per_group.values())
        ties = self.plan.per_group[self.plan.tie]
        incomplete = [f"{group} {self.difference(group)}" for group in self.group_names if not self.complete[group]]
        details = incomplete + self.misnamed + [f"{name} is outside the naming scheme" for name in self.strays]
        if details:
            counts = [f"{len(incomplete)} of {len(self.groups)} groups incomplete"]
            if self.misnamed:
                counts.append(f"{len(self.misnamed)} cells of another master than their name")
            if self.strays:
                counts.append(f"{len(self.strays)} names outside the scheme")
            return False, f"{', '.join(counts)}: {listed(details)}", details
        return True, f"{len(self.groups)} groups of {per_group} cells, {ties} of them tie cells", []

    def check_regions(self):
        self.report.need("plan", "def", "COMPONENTS", "UNITS", "masters", "places")
        centres = {}
        for group in self.group_names:
            x1, y1, x2, y2 = self.group_box(group)
            centres[group] = (self.um(x1 + x2) / 2, self.um(y1 + y2) / 2)
        rows = []
        misses = []
        self.region_counts = {}
        for region in self.plan.regions:
            x1, y1, x2, y2 = region.box
            count = sum(1 for x, y in centres.values() if x1 <= x <= x2 and y1 <= y <= y2)
            self.region_counts[region.name] = count
            rows.append((region.name, region.planned, count))
            if count != region.planned:
                misses.append(f"{region.name} {count} of {region.planned}")
        lines = table(("Region", "Planned", "Placed"), rows)
        self.report.tables.append(("Groups by region", lines))
        if misses:
            return False, f"{len(misses)} of {len(rows)} regions off the plan: {listed(misses)}", [], lines
        return True, f"{len(rows)} regions as planned", [], lines

    def check_cell_types(self):
        self.report.need("plan", "def", "COMPONENTS")
        found = Counter(component.master for cells in self.groups.values() for component in cells)
        misses = []
        rows = []
        for master in sorted(set(found) | set(self.plan.per_group)):
            planned = self.plan.planned * self.plan.per_group[master]
            area = 0.0
            if master in self.masters:
                width, height = self.masters[master].size
                area = found[master] * width * height
            rows.append((master, self.plan.per_group[master], planned, found[master], f"{area:.1f}"))
            if found[master] != planned:
                misses.append(f"{master} {found[master]} of {planned}")
        self.report.tables.append(("Cells by type", table(
            ("Master", "Per group", "Planned", "Placed", "Area um2"), rows)))
        figures = f"{sum(found.values())} spares of {len(found)} masters against {self.plan.planned} groups"
        if misses:
            return False, f"{figures}, off the plan: {listed(misses)}", misses
        return True, f"{figures}, every count as planned", []

    def check_untied_inputs(self):
        self.report.need("plan", "def", "COMPONENTS", "NETS", "masters")
        self.need_spares()
        checked = 0
        opened = 0
        faults = []
        for group, component in self.free_non_ties():
            for pin in self.masters[component.master].inputs():
                # Inputs that the plan leaves open must be on no net
                if component.master in self.plan.open_inputs:
                    opened += 1
                    net = self.layout.pin_net.get((component.name, pin))
                    if net is not None:
                        faults.append(f"{component.name}/{pin} is on {net}, planned open")
                    continue
                checked += 1
                reason = self.untied(component.name, pin, group)
                if reason:
                    faults.append(f"{component.name}/{pin} {reason}")
        if checked == 0:
            raise CannotRun("the spares have no inputs")
        if faults:
            return False, f"{len(faults)} of {checked + opened} inputs off the plan: {listed(faults)}", faults
        return True, f"{checked} inputs tied to their own group's tie cells, {opened} left open by plan", []

    def check_tie_fanout(self):
        self.report.need("plan", "def", "COMPONENTS", "NETS", "masters")
        self.need_spares()
        faults = []
        unused = []
        largest = 0
        nets = 0
        for group in self.group_names:
            for component in self.groups[group]:
                if component.name not in self.ties:
                    continue
                net, loads = self.loads(component.name, self.plan.tie_pin)
                if net is None:
                    unused.append(component.name)
                    continue
                nets += 1
                largest = max(largest, len(loads))
                if len(loads) > self.plan.fanout:
                    faults.append(f"{net} drives {len(loads)} inputs")
                for load in loads:
                    instance, pin = load.rsplit("/", 1)
                    component_load = self.layout.components.get(instance)
                    is_input = (component_load is not None and component_load.master in self.masters
                                and pin in self.masters[component_load.master].inputs())
                    if instance in self.ties or self.group_of.get(instance) != group or not is_input:
                        faults.append(f"{net} reaches {load}")
        details = faults + [f"{name} drives nothing" for name in unused]
        figures = (f"{nets} tie nets, at most {largest} loads against {self.plan.fanout}, "
                   f"{len(unused)} tie cells unused")
        if nets == 0:
            raise CannotRun("no tie net on any spare tie cell")
        if faults:
            return False, f"{figures}: {listed(faults)}", details
        return True, figures, details

    def check_unloaded_outputs(self):
        self.report.need("plan", "def", "COMPONENTS", "NETS", "masters")
        self.need_spares()
        checked = 0
        faults = []
        for group, component in self.free_non_ties():
            for pin in self.masters[component.master].outputs():
                checked += 1
                net, loads = self.loads(component.name, pin)
                if loads:
                    faults.append(f"{component.name}/{pin} drives {listed(loads)} on {net}")
        if faults:
            return False, f"{len(faults)} of {checked} outputs loaded: {listed(faults)}", faults
        return True, f"{checked} outputs unloaded", []

    def check_flop_pins(self):
        self.report.need("plan", "def", "COMPONENTS", "NETS", "masters")
        self.need_spares()
        planned = sum(count for master, count in self.plan.per_group.items()
                      if master in self.masters and self.is_flop(self.masters[master]))
        flops = 0
        faults = []
        for group, component in self.free_non_ties():
            master = self.masters[component.master]
            if not self.is_flop(master):
                continue
            flops += 1
            net = self.layout.pin_net.get((component.name, "SCD"))
            foreign = []
            if net is not None:
                foreign = ["/".join(other) for other in self.layout.nets[net]
                           if other[0] not in self.group_of and self.drives(*other)]
            if foreign:
                faults.append(f"{component.name}/SCD in a scan chain after {foreign[0]}")
            for pin in FLOP_PINS:
                if pin not in master.pins:
                    faults.append(f"{component.name} has no pin {pin}")
                elif not (pin == "SCD" and foreign):
                    reason = self.untied(component.name, pin, group)
                    if reason:
                        faults.append(f"{component.name}/{pin} {reason}")
            for pin in master.outputs():
                net, loads = self.loads(component.name, pin)
                if loads:
                    faults.append(f"{component.name}/{pin} feeds {listed(loads)}")
        if flops == 0:
            if planned:
                raise CannotRun(f"no spare flops found, {planned} planned in each group")
            return True, "no spare flops planned", []
        figures = f"{flops} spare flops with {', '.join(FLOP_PINS)} tied low and Q unloaded"
        if faults:
            return False, f"{len(faults)} pins of {flops} spare flops off the plan: {listed(faults)}", faults
        return True, figures, []

    def check_padding(self):
        self.report.need("plan", "def", "COMPONENTS", "UNITS", "ROW", "masters", "places", "yield")
        self.need_spares()
        padded_masters, sites = self.padding
        if not self.site_width:
            raise CannotRun("no site width in the rows")

        # Occupied intervals of each row, fillers left out
        occupied = defaultdict(list)
        for component in self.layout.components.values():
            if self.kind(component) == "filler":
                continue
            x1, y1, x2, y2 = self.box(component)
            start = bisect.bisect_left(self.row_ys, y1)
            for row_y in self.row_ys[start:]:
                if row_y >= y2:
                    break
                occupied[row_y].append((x1, x2, component.name))
        widest = {}
        for row_y, intervals in occupied.items():
            intervals.sort()
            widest[row_y] = max(x2 - x1 for x1, x2, _ in intervals)
        starts = {row_y: [interval[0] for interval in intervals] for row_y, intervals in occupied.items()}

        checked = 0
        faults = []
        gap = sites * self.site_width
        for component in (cell for group in self.group_names for cell in self.groups[group]):
            if component.master not in padded_masters:
                continue
            checked += 1
            x1, y1, x2, y2 = self.box(component)
            if y1 not in starts:
                faults.append(f"{component.name} is on no row")
                continue
            intervals = occupied[y1]
            for side, low, high in (("west", x1 - gap, x1), ("east", x2, x2 + gap)):
                first = bisect.bisect_left(starts[y1], low - widest[y1])
                last = bisect.bisect_left(starts[y1], high)
                for other_x1, other_x2, name in intervals[first:last]:
                    if name != component.name and other_x1 < high and other_x2 > low:
                        faults.append(f"{component.name} {side}: {name} within {sites} site")
        if checked == 0:
            raise CannotRun("no spare of a padded master")
        figures = f"{checked} padded spares, {sites} free site each side"
        if faults:
            return False, f"{len(faults)} of {2 * checked} sides blocked: {listed(faults)}", faults
        return True, figures, []

    def check_fixed(self):
        self.report.need("plan", "def", "COMPONENTS")
        self.need_spares()
        loose = [f"{component.name} {component.status}" for cells in self.groups.values()
                 for component in cells if component.status not in HELD]
        if loose:
            return False, f"{len(loose)} of {self.spare_count} spares not fixed: {listed(loose)}", loose
        return True, f"{self.spare_count} spares fixed", []

    def check_reach(self):
        self.report.need("plan", "def", "COMPONENTS", "UNITS", "DIEAREA", "masters", "places")
        complete = [group for group in self.group_names if self.complete[group]]
        if not complete:
            raise CannotRun("no complete spare group")
        boxes = [(group, self.group_box(group)) for group in complete]

        # Groups by grid bin, a group in every bin that its outline touches
        size = max(round(self.plan.reach * self.layout.units), 1)
        grid = defaultdict(list)
        for group, (x1, y1, x2, y2) in boxes:
            for column in range(x1 // size, x2 // size + 1):
                for row in range(y1 // size, y2 // size + 1):
                    grid[(column, row)].append((group, x1, y1, x2, y2))
        die = self.layout.die
        span = max(die[2] - die[0], die[3] - die[1]) // size + 2

        distances = []
        worst = (-1.0, None, None, None)
        for component in self.layout.components.values():
            if self.kind(component) != "logic":
                continue
            x1, y1, x2, y2 = self.box(component)
            x = (x1 + x2) / 2
            y = (y1 + y2) / 2
            column, row = int(x // size), int(y // size)
            best = math.inf
            nearest = None
            for ring in range(span + 1):
                for key in ring_bins(column, row, ring):
                    for group, gx1, gy1, gx2, gy2 in grid.get(key, ()):
                        dx = max(gx1 - x, 0, x - gx2)
                        dy = max(gy1 - y, 0, y - gy2)
                        distance = math.hypot(dx, dy)
                        if distance < best:
                            best, nearest = distance, group
                # Every group beyond this ring lies at least ring bins away
                if best <= ring * size:
                    break
            distance = self.um(best)
            distances.append(distance)
            if distance > worst[0]:
                worst = (distance, component.name, (self.um(x), self.um(y)), nearest)
        if not distances:
            raise CannotRun("no logic cells")
        distances.sort()
        percentile = distances[max(math.ceil(0.99 * len(distances)) - 1, 0)]
        distance, name, (x, y), nearest = worst
        figures = (f"worst {distance:.1f} um from {name} at ({x:.1f}, {y:.1f}) to {nearest}, "
                   f"99th percentile {percentile:.1f} um, limit {self.plan.reach:.1f} um, "
                   f"{len(distances)} logic cells, {len(complete)} complete groups")
        over = sum(1 for value in distances if value > self.plan.reach)
        self.report.tables.append(("Reach", [
            f"Logic cells: {len(distances)}",
            f"Complete groups: {len(complete)} of {len(self.groups)}",
            f"Worst: {distance:.1f} um, {name} at ({x:.1f}, {y:.1f}) um, nearest group {nearest}",
            f"Median: {distances[len(distances) // 2]:.1f} um",
            f"99th percentile: {percentile:.1f} um",
            f"Beyond {self.plan.reach:.1f} um: {over} cells"]))

        # A fix that needs more cells than one group holds takes the next groups too. For the
        # logic cells of each region, the distance to the first, second and fourth nearest group.
        rows = []
        for region in self.plan.regions:
            if region.name in ("core", "field"):
                continue
            rx1, ry1, rx2, ry2 = (round(value * self.layout.units) for value in region.box)
            nearest = []
            for component in self.layout.components.values():
                if self.kind(component) != "logic":
                    continue
                x1, y1, x2, y2 = self.box(component)
                x = (x1 + x2) / 2
                y = (y1 + y2) / 2
                if not (rx1 <= x <= rx2 and ry1 <= y <= ry2):
                    continue
                ranked = sorted(math.hypot(max(gx1 - x, 0, x - gx2), max(gy1 - y, 0, y - gy2))
                                for _, (gx1, gy1, gx2, gy2) in boxes)
                nearest.append([self.um(value) for value in ranked[:4]])
            if not nearest or len(boxes) < 4:
                continue
            cells = []
            for rank in (0, 1, 3):
                values = sorted(entry[rank] for entry in nearest)
                cells.append(f"{values[len(values) // 2]:.0f} / {values[-1]:.0f}")
            rows.append([region.name, str(len(nearest))] + cells)
        self.report.tables.append(("Reach of the nearest groups, median / worst in um",
                                   table(["Region", "Logic cells", "1st group", "2nd group", "4th group"], rows)))
        return distance <= self.plan.reach, figures, []

    # A used spare flop joins an ungated leaf net of its clock that has room. For each clock,
    # the complete groups within reach of such a leaf.
    def check_clock_reach(self):
        self.report.need("plan", "def", "COMPONENTS", "NETS", "UNITS", "masters", "places")
        if not self.plan.clocks or self.plan.clock_fanout <= 0:
            raise CannotRun("the plan sets no spare_clocks or spare_clock_fanout")
        complete = [group for group in self.group_names if self.complete[group]]
        if not complete:
            raise CannotRun("no complete spare group")
        boxes = [(group, self.group_box(group)) for group in complete]
        flops_per_group = sum(count for master, count in self.plan.per_group.items()
                              if master in self.masters and self.is_flop(self.masters[master]))
        limit = self.plan.reach * self.layout.units
        pin_nets = defaultdict(list)
        for net, pins in self.layout.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    pin_nets[pin].append(net)
        rows = []
        faults = []
        counts = []
        for clock in self.plan.clocks:
            roots = pin_nets.get(clock, [])
            if not roots:
                raise CannotRun(f"no net on the pin {clock}")
            seen = set(roots)
            queue = list(roots)
            leaves = []
            while queue:
                net = queue.pop()
                loads = []
                flop_loads = 0
                for instance, pin in self.layout.nets[net]:
                    component = self.layout.components.get(instance)
                    if component is None or component.master not in self.masters:
                        continue
                    master = self.masters[component.master]
                    if pin not in master.inputs():
                        continue
                    loads.append(component)
                    if CLOCK_BUFFER.match(master.name):
                        for output in master.outputs():
                            after = self.layout.pin_net.get((instance, output))
                            if after is not None and after not in seen:
                                seen.add(after)
                                queue.append(after)
                    elif self.is_flop(master) and pin == "CLK" and instance not in self.group_of:
                        flop_loads += 1
                if flop_loads and len(loads) < self.plan.clock_fanout:
                    leaves.append(loads)
            points = []
            for loads in leaves:
                for component in loads:
                    x1, y1, x2, y2 = self.box(component)
                    points.append(((x1 + x2) / 2, (y1 + y2) / 2))
            reach = []
            for group, (gx1, gy1, gx2, gy2) in boxes:
                best = min((math.hypot(max(gx1 - x, 0, x - gx2), max(gy1 - y, 0, y - gy2))
                            for x, y in points), default=math.inf)
                if best <= limit:
                    reach.append((best, group))
            reach.sort()
            nearest = ", ".join(f"{group} {self.um(distance):.0f}" for distance, group in reach[:4])
            rows.append([clock, str(len(leaves)), str(len(reach)), str(len(reach) * flops_per_group),
                         nearest or "none"])
            counts.append(f"{clock} {len(reach)}")
            if not reach:
                faults.append(f"no complete group within {self.plan.reach:.1f} um of an ungated {clock} leaf with room")
        self.report.tables.append((f"Groups within {self.plan.reach:.0f} um of an ungated clock leaf with "
                                   f"fewer than {self.plan.clock_fanout} sinks", table(
            ["Clock", "Leaves with room", "Groups", "Spare flops", "Nearest groups (um)"], rows)))
        figures = f"groups within {self.plan.reach:.1f} um of an ungated leaf with room: {', '.join(counts)}"
        if faults:
            return False, f"{figures}: {listed(faults)}", faults
        return True, figures, []

    def check_leakage(self, liberty):
        self.report.need("plan", "def", "COMPONENTS", "liberty")
        self.need_spares()
        library, unit, microwatts, leakage = liberty
        found = Counter(component.master for cells in self.groups.values() for component in cells)
        missing = sorted(master for master in found if master not in leakage)
        if missing:
            return False, f"no cell_leakage_power in {library} for {listed(missing)}", missing
        rows = []
        total = 0.0
        for master in sorted(found):
            subtotal = found[master] * leakage[master]
            total += subtotal
            rows.append((master, found[master], f"{leakage[master]:.3f}", f"{subtotal:.1f}"))
        rows.append(("Total", self.spare_count, "", f"{total:.1f}"))
        self.report.tables.append((f"Leakage ({library}, in {unit})", table(
            ("Master", "Cells", "Per cell", "Total"), rows)))
        figures = (f"{self.spare_count} spares leak {total:.1f} x {unit} = {total * microwatts:.3f} uW "
                   f"in {library}")
        return True, figures, []

    def area_share(self):
        if self.report.problems["masters"] or not self.layout.units:
            return None
        spare_area = 0.0
        cell_area = 0.0
        for component in self.layout.components.values():
            kind = self.kind(component)
            if kind in ("filler", "macro"):
                continue
            width, height = self.masters[component.master].size
            cell_area += width * height
            if kind == "spare":
                spare_area += width * height
        return spare_area, cell_area


def ring_bins(column, row, ring):
    if ring == 0:
        yield column, row
        return
    for offset in range(-ring, ring + 1):
        yield column + offset, row - ring
        yield column + offset, row + ring
    for offset in range(-ring + 1, ring):
        yield column - ring, row + offset
        yield column + ring, row + offset


# Picture
LOGIC_COLOUR = "#c8c8c8"
SPARE_COLOUR = "#d7191c"
INCOMPLETE_COLOUR = "#ff9900"
MACRO_COLOUR = "#303030"
TEXT_COLOUR = "#202020"
REGION_COLOURS = ["#1f4e9c", "#2b8a3e", "#7b3294", "#0aa0b8", "#8c564b", "#e7298a", "#9e9a00", "#4d4d4d"]


def draw(spares, path, width):
    # Imported here, so that the checks also run where klayout is not installed
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 1.0 / spares.layout.units
    top = layout.create_cell("spares")
    styles = []

    def layer(fill, frame=None, hollow=False, line_width=1):
        index = layout.layer(len(styles), 0)
        styles.append((len(styles), fill, frame or fill, hollow, line_width))
        return top.shapes(index)

    def text(shapes, words, x, y, height):
        region = db.TextGenerator.default_generator().text(words, layout.dbu, height)
        shapes.insert(region.moved(db.Vector(round(x / layout.dbu), round(y / layout.dbu))))

    def swatch_box(x, y, size):
        return db.Box(round(x / layout.dbu), round(y / layout.dbu),
                      round((x + size) / layout.dbu), round((y + size) / layout.dbu))

    logic_shapes = layer(LOGIC_COLOUR)
    macro_shapes = layer("#ffffff", MACRO_COLOUR, hollow=True, line_width=2)
    region_shapes = [layer("#ffffff", code, hollow=True, line_width=2) for code in REGION_COLOURS]
    spare_shapes = layer(SPARE_COLOUR)
    incomplete_shapes = layer(INCOMPLETE_COLOUR)
    frame_shapes = layer("#ffffff", SPARE_COLOUR, hollow=True, line_width=2)
    incomplete_frame_shapes = layer("#ffffff", INCOMPLETE_COLOUR, hollow=True, line_width=2)
    text_shapes = layer(TEXT_COLOUR)

    # Cells
    for component in spares.layout.components.values():
        kind = spares.kind(component)
        if kind in ("filler", "spare"):
            continue
        box = db.Box(*spares.box(component))
        if kind == "macro":
            macro_shapes.insert(box)
        else:
            logic_shapes.insert(box)

    # Groups, each framed a few microns out so that it shows at full width
    margin = round(4 * spares.layout.units)
    for group in spares.group_names:
        complete = spares.complete[group]
        for component in spares.groups[group]:
            (spare_shapes if complete else incomplete_shapes).insert(db.Box(*spares.box(component)))
        x1, y1, x2, y2 = spares.group_box(group)
        frame = db.Box(x1 - margin, y1 - margin, x2 + margin, y2 + margin)
        (frame_shapes if complete else incomplete_frame_shapes).insert(frame)

    # Region boxes with their names, the core one being the whole core
    die = spares.layout.die
    macro_shapes.insert(db.Box(*die))
    for index, region in enumerate(spares.plan.regions):
        shapes = region_shapes[index % len(REGION_COLOURS)]
        x1, y1, x2, y2 = region.box
        shapes.insert(db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu),
                             round(x2 / layout.dbu), round(y2 / layout.dbu)))

    # Legend below the die
    die_left = spares.um(die[0])
    die_width = spares.um(die[2] - die[0])
    counts = getattr(spares, "region_counts", {})
    entries = [("Logic cells", logic_shapes), ("Spare group, complete", spare_shapes),
               ("Spare group, incomplete", incomplete_shapes), ("SRAM macro", macro_shapes),
               ("Regions, groups placed of planned:", None)]
    for index, region in enumerate(spares.plan.regions):
        placed = counts.get(region.name, "?")
        entries.append((f"{region.name} ({placed} of {region.planned})", region_shapes[index % len(REGION_COLOURS)]))
    columns = 3
    column_width = die_width / columns
    row_pitch = 40
    size = 26
    for index, (label, shapes) in enumerate(entries):
        x = die_left + (index % columns) * column_width + 10
        y = spares.um(die[1]) - 50 - (index // columns) * row_pitch
        if shapes is None:
            text(text_shapes, label, x, y + 2, size - 4)
            continue
        shapes.insert(swatch_box(x, y, size))
        text(text_shapes, label, x + size + 12, y + 2, size - 4)

    legend_rows = (len(entries) + columns - 1) // columns
    bottom = spares.um(die[1]) - 50 - (legend_rows - 1) * row_pitch - 20
    edge = 12
    target = db.DBox(die_left - edge, bottom, spares.um(die[2]) + edge, spares.um(die[3]) + edge)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, hollow, line_width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = int(fill.lstrip("#"), 16)
        node.frame_color = int(frame.lstrip("#"), 16)
        node.dither_pattern = 1 if hollow else 0
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = round(width * target.height() / target.width())
    view.save_image_with_options(path, width, height, 0, 2, 0, target, False)
    return height


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout against the plan.")
    parser.add_argument("--plan", required=True, help="flow/spare_plan.tcl")
    parser.add_argument("--lef", required=True, help="technology, cell and macro LEFs, comma-separated")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--picture", help="PNG of the core to write")
    parser.add_argument("--liberty", help="typical Liberty of the cells, for the leakage")
    parser.add_argument("--yield-rules", help="yield rules, by default yield_rules.tcl beside the plan")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--used", help="report of a metal-only change, whose 'spare NAME' lines name the spares it used")
    parser.add_argument("--placed", action="store_true",
                        help="a placed layout, before the clock tree, so clock_reach is not run")
    args = parser.parse_args()
    start = time.time()
    report = Report()

    # Inputs, each problem held against the checks that need it
    plan = None
    try:
        plan = Plan(args.plan)
    except (OSError, FormatError) as error:
        report.problems["plan"].append(str(error))

    masters, sites = {}, {}
    try:
        masters, sites = read_lefs([path for path in args.lef.split(",") if path])
    except (OSError, FormatError) as error:
        report.problems["masters"].append(str(error))

    layout = Layout()
    try:
        layout = read_def(args.def_file)
    except OSError as error:
        report.problems["def"].append(str(error))
    report.problems.update({key: value for key, value in layout.problems.items() if value})

    padding = (set(), 0)
    rules = args.yield_rules or os.path.join(os.path.dirname(os.path.abspath(args.plan)), "yield_rules.tcl")
    try:
        values = read_set_file(rules)
        padding = (set(tcl_words(values["yield_padded_masters"])), int(values["yield_padding_sites"]))
    except (OSError, FormatError, KeyError, ValueError) as error:
        report.problems["yield"].append(f"{rules}: {error}")

    liberty = None
    if args.liberty:
        try:
            liberty = read_liberty(args.liberty)
        except (OSError, FormatError) as error:
            report.problems["liberty"].append(str(error))

    used = []
    if args.used:
        try:
            with open(args.used) as handle:
                used = [line.split()[1] for line in handle if line.startswith("spare ") and len(line.split()) > 1]
        except OSError as error:
            report.problems["plan"].append(f"{args.used}: {error}")

    report.emit(f"spare_report: {args.def_file} against {args.plan}")
    if args.used:
        report.emit(f"USED {len(used)} spares wired by the change, their pins not checked against the plan: "
                    f"{' '.join(used) or 'none'}")
    names = CHECKS + ["leakage"] if args.liberty else CHECKS
    if args.placed:
        names = [name for name in names if name != "clock_reach"]
        report.emit("NOT RUN clock_reach: the layout is placed, and its clock tree is not built yet")
    spares = None
    if plan is None:
        for name in names:
            report.run(name, lambda: report.need("plan"))
    else:
        spares = Spares(report, plan, masters, layout, padding, used)
        for name in names:
            if name == "leakage":
                report.run(name, lambda: spares.check_leakage(liberty))
            else:
                report.run(name, getattr(spares, f"check_{name}"))

    # Tables for the report file
    share = spares.area_share() if spares else None
    if share:
        spare_area, cell_area = share
        report.tables.append(("Area share", [
            f"Spares: {spare_area:.1f} um2 in {spares.spare_count} cells",
            f"Standard cells, spares included, fill and macros left out: {cell_area:.1f} um2",
            f"Share: {100 * spare_area / cell_area:.2f} %" if cell_area else "Share: no standard cells"]))
    report.emit("", to_screen=False)
    for title, lines in report.tables:
        report.emit(title, to_screen=False)
        report.emit("", to_screen=False)
        for line in lines:
            report.emit(line, to_screen=False)
        report.emit("", to_screen=False)

    failed = report.results.count(False)
    total = len(report.results)
    final = f"SPARES PASS: {total} checks" if failed == 0 else f"SPARES FAIL: {failed} of {total} checks"
    report.emit(final)
    try:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
    except OSError as error:
        sys.exit(f"spare_report: cannot write {args.report}: {error}")

    if args.picture:
        if spares is None or layout.units is None or layout.die is None or report.problems["masters"] \
                or report.problems["places"]:
            sys.exit("spare_report: no picture, because the layout or the plan could not be read")
        height = draw(spares, args.picture, args.width)
        print(f"spare_report: {args.picture}, {args.width} x {height} px")
    print(f"spare_report: {args.report}, {time.time() - start:.1f} s")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
