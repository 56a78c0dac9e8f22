#!/usr/bin/env python3
"""Lists the mask layers in which a metal-fix GDS differs from its base GDS."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may touch: the metals and the vias between them
ROUTING = re.compile(r"^[MV]\d+$")


def layer_names(platform):
    """Names of the kit's layers by (layer, datatype): the layer properties first, then the technology's
    layer map for the layers that they leave unnamed (such as the die area)."""
    names = {}
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    for entry in ElementTree.parse(properties).iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        name = " ".join((entry.findtext("name") or "").split())
        name = re.sub(r"^\d+ / \d+ ", "", name)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(technology).read()):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        sys.exit(f"MASKS FAIL no layer names in {properties} or {technology}")
    return names


def routing(name):
    return bool(name) and bool(ROUTING.match(re.split(r"[ .]", name)[0]))


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"MASKS FAIL missing file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"MASKS FAIL {path} has {len(tops)} top cells, {[cell.name for cell in tops][:5]}")
    return layout, tops[0]


def texts(layout, top, index):
    """Labels of a layer, flattened, as (text, x, y)."""
    if index is None:
        return []
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return sorted((text.string, text.trans.disp.x, text.trans.disp.y) for text in db.Texts(shapes).each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the base revision")
    parser.add_argument("fix", help="GDS of its metal fix")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="the kit's platform folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="file for the table as well")
    args = parser.parse_args()
    if not args.platform:
        sys.exit("MASKS FAIL no platform folder: give --platform or set PLATFORM_DIR")

    start = time.time()
    names = layer_names(args.platform)
    base, base_top = read(args.base)
    fix, fix_top = read(args.fix)
    if abs(base.dbu - fix.dbu) > 1e-12:
        sys.exit(f"MASKS FAIL database units differ: {base.dbu} and {fix.dbu}")

    # Each layer, flattened from the top cell, as the XOR of the two layouts. The shape store keeps the
    # cells' hierarchy, so that the shared standard cells are compared once and not at every placement.
    store = db.DeepShapeStore()
    store.threads = args.threads
    specs = sorted({(info.layer, info.datatype) for layout in (base, fix) for info in
                    (layout.get_info(index) for index in layout.layer_indexes())})
    rows = []
    for layer, datatype in specs:
        regions, labels = [], []
        for layout, top in ((base, base_top), (fix, fix_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
            labels.append(texts(layout, top, index))
        difference = regions[0] ^ regions[1]
        changed = not difference.is_empty() or labels[0] != labels[1]
        area = difference.area() * base.dbu * base.dbu
        rows.append((layer, datatype, names.get((layer, datatype), ""), regions[0].count(), regions[1].count(),
                     difference.count(), area, len(labels[0]), len(labels[1]), changed))

    # Table
    lines = [f"{'layer':9} {'name':20} {'base shapes':>12} {'fix shapes':>12} {'xor shapes':>10} {'xor um2':>10} "
             f"{'labels':>11}  verdict"]
    for layer, datatype, name, base_count, fix_count, count, area, base_labels, fix_labels, changed in rows:
        verdict = "unchanged"
        if changed:
            verdict = "changed" if routing(name) else "CHANGED, not a metal or via layer"
        lines.append(f"{f'{layer}/{datatype}':9} {name or '(unnamed)':20} {base_count:12d} {fix_count:12d} {count:10d} "
                     f"{area:10.3f} {f'{base_labels}/{fix_labels}':>11}  {verdict}")
    changed = [f"{row[2] or '(unnamed)'} {row[0]}/{row[1]}" for row in rows if row[-1]]
    forbidden = [f"{row[2] or '(unnamed)'} {row[0]}/{row[1]}" for row in rows if row[-1] and not routing(row[2])]
    lines.append(f"{len(rows)} layers compared in {time.time() - start:.0f} s: {len(changed)} changed"
                 + (f" ({', '.join(changed)})" if changed else "") + f", {len(rows) - len(changed)} unchanged")
    if forbidden:
        lines.append(f"MASKS FAIL {len(forbidden)} layers other than metal and via changed: {', '.join(forbidden)}")
    else:
        lines.append(f"MASKS PASS only metal and via layers changed between {args.base} and {args.fix}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if forbidden else 0)


if __name__ == "__main__":
    main()
