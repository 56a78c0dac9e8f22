#!/usr/bin/env python3
"""Picture of a routed trial top's supply over the block, drawn from the merged GDS: the block's outline and
its M9 straps, the top's Pad straps (hatched, so that what lies under them shows), the V9 arrays that join
them, and the top's own M4 and M5 wiring to the block's pins and the M9 feedthrough. Run with the Python
that has the klayout module.

    picture_supply.py --gds 5_finish.gds --block upmixer --out picture.png [--width 1200]
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers of the kit's layer map, and Pad as the top's flow streams it
M4, M5, M9, V9, PAD = (40, 0), (50, 0), (90, 0), (95, 0), (96, 0)

STYLE = [
    # name, source layer, fill, frame, dither pattern (0 solid, 1 hollow, others hatched)
    ("top M4", M4, 0x30c0c0, 0x30c0c0, 0),
    ("top M5", M5, 0x40a040, 0x40a040, 0),
    ("M9", M9, 0x8c8c8c, 0x8c8c8c, 0),
    ("Pad", PAD, 0xe040e0, 0xff60ff, 5),
    ("V9", V9, 0xffd800, 0xffd800, 0),
    ("block outline", None, 0xffffff, 0xffffff, 1),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--block", required=True, help="the block's cell name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--margin", type=float, default=2.0, help="um round the die")
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.gds)
    top = source.top_cell()
    blocks = [inst for inst in top.each_inst() if source.cell(inst.cell_index).name == args.block]
    if len(blocks) != 1:
        sys.exit(f"PICTURE FAIL {args.gds} holds {len(blocks)} instances of {args.block}, not one")

    view = lay.LayoutView()
    view_index = view.create_layout(True)
    picture = view.cellview(view_index).layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    counts = {}
    for name, layer, *_ in STYLE:
        target = picture.layer(len(counts) + 1, 0)
        if layer is None:
            region = db.Region(blocks[0].bbox())
        else:
            found = source.find_layer(*layer)
            if found is None:
                sys.exit(f"PICTURE FAIL {args.gds} has no layer {layer[0]}/{layer[1]} ({name})")
            # The top's own wiring only on M4 and M5, which the block also uses inside
            shapes = top.shapes(found) if name.startswith("top ") else top.begin_shapes_rec(found)
            region = db.Region(shapes)
        if region.is_empty():
            sys.exit(f"PICTURE FAIL {args.gds} draws nothing on {name}")
        cell.shapes(target).insert(region)
        counts[name] = region.count()

    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.select_cell(cell.cell_index(), view_index)
    view.clear_layers()
    for number, (name, _, fill, frame, dither) in enumerate(STYLE, 1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{view_index + 1}"
        node.name = name
        node.fill_color, node.frame_color, node.dither_pattern = fill, frame, dither
        node.width = 2 if name == "block outline" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = top.dbbox().enlarged(args.margin, args.margin)
    view.zoom_box(box)
    height = round(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"PICTURE {args.out}: {args.width} x {height} px; "
          + ", ".join(f"{name} {count} shapes" for name, count in counts.items()))


if __name__ == "__main__":
    main()
