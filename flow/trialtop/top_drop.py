#!/usr/bin/env python3
"""The trial top's share of the static drop: its Pad straps and V9 vias from the feed points to every crossing
of a block strap, with the block's current drawn at the crossings as its cells lie."""

import argparse
import bisect
import re
import sys
import tomllib

import numpy

VOLTS = 0.7
# Ohms a square or a cut, as sign-off takes them for ASAP7, whose technology LEF gives none
SHEET = {"M9": 0.401, "Pad": 0.401}
CUT = {"V9": 6.3}


def fail(message):
    print(f"TOP DROP FAIL {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    place = re.search(r"-\s+u_upmixer\s+upmixer\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", text)
    if not place:
        fail(f"{path} does not place u_upmixer at R0")
    origin = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    cuts = {name: body.count("RECT V9 ") for name, body in re.findall(r"^\s*-\s+(V9_ARRAY\S*)(.*?);\s*$", text, re.M | re.S)}
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        fail(f"{path} has no SPECIALNETS")
    straps, vias = {}, {}
    for body in re.split(r"\n\s*-\s+", special.group(1))[1:]:
        net = body.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) Pad (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", body):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if y0 != y1:
                fail(f"{net}: a Pad strap that is not horizontal")
            straps.setdefault(net, []).append((int(y0) / scale, int(width) / scale, int(x0) / scale, int(x1) / scale))
        for x, y, via in re.findall(r"\(\s*(\d+)\s+(\d+)\s*\)\s+(V9_ARRAY\S*)", body):
            if via not in cuts:
                fail(f"via {via} has no ROWCOL")
            vias.setdefault(net, []).append((int(x) / scale, int(y) / scale, cuts[via]))
    return origin, straps, vias


def read_block_straps(path, origin):
    text = open(path).read()
    found = {}
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^\s*PIN\s+{net}\s*\n(.*?)^\s*END\s+{net}\s*$", text, re.M | re.S)
        if not pin:
            fail(f"{path} has no pin {net}")
        boxes = [tuple(float(v) for v in rect) for rect in
                 re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(1))]
        found[net] = sorted((x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1]) for x0, y0, x1, y1 in boxes)
    return found


