#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF or a netlist."""
import argparse
import sys

import layout

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="a DEF, or a Verilog netlist (.v)")
    parser.add_argument("--limit", type=float, default=0.28)
    args = parser.parse_args()

    if args.layout.endswith(".v"):
        cells = layout.netlist_cells(args.layout)
    else:
        cells = layout.def_cells(layout.read_def(args.layout))

    # Tap, fill and decap cells carry no logic, and macros have no threshold flavour.
    standard = [master for master in cells.values() if "_ASAP7_75t_" in master and not master.startswith(PHYSICAL)]
    flavours = {vt: sum(1 for master in standard if master.endswith(f"_75t_{vt}")) for vt in ("R", "L", "SL")}
    if not standard:
        sys.exit(f"SLVT FAIL {args.layout}: no standard cells found")
    if sum(flavours.values()) != len(standard):
        sys.exit(f"SLVT FAIL {args.layout}: {len(standard) - sum(flavours.values())} cells of no known flavour")

    share = flavours["SL"] / len(standard)
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT {verdict} {args.layout}: {flavours['SL']} of {len(standard)} cells, {share:.1%} "
          f"(limit {args.limit:.0%}), RVT {flavours['R']}, LVT {flavours['L']}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
