#!/usr/bin/env python3
"""Tables of the spare cell clusters of a layout, in reStructuredText, for the integration notes."""

import argparse
import json
import os
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")


def lef_cells(paths):
    """Size and signal pin directions of every cell."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                if direction and not re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    pins[pin.group(1)] = direction.group(1)
            if size:
                cells[match.group(1)] = ((float(size.group(1)), float(size.group(2))), pins)
    return cells


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"spare_table: no {name} section in {path}")
        sections[name] = [" ".join(s.split()) for s in match.group(1).split(";") if s.strip().startswith("-")]
    components = {}
    for statement in sections["COMPONENTS"]:
        fields = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        components[fields[1].replace("\\", "")] = (fields[2], (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
    pins = {}
    drivers = {}
    for statement in sections["NETS"]:
        net = statement.split()[1].replace("\\", "")
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            pins[(inst.replace("\\", ""), pin)] = net
            drivers.setdefault(net, []).append((inst.replace("\\", ""), pin))
    return components, pins, drivers


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    text = [f".. table:: {title}", "", rule, "   " + "  ".join(f"{h:<{w}}" for h, w in zip(header, widths)).rstrip(), rule]
    text += ["   " + "  ".join(f"{str(v):<{w}}" for v, w in zip(row, widths)).rstrip() for row in rows]
    return text + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", required=True, help="the floorplan's plan (.json), for the column names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = lef_cells([os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split())
    plan = json.load(open(args.plan))
    components, pin_net, terminals = read_def(args.layout)

    clusters = {}
    for name, (master, place) in components.items():
        match = SPARE.match(name)
        if match:
            if master not in library or place is None:
                sys.exit(f"spare_table: {name} ({master}) has no size or is not placed")
            clusters.setdefault(match.group(1), {})[match.group(2)] = (master, place)
    if not clusters:
        sys.exit(f"spare_table: no spare cells in {args.layout}")

    def source(net):
        """The port behind a net through buffers and inverters, and how many there are on the way."""
        stages = 0
        while net is not None and stages < 64:
            drivers = [(inst, pin) for inst, pin in terminals.get(net, [])
                       if inst == "PIN" or library.get(components.get(inst, ("",))[0], ((0, 0), {}))[1].get(pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None, stages
            inst, pin = drivers[0]
            if inst == "PIN":
                return pin, stages
            if not components[inst][0].startswith(("BUF", "INV")):
                return None, stages
            net = pin_net.get((inst, "A"))
            stages += 1
        return None, stages

    # Cells of every cluster, in their rows, with the connections of the first cluster
    first = min(clusters)
    contents = clusters[first]
    rows = []
    for cell, (master, place) in sorted(contents.items(), key=lambda item: (item[1][1][1], item[1][1][0])):
        described = []
        for pin in library[master][1]:
            net = pin_net.get((f"spare_{first}_{cell}", pin))
            if net is None:
                described.append(f"{pin} open")
            elif net.startswith(f"spare_{first}_"):
                described.append(f"{pin} {net.replace(f'spare_{first}_', 'spare_NN_')}")
            else:
                port, stages = source(net)
                described.append(f"{pin} {port or net}" + (f" through {stages} buffers" if port and stages else ""))
        rows.append((cell, master, ", ".join(described)))
    lines = [f".. Generated by flow/spare_table.py from {args.layout}", ""]
    lines += table("Cells of every spare cluster", ("Cell", "Master", "Pins"), rows)

    # Clusters with their centres and places
    stack_top = plan["stack_top"]
    bottoms = {}
    for macro in plan["macros"].values():
        for column in plan["columns"]:
            if column["x"][0] - 0.1 <= macro["location"][0] < column["x"][1]:
                bottoms[column["name"]] = min(bottoms.get(column["name"], 1e9), macro["location"][1])
    area = 0.0
    rows = []
    for number, cells in sorted(clusters.items()):
        boxes = []
        for master, (x, y) in cells.values():
            width, height = library[master][0]
            boxes.append((x, y, x + width, y + height))
            area += width * height
        centre_x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        centre_y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        column = next((c["name"] for c in plan["columns"] if c["x"][0] <= centre_x < c["x"][1]), "core edge")
        if centre_y > stack_top:
            place = f"north band, over the {column}"
        elif column in bottoms and centre_y < bottoms[column]:
            place = f"below the {column}"
        elif column in bottoms:
            place = f"beside the {column} macros"
        else:
            place = column
        missing = sorted(set(contents) - set(cells))
        rows.append((f"spare_{number}", f"{centre_x:.1f}", f"{centre_y:.1f}", place,
                     f"{len(cells)}" + (f" (no {', '.join(missing)})" if missing else "")))
    lines += table("Spare clusters, centres in die coordinates", ("Cluster", "x (um)", "y (um)", "Place", "Cells"), rows)
    lines += [f"{len(clusters)} clusters, {sum(len(c) for c in clusters.values())} cells, {area:.1f} um2.", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"spare_table: {len(clusters)} clusters, {area:.1f} um2, written to {args.out}")


if __name__ == "__main__":
    main()
