#!/usr/bin/env python3
"""Four-state reset simulation of the RTL or a layout netlist."""
import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "scan"))
from prepare_netlist import prepare  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="a layout netlist; the RTL of design.json when absent")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macros", nargs="+", default=[], help="simulation models of the macros, for a netlist")
    parser.add_argument("--replace", nargs=2, metavar=("FILE", "COPY"), help="simulate COPY in place of FILE")
    parser.add_argument("--simulator", required=True, help="wrapper script: KIND FILELIST TOP LOG [PLUSARG ...]")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Sources
    plusargs = []
    if args.netlist:
        kind = "netlist"
        netlist = out / "netlist.v"
        if not pathlib.Path(args.netlist).is_file():
            sys.exit(f"XPROP FAIL missing netlist {args.netlist}")
        print(prepare(args.netlist, netlist))
        design = [*args.macros, netlist]
        plusargs.append("+stitched")
    else:
        kind = "rtl"
        design = [ROOT / name for name in json.load(open(ROOT / "design.json"))["files"]]
    if args.replace:
        original, copy = (pathlib.Path(name).resolve() for name in args.replace)
        design = [copy if pathlib.Path(name).resolve() == original else name for name in design]
        if copy not in design:
            sys.exit(f"XPROP FAIL {args.replace[0]} is not among the sources")
        print(f"{args.replace[1]} stands in for {args.replace[0]}")

    files = [*args.models, *design, ROOT / "tests" / "xprop" / "xprop_tb.sv"]
    for path in files:
        if not pathlib.Path(path).is_file():
            sys.exit(f"XPROP FAIL missing file {path}")
    with open(out / "files.f", "w") as listing:
        for path in files:
            listing.write(f"{pathlib.Path(path).resolve()}\n")

    # Simulation
    log = out / "simulation.log"
    command = [args.simulator, kind, str(out / "files.f"), "xprop_tb", str(log), *plusargs]
    try:
        status = subprocess.run(command, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"XPROP FAIL simulation passed its time-out of {args.timeout} s, see {log}")
    text = log.read_text(errors="replace") if log.exists() else ""
    other_errors = 0
    for line in text.splitlines():
        if line.startswith(("ERROR edge", "rule ", "edge ", "XPROP")) or "XPROP FAIL" in line:
            print(line)
        elif "ERROR" in line or "error" in line:
            other_errors += 1
            if other_errors <= 5:
                print(line)
    if other_errors > 5:
        print(f"{other_errors} error lines from the design or the simulator in all")

    source = args.netlist or "RTL"
    if status != 0 or "XPROP PASS" not in text:
        sys.exit(f"XPROP FAIL {source} (simulator exit {status}, see {log})")
    print(f"XPROP PASS {source}")


if __name__ == "__main__":
    main()
