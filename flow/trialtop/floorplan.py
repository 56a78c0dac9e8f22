#!/usr/bin/env python3
"""Outline, block origin, top pins, port buffers and feedthrough tracks of the trial top, from the block's abstract."""

import argparse
import json
import math
import re
import sys

# The block's origin and the outline's corners lie on 8.64 um, a multiple of the row height (0.27) and of
# the M1 to M9 track pitches (0.036, 0.048, 0.064, 0.08), so that every block pin and strap sits on the
# top's own tracks.
GRID = 8.64
MARGIN = GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_INSET = 0.54
PIN_DEPTH = 0.084
PIN_WIDTH = 0.024
PIN_CLEARANCE = 0.288

TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M9": (0.116, 0.08)}

# Feedthrough over the block on M9. A top wire keeps the kit's wide-metal spacing of 1.0 um from a
# 1.6 um strap, and two narrow wires need only 0.04 um, so the gaps between straps hold many tracks.
FEEDTHROUGH_BITS = 64
WIRE_WIDTH = 0.04
WIDE_SPACING = 1.0

# Buffer rows, counted outward from the block's edge
BUFFER_WIDTH = 0.27
PORT_ROW = 2
FEEDTHROUGH_ROW = 6
WEST_GAP = 1.08


def parse_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit(f"floorplan: no SIZE in {path}")
    pins, straps = {}, {"VDD": [], "VSS": []}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = tuple(float(v) for v in words[1:5])
                if name in straps:
                    if layer == "M9":
                        straps[name].append(box)
                else:
                    pins.setdefault(name, (layer, box))
    if not pins or not straps["VDD"] or not straps["VSS"]:
        sys.exit(f"floorplan: {path} lacks signal pins or M9 straps")
    return float(size.group(1)), float(size.group(2)), pins, straps


def snap(value, layer, up=False, down=False):
    offset, pitch = TRACKS[layer]
    steps = (value - offset) / pitch
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9) if down else round(steps)
    return round(offset + steps * pitch, 4)


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if y0 <= 1e-6:
        return "south"
    if abs(y1 - height) <= 1e-6:
        return "north"
    if x0 <= 1e-6:
        return "west"
    if abs(x1 - width) <= 1e-6:
        return "east"
    return None


def row_y(core_y, index):
    return round(core_y + index * ROW_HEIGHT, 4)


