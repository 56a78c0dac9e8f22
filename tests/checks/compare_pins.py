#!/usr/bin/env python3
"""Pin set of a revision's DEF against the reference revision's: signal and supply pins, their names, uses,
layers, shapes and positions."""
import argparse
import sys

import layout

PLACEMENT = ("PLACED", "FIXED", "COVER")
SUPPLY = ("POWER", "GROUND")

# A pin shape's offset from its placement, turned by the placement's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


def parse_pin(tokens):
    """Name and a comparable description of one PINS entry, given as tokens without the final ';'."""
    name = tokens[1]
    direction = None
    use = "SIGNAL"
    net = name
    special = False
    ports = []
    port = None
    i = 2
    while i < len(tokens):
        token = tokens[i]
        if token == "+":
            i += 1
            continue
        if token == "NET":
            net = tokens[i + 1]
            i += 2
        elif token == "USE":
            use = tokens[i + 1]
            i += 2
        elif token == "SPECIAL":
            special = True
            i += 1
        elif token == "DIRECTION":
            direction = tokens[i + 1]
            i += 2
        elif token == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
            i += 1
        elif token == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = tokens[i + 1]
            i += 2
            while tokens[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                i += 2
            if tokens[i] != "(" or tokens[i + 3] != ")" or tokens[i + 4] != "(" or tokens[i + 7] != ")":
                raise ValueError(f"pin {name}: unreadable shape after LAYER {layer}")
            port["shapes"].append((layer, int(tokens[i + 1]), int(tokens[i + 2]), int(tokens[i + 5]), int(tokens[i + 6])))
            i += 8
        elif token in PLACEMENT:
            if port is None or tokens[i + 1] != "(" or tokens[i + 4] != ")":
                raise ValueError(f"pin {name}: unreadable {token}")
            if tokens[i + 5] not in ORIENTATIONS:
                raise ValueError(f"pin {name}: unknown orientation {tokens[i + 5]}")
            port["place"] = (int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5])
            i += 6
        else:
            raise ValueError(f"pin {name}: unknown word {token}")
    return name, {"direction": direction, "use": use, "net": net, "special": special,
                  "ports": tuple(sorted(absolute(name, port) for port in ports))}


def absolute(name, port):
    """A port's shapes in die coordinates, sorted."""
    if port["place"] is None:
        raise ValueError(f"pin {name}: a port without placement")
    x, y, orientation = port["place"]
    turn = ORIENTATIONS[orientation]
    shapes = []
    for layer, x0, y0, x1, y1 in port["shapes"]:
        (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
        shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    if not shapes:
        raise ValueError(f"pin {name}: a port without shapes")
    return tuple(sorted(shapes))


def shape_text(shapes, limit=4):
    drawn = [f"{layer} ({x0} {y0}) ({x1} {y1})" for layer, x0, y0, x1, y1 in shapes]
    return ", ".join(drawn[:limit]) + (f" and {len(drawn) - limit} more" if len(drawn) > limit else "")


def differences(name, pin, reference):
    """What sets a pin apart from the reference's pin of the same name."""
    found = [f"{name} {word} {pin[word]}, reference {reference[word]}"
             for word in ("direction", "use", "net", "special") if pin[word] != reference[word]]
    if pin["ports"] != reference["ports"]:
        if len(pin["ports"]) != len(reference["ports"]):
            found.append(f"{name} has {len(pin['ports'])} ports, reference {len(reference['ports'])}")
        shapes = {shape for port in pin["ports"] for shape in port}
        expected = {shape for port in reference["ports"] for shape in port}
        if shapes - expected:
            found.append(f"{name} has {shape_text(sorted(shapes - expected))} beyond the reference's shapes")
        if expected - shapes:
            found.append(f"{name} lacks {shape_text(sorted(expected - shapes))} of the reference")
        if shapes == expected and len(pin["ports"]) == len(reference["ports"]):
            found.append(f"{name} groups its shapes into other ports than the reference")
    return found


def read_pins(path):
    lines = layout.read_def(path)
    tokens = " ".join(layout.section(lines, "PINS")).replace("(", " ( ").replace(")", " ) ").split()
    pins = {}
    entry = []
    for token in tokens:
        if token == ";":
            if entry:
                name, description = parse_pin(entry)
                if name in pins:
                    raise ValueError(f"pin {name} listed twice")
                pins[name] = description
            entry = []
        else:
            entry.append(token)
    if entry:
        raise ValueError(f"PINS section ends inside pin {entry[1] if len(entry) > 1 else '?'}")
    return pins, layout.units(lines), next((line.split(None, 1)[1] for line in lines if line.startswith("DIEAREA")), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="DEF of the reference revision")
    parser.add_argument("revision", help="DEF whose pins must equal the reference's")
    args = parser.parse_args()

    try:
        reference, reference_units, reference_die = read_pins(args.reference)
        revision, revision_units, revision_die = read_pins(args.revision)
    except (ValueError, IndexError) as error:
        sys.exit(f"PINS FAIL unreadable pin: {error}")
    if not reference:
        sys.exit(f"PINS FAIL {args.reference} has no pins")
    uses = {pin["use"] for pin in reference.values()}
    if not set(SUPPLY) <= uses:
        sys.exit(f"PINS FAIL {args.reference} has no {' or '.join(sorted(set(SUPPLY) - uses))} pin to compare")

    # Differences
    problems = []
    if reference_units != revision_units:
        problems.append(f"units {revision_units}, reference {reference_units}")
    if reference_die != revision_die:
        problems.append(f"die area {revision_die}, reference {reference_die}")
    for name in sorted(set(reference) - set(revision)):
        problems.append(f"{name} missing")
    for name in sorted(set(revision) - set(reference)):
        problems.append(f"{name} added")
    for name in sorted(set(reference) & set(revision)):
        problems += differences(name, revision[name], reference[name])

    for problem in problems[:20]:
        print(f"ERROR {problem}")
    if problems:
        sys.exit(f"PINS FAIL {args.revision}: {len(problems)} differences from {args.reference}")
    supplies = sorted(name for name, pin in revision.items() if pin["use"] in SUPPLY)
    shapes = ", ".join(f"{name} {sum(len(port) for port in revision[name]['ports'])} shapes" for name in supplies)
    print(f"PINS PASS {args.revision}: {len(revision) - len(supplies)} signal pins and {len(supplies)} supply pins "
          f"({shapes}) equal to {args.reference}'s in name, direction, use, layer, shape and position")


if __name__ == "__main__":
    main()
