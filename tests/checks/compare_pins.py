#!/usr/bin/env python3
"""Pin set of a revision's DEF against the reference revision's: names, layers, shapes and positions."""
import argparse
import sys

import layout

PLACEMENT = ("PLACED", "FIXED", "COVER")


def parse_pin(tokens):
    """Name and a comparable description of one PINS entry, given as tokens without the final ';'."""
    name = tokens[1]
    direction = None
    ports = []
    port = None
    i = 2
    while i < len(tokens):
        token = tokens[i]
        if token == "+":
            i += 1
            continue
        if token in ("NET", "USE"):
            i += 2
        elif token == "SPECIAL":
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
            port["place"] = (int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5])
            i += 6
        else:
            raise ValueError(f"pin {name}: unknown word {token}")
    described = tuple(sorted((tuple(sorted(p["shapes"])), p["place"]) for p in ports))
    return name, (direction, described)


def describe(description):
    direction, ports = description
    parts = []
    for shapes, place in ports:
        drawn = ", ".join(f"{layer} ({x0} {y0}) ({x1} {y1})" for layer, x0, y0, x1, y1 in shapes)
        parts.append(f"{drawn} at {place[0]} {place[1]} {place[2]}" if place else drawn)
    return f"{direction}, " + "; ".join(parts)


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
        if reference[name] != revision[name]:
            problems.append(f"{name} is {describe(revision[name])}, reference {describe(reference[name])}")

    for problem in problems[:20]:
        print(f"ERROR {problem}")
    if problems:
        sys.exit(f"PINS FAIL {args.revision}: {len(problems)} differences from {args.reference}")
    print(f"PINS PASS {args.revision}: {len(revision)} pins equal to {args.reference}'s in name, direction, layer, shape and position")


if __name__ == "__main__":
    main()
