#!/usr/bin/env python3
"""Pin access of the block in the trial top: every block pin reached by the top's wiring on its own layer."""

import argparse
import math
import re
import sys

TRACKS = {"M4": ("y", 0.012, 0.048), "M5": ("x", 0.012, 0.048)}
WIDTHS = {"M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032, "M8": 0.04, "M9": 0.04}


def fail(message):
    print(f"PIN ACCESS FAIL {message}")
    sys.exit(1)


def parse_lef(path):
    text = open(path).read()
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = re.search(r"LAYER\s+(\S+)", body)
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
        if not layer or not rect:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = (layer.group(1), tuple(float(v) for v in rect.groups()))
    obstruction = {}
    section = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstruction.setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
    if not pins:
        fail(f"{path} has no signal pins")
    return pins, obstruction


def parse_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no UNITS")
    scale = float(units.group(1))
    place = re.search(r"-\s+u_upmixer\s+upmixer\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if not place:
        fail(f"{path} does not place u_upmixer")
    if place.group(3) != "N":
        fail(f"u_upmixer stands {place.group(3)}; this check reads R0 only")
    origin = (int(place.group(1)) / scale, int(place.group(2)) / scale)

    nets_section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not nets_section:
        fail(f"{path} has no NETS section")
    nets = {}
    for block in re.split(r"\n\s*-\s+", nets_section.group(1))[1:]:
        name = block.split()[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        shapes = []
        for statement in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points, index, via, rect = [], 1, None, None
            while index < len(words):
                if words[index] == "(":
                    end = words.index(")", index)
                    points.append(words[index + 1:end])
                    index = end + 1
                elif words[index] == "RECT":
                    end = words.index(")", index + 2)
                    rect = [int(v) for v in words[index + 2:end]]
                    index = end + 1
                else:
                    if words[index] not in (";", "+") and not words[index].startswith("MASK") and via is None:
                        via = words[index]
                    index += 1
            coordinates, last = [], None
            for point in points:
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                last = (x, y)
                coordinates.append(last)
            if rect and coordinates:
                x, y = coordinates[0]
                shapes.append((layer, ((x + rect[0]) / scale, (y + rect[1]) / scale, (x + rect[2]) / scale, (y + rect[3]) / scale)))
            elif len(coordinates) == 2:
                half = WIDTHS.get(layer, 0.02) / 2
                (x0, y0), (x1, y1) = coordinates
                shapes.append((layer, (min(x0, x1) / scale - half, min(y0, y1) / scale - half,
                                       max(x0, x1) / scale + half, max(y0, y1) / scale + half)))
            elif len(coordinates) == 1 and via:
                x, y = coordinates[0]
                shapes.append((f"via:{via}", (x / scale - 0.03, y / scale - 0.03, x / scale + 0.03, y / scale + 0.03)))
        nets[name] = (pins, shapes)
    return origin, nets


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_track(value, offset, pitch):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) < 1e-3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the trial top's routed DEF")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    pins, obstruction = parse_lef(args.lef)
    origin, nets = parse_def(args.def_path)
    by_pin = {}
    for name, (net_pins, shapes) in nets.items():
        for instance, pin in net_pins:
            if instance == "u_upmixer":
                by_pin[pin] = (name, shapes)

    rows = {}
    unreached = []
    for pin, (layer, box) in sorted(pins.items()):
        shape = (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])
        axis, offset, pitch = TRACKS.get(layer, (None, 0, 0))
        centre = (shape[0] + shape[2]) / 2 if axis == "x" else (shape[1] + shape[3]) / 2
        gridded = axis is not None and on_track(centre, offset, pitch)
        covered = any(overlaps(box, other) for other in obstruction.get(layer, []))
        if pin not in by_pin:
            unreached.append((pin, layer, "no top net", gridded, covered))
            continue
        net, shapes = by_pin[pin]
        reached = any(shape_layer == layer and overlaps(shape, wire) for shape_layer, wire in shapes)
        row = rows.setdefault(layer, {"pins": 0, "reached": 0, "on_grid": 0, "covered": 0})
        row["pins"] += 1
        row["reached"] += reached
        row["on_grid"] += gridded
        row["covered"] += covered
        if not reached:
            unreached.append((pin, layer, net, gridded, covered))

    print(f"{args.label}: block at ({origin[0]:.3f}, {origin[1]:.3f}) um")
    print(f"{'layer':6} {'pins':>5} {'reached':>8} {'on track':>9} {'under OBS':>10}")
    for layer in sorted(rows):
        row = rows[layer]
        print(f"{layer:6} {row['pins']:5} {row['reached']:8} {row['on_grid']:9} {row['covered']:10}")
    for pin, layer, net, gridded, covered in unreached:
        cause = "off the track grid" if not gridded else "covered by the abstract's obstruction" if covered else "neither off grid nor covered"
        print(f"  unreached {pin} on {layer} ({net}): {cause}")
    if unreached or not rows:
        fail(f"{args.label}: {len(unreached)} of {len(pins)} block pins not reached on their own layer")
    print(f"PIN ACCESS PASS {args.label}: all {len(pins)} block pins reached on their own layer "
          + ", ".join(f"{layer} {rows[layer]['reached']}" for layer in sorted(rows)))


if __name__ == "__main__":
    main()
