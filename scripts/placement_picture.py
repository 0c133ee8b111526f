#!/usr/bin/env python3
"""Placement picture of messina_pac with each unit in its own colour."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units in data-flow order: legend label, colours, instance name prefixes
UNITS = [
    ("Lanes 0 to 3", ["#08519c", "#3182bd", "#6baed6", "#9ecae1"],
     ["u_lane0.", "u_lane1.", "u_lane2.", "u_lane3."]),
    ("Accumulator banks 0 to 3", ["#006d2c", "#31a354", "#74c476", "#a1d99b"],
     ["u_bank0.", "u_bank1.", "u_bank2.", "u_bank3."]),
    ("Peak search", ["#f28e2b"], ["u_search."]),
    ("Register file and bridge", ["#9467bd"], ["u_regfile.", "u_bridge."]),
    ("FIFO and chain A input", ["#d62728"], ["u_fifo.", "u_rxa."]),
    ("Chain B stages", ["#c51b8a"], ["u_rxb.stage1_q", "u_rxb.stage2_q"]),
    ("Sequencer and lane valid bits", ["#d4a500"], ["u_seq.", "u_track."]),
    ("Rotating code", ["#17becf"], ["u_code."]),
]
OTHER_COLOUR = "#9a9a9a"
FILL_COLOUR = "#e3e3e3"
MACRO_COLOUR = "#303030"
PIN_COLOUR = "#000000"
TEXT_COLOUR = "#202020"

# Synthesis leaves most combinational cells unnamed (_123_), so only the flops
# carry their unit's prefix. We give an unnamed cell the unit of its nearest
# named cells through the netlist, leaving out clock nets, scan pins and nets
# of high fanout, which cross units.
UNNAMED = re.compile(r"^_\d+_$")
SCAN_PINS = {"SCD", "SCE"}
FANOUT_LIMIT = 32

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# Cell sizes from the LEFs that the flow reads
def kit_lefs():
    script = f"source {PROJECT}/flow/config.tcl\nputs $cell_lef\nputs $macro_lef\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"placement_picture: flow/config.tcl did not give the LEF paths:\n{result.stderr}")
    return result.stdout.split()


def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
    return sizes, blocks


# Placement and connections from the DEF
def statements(handle, section):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(f"END {section}"):
            if text:
                yield " ".join(text)
            return
        if stripped.startswith("- ") and text:
            yield " ".join(text)
            text = []
        if stripped.startswith("- ") or text:
            text.append(stripped)
    raise SystemExit(f"placement_picture: the DEF ends inside {section}")


def net_statements(handle):
    # Routing lines follow a net's connections and are of no use here
    name = None
    pins = []
    clock = False
    in_connections = False
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            if name:
                yield name, pins, clock
            return
        if stripped.startswith("- "):
            if name:
                yield name, pins, clock
            name = stripped.split()[1]
            pins = []
            clock = False
            in_connections = True
        if "USE CLOCK" in stripped:
            clock = True
        if in_connections:
            head = stripped.split("+", 1)[0]
            pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            if "+" in stripped or stripped.endswith(";"):
                in_connections = False
    raise SystemExit("placement_picture: the DEF ends inside NETS")


def read_def(path):
    die = None
    scale = None
    components = []
    pins = []
    nets = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                for text in statements(handle, "COMPONENTS"):
                    words = text.split()
                    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if not placed:
                        sys.exit(f"placement_picture: {words[1]} is not placed")
                    components.append((words[1], words[2], int(placed.group(2)), int(placed.group(3)),
                                       placed.group(4)))
            elif line.startswith("PINS"):
                for text in statements(handle, "PINS"):
                    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
                    if "USE SIGNAL" in text and placed:
                        pins.append((int(placed.group(2)), int(placed.group(3))))
            elif line.startswith("NETS"):
                nets = list(net_statements(handle))
    if die is None or scale is None or not components:
        sys.exit(f"placement_picture: {path} has no die area, units or components")
    return scale, die, components, pins, nets


# Units by name, then by connection
def unit_of_name(name):
    name = name.lstrip("\\")
    for unit, (_, _, prefixes) in enumerate(UNITS):
        for part, prefix in enumerate(prefixes):
            if name.startswith(prefix):
                return unit, part
    return None


def connected_units(components, nets, named):
    neighbours = defaultdict(set)
    for name, pins, clock in nets:
        members = [inst for inst, pin in pins if inst != "PIN" and pin not in SCAN_PINS]
        if clock or len(members) > FANOUT_LIMIT:
            continue
        for inst in members:
            neighbours[inst].update(members)

    found = dict(named)
    frontier = list(named)
    while frontier:
        votes = defaultdict(Counter)
        for inst in frontier:
            for other in neighbours[inst]:
                if other not in found:
                    votes[other][found[inst]] += 1
        chosen = {}
        for inst, counter in votes.items():
            chosen[inst] = max(counter.items(), key=lambda item: (item[1], -item[0][0], -item[0][1]))[0]
        found.update(chosen)
        frontier = list(chosen)
    return {inst: found[inst] for inst, *_ in components if UNNAMED.match(inst) and inst in found}


# Drawing
def colour(text):
    return int(text.lstrip("#"), 16)


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("placement")
        self.styles = []

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles), 0)
        self.styles.append((len(self.styles), fill, frame or fill, hollow, width))
        return self.top.shapes(index)

    def text(self, shapes, words, x, y, height):
        region = db.TextGenerator.default_generator().text(words, self.layout.dbu, height)
        shapes.insert(region.moved(db.Vector(int(x / self.layout.dbu), int(y / self.layout.dbu))))

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, hollow, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = colour(fill)
            node.frame_color = colour(frame)
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, box, False)
        return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF of messina_pac")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()
    start = time.time()

    sizes, blocks = read_sizes(kit_lefs())
    scale, die, components, pins, nets = read_def(args.def_file)
    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        sys.exit(f"placement_picture: no LEF size for {' '.join(missing)}")
    connected = {inst for _, members, _ in nets for inst, _ in members}
    if not connected:
        sys.exit(f"placement_picture: {args.def_file} has no net connections")

    # Every prefix must name something, so that a renamed unit cannot drop out
    named = {}
    for name, master, *_ in components:
        unit = unit_of_name(name)
        if unit is not None and master not in blocks:
            named[name] = unit
    matched = Counter(named.values())
    empty = [prefix for unit, (_, _, prefixes) in enumerate(UNITS)
             for part, prefix in enumerate(prefixes) if not matched[(unit, part)]]
    if empty:
        sys.exit(f"placement_picture: no instance in {args.def_file} matches {' '.join(empty)}")

    by_connection = connected_units(components, nets, named)

    # Shapes
    picture = Picture()
    fill_shapes = picture.layer(FILL_COLOUR)
    other_shapes = picture.layer(OTHER_COLOUR)
    unit_shapes = {code: picture.layer(code) for _, colours, _ in UNITS for code in colours}
    macro_shapes = picture.layer("#ffffff", MACRO_COLOUR, hollow=True, width=2)
    pin_shapes = picture.layer(PIN_COLOUR)
    text_shapes = picture.layer(TEXT_COLOUR)
    by_colour = {FILL_COLOUR: fill_shapes, OTHER_COLOUR: other_shapes, PIN_COLOUR: pin_shapes}
    by_colour.update(unit_shapes)

    counts = defaultdict(Counter)
    areas = Counter()
    macros = []
    for name, master, x, y, orient in components:
        width, height = (round(value * scale) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master in blocks:
            macros.append((name, box))
            macro_shapes.insert(box)
            continue
        if name in named:
            key, kind = named[name], "named"
        elif name in by_connection:
            key, kind = by_connection[name], "connected"
        elif name not in connected:
            key, kind = "fill", "fill"
        else:
            key, kind = "other", "unreached" if UNNAMED.match(name) else "other"
        if key == "fill":
            fill_shapes.insert(box)
        elif key == "other":
            other_shapes.insert(box)
        else:
            colours = UNITS[key[0]][1]
            unit_shapes[colours[min(key[1], len(colours) - 1)]].insert(box)
        counts[key][kind] += 1
        areas[key] += box.area()

    # Pins as ticks into the die
    depth = 14 * scale
    for x, y in pins:
        if x <= die[0] + depth:
            pin_shapes.insert(db.Box(die[0], y - scale, die[0] + depth, y + scale))
        elif x >= die[2] - depth:
            pin_shapes.insert(db.Box(die[2] - depth, y - scale, die[2], y + scale))
        elif y >= die[3] - depth:
            pin_shapes.insert(db.Box(x - scale, die[3] - depth, x + scale, die[3]))
        else:
            pin_shapes.insert(db.Box(x - scale, die[1], x + scale, die[1] + depth))
    macro_shapes.insert(db.Box(*die))

    # Macro names as bank and half
    for name, box in macros:
        match = re.match(r"u_bank(\d+)\.u_sram_([iq])", name.lstrip("\\"))
        label = f"bank {match.group(1)} {match.group(2).upper()}" if match else name
        picture.text(text_shapes, label, box.left / scale + 14, box.bottom / scale + 14, 22)

    # Legend below the die
    die_width = (die[2] - die[0]) / scale
    entries = [(label, colours) for label, colours, _ in UNITS]
    entries += [("Clock tree, buffers, other", [OTHER_COLOUR]), ("Fill", [FILL_COLOUR]),
                ("SRAM macro", None), ("Signal pins", [PIN_COLOUR])]
    columns = 3
    column_width = die_width / columns
    row_pitch = 40
    swatch = 26
    for index, (label, colours) in enumerate(entries):
        x = die[0] / scale + (index % columns) * column_width + 10
        y = die[1] / scale - 50 - (index // columns) * row_pitch
        if colours is None:
            macro_shapes.insert(db.Box(round(x * scale), round(y * scale),
                                       round((x + 2 * swatch) * scale), round((y + swatch) * scale)))
            offset = 2 * swatch
        else:
            for position, code in enumerate(colours):
                left = x + position * swatch
                by_colour[code].insert(db.Box(round(left * scale), round(y * scale),
                                     round((left + swatch) * scale), round((y + swatch) * scale)))
            offset = len(colours) * swatch
        picture.text(text_shapes, label, x + offset + 12, y, swatch)

    rows = (len(entries) + columns - 1) // columns
    bottom = die[1] / scale - 50 - (rows - 1) * row_pitch - 20
    margin = 12
    box = db.DBox(die[0] / scale - margin, bottom, die[2] / scale + margin, die[3] / scale + margin)
    height = picture.save(args.png, box, args.width)

    # Counts as a table for the documents
    rows = []
    for unit, (label, colours, prefixes) in enumerate(UNITS):
        for part, prefix in enumerate(prefixes):
            key = (unit, part)
            rows.append((label, prefix + "*", colours[min(part, len(colours) - 1)], counts[key]["named"],
                         counts[key]["connected"], areas[key]))
    rows.append(("Clock tree, buffers, other", "", OTHER_COLOUR, counts["other"]["other"],
                 counts["other"]["unreached"], areas["other"]))
    rows.append(("Fill", "", FILL_COLOUR, counts["fill"]["fill"], 0, areas["fill"]))
    rule = "=" * 26 + " " + "=" * 16 + " " + "=" * 8 + " " + " ".join(["=" * 8] * 3) + " " + "=" * 9
    print(rule)
    print(f"{'Unit':26} {'Prefix':16} {'Colour':8} {'By name':>8} {'By net':>8} {'Cells':>8} {'Area mm²':>9}")
    print(rule)
    for label, prefix, code, by_name, by_net, area in rows:
        print(f"{label:26} {prefix:16} {code:8} {by_name:8d} {by_net:8d} {by_name + by_net:8d} "
              f"{area / scale ** 2 / 1e6:9.3f}")
    print(rule)
    print(f"{len(macros)} SRAM macros are outlined in {MACRO_COLOUR}. In the last two rows, 'By name' counts the "
          "named cells and 'By net' the unnamed cells that no named cell reaches.")
    print(f"placement_picture: {args.png}, {args.width} x {height} px, {os.path.getsize(args.png) // 1024} kB, "
          f"{time.time() - start:.1f} s")

if __name__ == "__main__":
    main()
