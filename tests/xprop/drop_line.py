#!/usr/bin/env python3
"""Copy of a source file without the one line that holds TEXT, to see the reset check fail."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("text")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.source).readlines()
    matches = [number for number, line in enumerate(lines) if args.text in line]
    if len(matches) != 1:
        sys.exit(f"{args.source}: {len(matches)} lines hold '{args.text}', expected one")
    del lines[matches[0]]
    open(args.output, "w").writelines(lines)
    print(f"{args.output}: line {matches[0] + 1} of {args.source} dropped")


if __name__ == "__main__":
    main()
