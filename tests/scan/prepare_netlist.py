#!/usr/bin/env python3
"""Copy of a layout netlist for simulation with the kit's RVT cell models."""
import argparse
import re
import sys

# The kit ships behavioural models for its RVT cells only. LVT and SLVT cells have the same
# function under the same base name, so their instances are pointed at the RVT model.
THRESHOLD = re.compile(r"^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)")
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|FILLERxp5|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s")


def prepare(netlist, output):
    renamed = 0
    dropped = 0
    modules = 0
    with open(netlist) as source, open(output, "w") as target:
        for line in source:
            if line.startswith("module "):
                modules += 1
            if PHYSICAL.match(line):
                if not line.rstrip().endswith("();"):
                    sys.exit(f"physical cell with connections: {line.strip()}")
                dropped += 1
                continue
            line, count = THRESHOLD.subn(r"\1R\3", line)
            renamed += count
            target.write(line)

    if modules == 0:
        sys.exit(f"{netlist}: no module found")
    return f"{output}: {renamed} LVT and SLVT instances on RVT models, {dropped} physical cells dropped"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    print(prepare(args.netlist, args.output))


if __name__ == "__main__":
    main()
