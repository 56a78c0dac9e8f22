#!/usr/bin/env python3
"""Streams the trial top's DEF to GDS, with the kit's cell layouts and the block's own GDS in place of their LEF views."""

import os
import sys

import klayout.db as db


def main():
    def_path, gds_path = sys.argv[1], sys.argv[2]
    platform = os.environ["PLATFORM_DIR"]
    block_gds = os.environ["BLOCK_GDS"]

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + [os.environ["BLOCK_LEF"]]
    options.lefdef_config.read_lef_with_def = False
    # The kit's layer map stops at M9 and V9, and the top's supply straps and pins are on Pad (96).
    mapping = options.lefdef_config.layer_map.to_string()
    options.lefdef_config.layer_map = db.LayerMap.from_string(
        mapping + "\nPad : 96/0\nPad.LABEL : 96/2\nPad.PIN : 96/251")

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}
    if "upmixer" not in used:
        sys.exit("merge_gds: the DEF does not place the block")

    # The kit's cells, then the block as released, replace their LEF views
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in os.environ["CELL_GDS"].split() + [block_gds]:
        layout.read(path, merge)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    block = layout.cell("upmixer")
    if block is None or block.bbox().empty():
        sys.exit(f"merge_gds: {block_gds} gave the block no layout")
    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f"merge_gds: cells without layout: {empty[:10]}")

    layout.write(gds_path)
    print(f"merge_gds: {gds_path} with {len(used)} cells, the block from {block_gds}")


if __name__ == "__main__":
    main()
