#!/usr/bin/env python3
# ============================================================================
# merge_gds.py  Routed DEF and kit cell layouts into one GDS
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF files are named here, not through a technology file, whose
    # paths count from the DEF's folder and lose the vias when they miss.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = args.map
    config.read_all_layers = False
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # Cells from the LEF views are emptied and filled again from the kit's
    # layouts, which the reader merges into cells of the same name. The vias
    # of the routing stay as they were drawn from the DEF.
    abstracts = [cell for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
    placed = [cell.name for cell in abstracts]
    for cell in abstracts:
        cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only the tree under the top cell is written.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # Some bit cells inside the SRAM layouts are empty in the kit itself, so
    # only the cells that the DEF places are held to having a layout.
    missing = [name for name in placed if result.cell(name) is None or result.cell(name).is_empty()]
    for name in missing:
        print(f"merge_gds: no layout for cell {name}")
    orphans = [cell.name for cell in result.each_cell()
               if cell.name != args.top and cell.parent_cells() == 0]
    for name in orphans:
        print(f"merge_gds: cell {name} is placed nowhere")
    if missing or orphans:
        sys.exit(1)

    # Without dates, so that two builds of one layout give the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(args.out, save)
    print(f"merge_gds: {args.out} with {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
