#!/usr/bin/env python3
"""Placement picture of an engineering change: the cells it added and removed against its start."""

import argparse
import os
import sys
from collections import Counter

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_picture import Picture, kit_lefs, read_def, read_sizes  # noqa: E402

# Kinds of added cells, by name and master
KINDS = [
    ("New registers", "#1f4e9c"),
    ("Clock gates and leaf buffers", "#7b3294"),
    ("Patch logic", "#e66101"),
    ("Buffers and hold cells", "#1a9641"),
    ("Ties and diodes", "#404040"),
]
START_COLOUR = "#d9d9d9"
REMOVED_COLOUR = "#d7191c"
MACRO_COLOUR = "#303030"
TEXT_COLOUR = "#202020"


def kind_of(name, master):
    if "lgcp" in master or name.startswith("eco_clkbuf"):
        return 1
    if "dfrbp" in master or "dllr" in master:
        return 0
    if name.startswith("eco_tie") or "tie" in master or "antenna" in master:
        return 4
    if name.startswith("eco_"):
        return 2
    return 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def", help="DEF of the layout that the change starts from")
    parser.add_argument("final_def", help="DEF of the changed layout")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--margin", type=float, default=60.0, help="microns around the changed cells")
    args = parser.parse_args()

    sizes, blocks = read_sizes(kit_lefs())
    scale, die, start_cells, _, _ = read_def(args.start_def)
    _, _, final_cells, _, _ = read_def(args.final_def)
    fill = ("sg13g2_fill_", "sg13g2_decap_")
    start = {name: (master, x, y, orient) for name, master, x, y, orient in start_cells
             if not master.startswith(fill)}
    final = {name: (master, x, y, orient) for name, master, x, y, orient in final_cells
             if not master.startswith(fill)}

    def box_of(master, x, y, orient):
        width, height = (round(value * scale) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    added = {name: item for name, item in final.items() if name not in start}
    removed = {name: item for name, item in start.items() if name not in final}
    moved = [name for name, item in final.items() if name in start and start[name][1:3] != item[1:3]]
    if not added and not removed:
        sys.exit("change_picture: the layouts hold the same cells")

    picture = Picture()
    start_shapes = picture.layer(START_COLOUR)
    kind_shapes = [picture.layer(code) for _, code in KINDS]
    removed_shapes = picture.layer("#ffffff", REMOVED_COLOUR, hollow=True, width=2)
    macro_shapes = picture.layer("#ffffff", MACRO_COLOUR, hollow=True, width=2)
    text_shapes = picture.layer(TEXT_COLOUR)

    changed = db.Box()
    counts = Counter()
    for name, (master, x, y, orient) in final.items():
        box = box_of(master, x, y, orient)
        if master in blocks:
            macro_shapes.insert(box)
        elif name in added:
            kind = kind_of(name, master)
            kind_shapes[kind].insert(box)
            counts[kind] += 1
            changed += box
        else:
            start_shapes.insert(box)
    for name, (master, x, y, orient) in removed.items():
        box = box_of(master, x, y, orient)
        removed_shapes.insert(box)
        changed += box
    macro_shapes.insert(db.Box(*die))

    # Window round the change, and a legend below it
    margin = round(args.margin * scale)
    window = db.Box(max(die[0], changed.left - margin), max(die[1], changed.bottom - margin),
                    min(die[2], changed.right + margin), min(die[3], changed.top + margin))
    swatch = window.width() / scale / 60
    entries = [(f"{label} ({counts[index]})", code) for index, (label, code) in enumerate(KINDS)]
    entries += [(f"Removed ({len(removed)})", None), ("Release 1.2 cells", START_COLOUR)]
    legend_top = min(window.bottom, die[1]) / scale - swatch
    for index, (label, code) in enumerate(entries):
        x = window.left / scale + (index % 2) * window.width() / scale / 2 + swatch
        y = legend_top - 1.6 * swatch * (index // 2 + 1)
        shape = db.Box(round(x * scale), round(y * scale), round((x + swatch) * scale), round((y + swatch) * scale))
        if code is None:
            removed_shapes.insert(shape)
        elif code == START_COLOUR:
            start_shapes.insert(shape)
        else:
            kind_shapes[[item[1] for item in KINDS].index(code)].insert(shape)
        picture.text(text_shapes, label, x + 1.5 * swatch, y, swatch)
    rows = (len(entries) + 1) // 2
    view = db.DBox(window.left / scale - swatch, legend_top - 1.6 * swatch * rows - swatch,
                   window.right / scale + swatch, window.top / scale + swatch)
    height = picture.save(args.png, view, args.width)
    print(f"change_picture: {len(added)} cells added, {len(removed)} removed, {len(moved)} start cells moved; "
          f"window {window.width() / scale:.0f} x {window.height() / scale:.0f} um at "
          f"({window.left / scale:.0f}, {window.bottom / scale:.0f}); {args.png}, {args.width} x {height} px")
    for index, (label, _) in enumerate(KINDS):
        print(f"  {label}: {counts[index]}")


if __name__ == "__main__":
    main()
