#!/usr/bin/env python3
"""Aspect ratio of the die outline in a DEF."""
import argparse
import re
import sys

import layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--target", type=float, default=1.4, help="width over height")
    parser.add_argument("--tolerance", type=float, default=0.05, help="relative")
    args = parser.parse_args()

    lines = layout.read_def(args.def_file)
    scale = layout.units(lines)
    area = next((line for line in lines if line.split()[:1] == ["DIEAREA"]), None)
    if area is None:
        sys.exit(f"ASPECT FAIL {args.def_file}: no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})

    # Two corners, or four points of which only two x and two y values differ, make a rectangle.
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        sys.exit(f"ASPECT FAIL {args.def_file}: outline is not a rectangle: {area.strip()}")
    width = (xs[1] - xs[0]) / scale
    height = (ys[1] - ys[0]) / scale
    ratio = width / height
    low = args.target * (1 - args.tolerance)
    high = args.target * (1 + args.tolerance)
    verdict = "PASS" if low <= ratio <= high else "FAIL"
    print(f"ASPECT {verdict} {args.def_file}: die {width:.3f} x {height:.3f} um, width over height {ratio:.3f} "
          f"({low:.2f} to {high:.2f})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
