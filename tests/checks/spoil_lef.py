#!/usr/bin/env python3
"""Spoiled copy of an abstract, to see the abstract check fail once."""
import argparse
import sys


def pin_block(lines, name):
    start = next((i for i, line in enumerate(lines) if line.split() == ["PIN", name]), None)
    if start is None:
        sys.exit(f"no pin {name}")
    end = next(i for i in range(start, len(lines)) if lines[i].split() == ["END", name])
    return start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["wrong_net"])
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.source).read().splitlines()

    # The first M9 shape of VDD moves to pin VSS, so one strap is declared on the other net.
    start, end = pin_block(lines, "VDD")
    layer = next((i for i in range(start, end) if lines[i].split() == ["LAYER", "M9", ";"]), None)
    if layer is None or lines[layer + 1].split()[:1] != ["RECT"]:
        sys.exit("pin VDD has no M9 shape")
    shape = lines.pop(layer + 1)
    start, end = pin_block(lines, "VSS")
    layer = next((i for i in range(start, end) if lines[i].split() == ["LAYER", "M9", ";"]), None)
    if layer is None:
        sys.exit("pin VSS has no M9 layer")
    lines.insert(layer + 1, shape)

    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"{args.output}: {args.fault}, {shape.strip()} moved from VDD to VSS")


if __name__ == "__main__":
    main()
