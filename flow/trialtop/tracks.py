#!/usr/bin/env python3
"""Feedthrough tracks over the block and the V9 vias from the Pad straps to the block's straps, from the routed DEF."""

import argparse
import json
import re
import sys

M9_HALF_WIDTH = 0.02
WIDE_SPACING = 1.0


def fail(message):
    print(f"TRACKS FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="the floorplan's plan (.json)")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    text = open(args.def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    span = plan["strap_span"]

    # M9 straps of the block in top coordinates, from the gaps of the plan
    straps = []
    for gap in plan["gaps"]:
        straps.append(("VDD", gap["vdd_edge"]))
        straps.append(("VSS", gap["vss_edge"]))

    # Each feedthrough bit's crossing: the M9 segment that runs the length of the straps
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        fail(f"{args.def_path} has no NETS section")
    crossing = {}
    for body in re.split(r"\n\s*-\s+", nets.group(1))[1:]:
        name = body.split()[0]
        ends = re.findall(r"\(\s*thru_buffer_(in|out)_(\d+)\s+[AY]\s*\)", body.split("+")[0])
        if len(ends) != 2 or {end[0] for end in ends} != {"in", "out"}:
            continue
        bit = int(ends[0][1])
        spans = []
        for x, y0, y1 in re.findall(r"M9 \( (\d+) (\d+) \) \( \* (\d+) \)", body):
            low, high = sorted((int(y0) / scale, int(y1) / scale))
            if low <= span[0] and high >= span[1]:
                spans.append(int(x) / scale)
        crossing[bit] = spans

    rows = []
    failures = []
    for entry in plan["feedthrough"]:
        bit = entry["bit"]
        spans = crossing.get(bit, [])
        if len(spans) != 1:
            failures.append(f"bit {bit} crosses the block on {len(spans)} M9 segments")
            continue
        x = spans[0]
        nearest = min(straps, key=lambda strap: abs(strap[1] - x))
        spacing = abs(nearest[1] - x) - M9_HALF_WIDTH
        rows.append((bit, entry["gap"], x, nearest[0], spacing, entry["beside"]))
        if spacing < WIDE_SPACING - 1e-6:
            failures.append(f"bit {bit} at x = {x:.3f} um lies {spacing:.3f} um from a {nearest[0]} strap")
        if entry["beside"]:
            if abs(x - entry["track"]) > 1e-6 or nearest[0] != entry["beside"]:
                failures.append(f"bit {bit} crosses at x = {x:.3f} um, not on its planned first track "
                                f"{entry['track']:.3f} um beside {entry['beside']}")

    # V9 arrays by net, with their cuts
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    vias = {}
    definitions = {name: body.count("RECT V9 ") for name, body in re.findall(r"^\s*-\s+(V9_ARRAY\S*)(.*?);\s*$", text, re.M | re.S)}
    if special:
        for body in re.split(r"\n\s*-\s+", special.group(1))[1:]:
            net = body.split()[0]
            for x, via in re.findall(r"\(\s*(\d+)\s+\d+\s*\)\s+(V9_ARRAY\S*)", body):
                where = "block" if plan["block"][0] < int(x) / scale < plan["block"][2] else "margin"
                arrays, total = vias.get((net, where), (0, 0))
                vias[(net, where)] = (arrays + 1, total + definitions[via])

    print(f"{args.label}: feedthrough crossings over the block")
    print(f"{'bit':>4} {'gap':>4} {'x (um)':>9} {'nearest':>8} {'spacing (um)':>13}  planned")
    for bit, gap, x, net, spacing, beside in rows:
        print(f"{bit:4} {gap:4} {x:9.3f} {net:>8} {spacing:13.3f}  {('first track beside ' + beside) if beside else ''}")
    for net, where in sorted(vias):
        print(f"V9 {net} onto the {where}'s M9 straps: {vias[(net, where)][0]} arrays, {vias[(net, where)][1]} cuts")
    if not vias:
        failures.append("no V9 array on any supply net")
    if failures:
        for line in failures[:20]:
            print(f"  {line}")
        fail(f"{args.label}: {len(failures)} faults")
    closest = min(rows, key=lambda row: row[4])
    print(f"TRACKS PASS {args.label}: {len(rows)} bits cross on M9, the nearest {closest[4]:.3f} um from a "
          f"{closest[3]} strap; the planned bits beside VDD and VSS are on their first legal tracks")


if __name__ == "__main__":
    main()
