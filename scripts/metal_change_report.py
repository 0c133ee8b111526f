#!/usr/bin/env python3
"""Report of a metal-only change against the layout it started from."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_picture import Picture  # noqa: E402
from spare_report import FormatError, Plan, read_lefs  # noqa: E402

FAIL = "METAL-CHANGE-REPORT FAIL:"
FILLER = re.compile(r"^sg13g2_(fill|decap)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRINGS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "XTALK",
               "FREQUENCY", "SHIELDNET"}
MASK_PURPOSES = {"drawing", "pin", "label", "text"}
INTERCONNECT_TYPES = {"NET", "SPNET", "VIA"}
REPORT_COUNTS = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "fill_changed",
                 "nets_rerouted", "antenna_nets", "router_violations"]
TILE_MICRONS = 250.0
THREADS = 4
NET_LABELS = 16


class Problems:
    def __init__(self):
        self.lines = []

    def add(self, message):
        self.lines.append(message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def number(token, what):
    try:
        return int(token)
    except ValueError:
        raise FormatError(f"{what}: '{token}' is not an integer")


# Technology LEF: routing and cut layers, and the layers of each via
def read_tech(paths):
    layer_types = {}
    vias = {}
    for path in paths:
        block = None
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0].upper()
                if block is None:
                    if key == "PROPERTYDEFINITIONS":
                        block, name = "other", key
                    elif key == "LAYER" and len(words) == 2:
                        block, name = "layer", words[1]
                    elif key == "VIA" and len(words) >= 2:
                        block, name = "via", words[1]
                        vias[name] = []
                    elif key in ("VIARULE", "MACRO", "SITE") and len(words) >= 2:
                        block, name = "other", words[1]
                elif key == "END" and words[1:2] == [name]:
                    block = None
                elif block == "layer" and key == "TYPE" and len(words) >= 2:
                    layer_types[name] = words[1]
                elif block == "via" and key == "LAYER" and len(words) == 2:
                    vias[name].append(words[1])
    return layer_types, vias


# DEF, with the nets' routing parsed token by token
class Via:
    def __init__(self, name, layers, layer_types):
        routing = [layer for layer in layers if layer_types.get(layer) == "ROUTING"]
        cuts = [layer for layer in layers if layer_types.get(layer) == "CUT"]
        if len(routing) != 2 or len(cuts) != 1:
            raise FormatError(f"via {name} has layers {' '.join(layers)}, not two routing layers and a cut")
        self.name = name
        self.routing = routing
        self.cut = cuts[0]


class Net:
    __slots__ = ("name", "text", "pins", "options", "elements", "wires")

    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.pins = []
        self.options = []
        self.elements = []
        self.wires = []


class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.places = {}
        self.nets = {}
        self.vias = {}
        self.via_text = {}
        self.other = []


def def_statements(handle, section, path):
    text = []
    for line in handle:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith(f"END {section}"):
            if text:
                raise FormatError(f"{path}: {section} statement without ';': {' '.join(text)[:80]}")
            return
        if not text and not stripped.startswith("- "):
            raise FormatError(f"{path}: {section}: cannot parse '{stripped[:80]}'")
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise FormatError(f"{path} ends inside {section}")


def read_def(path):
    design = Design(path)
    declared = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("COMPONENTS", "NETS", "VIAS"):
                if len(words) != 3 or words[2] != ";":
                    raise FormatError(f"{path}: cannot parse '{line.strip()[:80]}'")
                declared[key] = number(words[1], f"{path}: {key}")
                found = 0
                for text in def_statements(handle, key, path):
                    found += 1
                    if key == "COMPONENTS":
                        read_component(design, text)
                    elif key == "VIAS":
                        read_via(design, text)
                    else:
                        name = unescape(text.split()[1])
                        if name in design.nets:
                            raise FormatError(f"{path}: net {name} is listed twice")
                        design.nets[name] = Net(name, text)
                if found != declared[key]:
                    raise FormatError(f"{path}: {key} declares {declared[key]} and lists {found}")
                continue
            if key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design.units = number(words[3], f"{path}: UNITS")
            elif key == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) < 4:
                    raise FormatError(f"{path}: cannot parse '{line.strip()}'")
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            design.other.append(line.rstrip("\n"))
    for key in ("COMPONENTS", "NETS"):
        if not declared.get(key):
            raise FormatError(f"{path}: no {key} or an empty one")
    if design.units is None or design.die is None:
        raise FormatError(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA")
    return design


def read_component(design, text):
    words = text.split()
    name = unescape(words[1])
    if name in design.components:
        raise FormatError(f"{design.path}: component {name} is listed twice")
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index - 1] == "+":
            if words[index + 1:index + 2] != ["("] or words[index + 4:index + 5] != [")"] \
                    or words[index + 5] not in ORIENTS:
                raise FormatError(f"{design.path}: cannot parse the place of {name}")
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            break
    if place is None:
        raise FormatError(f"{design.path}: {name} is not placed")
    design.components[name] = text
    design.places[name] = (words[2],) + place


def read_via(design, text):
    words = text.split()
    name = words[1]
    layers = []
    if "LAYERS" in words:
        index = words.index("LAYERS")
        layers = words[index + 1:index + 4]
    else:
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON") and index + 1 < len(words):
                if words[index + 1] not in layers:
                    layers.append(words[index + 1])
    design.via_text[name] = text
    design.vias[name] = layers


class Parser:
    def __init__(self, layer_types, vias, broken):
        self.routing = {name for name, kind in layer_types.items() if kind == "ROUTING"}
        self.vias = vias
        self.broken = broken

    def net(self, net):
        tokens = net.text.split()
        where = f"net {net.name}"
        if tokens[0] != "-" or tokens[-1] != ";":
            raise FormatError(f"{where}: not a '- NAME ... ;' statement")
        index = 2
        while tokens[index] in ("(", "MUSTJOIN"):
            if tokens[index] == "MUSTJOIN":
                index += 1
            if tokens[index] != "(":
                raise FormatError(f"{where}: cannot parse '{tokens[index]}' in its connections")
            close = index + 3
            if tokens[close:close + 2] == ["+", "SYNTHESIZED"]:
                close += 2
            if close >= len(tokens) or tokens[close] != ")":
                raise FormatError(f"{where}: cannot parse connection '{' '.join(tokens[index:index + 4])}'")
            net.pins.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
            index = close + 1
        while tokens[index] != ";":
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise FormatError(f"{where}: cannot parse '{tokens[index]}'")
            key = tokens[index + 1]
            if key in WIRINGS:
                index = self.wiring(net, tokens, index + 2, key, where)
            elif key in NET_OPTIONS:
                net.options.append((key, tokens[index + 2]))
                index += 3
            elif key == "FIXEDBUMP":
                net.options.append((key,))
                index += 2
            else:
                raise FormatError(f"{where}: cannot parse '+ {key}'")
        if index != len(tokens) - 1:
            raise FormatError(f"{where}: text after ';'")

    # One wiring statement: paths joined by NEW, each a layer and its points, vias and patches
    def wiring(self, net, tokens, index, kind, where):
        while True:
            layer = tokens[index]
            if layer not in self.routing:
                raise FormatError(f"{where}: '{layer}' is no routing layer")
            index += 1
            style = []
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "TAPER":
                    style.append("TAPER")
                    index += 1
                else:
                    style.append(f"{tokens[index]} {tokens[index + 1]}")
                    index += 2
            style = " ".join(style)
            x = y = None
            mask = None
            while True:
                token = tokens[index]
                if token == "(":
                    if tokens[index + 3] == ")":
                        extension = None
                        close = index + 3
                    elif tokens[index + 4] == ")":
                        extension = number(tokens[index + 3], where)
                        close = index + 4
                    else:
                        raise FormatError(f"{where}: cannot parse point '{' '.join(tokens[index:index + 5])}'")
                    new_x = x if tokens[index + 1] == "*" else number(tokens[index + 1], where)
                    new_y = y if tokens[index + 2] == "*" else number(tokens[index + 2], where)
                    if new_x is None or new_y is None:
                        raise FormatError(f"{where}: '*' in the first point of a path")
                    if x is not None:
                        if new_x != x and new_y != y:
                            raise FormatError(f"{where}: diagonal wire ({x} {y}) ({new_x} {new_y}) on {layer}")
                        net.wires.append((layer, x, y, new_x, new_y))
                        net.elements.append(("wire", kind, layer, style, mask, min(x, new_x), min(y, new_y),
                                             max(x, new_x), max(y, new_y), extension))
                    elif extension is not None:
                        net.elements.append(("extension", kind, layer, style, new_x, new_y, extension))
                    x, y = new_x, new_y
                    mask = None
                    index = close + 1
                elif token == "MASK":
                    mask = number(tokens[index + 1], where)
                    index += 2
                elif token == "RECT":
                    if x is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise FormatError(f"{where}: cannot parse '{' '.join(tokens[index:index + 7])}'")
                    offsets = [number(value, where) for value in tokens[index + 2:index + 6]]
                    net.elements.append(("rect", kind, layer, mask, x + offsets[0], y + offsets[1],
                                         x + offsets[2], y + offsets[3]))
                    mask = None
                    index += 7
                elif token == "VIRTUAL":
                    if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                        raise FormatError(f"{where}: cannot parse '{' '.join(tokens[index:index + 5])}'")
                    x = x if tokens[index + 2] == "*" else number(tokens[index + 2], where)
                    y = y if tokens[index + 3] == "*" else number(tokens[index + 3], where)
                    net.elements.append(("virtual", kind, layer, x, y))
                    index += 5
                elif token in self.vias:
                    via = self.vias[token]
                    if x is None:
                        raise FormatError(f"{where}: via {token} before a point")
                    if layer not in via.routing:
                        raise FormatError(f"{where}: via {token} does not reach {layer}")
                    index += 1
                    orient = "N"
                    if tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    array = (1, 1, 0, 0)
                    if tokens[index] == "DO":
                        if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                            raise FormatError(f"{where}: cannot parse via array of {token}")
                        array = tuple(number(tokens[index + offset], where) for offset in (1, 3, 5, 6))
                        index += 7
                    net.elements.append(("via", kind, token, mask, x, y, orient, array))
                    layer = via.routing[1] if layer == via.routing[0] else via.routing[0]
                    mask = None
                elif token in self.broken:
                    raise FormatError(f"{where}: {self.broken[token]}")
                else:
                    break
            if x is None:
                raise FormatError(f"{where}: path on {layer} without a point")
            if tokens[index] == "NEW":
                index += 1
                continue
            if tokens[index] in ("+", ";"):
                return index
            raise FormatError(f"{where}: cannot parse '{tokens[index]}'")


# Wire as merged intervals along each track, so that a wire split into two segments is no change
def tracks(net):
    found = defaultdict(list)
    for layer, x1, y1, x2, y2 in net.wires:
        if y1 == y2 and x1 != x2:
            found[(layer, "h", y1)].append((min(x1, x2), max(x1, x2)))
        elif x1 == x2 and y1 != y2:
            found[(layer, "v", x1)].append((min(y1, y2), max(y1, y2)))
    merged = {}
    for key, intervals in found.items():
        intervals.sort()
        runs = [list(intervals[0])]
        for low, high in intervals[1:]:
            if low <= runs[-1][1]:
                runs[-1][1] = max(runs[-1][1], high)
            else:
                runs.append([low, high])
        merged[key] = [tuple(run) for run in runs]
    return merged


def subtract(runs, others):
    pieces = []
    for low, high in runs:
        start = low
        for other_low, other_high in others:
            if other_high <= start or other_low >= high:
                continue
            if other_low > start:
                pieces.append((start, other_low))
            start = max(start, other_high)
        if start < high:
            pieces.append((start, high))
    return pieces


def length_by_layer(merged):
    lengths = Counter()
    for (layer, _, _), runs in merged.items():
        lengths[layer] += sum(high - low for low, high in runs)
    return lengths


def difference(before, after):
    pieces = []
    for key, runs in after.items():
        layer, direction, place = key
        for low, high in subtract(runs, before.get(key, [])):
            if direction == "h":
                pieces.append((layer, low, place, high, place))
            else:
                pieces.append((layer, place, low, place, high))
    return pieces


def via_places(net, vias):
    places = Counter()
    for element in net.elements:
        if element[0] == "via":
            places[(vias[element[2]].cut, element[4], element[5])] += 1
    return places


# Change report of the flow
class Change:
    def __init__(self):
        self.counts = {}
        self.spares = []
        self.rerouted = []
        self.new_nets = []
        self.flops = []


FLOP_LINES = {
    "flop_clock": re.compile(r"^flop_clock (\S+) (\S+) arrival (-?[\d.]+) earliest (-?[\d.]+) latest (-?[\d.]+)$"),
    "flop_reset": re.compile(r"^flop_reset (\S+) (\S+) root (\S+)$"),
    "flop_scan": re.compile(r"^flop_scan (\S+) enable (\S+) chain (\S+) position (\d+) link (\S+) after (\S+) "
                            r"wire (-?[\d.]+)$"),
}


def read_change(path):
    change = Change()
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        where = f"{path} line {line_number}"
        if not words:
            continue
        key = words[0]
        if key in REPORT_COUNTS and len(words) == 2 and words[1].isdigit():
            if key in change.counts:
                raise FormatError(f"{where}: {key} given twice")
            change.counts[key] = int(words[1])
        elif key == "spare" and len(words) == 4:
            try:
                change.spares.append((words[1], words[2], float(words[3])))
            except ValueError:
                raise FormatError(f"{where}: cannot parse '{line}'")
        elif key == "rerouted" and len(words) == 2:
            change.rerouted.append(unescape(words[1]))
        elif key == "new_net" and len(words) == 2:
            change.new_nets.append(unescape(words[1]))
        elif key in FLOP_LINES and FLOP_LINES[key].match(line.strip()):
            change.flops.append((key,) + FLOP_LINES[key].match(line.strip()).groups())
        else:
            raise FormatError(f"{where}: cannot parse '{line.strip()[:80]}'")
    missing = [key for key in REPORT_COUNTS if key not in change.counts]
    if missing:
        raise FormatError(f"{path}: no {' '.join(missing)} line")
    if not change.spares:
        raise FormatError(f"{path}: no spare line")
    if not change.rerouted:
        raise FormatError(f"{path}: no rerouted line")
    return change


# Kit layer names for the GDS
def read_layer_names(kit):
    path = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = node.findtext("name")
        source = (node.findtext("source") or "").split("@")[0].strip()
        match = re.match(r"^(\d+)/(\d+)$", source)
        if name and match and "." in name:
            names[(int(match.group(1)), int(match.group(2)))] = tuple(name.split(".", 1))
    if not names:
        raise FormatError(f"{path}: no layer names")
    return path, names


def read_interconnect(kit):
    path = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not line.startswith("#") and set(words[1].split(",")) & INTERCONNECT_TYPES:
                names.add(words[0])
    if not names:
        raise FormatError(f"{path}: no routing or via layers")
    return path, names


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise FormatError(f"{path}: {len(tops)} top cells")
    if not list(layout.layer_indexes()):
        raise FormatError(f"{path}: no layers")
    return layout, tops[0]


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def text_layers(layout):
    found = set()
    for key, index in layer_keys(layout).items():
        for cell in layout.each_cell():
            if next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None:
                found.add(key)
                break
    return found


# XOR of the flattened top cells, tile by tile on four threads
def gds_xor(start, final):
    (start_layout, start_top), (final_layout, final_top) = start, final
    if abs(start_layout.dbu - final_layout.dbu) > 1e-12:
        raise FormatError(f"the GDS files have database units {start_layout.dbu} and {final_layout.dbu}")
    start_keys, final_keys = layer_keys(start_layout), layer_keys(final_layout)
    keys = sorted(set(start_keys) | set(final_keys))
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = start_layout.dbu
    processor.tile_size(TILE_MICRONS, TILE_MICRONS)
    outputs = {}
    script = []
    for position, key in enumerate(keys):
        for tag, layout, top, found in (("a", start_layout, start_top, start_keys),
                                        ("b", final_layout, final_top, final_keys)):
            index = found[key] if key in found else layout.layer(*key)
            processor.input(f"{tag}{position}", layout, top.cell_index(), index)
        outputs[key] = db.Region()
        processor.output(f"x{position}", outputs[key])
        script.append(f"_output(x{position}, a{position} ^ b{position})")
    processor.queue(";\n".join(script))
    processor.execute("GDS XOR")

    # Texts are compared one by one, since a region leaves them out
    texts = {}
    with_texts = text_layers(start_layout) | text_layers(final_layout)
    for key in keys:
        sets = []
        for layout, top, found in ((start_layout, start_top, start_keys), (final_layout, final_top, final_keys)):
            if key not in found or key not in with_texts:
                sets.append(Counter())
                continue
            sets.append(Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(found[key]))
                                .each()))
        texts[key] = sum(((sets[0] - sets[1]) + (sets[1] - sets[0])).values())
    scale = start_layout.dbu ** 2
    return [(key, outputs[key].area() * scale, texts[key], key in start_keys, key in final_keys) for key in keys]


# Spares on the final layout
class Spares:
    def __init__(self, plan, masters, design):
        self.plan = plan
        self.masters = masters
        self.design = design
        self.groups = defaultdict(list)
        self.ties = set()
        for name, (master, x, y, orient) in design.places.items():
            match = plan.name.match(name)
            if not match:
                continue
            group = f"{plan.prefix}{match.group(1)}"
            if match.group(2) == "tie":
                self.ties.add(name)
            else:
                self.groups[group].append(name)
        self.pin_net = {}
        self.net_pins = {}
        for net in design.nets.values():
            self.net_pins[net.name] = net.pins
            for pin in net.pins:
                self.pin_net[pin] = net.name

    def box(self, name):
        master, x, y, orient = self.design.places[name]
        width, height = (round(value * self.design.units) for value in self.masters[master].size)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    def group_of(self, name):
        match = self.plan.name.match(name)
        return f"{self.plan.prefix}{match.group(1)}" if match else None

    def group_centre(self, group):
        boxes = [self.box(name) for name in self.groups[group]]
        units = self.design.units
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 / units,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 / units)

    # Free: every input on a net whose only driver is a tie cell of the same group (the diode's
    # pin on no net), and every output on no net or alone on its net
    def why_taken(self, name):
        master = self.masters[self.design.places[name][0]]
        group = self.group_of(name)
        for pin in master.inputs():
            net = self.pin_net.get((name, pin))
            if master.name in self.plan.open_inputs:
                if net is not None:
                    return f"{pin} on {net}"
                continue
            if net is None:
                return f"{pin} on no net"
            drivers = [other for other in self.net_pins[net] if other != (name, pin) and self.drives(other)]
            if len(drivers) != 1 or drivers[0][0] not in self.ties or self.group_of(drivers[0][0]) != group:
                return f"{pin} on {net}"
        for pin in master.outputs():
            net = self.pin_net.get((name, pin))
            if net is not None and len(self.net_pins[net]) > 1:
                return f"{pin} drives {net}"
        return None

    def is_flop(self, name):
        pins = self.masters[self.design.places[name][0]].pins
        return "CLK" in pins and "GCLK" not in pins

    def drives(self, pin):
        instance, name = pin
        if instance == "PIN":
            return True
        place = self.design.places.get(instance)
        if place is None or place[0] not in self.masters:
            return True
        return self.masters[place[0]].drives(name)


# Picture
CELL_COLOUR = "#dedede"
MACRO_COLOUR = "#303030"
SPARE_COLOUR = "#d7191c"
REMOVED_COLOUR = "#000000"
WINDOW_COLOUR = "#1f4e9c"
TEXT_COLOUR = "#202020"
LAYER_COLOURS = {"Metal1": "#1f77b4", "Metal2": "#e377c2", "Metal3": "#2ca02c", "Metal4": "#ff7f0e",
                 "Metal5": "#9467bd", "TopMetal1": "#8c564b", "TopMetal2": "#17becf"}
OTHER_LAYER_COLOUR = "#7f7f7f"
PICTURE_WIDTH = 1200


def draw(path, design, masters, used, added, removed, added_vias, labels):
    picture = Picture()
    scale = 1000.0 / design.units
    cells = picture.layer(CELL_COLOUR)
    macros = picture.layer("#ffffff", MACRO_COLOUR, hollow=True, width=2)
    window_frame = picture.layer("#ffffff", WINDOW_COLOUR, hollow=True, width=2)
    removed_shapes = picture.layer("#ffffff", REMOVED_COLOUR, hollow=True, width=1)
    layers = sorted({piece[0] for piece in added + removed}, key=lambda name: list(LAYER_COLOURS).index(name)
                    if name in LAYER_COLOURS else 99)
    wire_shapes = {layer: picture.layer(LAYER_COLOURS.get(layer, OTHER_LAYER_COLOUR)) for layer in layers}
    via_shapes = picture.layer("#000000")
    spares = picture.layer(SPARE_COLOUR)
    spare_frames = picture.layer("#ffffff", SPARE_COLOUR, hollow=True, width=2)
    text = picture.layer(TEXT_COLOUR)

    def box(x1, y1, x2, y2):
        return db.Box(round(x1), round(y1), round(x2), round(y2))

    die = [value * scale for value in design.die]
    die_width = die[2] - die[0]
    microns_per_pixel = die_width / 1000 / PICTURE_WIDTH
    text_height = 22.0
    thick = 3 * microns_per_pixel * 1000

    # Detail window round the change, in the die's proportions
    boxes = [[value * scale for value in box_] for box_ in used.values()]
    boxes += [[min(p[1], p[3]) * scale, min(p[2], p[4]) * scale, max(p[1], p[3]) * scale,
               max(p[2], p[4]) * scale] for p in added + removed]
    x1 = min(b[0] for b in boxes) - 20000
    y1 = min(b[1] for b in boxes) - 20000
    x2 = max(b[2] for b in boxes) + 20000
    y2 = max(b[3] for b in boxes) + 20000
    ratio = (die[3] - die[1]) / die_width
    width = max(x2 - x1, (y2 - y1) / ratio, 120000)
    centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
    window = (centre_x - width / 2, centre_y - width * ratio / 2, centre_x + width / 2, centre_y + width * ratio / 2)
    detail = width < 0.6 * die_width
    magnify = die_width / width
    gap = 160000.0
    panel_bottom = die[1] - gap - (window[3] - window[1]) * magnify

    def panels(x1, y1, x2, y2):
        yield x1, y1, x2, y2
        if not detail:
            return
        cx1, cy1 = max(x1, window[0]), max(y1, window[1])
        cx2, cy2 = min(x2, window[2]), min(y2, window[3])
        if cx1 > cx2 or cy1 > cy2 or (cx1 == cx2 and cy1 == cy2):
            return
        yield (die[0] + (cx1 - window[0]) * magnify, panel_bottom + (cy1 - window[1]) * magnify,
               die[0] + (cx2 - window[0]) * magnify, panel_bottom + (cy2 - window[1]) * magnify)

    def place(x, y):
        if detail and window[0] <= x <= window[2] and window[1] <= y <= window[3]:
            return die[0] + (x - window[0]) * magnify, panel_bottom + (y - window[1]) * magnify
        return None

    def widened(x1, y1, x2, y2):
        if x2 - x1 < thick:
            middle = (x1 + x2) / 2
            x1, x2 = middle - thick / 2, middle + thick / 2
        if y2 - y1 < thick:
            middle = (y1 + y2) / 2
            y1, y2 = middle - thick / 2, middle + thick / 2
        return x1, y1, x2, y2

    # Cells and macros
    for name, (master, x, y, orient) in design.places.items():
        if FILLER.match(master):
            continue
        width_, height_ = (value * 1000 for value in masters[master].size)
        if orient in ("E", "W", "FE", "FW"):
            width_, height_ = height_, width_
        target = macros if masters[master].kind.startswith("BLOCK") else cells
        for corners in panels(x * scale, y * scale, x * scale + width_, y * scale + height_):
            target.insert(box(*corners))
    macros.insert(box(*die))
    if detail:
        macros.insert(box(die[0], panel_bottom, die[2], panel_bottom + (window[3] - window[1]) * magnify))
        window_frame.insert(box(*window))

    # Wire removed and added, then vias and spares on top
    for pieces, shapes in ((removed, None), (added, wire_shapes)):
        for layer, ax, ay, bx, by in pieces:
            for corners in panels(min(ax, bx) * scale, min(ay, by) * scale, max(ax, bx) * scale, max(ay, by) * scale):
                target = removed_shapes if shapes is None else shapes[layer]
                target.insert(box(*widened(*corners)))
    for x, y in added_vias:
        point = place(x * scale, y * scale)
        if point:
            via_shapes.insert(box(point[0] - thick, point[1] - thick, point[0] + thick, point[1] + thick))
    for name, corners in used.items():
        for panel in panels(*[value * scale for value in corners]):
            spares.insert(box(*widened(*panel)))
        x1_, y1_, x2_, y2_ = [value * scale for value in corners]
        spare_frames.insert(box(x1_ - 6000, y1_ - 6000, x2_ + 6000, y2_ + 6000))

    # Labels in the detail panel, or on the whole die without one
    taken = []
    for label, x, y in labels:
        point = place(x * scale, y * scale) if detail else (x * scale, y * scale)
        if point is None:
            continue
        left, bottom = point[0] + thick * 2, point[1] + thick * 2
        while any(abs(bottom - other) < text_height * 1100 and abs(left - other_x) < len(label) * text_height * 800
                  for other_x, other in taken):
            bottom -= text_height * 1200
        taken.append((left, bottom))
        picture.text(text, label, left / 1000, bottom / 1000, text_height)

    # Legend below the panels
    bottom = (panel_bottom if detail else die[1]) / 1000
    entries = [("Used spare", spares), ("Wire removed", removed_shapes)]
    entries += [(f"Wire added on {layer}", wire_shapes[layer]) for layer in layers]
    entries += [("Via added", via_shapes), ("Cells", cells), ("SRAM macro, core box", macros)]
    if detail:
        entries.append(("Detail window, drawn below the die", window_frame))
    columns = 3
    column_width = die_width / 1000 / columns
    swatch = 26
    for index, (label, shapes) in enumerate(entries):
        x = die[0] / 1000 + (index % columns) * column_width + 10
        y = bottom - 60 - (index // columns) * 42
        shapes.insert(box(x * 1000, y * 1000, (x + swatch) * 1000, (y + swatch) * 1000))
        picture.text(text, label, x + swatch + 12, y + 2, text_height)
    rows = (len(entries) + columns - 1) // columns
    lowest = bottom - 60 - (rows - 1) * 42 - 20
    margin = 12
    view = db.DBox(die[0] / 1000 - margin, lowest, die[2] / 1000 + margin, die[3] / 1000 + margin)
    return picture.save(path, view, PICTURE_WIDTH)


# Inputs
def read_inputs(args):
    for path in (args.start_def, args.final_def, args.start_gds, args.gds, args.change, args.plan):
        if not os.path.isfile(path):
            raise FormatError(f"no file {path}")
    lefs = [path for path in args.lef.split(",") if path]
    if not lefs:
        raise FormatError("no LEF given")
    for path in lefs:
        if not os.path.isfile(path):
            raise FormatError(f"no file {path}")
    inputs = argparse.Namespace()
    inputs.allowed = [name for name in args.layers.split(",") if name]
    if not inputs.allowed:
        raise FormatError("--layers names no layer")
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
    inputs.lyp, inputs.layer_names = read_layer_names(kit)
    inputs.map_file, inputs.interconnect = read_interconnect(kit)
    unknown = [name for name in inputs.allowed if name not in inputs.interconnect]
    if unknown:
        raise FormatError(f"--layers names {' '.join(unknown)}, which {inputs.map_file} maps to no routing or "
                          "via layer")
    inputs.plan = Plan(args.plan)
    inputs.masters, _ = read_lefs(lefs)
    inputs.layer_types, inputs.lef_vias = read_tech(lefs)
    if not inputs.layer_types or not inputs.lef_vias:
        raise FormatError(f"no LAYER or VIA definitions in {args.lef}")
    inputs.change = read_change(args.change)
    inputs.start = read_def(args.start_def)
    inputs.final = read_def(args.final_def)
    return inputs


# DEF outside the nets: units, other sections, vias and components
def compare_outside_nets(start, final, masters, problems):
    if start.units != final.units:
        problems.add(f"the DEFs have {start.units} and {final.units} units per micron")
    if start.other != final.other:
        for before, after in zip(start.other, final.other):
            if before != after:
                problems.add(f"the DEFs differ outside components, vias and nets: '{before[:60]}' against "
                             f"'{after[:60]}'")
                break
        else:
            problems.add("the DEFs differ in length outside components, vias and nets")
    for name, text in start.via_text.items():
        if final.via_text.get(name) != text:
            problems.add(f"via {name} of the start DEF is changed or gone")
    moved = sorted(name for name in set(start.components) | set(final.components)
                   if start.components.get(name) != final.components.get(name))
    for name in moved[:20]:
        problems.add(f"component {name} is added, removed or changed")
    if len(moved) > 20:
        problems.add(f"{len(moved) - 20} more components are added, removed or changed")
    unknown = sorted({place[0] for place in final.places.values() if place[0] not in masters})
    if unknown:
        problems.add(f"no LEF macro for {' '.join(unknown[:5])}")


def parse_nets(start, final, lef_vias, layer_types):
    vias = {}
    broken = {}
    for name, layers in list(lef_vias.items()) + list(final.vias.items()) + list(start.vias.items()):
        try:
            vias[name] = Via(name, layers, layer_types)
        except FormatError as error:
            broken[name] = str(error)
    parser = Parser(layer_types, vias, broken)

    # Only the nets whose text differs keep their parsed routing
    for design, other in ((start, final), (final, start)):
        for net in design.nets.values():
            try:
                parser.net(net)
            except IndexError:
                raise FormatError(f"{design.path}: net {net.name}: statement ends too early")
            except FormatError as error:
                raise FormatError(f"{design.path}: {error}")
            twin = other.nets.get(net.name)
            if twin is not None and twin.text == net.text:
                net.elements = []
                net.wires = []
    return vias


# Nets that changed, against the change report's list
def changed_nets(start, final, change, problems):
    listed = set(change.rerouted)
    if len(listed) != len(change.rerouted):
        problems.add("the change report lists a net twice")
    if change.counts["nets_rerouted"] != len(change.rerouted):
        problems.add(f"nets_rerouted is {change.counts['nets_rerouted']} against {len(change.rerouted)} "
                     "rerouted lines")
    for key in REPORT_COUNTS:
        if key != "nets_rerouted" and change.counts[key] != 0:
            problems.add(f"the change report gives {key} {change.counts[key]}")
    changed = {}
    for name in sorted(set(start.nets) | set(final.nets)):
        before, after = start.nets.get(name), final.nets.get(name)
        if before is not None and after is not None and before.text == after.text:
            continue
        kinds = []
        if before is None:
            kinds.append("new")
        elif after is None:
            kinds.append("removed")
        else:
            if sorted(before.pins) != sorted(after.pins):
                kinds.append("connections")
            if sorted(before.elements) != sorted(after.elements):
                kinds.append("routing")
            if before.options != after.options:
                kinds.append("options")
        if kinds:
            changed[name] = kinds
            # The router may move a neighbour's wire to make way, which changes no connection
            if name not in listed and kinds == ["routing"]:
                kinds.append("moved by the router")
            elif name not in listed:
                problems.add(f"net {name} changed ({', '.join(kinds)}) but the change report does not list it")
    for name in change.rerouted:
        if name not in start.nets and name not in final.nets:
            problems.add(f"rerouted net {name} is in neither DEF")
    for name in change.new_nets:
        if name in start.nets or name not in final.nets:
            problems.add(f"new_net {name} is not a net that only the final DEF holds")
    if change.new_nets:
        for name, kinds in changed.items():
            if "new" in kinds and name not in change.new_nets:
                problems.add(f"net {name} is new but has no new_net line")
    return changed


# Wire added and removed, net by net
class Wire:
    def __init__(self, start, final, vias):
        self.start = start
        self.final = final
        self.vias = vias
        self.units = final.units
        self.added = Counter()
        self.removed = Counter()
        self.vias_added = Counter()
        self.vias_removed = Counter()
        self.patches_added = Counter()
        self.patches_removed = Counter()
        self.added_pieces = []
        self.removed_pieces = []
        self.added_via_places = []
        self.label_places = {}
        self.rows = []

    def add(self, name, kinds):
        empty = Net("", "")
        before, after = self.start.nets.get(name, empty), self.final.nets.get(name, empty)
        before_tracks, after_tracks = tracks(before), tracks(after)
        pieces_added = difference(before_tracks, after_tracks)
        pieces_removed = difference(after_tracks, before_tracks)
        for layer, x1, y1, x2, y2 in pieces_added:
            self.added[layer] += abs(x2 - x1) + abs(y2 - y1)
        for layer, x1, y1, x2, y2 in pieces_removed:
            self.removed[layer] += abs(x2 - x1) + abs(y2 - y1)
        self.added_pieces += pieces_added
        self.removed_pieces += pieces_removed
        if pieces_added:
            longest = max(pieces_added, key=lambda piece: abs(piece[3] - piece[1]) + abs(piece[4] - piece[2]))
            self.label_places[name] = ((longest[1] + longest[3]) / 2, (longest[2] + longest[4]) / 2,
                                       abs(longest[3] - longest[1]) + abs(longest[4] - longest[2]))

        before_vias, after_vias = via_places(before, self.vias), via_places(after, self.vias)
        for (cut, x, y), count in (after_vias - before_vias).items():
            self.vias_added[cut] += count
            self.added_via_places.append((x, y))
        for (cut, _, _), count in (before_vias - after_vias).items():
            self.vias_removed[cut] += count

        before_rects = Counter(element[2:] for element in before.elements if element[0] == "rect")
        after_rects = Counter(element[2:] for element in after.elements if element[0] == "rect")
        for rect, count in (after_rects - before_rects).items():
            self.patches_added[rect[0]] += count
        for rect, count in (before_rects - after_rects).items():
            self.patches_removed[rect[0]] += count

        length_before = sum(length_by_layer(before_tracks).values()) / self.units
        length_after = sum(length_by_layer(after_tracks).values()) / self.units
        state = "yes" if name not in self.start.nets else ("removed" if name not in self.final.nets else "no")
        self.rows.append([name, f"{length_before:.1f}", f"{length_after:.1f}", state,
                          f"{len(before.pins)} / {len(after.pins)}", ", ".join(kinds or ["unchanged"])])

    def layers(self):
        found = set(self.patches_added) | set(self.patches_removed)
        for counter in (self.added, self.removed, self.vias_added, self.vias_removed):
            found |= {layer for layer, value in counter.items() if value}
        return found

    def total_added(self):
        return sum(self.added.values()) / self.units

    def total_removed(self):
        return sum(self.removed.values()) / self.units

    def table_rows(self, layer_types):
        rows = []
        for layer in sorted(self.layers(), key=lambda name: (layer_types.get(name) != "ROUTING", name)):
            if layer_types.get(layer) == "CUT":
                rows.append([layer, "", "", str(self.vias_added[layer]), str(self.vias_removed[layer])])
            else:
                rows.append([layer, f"{self.added[layer] / self.units:.1f}",
                             f"{self.removed[layer] / self.units:.1f}", str(self.patches_added[layer]),
                             str(self.patches_removed[layer])])
        rows.append(["Total", f"{self.total_added():.1f}", f"{self.total_removed():.1f}",
                     f"{sum(self.vias_added.values())} vias, {sum(self.patches_added.values())} patches",
                     f"{sum(self.vias_removed.values())} vias, {sum(self.patches_removed.values())} patches"])
        return rows


# Spares used, and those left by type and region
def used_spares(spares, change, problems):
    masters = spares.masters
    used_names = [name for name, _, _ in change.spares]
    if len(set(used_names)) != len(used_names):
        problems.add("the change report lists a spare twice")
    rows = []
    boxes = {}
    by_group = defaultdict(list)
    for name, master, distance in change.spares:
        place = spares.design.places.get(name)
        group = spares.group_of(name)
        if place is None or group is None or name in spares.ties:
            problems.add(f"used spare {name} is no spare cell of the final DEF")
            continue
        if place[0] != master:
            problems.add(f"used spare {name} is {place[0]} in the DEF, {master} in the change report")
        if spares.why_taken(name) is None:
            problems.add(f"used spare {name} still has its inputs on its ties and its outputs open")
        pins = masters[place[0]].inputs() + masters[place[0]].outputs()
        connected = sum(1 for pin in pins if (name, pin) in spares.pin_net
                        and not spares.pin_net[(name, pin)].startswith(f"{group}_low_"))
        rows.append([name, master, group, f"{distance:.1f}", str(connected)])
        boxes[name] = spares.box(name)
        by_group[group].append((master, distance))
    for kind, name, *_ in change.flops:
        if name not in used_names:
            problems.add(f"{kind} line for {name}, which is not a used spare")
    group_rows = [[group, str(len(items)), " ".join(sorted(master for master, _ in items)),
                   f"{min(distance for _, distance in items):.1f}"] for group, items in sorted(by_group.items())]
    return rows, group_rows, boxes


def spares_left(spares, plan, change, problems):
    places = spares.design.places
    used_names = {name for name, _, _ in change.spares}
    if not spares.groups:
        problems.add("the final DEF holds no spare group")
    left = {}
    for names in spares.groups.values():
        for name in names:
            if name in used_names:
                continue
            reason = spares.why_taken(name)
            if reason is not None:
                problems.add(f"spare {name} is not in the change's list, but {reason}")
            left[name] = reason is None

    type_rows = []
    found = Counter(places[name][0] for names in spares.groups.values() for name in names)
    for master in sorted(found):
        used = sum(1 for _, used_master, _ in change.spares if used_master == master)
        free = sum(1 for name, is_left in left.items() if is_left and places[name][0] == master)
        type_rows.append([master, str(found[master]), str(used), str(free)])

    region_rows = []
    centres = {group: spares.group_centre(group) for group in spares.groups}
    for region in plan.regions:
        x1, y1, x2, y2 = region.box
        groups = [group for group, (x, y) in centres.items() if x1 <= x <= x2 and y1 <= y <= y2]
        names = [name for group in groups for name in spares.groups[group]]
        flops = [name for name in names if left.get(name) and spares.is_flop(name)]
        whole = [group for group in groups if all(left.get(name) for name in spares.groups[group])]
        region_rows.append([region.name, str(len(groups)), str(len(names)),
                            str(sum(1 for name in names if name in used_names)),
                            str(sum(1 for name in names if left.get(name))), str(len(flops)), str(len(whole))])
    return type_rows, region_rows


# Mask layers against the change's layers
def mask_rows(layer_rows, inputs, problems):
    rows = []
    for key, area, texts, in_start, in_final in layer_rows:
        layer, purpose = inputs.layer_names.get(key, (f"{key[0]}/{key[1]}", "unnamed"))
        differs = area > 0 or texts > 0 or in_start != in_final
        if layer not in inputs.interconnect:
            kind = "base"
        elif layer in inputs.allowed and purpose in MASK_PURPOSES:
            kind = "allowed"
        else:
            kind = "outside"
        shown = f"{layer}.{purpose} ({key[0]}/{key[1]}) differs by {area:.3f} um2 and {texts} texts"
        if differs and kind == "base":
            problems.add(f"base layer {shown}")
        elif differs and kind == "outside":
            problems.add(f"layer {shown}, outside the change's layers")
        presence = "both" if in_start and in_final else ("start" if in_start else "final")
        rows.append([f"{layer}.{purpose}", f"{key[0]}/{key[1]}", presence, f"{area:.3f}", str(texts),
                     "yes" if differs else "no", kind])
    return rows


# Report text
def heading(text, mark):
    return [text, mark * len(text), ""]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule]
    for index, row in enumerate([header] + rows):
        lines.append("|" + "|".join(f" {str(value):<{width}} " for value, width in zip(row, widths)) + "|")
        lines.append(rule.replace("-", "=") if index == 0 else rule)
    return lines


def report_lines(args, inputs, problems, wire, changed_layers, spare_rows, group_rows, mask_table, left_tables):
    change = inputs.change
    lines = heading("Metal-only change", "=")
    lines += [f"The change is compared with the layout that it started from, ``{args.start_def}`` and "
              f"``{args.start_gds}``. Its own report is ``{args.change}``, and the layers that it may alter "
              f"are {', '.join(inputs.allowed)}.", ""]
    lines += table(["Figure", "Value"], [
        ["Spares used", str(len(change.spares))],
        ["Nets touched", str(len(wire.rows))],
        ["Wire added (um)", f"{wire.total_added():.1f}"],
        ["Wire removed (um)", f"{wire.total_removed():.1f}"],
        ["Vias added, removed", f"{sum(wire.vias_added.values())}, {sum(wire.vias_removed.values())}"],
        ["Mask layers changed", ", ".join(changed_layers) or "none"],
        ["Result", "FAIL" if problems.lines else "PASS"]]) + [""]
    if problems.lines:
        lines += heading("Errors", "-")
        lines += [f"- {line}" for line in problems.lines] + [""]

    lines += heading("Spares used", "-")
    lines += ["The distance is the change report's, from the target to the outline of the spare's group. "
              "Pins counts the spare's pins that left their tie or open state.", ""]
    lines += table(["Spare", "Master", "Group", "Distance (um)", "Pins"], spare_rows) + [""]
    master_rows = [[master, str(count)] for master, count in
                   sorted(Counter(master for _, master, _ in change.spares).items())]
    lines += table(["Master", "Used"], master_rows) + [""]
    lines += table(["Group", "Used", "Masters", "Distance (um)"], group_rows) + [""]
    if change.flops:
        lines += table(["Line", "Spare", "Details"],
                       [[kind, name, " ".join(rest)] for kind, name, *rest in change.flops]) + [""]

    lines += heading("Nets touched", "-")
    lines += ["Lengths are the routed wire of each net, with overlapping segments on one track counted once. "
              "Pins gives the connections before and after.", ""]
    lines += table(["Net", "Before (um)", "After (um)", "New", "Pins", "Change"], wire.rows) + [""]

    lines += heading("Wire added and removed", "-")
    lines += ["Every net's routing in the two DEFs is compared, not only the listed nets. Wire is measured "
              "along its tracks, vias are counted by cut layer, and patches are the RECT shapes.", ""]
    lines += table(["Layer", "Wire added (um)", "Wire removed (um)", "Vias or patches added",
                    "Vias or patches removed"], wire.table_rows(inputs.layer_types)) + [""]

    lines += heading("Mask layers", "-")
    lines += [f"Each layer and datatype of either GDS is compared by an XOR of the flattened top cells, "
              f"and its texts one by one. Names come from ``{inputs.lyp}``. A layer may differ only "
              f"if it is one of the change's layers and its datatype is drawing, pin, label or text. "
              f"Base layers are those that ``{inputs.map_file}`` maps to no routing or via layer.", ""]
    lines += table(["Layer", "GDS", "In", "XOR (um2)", "Texts", "Differs", "Kind"], mask_table) + [""]

    type_rows, region_rows = left_tables
    lines += heading("Spares left", "-")
    lines += ["A spare is left when the change report does not list it and, on the final DEF, each of its "
              "inputs sits on a net whose only driver is a tie cell of its own group (the diode's pin on no "
              "net) and each output is on no net or alone on its net. A spare that is not listed and fails "
              "this is an error. A group counts in every region that holds the centre of its cells' "
              "bounding box.", ""]
    lines += table(["Master", "In groups", "Used", "Left"], type_rows) + [""]
    lines += table(["Region", "Groups", "Spares", "Used", "Left", "Flops left", "Groups untouched"],
                   region_rows) + [""]
    lines += [".. image:: " + os.path.relpath(os.path.abspath(args.picture),
                                              os.path.dirname(os.path.abspath(args.report))),
              "   :width: 600", "   :alt: Used spares and changed wires over the layout", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Report of a metal-only change against its start layout.")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="final_def", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--change", required=True, help="metal_change.rpt of the change")
    parser.add_argument("--plan", required=True, help="flow/spare_plan.tcl")
    parser.add_argument("--lef", required=True, help="technology, cell and macro LEFs, comma-separated")
    parser.add_argument("--layers", required=True, help="LEF layers that the change may alter, comma-separated")
    parser.add_argument("--report", required=True, help="reStructuredText report to write")
    parser.add_argument("--picture", required=True, help="PNG to write")
    args = parser.parse_args()
    started = time.time()
    problems = Problems()

    def progress(step):
        print(f"metal_change_report: {step}, {time.time() - started:.1f} s", flush=True)

    try:
        inputs = read_inputs(args)
        progress("inputs read")
        start, final, change = inputs.start, inputs.final, inputs.change
        compare_outside_nets(start, final, inputs.masters, problems)
        vias = parse_nets(start, final, inputs.lef_vias, inputs.layer_types)
        progress(f"{len(start.nets)} and {len(final.nets)} nets parsed")
    except (OSError, FormatError, ElementTree.ParseError) as error:
        sys.exit(f"{FAIL} {error}")

    # Nets and wire
    changed = changed_nets(start, final, change, problems)
    wire = Wire(start, final, vias)
    for name in sorted(set(change.rerouted) | set(changed)):
        wire.add(name, changed.get(name))
    def_layers = wire.layers()
    for layer in sorted(def_layers - set(inputs.allowed)):
        problems.add(f"the DEF's routing changes on {layer}, which --layers leaves out")

    # Spares
    spares = Spares(inputs.plan, inputs.masters, final)
    spare_rows, group_rows, used_boxes = used_spares(spares, change, problems)
    left_tables = spares_left(spares, inputs.plan, change, problems)
    progress("DEFs compared")

    # Mask layers
    try:
        layer_rows = gds_xor(read_gds(args.start_gds), read_gds(args.gds))
    except (OSError, RuntimeError, FormatError) as error:
        sys.exit(f"{FAIL} {error}")
    progress("GDS layers compared")
    mask_table = mask_rows(layer_rows, inputs, problems)
    differing = {row[0].split(".")[0] for row in mask_table if row[5] == "yes"}
    for layer in sorted(def_layers - differing):
        problems.add(f"the DEF's routing changes on {layer}, but the GDS layer does not differ")
    changed_layers = sorted(differing)

    # Picture, then the report
    labels = [(name.replace(inputs.plan.prefix, "g", 1), (corners[0] + corners[2]) / 2, corners[3])
              for name, corners in used_boxes.items()]
    longest = sorted(wire.label_places.items(), key=lambda item: -item[1][2])[:NET_LABELS]
    labels += [(name, x, y) for name, (x, y, _) in longest]
    if used_boxes or wire.added_pieces or wire.removed_pieces:
        height = draw(args.picture, final, inputs.masters, used_boxes, wire.added_pieces, wire.removed_pieces,
                      wire.added_via_places, labels)
        progress(f"{args.picture}, {PICTURE_WIDTH} x {height} px")
    else:
        problems.add("nothing to draw: no spare and no wire changed")
    lines = report_lines(args, inputs, problems, wire, changed_layers, spare_rows, group_rows, mask_table,
                         left_tables)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines))

    for line in problems.lines:
        print(f"{FAIL} {line}")
    progress(f"{len(change.spares)} spares used, {len(wire.rows)} nets touched, {wire.total_added():.1f} um of "
             f"wire added and {wire.total_removed():.1f} um removed, layers changed: "
             f"{', '.join(changed_layers) or 'none'}; {args.report}")
    sys.exit(1 if problems.lines else 0)


if __name__ == "__main__":
    main()
