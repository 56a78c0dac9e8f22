#!/usr/bin/env python3
"""Outline and macro placement of upmixer, from the synthesized netlist and the kit's LEF views."""

import argparse
import json
import math
import os
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

# Core outline fixed at RTL freeze: the main run's scan netlist (13,815 um2 of cells) at 49% of the core
# outside the macros and an aspect of 1.4. Revision B keeps it, so the outline no longer follows the netlist.
CORE_WIDTH = 221.346
CORE_HEIGHT = 158.22
CORE_MARGIN = 2.16
HALO = 1.08
STACK_GAP = 0.48
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_CLEARANCE = 0.018

# Columns from west to east. A channel's width is its share of what the macro columns leave.
# Each stack lists its macros from south to north as (instance, orientation, offset east of the column's west edge).
# R0 puts a macro's pins on its west edge, MY on its east edge. Both register-file sets belong to the
# transform engine, so all eight banks face the lane channel.
COLUMNS = [
    {"name": "frame store", "width": 16.72, "top_aligned": True,
     "stack": [[("u_ingest.u_window.u_macro", "MY", 8.36)],
               [("u_ingest.u_frame1.u_macro", "MY", 0.0)],
               [("u_ingest.u_frame0.u_macro", "MY", 0.0)]]},
    {"name": "frame read channel", "channel": 13.0},
    {"name": "banks west", "width": 8.36,
     "stack": [[("u_fft.u_ws0.u_macro", "MY", 0.0)],
               [("u_fft.u_ws1.u_macro", "MY", 0.0)],
               [("u_fft.u_ss0.u_macro", "MY", 0.0)],
               [("u_fft.u_ss1.u_macro", "MY", 0.0)]]},
    {"name": "lane channel", "channel": 30.0, "clock": True},
    {"name": "banks east", "width": 8.36,
     "stack": [[("u_fft.u_ws2.u_macro", "R0", 0.0)],
               [("u_fft.u_ws3.u_macro", "R0", 0.0)],
               [("u_fft.u_ss2.u_macro", "R0", 0.0)],
               [("u_fft.u_ss3.u_macro", "R0", 0.0)]]},
    {"name": "statistics and steering channel", "channel": 30.0},
    {"name": "context and bin statistics", "width": 16.72, "top_aligned": True,
     "stack": [[("u_stats.u_bins.u_macro", "R0", 0.0)],
               [("u_ingest.u_context.u_macro", "R0", 0.0)]]},
    {"name": "overlap-add channel", "channel": 14.0},
    {"name": "tail", "width": 16.72, "top_aligned": True,
     "stack": [[("u_ola.u_tail.u_macro", "R0", 0.0)]]},
]
SPARE = 9.0

SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def netlist_cells(path):
    """Instances of the flat netlist as {name: master}."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
    text = open(path).read()
    for master, name in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = master
    if not cells:
        sys.exit(f"floorplan: no instances found in {path}")
    return cells


def scan_master(master):
    for plain, twin in SCAN_TWINS.items():
        if master.startswith(plain):
            return master.replace(plain, twin, 1)
    return master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="prefix of the outputs: _outline.tcl, _macros.tcl and .json")
    args = parser.parse_args()

    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    sizes = lef_sizes(lefs)
    cells = netlist_cells(args.netlist)

    # Standard-cell area of the scan netlist
    macros = {}
    cell_area = 0.0
    for name, master in cells.items():
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if height > ROW_HEIGHT + 1e-6:
            macros[name] = master
            continue
        width, height = sizes[scan_master(master)]
        cell_area += width * height
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in macros.values())

    core_width, core_height = CORE_WIDTH, CORE_HEIGHT

    placed = [name for column in COLUMNS for row in column.get("stack", []) for name, _, _ in row]
    missing = sorted(set(placed) - set(macros))
    extra = sorted(set(macros) - set(placed))
    if missing or extra:
        sys.exit(f"floorplan: macros in the plan but not in the netlist {missing}, in the netlist but not in the plan {extra}")

    def height_of(column):
        rows = [max(sizes[macros[n]][1] for n, _, _ in row) for row in column["stack"]]
        return sum(rows) + STACK_GAP * (len(rows) - 1)

    stack_height = max(height_of(column) for column in COLUMNS if "stack" in column)
    if stack_height > core_height - 4.0:
        sys.exit(f"floorplan: the macro stacks ({stack_height:.2f} um) no longer fit the frozen core")

    # Channel widths from the budget
    fixed = sum(column["width"] for column in COLUMNS if "width" in column)
    budget = sum(column["channel"] for column in COLUMNS if "channel" in column) + SPARE
    scale = (core_width - fixed) / budget
    if scale < 0.7:
        sys.exit(f"floorplan: core width {core_width:.2f} leaves the channels {scale:.0%} of their budget")

    x = 0.0
    plan = {"core": [CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height],
            "die": [0.0, 0.0, 2 * CORE_MARGIN + core_width, 2 * CORE_MARGIN + core_height],
            "cell_area": round(cell_area, 3), "macro_area": round(macro_area, 3),
            "utilization": round(cell_area / (core_width * core_height - macro_area), 4), "halo": HALO, "columns": [], "macros": {}}
    for column in COLUMNS:
        if "channel" in column:
            width = snap(column["channel"] * (1 + SPARE / (budget - SPARE)) * scale, SITE_WIDTH)
        else:
            width = column["width"]
        left = x
        x += width
        plan["columns"].append({"name": column["name"], "x": [round(CORE_MARGIN + left, 4), round(CORE_MARGIN + left + width, 4)],
                                "clock": column.get("clock", False)})
        if "stack" not in column:
            continue
        y = stack_height - height_of(column) if column.get("top_aligned") else 0.0
        for row in column["stack"]:
            for name, orientation, offset in row:
                plan["macros"][name] = {"master": macros[name], "orientation": orientation,
                                        "location": [round(CORE_MARGIN + left + offset, 4), round(CORE_MARGIN + y, 4)],
                                        "size": list(sizes[macros[name]])}
            # Abutted macros left too little room for the wire to the lowest pin of the upper one.
            y += max(sizes[macros[n]][1] for n, _, _ in row) + STACK_GAP
    # The last column takes what rounding left, so the tail sits on the east edge of the core.
    shift = core_width - x
    last = plan["columns"][-1]
    last["x"] = [round(last["x"][0] + shift, 4), round(last["x"][1] + shift, 4)]
    for name, _, _ in COLUMNS[-1]["stack"][0]:
        plan["macros"][name]["location"][0] = round(plan["macros"][name]["location"][0] + shift, 4)
    plan["stack_top"] = round(CORE_MARGIN + stack_height, 4)

    # Every macro's pin edge sits 18 nm inside the nearest M5 track outside it, as on the east edge of the
    # first clean register-file column. With a track over the middle of the 24 nm pins, the router dropped
    # each pin's via from that one track and left 1,358 shorts and spacing faults along a column, and with
    # the pins midway between tracks it left 25.
    for macro in plan["macros"].values():
        if macro["orientation"] == "MY":
            edge = macro["location"][0] + macro["size"][0]
            shift = (M5_OFFSET - PIN_CLEARANCE - edge) % M5_PITCH
        else:
            edge = macro["location"][0]
            shift = (M5_OFFSET + PIN_CLEARANCE - edge) % M5_PITCH
        if shift > M5_PITCH / 2:
            shift -= M5_PITCH
        if macro["location"][0] + shift < CORE_MARGIN:
            shift += M5_PITCH
        if macro["location"][0] + macro["size"][0] + shift > CORE_MARGIN + core_width:
            shift -= M5_PITCH
        macro["location"][0] = round(macro["location"][0] + shift, 4)

    with open(args.out + ".json", "w") as handle:
        json.dump(plan, handle, indent=1)

    die = " ".join(f"{v:.3f}" for v in plan["die"])
    core = " ".join(f"{v:.3f}" for v in plan["core"])
    with open(args.out + "_outline.tcl", "w") as handle:
        handle.write(f"initialize_floorplan -site asap7sc7p5t -die_area {{{die}}} -core_area {{{core}}}\n")
    lines = []
    for name, macro in sorted(plan["macros"].items()):
        x, y = macro["location"]
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {macro['orientation']}")
    with open(args.out + "_macros.tcl", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"floorplan: cells {cell_area:.0f} um2 with scan, macros {macro_area:.0f} um2, "
          f"core {core_width:.2f} x {core_height:.2f} um, aspect {core_width / core_height:.2f}, channels at {scale:.0%} of their budget")


if __name__ == "__main__":
    main()
