"""GDS of a routed level"""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS and merge the cell layouts")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay without a layout")
    args = parser.parse_args()

    # Read the DEF with the kit's layer map; every cell stays empty until its layout is merged
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    used = {layout.cell(index).name for index in top.called_cells()}

    # Merge the layouts, each replacing the empty cell of its name
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        print(f"gds: merging {path}")
        layout.read(path, merge)

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.delete_cell_rec(cell.cell_index())

    # Every used cell needs a layout, but for those that may stay empty
    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty):
            empty.append(name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")

    # Write no time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.gds_file, save)
    print(f"gds: wrote {args.gds_file}, {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