def read_block_currents(power_path, def_path, volts, macro_watts):
    """(x, y, amperes) of every instance of the block, at its place in the block's own layout. A macro adds the
    power that the block's sign-off adds to its Liberty figure."""
    watts = {}
    with open(power_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            fail(f"{power_path}: unexpected header")
        column = header.index("total_w")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            watts[words[0].replace("\\", "")] = float(words[column]) + macro_watts.get(words[1], 0.0)
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"{def_path} has no COMPONENTS")
    places = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 components.group(1), re.M):
        places[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    missing = [name for name, power in watts.items() if power > 0 and name not in places]
    if missing:
        fail(f"{len(missing)} instances with power have no place in {def_path}, such as {missing[0]}")
    return [(places[name][0], places[name][1], power / volts) for name, power in watts.items() if power > 0]


def solve(net, pads, vias, block_straps, feeds, currents, origin):
    """Node voltages below the supply; returns the worst crossing's drop in volts, its place and the feed currents."""
    strap_x = [(box[0] + box[2]) / 2 for box in block_straps]
    pad_y = sorted(pad[0] for pad in pads)
    widths = {pad[0]: pad[1] for pad in pads}

    # Crossings with their V9 cuts
    crossings = {}
    for x, y, count in vias:
        strap = min(range(len(strap_x)), key=lambda index: abs(strap_x[index] - x))
        if abs(strap_x[strap] - x) > 0.9:
            continue
        pad = min(pad_y, key=lambda value: abs(value - y))
        crossings[(strap, pad)] = crossings.get((strap, pad), 0) + count
    if not crossings:
        fail(f"{net}: no V9 onto a block strap")

    # Block current to the nearest crossing of this net
    load = dict.fromkeys(crossings, 0.0)
    keys = list(crossings)
    for x, y, amperes in currents:
        x += origin[0]
        y += origin[1]
        key = min(keys, key=lambda item: (strap_x[item[0]] - x) ** 2 + (item[1] - y) ** 2)
        load[key] += amperes

    nodes = {}

    def node(name):
        return nodes.setdefault(name, len(nodes))

    resistors = []
    # Pad straps, cut at every crossing and feed
    fed = {}
    for pad in pad_y:
        points = sorted({strap_x[strap] for strap, other in crossings if other == pad}
                        | {x for x, y in feeds if abs(y - pad) < 0.5})
        for x, y in feeds:
            if abs(y - pad) < 0.5:
                fed[("pad", pad, x)] = True
        for left, right in zip(points, points[1:]):
            resistors.append((node(("pad", pad, left)), node(("pad", pad, right)), SHEET["Pad"] * (right - left) / widths[pad]))
    unplaced = [(x, y) for x, y in feeds if not any(abs(y - pad) < 0.5 for pad in pad_y)]
    if unplaced:
        fail(f"{net}: feed points off every Pad strap: {unplaced[:3]}")

    # V9 and the block's M9 straps between crossings
    for (strap, pad), count in crossings.items():
        resistors.append((node(("pad", pad, strap_x[strap])), node(("m9", strap, pad)), CUT["V9"] / count))
    for strap, box in enumerate(block_straps):
        along = sorted(pad for other, pad in crossings if other == strap)
        for low, high in zip(along, along[1:]):
            resistors.append((node(("m9", strap, low)), node(("m9", strap, high)), SHEET["M9"] * (high - low) / (box[2] - box[0])))

    # Nodal equations, the feeds held at the supply
    size = len(nodes)
    conductance = numpy.zeros((size, size))
    for a, b, ohms in resistors:
        g = 1.0 / ohms
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    injected = numpy.zeros(size)
    for (strap, pad), amperes in load.items():
        injected[nodes[("m9", strap, pad)]] += amperes
    held = [nodes[key] for key in fed if key in nodes]
    if not held:
        fail(f"{net}: no feed point lies on a strap that reaches a crossing")
    free = [index for index in range(size) if index not in held]
    drop = numpy.zeros(size)
    drop[free] = numpy.linalg.solve(conductance[numpy.ix_(free, free)], injected[free])

    worst = max(((drop[nodes[("m9", strap, pad)]], strap_x[strap], pad) for strap, pad in crossings), key=lambda item: item[0])
    total = sum(load.values())
    return worst, total, len(crossings), len(held)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the trial top's final DEF")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--config", required=True, help="the sign-off configuration with [power.sources]")
    parser.add_argument("--block-power", required=True, help="power/instances.tsv of the block's own sign-off run")
    parser.add_argument("--block-def", required=True, help="the block's final DEF, for the places of its cells")
    parser.add_argument("--block-limits", required=True, help="the block's limits, whose [power] macro_mw adds to each macro")
    parser.add_argument("--limit", type=float, default=1.5, help="percent of the supply")
    parser.add_argument("--edges-only", action="store_true", help="keep only the feed points on the outline's edges")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    origin, straps, vias = read_def(args.def_path)
    block_straps = read_block_straps(args.lef, origin)
    sources = tomllib.load(open(args.config, "rb")).get("power", {}).get("sources", {})
    macro_mw = tomllib.load(open(args.block_limits, "rb")).get("power", {}).get("macro_mw", {})
    currents = read_block_currents(args.block_power, args.block_def, VOLTS, {cell: mw / 1e3 for cell, mw in macro_mw.items()})
    die_right = max(pad[3] for pads in straps.values() for pad in pads)
    die_left = min(pad[2] for pads in straps.values() for pad in pads)

    failures = []
    print(f"{args.label}: the top's drop from its feed points to the V9 crossings, block current {sum(c[2] for c in currents) * 1e3:.1f} mA a rail")
    for net in ("VDD", "VSS"):
        if net not in sources or net not in straps:
            fail(f"{net} has no feed points or no Pad straps")
        feeds = [(x, y) for layer, x, y in sources[net] if layer == "Pad"]
        if args.edges_only:
            feeds = [(x, y) for x, y in feeds if x - die_left < 2.0 or die_right - x < 2.0]
        (worst, x, y), total, crossings, held = solve(net, straps[net], vias.get(net, []), block_straps[net], feeds, currents, origin)
        percent = 100 * worst / VOLTS
        print(f"{net}: {worst * 1e3:.2f} mV, {percent:.2f}% at the crossing ({x:.2f}, {y:.2f}) um; "
              f"{crossings} crossings, {held} feed points, {total * 1e3:.1f} mA")
        if percent > args.limit:
            failures.append(f"{net} {percent:.2f}% (at most {args.limit})")
    if failures:
        fail(f"{args.label}: {'; '.join(failures)}")
    print(f"TOP DROP PASS {args.label}: within {args.limit}% on both rails")


if __name__ == "__main__":
    main()
