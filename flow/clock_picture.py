#!/usr/bin/env python3
"""Picture of a level's clock tree from its final DEF: trunk, taps, the tree builder's buffers and
the clock gates, each net drawn as straight lines from its driver to its loads (to the nearest
point of a block's edge), with the leaf buffers as boxes and the blocks and die as outlines"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from geometry import env_list, lef_sizes
from picture import read_def

# Kind of a clock cell by its name, and its colour
KINDS = [
    ("trunk", re.compile(r"(^|/)clock_trunk_"), 0xFF3030),
    ("delay", re.compile(r"(^|/)clock_(delay|trunk_band_delay|trunk_gate_delay)"), 0xFFE119),
    ("tap", re.compile(r"(^|/)clock_tap_"), 0xFF9A30),
    ("leaf", re.compile(r"(^|/)clkbuf_leaf_"), 0x4363D8),
    ("tree", re.compile(r"(^|/)clkbuf_"), 0x42D4F4),
    ("balance", re.compile(r"(^|/)clock_balance"), 0xF032E6),
]
GATE = ("gate", 0x3CB44B)
OUTLINE = 0xFFFFFF


def kind_of(name, master):
    """Kind and colour of a clock cell, or None for any other cell"""
    if master.startswith("ICG"):
        return GATE
    for kind, pattern, colour in KINDS:
        if pattern.search(name):
            return kind, colour
    return None


def read_nets(path):
    """Each net as a list of (instance, pin), the port as instance PIN"""
    text = Path(path).read_text()
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    nets = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0]
        head = block.split("+", 1)[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=780)
    parser.add_argument("--port", default="clk_core")
    args = parser.parse_args()

    sizes = lef_sizes(env_list("CELL_LEFS") + env_list("MACRO_LEFS") + env_list("BLOCK_LEFS"))
    die, components = read_def(args.def_file)
    centre = {}
    clock_cells = {}
    blocks = {}
    for name, master, x, y, orientation in components:
        if master not in sizes:
            sys.exit(f"clock_picture.py: no size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre[name] = (x + width / 2, y + height / 2)
        if not master.endswith(("_R", "_L", "_SL")):
            blocks[name] = (x, y, x + width, y + height)
        kind = kind_of(name, master)
        if kind:
            clock_cells[name] = kind
    text = Path(args.def_file).read_text()
    port = re.search(r"- " + re.escape(args.port) + r" \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    if not port:
        sys.exit(f"clock_picture.py: no placed port {args.port}")
    centre["PIN"] = (int(port.group(1)) / units, int(port.group(2)) / units)

    # Lines from each clock driver to its loads; a leaf net is drawn only as its buffer
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock")
    layers = {}
    colours = {}

    def layer(kind, colour):
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0)
            colours[kind] = colour
        return layers[kind]

    counts = {}
    for name, pins in read_nets(args.def_file).items():
        driver = None
        for inst, pin in pins:
            if inst == "PIN" and name == args.port:
                driver = ("PIN", ("trunk", KINDS[0][2]))
            elif inst in clock_cells and pin in ("Y", "GCLK"):
                driver = (inst, clock_cells[inst])
        if driver is None:
            continue
        source, (kind, colour) = driver
        if kind == "leaf":
            continue
        x0, y0 = centre[source]
        width = 1.2 if kind in ("trunk", "delay", "gate") else 0.5
        for inst, pin in pins:
            if inst == source or inst == "PIN" or inst not in centre:
                continue
            x1, y1 = centre[inst]
            if inst in blocks:
                # A block's clock pin lies on its edge: end at the edge's point nearest the driver
                left, bottom, right, upper = blocks[inst]
                x1, y1 = min(max(x0, left), right), min(max(y0, bottom), upper)
            path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)], width)
            top.shapes(layer(kind, colour)).insert(path)
        counts[kind] = counts.get(kind, 0) + 1
    for name, (kind, colour) in clock_cells.items():
        x, y = centre[name]
        size = 2.5 if kind in ("trunk", "tap", "gate", "delay") else 1.5
        top.shapes(layer(kind, colour)).insert(db.DBox(x - size, y - size, x + size, y + size))
    outline = layout.layer(100, 0)
    for box in blocks.values():
        top.shapes(outline).insert(db.DBox(*box))
    top.shapes(outline).insert(db.DBox(*die))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    order = ["leaf", "tree", "balance", "tap", "delay", "gate", "trunk"]
    for kind in ["outline"] + [kind for kind in order if kind in layers]:
        index = outline if kind == "outline" else layers[kind]
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(index).layer}/0@1"
        colour = OUTLINE if kind == "outline" else colours[kind]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if kind == "outline" else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(1.0, 1.0))
    height = int(args.width * (die[3] - die[1] + 2) / (die[2] - die[0] + 2))
    view.save_image(args.png_file, args.width, height)
    for kind in order:
        if kind in colours:
            cells = sum(1 for entry in clock_cells.values() if entry[0] == kind)
            print(f"{kind:<8} {cells:>6} cells {counts.get(kind, 0):>5} nets drawn  #{colours[kind]:06X}")
    print(f"wrote {args.png_file}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
