#!/usr/bin/env python3
"""Split a supply net's static drop at its worst point by layer and via level.

Each step of the series makes one more level ideal, from the feed down, and solves the grid again.
The voltage at the worst point of the first solution is read after every step, so the steps' differences
add up to the whole drop at that point.
"""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

LEVELS = [
    ("M9 straps", ["M9"]),
    ("V8, M8 to M9", ["V8"]),
    ("M8 straps", ["M8"]),
    ("V7, M7 to M8", ["V7"]),
    ("M7 straps", ["M7"]),
    ("V6, M6 to M7", ["V6"]),
    ("M6 straps", ["M6"]),
    ("V5, M5 to M6", ["V5"]),
    ("M5 straps and macro grid", ["M5"]),
    ("stacks M2 to M5 and macro pins", ["V4", "M4", "V3", "M3", "V2"]),
    ("rails M1 and M2", ["M2", "V1", "M1"]),
]


def fail(message):
    print(f"IR FAIL {message}")
    sys.exit(1)


def def_units(def_path):
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_path).read())
    if not found:
        fail(f"{def_path} gives no distance units")
    return int(found.group(1))


def straps(def_path, net, layer):
    """Centre line and extent of each stripe of a net on a layer, in DEF units."""
    text = open(def_path).read()
    start = text.find("\nSPECIALNETS")
    if start < 0:
        fail(f"{def_path} has no SPECIALNETS section")
    section = text[start:text.find("END SPECIALNETS", start)]
    found = []
    current = None
    for line in section.splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            current = head.group(1)
        shape = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if current == net and shape:
            width, x0, y0, x1, y1 = shape.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            found.append((int(width), int(x0), int(y0), int(x1), int(y1)))
    return found


def feed_points(def_path, net, first, pitch):
    """Feed squares of a strap's width on each vertical M9 strap, at first + k * pitch (um)."""
    units = def_units(def_path)
    boxes = []
    for width, x0, y0, x1, y1 in straps(def_path, net, "M9"):
        if x0 != x1:
            continue
        half = width // 2
        y = first * units
        while y - half < max(y0, y1):
            if y - half >= min(y0, y1) and y + half <= max(y0, y1):
                boxes.append(("M9", x0 - half, round(y) - half, x0 + half, round(y) + half))
            y += pitch * units
    if not boxes:
        fail(f"no M9 strap of {net} in {def_path}")
    return boxes


def solve(args, net, feed, ideal, folder):
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, IR_LAYOUT=args.layout, IR_POWER=args.power, IR_NET=net, IR_FEED=feed,
                       IR_IDEAL=" ".join(ideal), IR_VOLTS=str(args.volts), IR_MACRO_MW=str(args.macro_mw),
                       IR_OUT=folder)
    log = os.path.join(folder, "solve.log")
    with open(log, "w") as output:
        status = subprocess.run(args.tool.split() + [os.path.abspath(args.script)], env=environment, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    voltage = os.path.join(folder, "voltage.csv")
    if status != 0 or not os.path.exists(voltage):
        fail(f"the solve in {folder} ended with {status}; see {log}")
    table = {}
    with open(voltage) as source:
        for row in csv.DictReader(source):
            table[(row["Instance"], row["Terminal"], row["X location"], row["Y location"])] = float(row["Voltage"])
    if not table:
        fail(f"{voltage} holds no voltage")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="routed layout as DEF")
    parser.add_argument("--power", required=True, help="instance power table of a sign-off run")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--feed", default="straps", help="'straps' for the whole length of each M9 strap, or the "
                        "first feed point's y in um")
    parser.add_argument("--pitch", type=float, default=21.6)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--macro-mw", type=float, default=4.0, help="power added to each macro")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--levels", type=int, default=len(LEVELS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--script", default=os.path.join(os.path.dirname(__file__), "ir_layers.tcl"))
    parser.add_argument("--tool", required=True, help="layout tool command that runs the script, as one string")
    args = parser.parse_args()
    args.layout = os.path.abspath(args.layout)
    args.power = os.path.abspath(args.power)
    os.makedirs(args.out, exist_ok=True)

    feed = os.path.abspath(os.path.join(args.out, "feed.txt"))
    if args.feed == "straps":
        # Squares of the strap's width, edge to edge along it, since the solver joins a source to the grid
        # at its own nodes only
        boxes = []
        for width, x0, y0, x1, y1 in straps(args.layout, args.net, "M9"):
            if x0 == x1:
                for y in range(min(y0, y1), max(y0, y1) - width + 1, width):
                    boxes.append(("M9", x0 - width // 2, y, x0 + width // 2, y + width))
        if not boxes:
            fail(f"no M9 strap of {args.net} in {args.layout}")
        print(f"{args.net}: fed along the whole length of its {len(boxes)} M9 straps")
    else:
        boxes = feed_points(args.layout, args.net, float(args.feed), args.pitch)
        print(f"{args.net}: {len(boxes)} feed points at y = {args.feed} + k * {args.pitch} um")
    with open(feed, "w") as points:
        for box in boxes:
            points.write(" ".join(str(value) for value in box) + "\n")

    steps = [("as laid out", [])]
    ideal = []
    for name, layers in LEVELS[:args.levels]:
        ideal = ideal + layers
        steps.append((name, list(ideal)))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(solve, args, args.net, feed, layers, os.path.join(args.out, f"step{index:02d}"))
                   for index, (name, layers) in enumerate(steps)]
        tables = [future.result() for future in futures]

    base = tables[0]
    drop = {key: (args.volts - value if args.net == "VDD" else value) for key, value in base.items()}
    worst = max(drop, key=drop.get)
    total = drop[worst]
    if total <= 0:
        fail(f"no drop on {args.net}: the solve drew no current from the power table")
    print(f"{args.net}: worst point {worst[0]}/{worst[1]} at ({worst[2]}, {worst[3]}) um, "
          f"{total * 1000:.2f} mV, {total / args.volts * 100:.2f}%")
    rows = []
    previous = total
    for (name, layers), table in zip(steps[1:], tables[1:]):
        if worst not in table:
            fail(f"the worst point is missing from the step {name}")
        value = args.volts - table[worst] if args.net == "VDD" else table[worst]
        rows.append((name, previous - value))
        previous = value
    rows.append(("left after the last step", previous))
    with open(os.path.join(args.out, "split.csv"), "w") as output:
        output.write("level,mV,share\n")
        for name, value in rows:
            output.write(f"{name},{value * 1000:.3f},{value / total:.3f}\n")
            print(f"  {name:34} {value * 1000:7.2f} mV  {value / total * 100:5.1f}%")
    worst_path = os.path.join(args.out, "worst.csv")
    with open(worst_path, "w") as output:
        output.write("instance,terminal,x,y,mV\n")
        for key in sorted(drop, key=drop.get, reverse=True)[:20]:
            output.write(f"{key[0]},{key[1]},{key[2]},{key[3]},{drop[key] * 1000:.2f}\n")


if __name__ == "__main__":
    main()
