#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys

UTILIZATION = (0.48, 0.50)
SLVT_SHARE = 0.28
CHAINS = 16
TOP_LAYER = "M7"
ORIENTATIONS = {"N": "R0", "FN": "MY"}
EDGES = {"fs_in_": "north west", "fs_out_": "north east", "job_": "west",
         "clk": "south", "rst_n": "south", "ref_tick": "south", "scan_": "south"}


def unescape(name):
    return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def sections(path):
    """The DEF's header values and its COMPONENTS, PINS and NETS statements."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    found = {"units": units, "die": die}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"no {name} section")
        found[name] = [" ".join(s.split()) for s in match.group(1).split(";") if s.strip().startswith("-")]
    return found


def components(statements, units):
    cells = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, status, x, y, orientation = match.groups()
            cells[unescape(name)] = (master, int(x) / units, int(y) / units, orientation, status)
        else:
            master = statement.split()[2]
            cells[unescape(statement.split()[1])] = (master, None, None, None, "UNPLACED")
    return cells


def pins(statements, units):
    found = {}
    for statement in statements:
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        found[name] = (layer.group(1) if layer else None,
                       int(place.group(1)) / units if place else None, int(place.group(2)) / units if place else None)
    return found


def nets(statements):
    found = {}
    for statement in statements:
        name = unescape(statement.split()[1])
        found[name] = [(unescape(i), unescape(p)) for i, p in re.findall(r"\( (\S+) (\S+) \)", statement)]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed and stitched layout")
    parser.add_argument("--scan-def", required=True, help="the scan netlist before placement, for utilization")
    parser.add_argument("--plan", required=True, help="the floorplan's plan (.json)")
    parser.add_argument("--settings", nargs="+", required=True, help="flow scripts that set the routing layers")
    parser.add_argument("--report", required=True)
    parser.add_argument("--utilization", nargs=2, type=float, default=UTILIZATION, metavar=("LEAST", "MOST"),
                        help="bounds of the scan netlist's utilization, as shares")
    args = parser.parse_args()

    failures = []
    lines = []

    def judge(ok, text):
        lines.append(("PASS " if ok else "FAIL ") + text)
        if not ok:
            failures.append(text)

    sizes = lef_sizes([os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split())
    plan = json.load(open(args.plan))
    placed = sections(args.placed)
    cells = components(placed["COMPONENTS"], placed["units"])
    missing = sorted({c[0] for c in cells.values()} - set(sizes))
    if missing:
        sys.exit(f"check_floorplan: no LEF size for {missing[:5]}")

    # Outline
    die = placed["die"]
    judge(all(abs(a - b) < 1e-3 for a, b in zip(die, plan["die"])), f"die {die} is the plan's {plan['die']}")
    core_left, core_bottom, core_right, core_top = plan["core"]
    width, height = core_right - core_left, core_top - core_bottom
    judge(1.3 <= width / height <= 1.5, f"core {width:.2f} x {height:.2f} um, aspect {width / height:.2f} (1.3 to 1.5)")

    # Utilization of the scan netlist
    scan_cells = components(sections(args.scan_def)["COMPONENTS"], placed["units"])
    macros = {n: c for n, c in cells.items() if sizes[c[0]][1] > 0.27 + 1e-6}
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for n, c in scan_cells.items()
                    if n not in macros and not c[0].startswith(("TAPCELL", "FILLER", "DECAP")))
    utilization = cell_area / (width * height - macro_area)
    low, high = args.utilization
    judge(low <= utilization <= high,
          f"utilization {utilization:.1%}: {cell_area:.0f} um2 of scan netlist cells over {width * height - macro_area:.0f} um2 "
          f"of core outside the macros ({low:.0%} to {high:.0%})")

    # Macros
    judge(len(macros) == 14, f"{len(macros)} macros placed (14)")
    boxes = {}
    for name, (master, x, y, orientation, status) in sorted(macros.items()):
        w, h = sizes[master]
        boxes[name] = (x, y, x + w, y + h)
        judge(orientation in ORIENTATIONS, f"{name} stands {ORIENTATIONS.get(orientation, orientation)} (R0 or MY)")
        judge(status in ("FIXED", "FIRM"), f"{name} is {status} (FIXED or FIRM)")
        judge(core_left - 1e-3 <= x and x + w <= core_right + 1e-3 and core_bottom - 1e-3 <= y and y + h <= core_top + 1e-3,
              f"{name} lies inside the core")
        pin_edge = "west" if orientation == "N" else "east"
        facing = [c["name"] for c in plan["columns"] if "channel" in c["name"] and
                  abs((c["x"][1] if pin_edge == "west" else c["x"][0]) - (x if pin_edge == "west" else x + w)) < 10]
        judge(bool(facing), f"{name} has its pins on its {pin_edge} edge, facing a channel")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3
            judge(not overlap, f"{first} and {second} do not overlap")

    # Keep-outs: no standard cell within the halo of a macro
    halo = plan["halo"]
    intruders = []
    for name, (master, x, y, orientation, status) in cells.items():
        if name in macros or x is None:
            continue
        w, h = sizes[master]
        for macro, (left, bottom, right, top) in boxes.items():
            if x < right + halo - 1e-3 and x + w > left - halo + 1e-3 and y < top + halo - 1e-3 and y + h > bottom - halo + 1e-3:
                intruders.append(f"{name} at {macro}")
    judge(not intruders, f"no cell within {halo} um of a macro" + (f", but {len(intruders)} are, such as {intruders[0]}" if intruders else ""))
    unplaced = [n for n, c in cells.items() if c[1] is None]
    judge(not unplaced, "every cell is placed" + (f", but {len(unplaced)} are not, such as {unplaced[0]}" if unplaced else ""))

    # Pin sides
    ports = pins(placed["PINS"], placed["units"])
    die_left, die_bottom, die_right, die_top = die
    middle = (die_left + die_right) / 2
    wrong = []
    for name, (layer, x, y) in sorted(ports.items()):
        prefix = next((p for p in EDGES if name.startswith(p)), None)
        if prefix is None or x is None:
            wrong.append(f"{name} (no edge)")
            continue
        edge = ("north" if abs(y - die_top) < 0.5 else "south" if abs(y - die_bottom) < 0.5 else
                "west" if abs(x - die_left) < 0.5 else "east" if abs(x - die_right) < 0.5 else "inside")
        if edge == "north":
            edge += " west" if x < middle else " east"
        if edge != EDGES[prefix]:
            wrong.append(f"{name} on the {edge} edge")
        if name in ("clk", "rst_n", "ref_tick"):
            lane = next(c for c in plan["columns"] if c["clock"])
            if not lane["x"][0] <= x <= lane["x"][1]:
                wrong.append(f"{name} not below the lane channel")
        if layer is None or int(layer[1:]) > int(TOP_LAYER[1:]):
            wrong.append(f"{name} on {layer}")
    judge(not wrong, f"{len(ports)} pins on their edges" + (f", but {len(wrong)} are not, such as {wrong[0]}" if wrong else ""))

    # Routing layers of the flow
    settings = " ".join(open(path).read() for path in args.settings)
    layers = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)(?:\s+-clock\s+M(\d+)-M(\d+))?", settings)
    judge(bool(layers) and all(int(v) <= int(TOP_LAYER[1:]) and int(v) >= 1 for group in layers for v in group if v),
          f"routing layers {layers} within M1 to {TOP_LAYER}")

    # Threshold voltages
    standard = [c[0] for n, c in cells.items() if n not in macros and not c[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    judge(slvt <= SLVT_SHARE * len(standard), f"SLVT {slvt} of {len(standard)} cells, {slvt / len(standard):.1%} (at most {SLVT_SHARE:.0%})")

    # Scan chains, traced from each scan_in to a scan_out
    connections = nets(placed["NETS"])
    loads = {}
    for net, terminals in connections.items():
        for inst, pin in terminals:
            loads.setdefault(net, []).append((inst, pin))
    output_net = {inst: net for net, terminals in connections.items() for inst, pin in terminals if pin == "QN"}
    flops = {n for n, c in cells.items() if c[0].startswith("SDF")}
    buffered = {n for n, c in cells.items() if c[0].startswith(("BUF", "HB", "INV"))}
    buffer_output = {inst: net for net, terminals in connections.items() for inst, pin in terminals if pin == "Y" and inst in buffered}
    lengths = []
    seen = set()
    for chain in range(CHAINS):
        net = next((n for n, t in connections.items() if ("PIN", f"scan_in[{chain}]") in t), None)
        length = 0
        ending = None
        while net is not None:
            # Follow the net through the buffers and inverter pairs that repair put on it
            tree, following, reaches_out = [net], [], False
            for member in tree:
                terminals = connections.get(member, [])
                reaches_out |= ("PIN", f"scan_out[{chain}]") in terminals
                following += [i for i, p in terminals if p == "SI" and i in flops]
                tree += [buffer_output[i] for i, p in terminals if p == "A" and i in buffer_output]
            if reaches_out:
                ending = "scan_out"
                break
            if len(following) != 1:
                ending = f"net {net} with {len(following)} scan inputs"
                break
            flop = following[0]
            if flop in seen:
                ending = f"a loop at {flop}"
                break
            seen.add(flop)
            length += 1
            net = output_net.get(flop)
        lengths.append(length)
        judge(ending == "scan_out", f"chain {chain}: {length} flops from scan_in[{chain}] to {ending or 'nothing'}")
    judge(bool(lengths) and max(lengths) - min(lengths) <= 1, f"chains balanced, {min(lengths)} to {max(lengths)} flops")
    judge(seen == flops, f"{len(seen)} of {len(flops)} scan flops on a chain")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"check_floorplan: {len(lines) - len(failures)} passed, {len(failures)} failed")
    for text in failures[:20]:
        print(f"FAIL {text}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
