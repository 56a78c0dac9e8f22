#!/usr/bin/env python3
"""Streams the final DEF to GDS, with the kit's standard-cell layouts in place of their LEF views."""

import os
import sys

import klayout.db as db


def main():
    def_path, gds_path = sys.argv[1], sys.argv[2]
    platform = os.environ["PLATFORM_DIR"]

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # Standard cells from the kit's GDS replace the LEF views of the same name
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in os.environ["CELL_GDS"].split():
        layout.read(path, merge)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # The kit ships no layout for its SRAM and register-file macros, so they stay empty cells, as in a
    # stock block of the kit. Any other cell without layout stops the merge.
    macros = {os.path.splitext(os.path.basename(path))[0] for path in os.environ["MACRO_LEFS"].split()}
    empty = sorted(name for name in used if layout.cell(name).bbox().empty() and name not in macros)
    if empty:
        sys.exit(f"merge_gds: cells without layout: {empty[:10]}")

    layout.write(gds_path)
    print(f"merge_gds: {gds_path} with {len(used)} cells")


if __name__ == "__main__":
    main()
