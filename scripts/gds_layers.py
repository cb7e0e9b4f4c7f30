#!/usr/bin/env python3
"""Lists the GDS layers whose shapes differ between two layouts of one block, and whether their cells differ."""
import argparse
import sys

import klayout.db as db

# Library cells: standard cells and SRAM macros. Their own layers are compared as placed instances.
LIBRARY_PREFIX = "sky130_"


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds layers: no top cell in {path}")
    return layout, top


def placed_cells(layout, top):
    """Each library cell instance of the top cell, by cell name and placement."""
    found = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(LIBRARY_PREFIX):
            found.append((name, str(instance.trans)))
    return sorted(found)


def drawn(layout, top, layer_index):
    """Shapes of one layer in the top cell and every non-library cell under it, merged."""
    iterator = db.RecursiveShapeIterator(layout, top, layer_index)
    library = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(LIBRARY_PREFIX)]
    if library:
        iterator.unselect_cells(library)
    region = db.Region(iterator)
    region.merge()
    return region


def masked(layout, top, layer_index, window):
    """Every shape of one layer, library cells included, inside a window, merged."""
    iterator = db.RecursiveShapeIterator(layout, top, layer_index, window)
    region = db.Region(iterator)
    region.merge()
    return region & window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    arguments = parser.parse_args()

    base, base_top = read(arguments.base)
    changed, changed_top = read(arguments.changed)
    if base.dbu != changed.dbu:
        sys.exit("gds layers: the two layouts have different database units")

    base_cells = placed_cells(base, base_top)
    changed_cells = placed_cells(changed, changed_top)
    if not base_cells:
        sys.exit("gds layers: no library cells in the base")
    same_cells = base_cells == changed_cells
    print(f"cells: {len(base_cells)} in the base, {len(changed_cells)} in the change, "
          f"{'the same in the same places' if same_cells else 'DIFFERENT'}")

    layers = {}
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = None
    differing = []
    for key in sorted(layers):
        info = db.LayerInfo(*key)
        base_index = base.find_layer(info)
        changed_index = changed.find_layer(info)
        before = drawn(base, base_top, base_index) if base_index is not None else db.Region()
        after = drawn(changed, changed_top, changed_index) if changed_index is not None else db.Region()
        difference = before ^ after
        # A changed wire or via that lies inside a cell's own shape of the same layer leaves the mask as it was,
        # so the whole layer is compared where the wiring differs.
        if not difference.is_empty():
            window = difference.sized(1)
            full_before = masked(base, base_top, base_index, window) if base_index is not None else db.Region()
            full_after = masked(changed, changed_top, changed_index, window) if changed_index is not None else db.Region()
            difference = full_before ^ full_after
        area = difference.area() * base.dbu * base.dbu
        shapes = len(before), len(after)
        print(f"layer {key[0]}/{key[1]}: {shapes[0]} and {shapes[1]} merged wiring shapes, {area:.3f} um2 of the mask differ")
        if not difference.is_empty():
            differing.append(key)

    print("layers that differ: " + (", ".join(f"{layer}/{datatype}" for layer, datatype in differing) or "none"))
    sys.exit(0 if same_cells else 1)


if __name__ == "__main__":
    main()
