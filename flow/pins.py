#!/usr/bin/env python3
"""Pin placement of upmixer by edge, from the ports of the netlist and the floorplan's plan."""

import argparse
import json
import re
import sys

# Vertical pins on the north and south edges, horizontal pins on the west edge
NORTH_SOUTH_LAYER = "M5"
WEST_LAYER = "M4"
TRACK = {"M4": 0.048, "M5": 0.048}
EDGE_CLEARANCE = 3.0


def ports(path):
    """Port bits of the top module in declaration order."""
    text = open(path).read()
    bits = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                bits += [(f"{name}[{i}]", direction) for i in range(min(low, high), max(low, high) + 1)]
            else:
                bits.append((name, direction))
    if not bits:
        sys.exit(f"pins: no ports found in {path}")
    return bits


def on_track(value, track=0.048):
    return round(round(value / track) * track, 3)


def spread(names, start, end, track):
    """Evenly spaced positions on tracks between start and end."""
    if not names:
        return []
    step = (end - start) / len(names)
    if step < 2 * track:
        sys.exit(f"pins: {len(names)} pins do not fit between {start:.2f} and {end:.2f}")
    return [(name, on_track(start + step * (i + 0.5), track)) for i, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True, help="the floorplan's plan (.json)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    die_left, die_bottom, die_right, die_top = plan["die"]
    middle = (die_left + die_right) / 2
    bits = ports(args.netlist)
    names = [name for name, _ in bits]

    def group(prefixes):
        return [n for n in names if any(n == p or n.startswith(p + "[") for p in prefixes)]

    placed = []

    # Frame-store link on the north edge, input stream over the west half and output stream over the east half
    fs_in = group(["fs_in_valid", "fs_in_last", "fs_in_ready", "fs_in_data"])
    fs_out = group(["fs_out_valid", "fs_out_last", "fs_out_ready", "fs_out_data"])
    placed += [(n, NORTH_SOUTH_LAYER, x, die_top) for n, x in
               spread(fs_in, die_left + EDGE_CLEARANCE, middle, TRACK[NORTH_SOUTH_LAYER])]
    placed += [(n, NORTH_SOUTH_LAYER, x, die_top) for n, x in
               spread(fs_out, middle, die_right - EDGE_CLEARANCE, TRACK[NORTH_SOUTH_LAYER])]

    # Job control on the west edge, under the frame store
    job = group(["job_cmd_valid", "job_cmd_ready", "job_cmd_pair", "job_done_valid", "job_done_ready",
                 "job_done_pair", "job_done_status", "job_done_stamp"])
    frame_bottom = min(m["location"][1] for n, m in plan["macros"].items() if "u_frame" in n)
    placed += [(n, WEST_LAYER, die_left, y) for n, y in
               spread(job, die_bottom + EDGE_CLEARANCE, frame_bottom - plan["halo"], TRACK[WEST_LAYER])]

    # Clock, reset and tick on the south edge below the lane channel
    lane = next(c for c in plan["columns"] if c["clock"])
    lane_middle = sum(lane["x"]) / 2
    for name, offset in (("rst_n", -1.0), ("clk", 0.0), ("ref_tick", 1.0), ("scan_en", 2.0)):
        placed.append((name, NORTH_SOUTH_LAYER, on_track(lane_middle + offset), die_bottom))

    # Scan on the south edge, each chain's input and output together, chain i in the i-th strip from the west
    chains = len(group(["scan_in"]))
    strip = (die_right - die_left - 2 * EDGE_CLEARANCE) / chains
    for i in range(chains):
        centre = die_left + EDGE_CLEARANCE + strip * (i + 0.5)
        if abs(centre - lane_middle - 0.5) < 3.5:
            centre = lane_middle + 0.5 + 3.5 * (1 if centre >= lane_middle + 0.5 else -1)
        for name, offset in ((f"scan_in[{i}]", -0.288), (f"scan_out[{i}]", 0.288)):
            placed.append((name, NORTH_SOUTH_LAYER, on_track(centre + offset), die_bottom))

    left = sorted(set(names) - {p[0] for p in placed})
    for edge in {(layer, y if layer == NORTH_SOUTH_LAYER else x) for _, layer, x, y in placed}:
        along = sorted(x if edge[0] == NORTH_SOUTH_LAYER else y for _, layer, x, y in placed
                       if (layer, y if layer == NORTH_SOUTH_LAYER else x) == edge)
        if any(b - a < 2 * TRACK[edge[0]] - 1e-6 for a, b in zip(along, along[1:])):
            sys.exit(f"pins: pins closer than two tracks on the edge at {edge}")
    if left:
        sys.exit(f"pins: no edge for {left}")

    with open(args.out, "w") as handle:
        for name, layer, x, y in placed:
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
    with open(args.out.rsplit(".", 1)[0] + ".json", "w") as handle:
        json.dump({name: {"layer": layer, "x": x, "y": y} for name, layer, x, y in placed}, handle, indent=0)
    print(f"pins: {len(placed)} placed")


if __name__ == "__main__":
    main()