def site_x(core_x, x):
    return round(core_x + round((x - core_x) / SITE_WIDTH) * SITE_WIDTH, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--out", required=True, help="stem of the plan (.json) and its commands (.tcl)")
    args = parser.parse_args()

    width, height, pins, straps = parse_lef(args.lef)
    origin = (MARGIN, MARGIN)
    die_width = round(math.ceil((width + 2 * MARGIN) / (4 * SITE_WIDTH)) * 4 * SITE_WIDTH, 4)
    die_height = round(height + 2 * MARGIN, 4)
    if abs(die_height / ROW_HEIGHT - round(die_height / ROW_HEIGHT)) > 1e-6:
        sys.exit("floorplan: the block's height is no whole number of rows")
    core = (CORE_INSET, CORE_INSET, round(die_width - CORE_INSET, 4), round(die_height - CORE_INSET, 4))
    block_box = (origin[0], origin[1], round(origin[0] + width, 4), round(origin[1] + height, 4))

    # Top pins opposite the block's, same edge, layer and order
    top_pins, buffers = [], []
    edges = {}
    for name, (layer, box) in pins.items():
        edge = edge_of(box, width, height)
        if edge is None or edge == "east":
            sys.exit(f"floorplan: block pin {name} is not on the north, south or west edge")
        edges.setdefault(edge, []).append(name)
        x0, y0, x1, y1 = box
        if edge in ("north", "south"):
            x = round(origin[0] + (x0 + x1) / 2, 4)
            if abs(snap(x, layer) - x) > 1e-6:
                sys.exit(f"floorplan: block pin {name} lands off the top's {layer} tracks at x = {x}")
            y = die_height - PIN_DEPTH / 2 if edge == "north" else PIN_DEPTH / 2
            pin_size = (PIN_WIDTH, PIN_DEPTH)
            block_pin = (x, origin[1] + (y0 + y1) / 2)
        else:
            y = round(origin[1] + (y0 + y1) / 2, 4)
            if abs(snap(y, layer) - y) > 1e-6:
                sys.exit(f"floorplan: block pin {name} lands off the top's {layer} tracks at y = {y}")
            x = PIN_DEPTH / 2
            pin_size = (PIN_DEPTH, PIN_WIDTH)
            block_pin = (origin[0] + (x0 + x1) / 2, y)
        top_pins.append({"name": name, "edge": edge, "layer": layer, "x": round(x, 4), "y": round(y, 4),
                         "size": pin_size})

        # Buffer beside the block pin, in the margin between it and the top pin
        if edge == "north":
            by = row_y(block_box[3], PORT_ROW)
            bx = site_x(core[0], block_pin[0] - BUFFER_WIDTH / 2)
        elif edge == "south":
            by = row_y(block_box[1], -PORT_ROW - 1)
            bx = site_x(core[0], block_pin[0] - BUFFER_WIDTH / 2)
        else:
            by = row_y(core[1], round((block_pin[1] - core[1]) / ROW_HEIGHT - 0.5))
            bx = site_x(core[0], block_box[0] - WEST_GAP - BUFFER_WIDTH)
        buffers.append({"port": name, "name": f"port_buffer_{re.sub(r'[][]', '_', name).strip('_')}",
                        "cell": "BUFx2_ASAP7_75t_R", "x": bx, "y": by})

    # The clock gets a BUFx4, for a sharp edge at the block's clock pin
    for buffer in buffers:
        if buffer["port"] == "clk":
            buffer["cell"] = "BUFx4_ASAP7_75t_R"

    # Feedthrough tracks: the gaps from each VDD strap to the next VSS strap, east of the VDD strap
    vdd = sorted(s for s in straps["VDD"])
    vss = sorted(s for s in straps["VSS"])
    gaps = []
    for box in vdd:
        following = [other for other in vss if other[0] > box[2]]
        if not following:
            continue
        left = origin[0] + box[2]
        right = origin[0] + following[0][0]
        first = snap(left + WIDE_SPACING + WIRE_WIDTH / 2, "M9", up=True)
        last = snap(right - WIDE_SPACING - WIRE_WIDTH / 2, "M9", down=True)
        gaps.append({"vdd_edge": round(left, 4), "vss_edge": round(right, 4), "first": first, "last": last})
    if not gaps:
        sys.exit("floorplan: no gap between a VDD and a VSS strap")
    # One gap in the middle carries two bits on its first and last legal tracks, beside the VDD and the
    # VSS strap. The other gaps share the rest, spread over their width.
    beside = len(gaps) // 2
    others = [index for index in range(len(gaps)) if index != beside]
    rest = FEEDTHROUGH_BITS - 2
    counts = {index: rest // len(others) + (1 if position < rest % len(others) else 0)
              for position, index in enumerate(others)}
    counts[beside] = 2
    feedthrough = []
    bit = 0
    pitch = TRACKS["M9"][1]
    for index, gap in enumerate(gaps):
        count = counts[index]
        steps = round((gap["last"] - gap["first"]) / pitch)
        for position in range(count):
            if index == beside:
                track = gap["first"] if position == 0 else gap["last"]
            else:
                track = round(gap["first"] + round(steps * (position + 1) / (count + 1)) * pitch, 4)
            feedthrough.append({"bit": bit, "track": track, "gap": index,
                                "beside": ("VDD" if position == 0 else "VSS") if index == beside else None})
            bit += 1

    # A feedthrough pin takes the M5 track nearest its M9 track that keeps clear of the block's pins.
    taken = {edge: [pin["x"] for pin in top_pins if pin["edge"] == edge] for edge in ("north", "south")}
    for entry in feedthrough:
        for edge, direction in (("south", "in"), ("north", "out")):
            x = snap(entry["track"], "M5")
            for step in sorted(range(-40, 41), key=abs):
                candidate = round(x + step * TRACKS["M5"][1], 4)
                if all(abs(candidate - other) > PIN_CLEARANCE - 1e-6 for other in taken[edge]):
                    x = candidate
                    break
            else:
                sys.exit(f"floorplan: no free M5 track near {entry['track']} on the {edge} edge")
            taken[edge].append(x)
            name = f"thru_{direction}[{entry['bit']}]"
            y = PIN_DEPTH / 2 if edge == "south" else die_height - PIN_DEPTH / 2
            top_pins.append({"name": name, "edge": edge, "layer": "M5", "x": x, "y": round(y, 4),
                             "size": (PIN_WIDTH, PIN_DEPTH)})
            by = row_y(block_box[1], -FEEDTHROUGH_ROW - 1) if edge == "south" else row_y(block_box[3], FEEDTHROUGH_ROW)
            buffers.append({"port": name, "name": f"thru_buffer_{direction}_{entry['bit']}", "cell": "BUFx2_ASAP7_75t_R",
                            "x": site_x(core[0], x - BUFFER_WIDTH / 2), "y": by})

    strap_span = (round(origin[1] + min(box[1] for box in vdd + vss), 4), round(origin[1] + max(box[3] for box in vdd + vss), 4))
    plan = {"die": [0, 0, die_width, die_height], "strap_span": list(strap_span), "core": list(core), "origin": list(origin), "block": list(block_box),
            "pins": top_pins, "buffers": buffers, "gaps": gaps, "beside_gap": beside, "feedthrough": feedthrough,
            "edges": {edge: len(names) for edge, names in edges.items()}}
    with open(args.out + ".json", "w") as handle:
        json.dump(plan, handle, indent=1)

    with open(args.out + "_outline.tcl", "w") as handle:
        handle.write(f"# generated by flow/trialtop/floorplan.py from {args.lef}\n"
                     f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}}"
                     f" -core_area {{{' '.join(map(str, core))}}} -site asap7sc7p5t\n")
    lines = [f"# generated by flow/trialtop/floorplan.py from {args.lef}",
             f"set block_origin {{{origin[0]} {origin[1]}}}"]
    lines.append("set top_pins {")
    for pin in top_pins:
        lines.append(f"    {{{pin['name']} {pin['layer']} {pin['x']} {pin['y']} {pin['size'][0]} {pin['size'][1]}}}")
    lines.append("}")
    lines.append("set port_buffers {")
    for buffer in buffers:
        lines.append(f"    {{{buffer['port']} {buffer['name']} {buffer['cell']} {buffer['x']} {buffer['y']}}}")
    lines.append("}")
    lines.append(f"set beside_gap {{{gaps[beside]['vdd_edge']} {gaps[beside]['vss_edge']}}}")
    lines.append(f"set strap_span {{{strap_span[0]} {strap_span[1]}}}")
    lines.append("set feedthrough_tracks {")
    for entry in feedthrough:
        lines.append(f"    {{{entry['bit']} {entry['track']} {entry['beside'] or '-'}}}")
    lines.append("}")
    with open(args.out + ".tcl", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"floorplan: die {die_width} x {die_height} um, block at {origin}, {len(top_pins)} pins, "
          f"{len(buffers)} buffers, {len(feedthrough)} feedthrough bits in {len(gaps)} gaps")


if __name__ == "__main__":
    main()
