#!/usr/bin/env python3
"""Feed points of the top's Pad straps on the block's M9 straps, as sign-off's [power] sources."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from ir_layers import def_units, feed_points  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="routed layout as DEF")
    parser.add_argument("--vdd", type=float, required=True, help="y of VDD's first feed row in um")
    parser.add_argument("--vss", type=float, required=True, help="y of VSS's first feed row in um")
    parser.add_argument("--pitch", type=float, default=21.6)
    args = parser.parse_args()
    units = def_units(args.layout)
    print("[power.sources]")
    for net, first in (("VDD", args.vdd), ("VSS", args.vss)):
        boxes = feed_points(args.layout, net, first, args.pitch)
        points = [f'["M9", {(x0 + x1) / 2 / units:.3f}, {(y0 + y1) / 2 / units:.3f}]' for _, x0, y0, x1, y1 in boxes]
        rows = [", ".join(points[index:index + 4]) for index in range(0, len(points), 4)]
        print(f"{net} = [\n    " + ",\n    ".join(rows) + ",\n]")


if __name__ == "__main__":
    main()
