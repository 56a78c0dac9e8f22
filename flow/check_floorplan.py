#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import math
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

# Spare cells, as flow/spares.tcl names and fills them (spare_NN_CELL), and the count that it places on this floorplan
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
SPARE_CLUSTERS = 41
SPARE_REACH = 20.0
SPARE_CONTENTS = {
    "flop": "SDFHx1_ASAP7_75t_R", "hold": "INVx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R", "tiehi": "TIEHIx1_ASAP7_75t_R",
    "inv0": "INVx2_ASAP7_75t_R", "inv1": "INVx2_ASAP7_75t_R",
    "buf0": "BUFx2_ASAP7_75t_R", "buf1": "BUFx2_ASAP7_75t_R",
    "nand0": "NAND2x1_ASAP7_75t_R", "nand1": "NAND2x1_ASAP7_75t_R",
    "nor0": "NOR2x1_ASAP7_75t_R", "nor1": "NOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R", "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R", "ao22": "AO22x1_ASAP7_75t_R",
}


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


def lef_pins(paths):
    """Signal pin directions of every cell: {master: {pin: direction}}."""
    found = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                if not re.search(r"USE (POWER|GROUND)", pin.group(2)) and direction:
                    pins[pin.group(1)] = direction.group(1)
            found[match.group(1)] = pins
    return found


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

    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    sizes = lef_sizes(lefs)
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
    # The spare cells are not part of the scan netlist, so they are counted apart.
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for n, c in scan_cells.items()
                    if n not in macros and not SPARE.match(n) and not c[0].startswith(("TAPCELL", "FILLER", "DECAP")))
    spare_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for n, c in cells.items() if SPARE.match(n))
    free_area = width * height - macro_area
    utilization = cell_area / free_area
    low, high = args.utilization
    judge(low <= utilization <= high,
          f"utilization {utilization:.2%}: {cell_area:.0f} um2 of scan netlist cells, spares aside, over {free_area:.0f} um2 "
          f"of core outside the macros ({low:.0%} to {high:.0%}); {(cell_area + spare_area) / free_area:.2%} with the spare cells")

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
    flops = {n for n, c in cells.items() if c[0].startswith("SDF") and not SPARE.match(n)}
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

    # Spare clusters: count, contents and ties, clock and scan enable, and reach
    clusters = {}
    for name, (master, x, y, orientation, status) in cells.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = (master, x, y, status)
    judge(len(clusters) == SPARE_CLUSTERS, f"{len(clusters)} spare clusters ({SPARE_CLUSTERS})")
    incomplete = [f"spare_{c} {sorted(set(SPARE_CONTENTS) ^ set(found)) or 'masters'}" for c, found in sorted(clusters.items())
                  if set(found) != set(SPARE_CONTENTS) or any(found[cell][0] != SPARE_CONTENTS[cell] for cell in found)]
    loose = [f"spare_{c}_{cell} is {found[cell][3]}" for c, found in sorted(clusters.items()) for cell in found
             if found[cell][3] != "FIXED"]
    judge(not incomplete and not loose, f"every spare cluster holds {len(SPARE_CONTENTS)} fixed cells of its list"
          + (f", but {len(incomplete) + len(loose)} do not, such as {(incomplete + loose)[0]}" if incomplete or loose else ""))

    directions = lef_pins(lefs)
    pin_net = {(inst, pin): net for net, terminals in connections.items() for inst, pin in terminals}
    drivers = {}
    for net, terminals in connections.items():
        drivers[net] = [(inst, pin) for inst, pin in terminals
                        if inst == "PIN" or directions.get(cells.get(inst, ("",))[0], {}).get(pin) == "OUTPUT"]

    def source(net):
        """The port that drives a net through buffers and inverters, if any."""
        for _ in range(64):
            driver = drivers.get(net, [])
            if len(driver) != 1:
                return None
            inst, pin = driver[0]
            if inst == "PIN":
                return pin
            if inst not in buffered:
                return None
            net = pin_net.get((inst, "A"))
        return None

    undriven, wiring = [], []
    for c, found in sorted(clusters.items()):
        for cell, (master, *_) in found.items():
            for pin, direction in directions.get(master, {}).items():
                net = pin_net.get((f"spare_{c}_{cell}", pin))
                if direction == "INPUT" and (net is None or len(drivers.get(net, [])) != 1):
                    undriven.append(f"spare_{c}_{cell}/{pin}")
        if "flop" in found and "hold" in found:
            flop, hold = f"spare_{c}_flop", f"spare_{c}_hold"
            held, output = pin_net.get((hold, "Y")), pin_net.get((flop, "QN"))
            if (held is None or output is None or pin_net.get((flop, "D")) != held or pin_net.get((flop, "SI")) != held
                    or pin_net.get((hold, "A")) != output):
                wiring.append(f"{flop} does not hold its value through {hold}")
            if source(pin_net.get((flop, "CLK"))) != "clk":
                wiring.append(f"{flop} is not clocked from clk")
            if source(pin_net.get((flop, "SE"))) != "scan_en":
                wiring.append(f"{flop} scan enable is not scan_en")
    judge(not undriven, "every spare input pin has a driver" + (f", but {len(undriven)} have none, such as {undriven[0]}" if undriven else ""))
    judge(not wiring, "every spare flop holds its value, on clk and scan_en" + (f", but {len(wiring)} do not: {wiring[0]}" if wiring else ""))

    # Reach: from a register's centre to the centre of the box around a cluster's cells, in a straight line
    centres, on_macro = {}, []
    for c, found in clusters.items():
        shapes = [(x, y, x + sizes[master][0], y + sizes[master][1]) for master, x, y, _ in found.values() if x is not None]
        if shapes:
            centres[c] = ((min(b[0] for b in shapes) + max(b[2] for b in shapes)) / 2,
                          (min(b[1] for b in shapes) + max(b[3] for b in shapes)) / 2)
        on_macro += [f"spare_{c} on {macro}" for left, bottom, right, top in shapes
                     for macro, (x0, y0, x1, y1) in boxes.items() if left < x1 and right > x0 and bottom < y1 and top > y0]
    judge(not on_macro, "no spare cell on a macro" + (f", but {len(on_macro)} are, such as {on_macro[0]}" if on_macro else ""))
    reach = {}
    for name, (master, x, y, _, _) in cells.items():
        if master.startswith(("SDF", "DFF")) and not SPARE.match(name) and x is not None:
            centre_x, centre_y = x + sizes[master][0] / 2, y + sizes[master][1] / 2
            reach[name] = min((math.hypot(centre_x - a, centre_y - b) for a, b in centres.values()), default=math.inf)
    farthest = max(reach, key=reach.get, default=None)
    beyond = sum(1 for distance in reach.values() if distance > SPARE_REACH)
    judge(bool(reach) and beyond == 0,
          f"{len(reach)} registers within {SPARE_REACH:.0f} um of a spare cluster's centre"
          + (f", the farthest {reach[farthest]:.2f} um ({farthest})" if farthest else "")
          + (f", but {beyond} lie beyond" if beyond else ""))
    judge(spare_area < 0.01 * cell_area, f"spare cells {spare_area:.1f} um2, {spare_area / cell_area:.2%} of the scan netlist (under 1%)")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"check_floorplan: {len(lines) - len(failures)} passed, {len(failures)} failed")
    for text in failures[:20]:
        print(f"FAIL {text}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
