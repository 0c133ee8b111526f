#!/usr/bin/env python3
"""Pin table of the block's LEF abstract, by edge and layer, for the integration notes."""

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("west", "east", "north", "south")
SUPPLY_USES = ("POWER", "GROUND")
TOLERANCE = 1e-4
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class AbstractError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []


# Abstract reader
def tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                yield number, word


def skip_statement(stream):
    for _, word in stream:
        if word == ";":
            return
    raise AbstractError("the abstract ends inside a statement")


def read_statement(stream):
    words = []
    for _, word in stream:
        if word == ";":
            return words
        words.append(word)
    raise AbstractError("the abstract ends inside a statement")


def read_port(stream, pin):
    layer = None
    for number, word in stream:
        if word == "END":
            return
        if word == "LAYER":
            layer = read_statement(stream)[0]
        elif word in ("RECT", "POLYGON"):
            values = read_statement(stream)
            if values and values[0] == "MASK":
                values = values[2:]
            points = [float(value) for value in values]
            xs, ys = points[0::2], points[1::2]
            if layer is None or len(points) < 4:
                raise AbstractError(f"line {number}: shape of {pin.name} without a layer or corners")
            pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        else:
            skip_statement(stream)
    raise AbstractError(f"the abstract ends inside a port of {pin.name}")


def read_pin(stream, name):
    pin = Pin(name)
    for number, word in stream:
        if word == "END":
            closing = next(stream, (number, None))[1]
            if closing != name:
                raise AbstractError(f"line {number}: PIN {name} closed by END {closing}")
            return pin
        if word == "PORT":
            read_port(stream, pin)
        elif word == "USE":
            pin.use = read_statement(stream)[0]
        else:
            skip_statement(stream)
    raise AbstractError(f"the abstract ends inside PIN {name}")


def skip_obstructions(stream):
    for _, word in stream:
        if word == "END":
            return
        skip_statement(stream)
    raise AbstractError("the abstract ends inside OBS")


def read_abstract(path):
    stream = tokens(path)
    macro = None
    size = None
    pins = []
    for number, word in stream:
        if word == "MACRO":
            macro = next(stream)[1]
            break
    if macro is None:
        raise AbstractError("no MACRO in the abstract")
    for number, word in stream:
        if word == "SIZE":
            values = read_statement(stream)
            size = (float(values[0]), float(values[2]))
        elif word == "PIN":
            pins.append(read_pin(stream, next(stream)[1]))
        elif word == "OBS":
            skip_obstructions(stream)
        elif word == "END":
            closing = next(stream, (number, None))[1]
            if closing != macro:
                raise AbstractError(f"line {number}: MACRO {macro} closed by END {closing}")
            break
        elif word in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            skip_statement(stream)
    else:
        raise AbstractError(f"the abstract ends inside MACRO {macro}")
    if size is None:
        raise AbstractError(f"MACRO {macro} has no SIZE")
    return macro, size, pins


# Edge of each pin
def edge_of(pin, width, height):
    if pin.use in SUPPLY_USES:
        return "top"
    edges = set()
    for layer, x1, y1, x2, y2 in pin.shapes:
        if abs(x1) < TOLERANCE:
            edges.add("west")
        if abs(x2 - width) < TOLERANCE:
            edges.add("east")
        if abs(y1) < TOLERANCE:
            edges.add("south")
        if abs(y2 - height) < TOLERANCE:
            edges.add("north")
    if len(edges) != 1:
        return None
    return edges.pop()


def position(pin, edge):
    if edge in ("west", "east"):
        low, high = min(shape[2] for shape in pin.shapes), max(shape[4] for shape in pin.shapes)
    else:
        low, high = min(shape[1] for shape in pin.shapes), max(shape[3] for shape in pin.shapes)
    return (low + high) / 2


# Bus bits into ranges
def runs(indices):
    indices = sorted(indices)
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            yield start, previous
            start = index
        previous = index
    yield start, previous


