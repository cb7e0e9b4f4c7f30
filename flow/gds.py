#!/usr/bin/env python3
"""GDS of the routed design: the DEF with each cell's and the SRAM's own layout in place of its LEF view."""
import argparse
import os

import klayout.db as db

# drawing and pin datatypes of li1 to met5
METALS = (67, 68, 69, 70, 71, 72)
PIN, DRAWING = 16, 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEFs relative to the DEF's folder, and a via whose LEF is not found is left
    # out with only a warning. Every LEF is therefore given by its full path.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    # The SRAM's LEF has no FOREIGN line, so every macro is taken from the GDS files by its name.
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Pin shapes come out on the pin datatype only. They are copied to drawing so that the block's own wires
    # reach them in the decks and at the next level.
    for number in METALS:
        source = layout.find_layer(number, PIN)
        if source is None:
            continue
        top.shapes(layout.layer(number, DRAWING)).insert(top.shapes(source))

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
    if empty:
        raise SystemExit(f"gds: {len(empty)} cells without a layout, first {empty[:3]}")
    layout.write(args.output)
    print(f"gds: {args.output}, top {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
