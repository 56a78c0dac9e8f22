#!/usr/bin/env python3
"""Feed points of the trial top's Pad straps for sign-off's [power.sources]: both ends of every strap and
columns between them, from the routed DEF."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--columns", type=int, default=6, help="feed columns, the outline's edges included")
    parser.add_argument("--inset", type=float, default=1.0, help="distance of the edge columns from the strap ends (um)")
    args = parser.parse_args()

    text = open(args.def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        sys.exit("feed_points: no SPECIALNETS")
    straps = {}
    for body in re.split(r"\n\s*-\s+", special.group(1))[1:]:
        net = body.split()[0]
        for x0, y, x1 in re.findall(r"(?:ROUTED|NEW) Pad \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (?:\*|\d+) \)", body):
            straps.setdefault(net, []).append((int(y) / scale, int(x0) / scale, int(x1) / scale))
    if set(straps) != {"VDD", "VSS"}:
        sys.exit(f"feed_points: Pad straps found on {sorted(straps)}")

    print(f"# Written by flow/trialtop/feed_points.py --columns {args.columns} from the routed top")
    print("[power.sources]")
    for net in ("VDD", "VSS"):
        points = []
        for y, x0, x1 in sorted(straps[net]):
            left, right = x0 + args.inset, x1 - args.inset
            for column in range(args.columns):
                x = left + (right - left) * column / (args.columns - 1)
                points.append(f'["Pad", {x:.3f}, {y:.3f}]')
        rows = [", ".join(points[index:index + 4]) for index in range(0, len(points), 4)]
        print(f"{net} = [\n    " + ",\n    ".join(rows) + ",\n]")


if __name__ == "__main__":
    main()
