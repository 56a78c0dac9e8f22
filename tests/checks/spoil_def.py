#!/usr/bin/env python3
"""Spoiled copy of a DEF, to see each target check fail once."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["slvt", "outline", "pin_moved", "pin_layer", "pin_dropped", "supply_moved",
                                          "spare_removed"])
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    if args.fault == "slvt":
        # Every RVT cell becomes SLVT.
        text, count = re.subn(r"(_ASAP7_75t_)R\b", r"\1SL", text)
    elif args.fault == "spare_removed":
        # The spare cluster in the middle of the frame read channel goes, with its cells' connections and its own nets.
        cluster = "spare_04_"
        text, count = re.subn(rf"^    - {cluster}\S+ [^;]*;\n", "", text, flags=re.M)
        text = re.sub(rf" \( {cluster}\S+ \S+ \)", "", text)
        for section in ("COMPONENTS", "NETS"):
            body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
            entries = len(re.findall(r"^    - ", body.group(1), re.M))
            text = text[:body.start()] + re.sub(rf"^{section} \d+ ;", f"{section} {entries} ;", body.group(0), flags=re.M) \
                + text[body.end():]
    elif args.fault == "outline":
        # A square die of the old height
        text, count = re.subn(r"DIEAREA \( (\S+) (\S+) \) \( \S+ (\S+) \)", r"DIEAREA ( \1 \2 ) ( \3 \3 )", text)
    elif args.fault == "supply_moved":
        # The first M9 strap of the VDD pin one unit east
        start = text.index("\nPINS ")
        match = re.compile(r"- VDD .*?;", re.S).search(text, start)
        if match is None:
            sys.exit("no pin VDD")
        strap = re.compile(r"LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
        pin, count = strap.subn(lambda m: f"LAYER M9 ( {int(m.group(1)) + 1} {m.group(2)} ) ( {int(m.group(3)) + 1} {m.group(4)} )",
                                match.group(0), count=1)
        text = text[:match.start()] + pin + text[match.end():]
    else:
        start = text.index("\nPINS ")
        entry = re.compile(r"- fs_in_data\[5\] .*?;", re.S)
        match = entry.search(text, start)
        if match is None:
            sys.exit("no pin fs_in_data[5]")
        pin = match.group(0)
        if args.fault == "pin_moved":
            spoiled = re.sub(r"(FIXED|PLACED) \( (\d+) ", lambda m: f"{m.group(1)} ( {int(m.group(2)) + 1} ", pin)
        elif args.fault == "pin_layer":
            spoiled = re.sub(r"LAYER M(\d)", lambda m: f"LAYER M{int(m.group(1)) + 1}", pin)
        else:
            spoiled = ""
        text = text[:match.start()] + spoiled + text[match.end():]
        count = int(spoiled != pin)
    if count == 0:
        sys.exit(f"{args.fault}: nothing to spoil in {args.source}")
    open(args.output, "w").write(text)
    print(f"{args.output}: {args.fault}, {count} changes")


if __name__ == "__main__":
    main()
