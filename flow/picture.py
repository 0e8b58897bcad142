#!/usr/bin/env python3
"""Layout picture of a placed or final level, one colour for each unit"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from geometry import env_list, lef_sizes

# Colour of each unit; cells outside the units are grey
COLOURS = {
    "u_syndrome": 0xE6194B, "u_encoder": 0x3CB44B, "u_kes": 0x4363D8, "u_chien_forney": 0xF58231,
    "u_read_context": 0x911EB4, "u_wq": 0x42D4F4, "u_rq": 0xF032E6, "u_corrector": 0xBFEF45,
    "u_slice_ctrl": 0xFABED4,
    "u_request_dist": 0x3CB44B, "u_response_merge": 0x4363D8, "u_csr": 0xF58231, "u_clamps": 0xE6194B,
    "u_slice_clock": 0xFFE119,
}
OTHER = 0x9A9A9A
MACRO = 0xFFFFFF


def read_def(path):
    """Die box, and each placed component as (name, master, x, y, orientation), in microns."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                      text, re.M).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                        section, re.M)
    return die, [(name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation)
                 for name, master, x, y, orientation in placed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    sizes = lef_sizes(env_list("CELL_LEFS") + env_list("MACRO_LEFS") + env_list("BLOCK_LEFS"))
    die, components = read_def(args.def_file)

    # Draw every cell as its box, on the layer of its unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    counts = {}
    for name, master, x, y, orientation in components:
        if master not in sizes:
            sys.exit(f"picture.py: no size for {master}")
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        is_macro = not master.endswith(("_R", "_L", "_SL"))
        unit = "macros" if is_macro else re.sub(r"\d+$", "", name.split("/")[0]) if "/" in name else "other"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0)
        counts[unit] = counts.get(unit, 0) + 1
        top.shapes(layers[unit]).insert(db.DBox(x, y, x + width, y + height))
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DBox(*die))

    # Render with a filled colour for each unit and outlines for the macros and the die
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for unit, layer in list(layers.items()) + [("die", outline)]:
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        colour = MACRO if unit in ("macros", "die") else COLOURS.get(unit, OTHER)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if unit in ("macros", "die") else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(1.0, 1.0))
    height = int(args.width * (die[3] - die[1] + 2) / (die[2] - die[0] + 2))
    view.save_image(args.png_file, args.width, height)
    for unit in sorted(counts, key=lambda unit: -counts[unit]):
        colour = "white outline" if unit == "macros" else f"#{COLOURS.get(unit, OTHER):06X}"
        print(f"{unit:<16} {counts[unit]:>7} {colour}")
    print(f"wrote {args.png_file}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
