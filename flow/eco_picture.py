#!/usr/bin/env python3
"""Picture of an ECO's cells in its final DEF: the window around the added cells, with the start
cells in grey (the register block's darker), the added cells in colour and the macros and
blocks as outlines"""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from geometry import env_list, lef_sizes
from picture import read_def

START = 0x5A5A5A
BLOCK_UNIT = 0x8A6A4A
ADDED = 0x42D4F4
ADDED_REGISTER = 0xFFE119
OUTLINE = 0xFFFFFF
MARGIN_UM = 12.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("cells_added", nargs="+", help="files of added instances, one a line")
    parser.add_argument("--unit", default="u_csr", help="the unit that the ECO changes")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    added = set()
    for path in args.cells_added:
        names = {line.strip().replace("\\", "") for line in Path(path).read_text().splitlines()
                 if line.strip() and not line.startswith("#")}
        if not names:
            sys.exit(f"eco_picture.py: no added cell in {path}")
        added |= names
    sizes = lef_sizes(env_list("CELL_LEFS") + env_list("MACRO_LEFS") + env_list("BLOCK_LEFS"))
    die, components = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index + 1, 0)
              for index, kind in enumerate(("start", "unit", "added", "added_register", "outline"))}
    window = db.DBox()
    found = 0
    registers = 0
    for name, master, x, y, orientation in components:
        if master not in sizes:
            sys.exit(f"eco_picture.py: no size for {master}")
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        is_macro = not master.endswith(("_R", "_L", "_SL"))
        if is_macro:
            kind = "outline"
        elif name in added:
            found += 1
            is_register = master.startswith(("DFF", "SDF", "ASYNC_DFF"))
            registers += is_register
            kind = "added_register" if is_register else "added"
            window += box
        elif name.startswith(args.unit + "/"):
            kind = "unit"
        else:
            kind = "start"
        top.shapes(layers[kind]).insert(box)
    if found != len(added):
        sys.exit(f"eco_picture.py: {len(added) - found} of {len(added)} added cells are not placed "
                 f"in {args.def_file}")
    window = window.enlarged(MARGIN_UM, MARGIN_UM) & db.DBox(*die)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    colours = {"start": START, "unit": BLOCK_UNIT, "added": ADDED, "added_register": ADDED_REGISTER,
               "outline": OUTLINE}
    for kind, layer in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = colours[kind]
        props.frame_color = colours[kind]
        props.dither_pattern = 1 if kind == "outline" else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(window)
    height = int(args.width * window.height() / window.width())
    view.save_image(args.png_file, args.width, height)
    print(f"window ({window.left:.1f}, {window.bottom:.1f}) to ({window.right:.1f}, {window.top:.1f}) um")
    print(f"added cells {found} (registers {registers}, #{ADDED_REGISTER:06X}; other #{ADDED:06X}); "
          f"{args.unit} #{BLOCK_UNIT:06X}; other start cells #{START:06X}")
    print(f"wrote {args.png_file}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
