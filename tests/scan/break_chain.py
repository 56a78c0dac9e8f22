#!/usr/bin/env python3
"""Netlist copy with the scan inputs of two flops swapped, to see the scan check fail."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--first", default="2:100", help="chain:position of one flop")
    parser.add_argument("--second", default="9:500", help="chain:position of the other")
    args = parser.parse_args()

    chains = {}
    with open(args.chains) as report:
        for line in report:
            fields = line.split()
            chains[int(fields[1])] = [name.replace("\\", "") for name in fields[2:]]
    targets = []
    for place in (args.first, args.second):
        chain, position = (int(value) for value in place.split(":"))
        targets.append(chains[chain][position])

    text = open(args.netlist).read()
    inputs = []
    for name in targets:
        start = text.find(f"\\{name} ")
        if start < 0:
            sys.exit(f"{name} not in {args.netlist}")
        end = text.index(";", start)
        match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
        inputs.append((start + match.start(1), start + match.end(1), match.group(1)))

    # Replace the later one first, so the earlier offsets stay valid.
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(inputs)
    text = text[:second_start] + first_net + text[second_end:]
    text = text[:first_start] + second_net + text[first_end:]
    open(args.output, "w").write(text)
    print(f"{args.output}: scan inputs of {targets[0]} and {targets[1]} swapped")


if __name__ == "__main__":
    main()