def signal_rows(pins, width, height):
    groups = defaultdict(list)
    for pin in pins:
        edge = edge_of(pin, width, height)
        layers = {shape[0] for shape in pin.shapes}
        match = BIT.match(pin.name)
        base, index = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        groups[(edge, "/".join(sorted(layers)), base)].append((index, position(pin, edge)))

    rows = []
    for (edge, layer, base), bits in groups.items():
        if bits[0][0] is None:
            rows.append((edge, layer, base, 1, bits[0][1], bits[0][1]))
            continue
        places = dict(bits)
        for low, high in runs(places):
            span = [places[index] for index in range(low, high + 1)]
            name = f"{base}[{high}:{low}]" if high > low else f"{base}[{low}]"
            rows.append((edge, layer, name, high - low + 1, min(span), max(span)))
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[1], row[4]))
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        layers = sorted({shape[0] for shape in pin.shapes})
        straps = sorted(pin.shapes, key=lambda shape: shape[1])
        widths = {round(min(x2 - x1, y2 - y1), 3) for _, x1, y1, x2, y2 in straps}
        vertical = all(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in straps)
        centres = [((x1 + x2) / 2 if vertical else (y1 + y2) / 2) for _, x1, y1, x2, y2 in straps]
        if not vertical:
            centres.sort()
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        rows.append((pin.name, "/".join(layers), len(straps), widths, pitches,
                     "north to south" if vertical else "west to east", centres[0], centres[-1]))
    return rows


# Table text
def number(value):
    return f"{value:.2f}"


def values(found):
    return ", ".join(number(value) for value in sorted(found)) if found else "none"


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def render(macro, size, signals, supplies):
    width, height = size
    lines = [
        ".. Generated by scripts/pin_table.py from the LEF abstract of the hand-off. Do not edit by hand.",
        "",
        f"The abstract of ``{macro}`` is {number(width)} x {number(height)} µm and has "
        f"{sum(row[3] for row in signals) + len(supplies)} pins. Coordinates are in µm from the "
        "block's south-west corner. Along the west and east edges a span is given in y, "
        "and along the north and south edges in x.",
        "",
    ]
    rows = []
    for edge, layer, name, count, start, end in signals:
        rows.append([edge.capitalize(), layer, f"``{name}``", str(count), number(start), number(end)])
    lines += list_table([10, 12, 36, 10, 16, 16], ["Edge", "Layer", "Pins", "Count", "From (µm)", "To (µm)"], rows)

    empty = [edge for edge in EDGES if not any(row[0] == edge for row in signals)]
    if empty:
        lines += [f"No signal pin lies on the {' or '.join(empty)} edge.", ""]

    rows = []
    for name, layer, count, widths, pitches, direction, first, last in supplies:
        rows.append([f"``{name}``", layer, str(count), values(widths), values(pitches),
                     direction, number(first), number(last)])
    lines += ["The supply pins are straps over the top of the block, given by their first and last centre.", ""]
    lines += list_table([10, 12, 10, 12, 12, 14, 15, 15],
                        ["Pin", "Layer", "Straps", "Width (µm)", "Pitch (µm)", "Runs", "First (µm)", "Last (µm)"], rows)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF abstract of the block")
    parser.add_argument("output", help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        macro, size, pins = read_abstract(args.abstract)
    except (AbstractError, ValueError, IndexError, StopIteration) as problem:
        sys.exit(f"pin_table: {args.abstract}: {problem}")

    if not pins:
        sys.exit(f"pin_table: {args.abstract}: MACRO {macro} has no pins")
    shapeless = [pin.name for pin in pins if not pin.shapes]
    if shapeless:
        sys.exit(f"pin_table: pins without a shape: {' '.join(shapeless)}")
    signals = [pin for pin in pins if pin.use not in SUPPLY_USES]
    supplies = [pin for pin in pins if pin.use in SUPPLY_USES]
    stray = [pin.name for pin in signals if edge_of(pin, *size) is None]
    if stray:
        sys.exit(f"pin_table: pins on no single edge of the {size[0]} x {size[1]} outline: {' '.join(stray)}")
    if not supplies:
        sys.exit("pin_table: the abstract has no supply pin")

    text = render(macro, size, signal_rows(signals, *size), supply_rows(supplies))
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"pin_table: {len(signals)} signal and {len(supplies)} supply pins of {macro} in {args.output}")


if __name__ == "__main__":
    main()
