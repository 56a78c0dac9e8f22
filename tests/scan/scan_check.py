#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""
import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from prepare_netlist import prepare  # noqa: E402

CHAINS = 16
HERE = pathlib.Path(__file__).resolve().parent
INSTANCE = re.compile(r"^\s*(SDF[A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
SPARE = re.compile(r"^spare_\d+_")


def read_chains(path):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "chain" or len(fields) < 3 or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: not a chain line")
            chain = int(fields[1])
            if chain in chains:
                sys.exit(f"{path}:{number}: chain {chain} listed twice")
            chains[chain] = [name.replace("\\", "") for name in fields[2:]]
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def read_scan_flops(path):
    """Scan flops of the netlist. Spare flops (spare_NN_flop) hold their own value and are in no chain."""
    flops, spares = set(), set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                (spares if SPARE.match(match.group(2)) else flops).add(match.group(2).lstrip("\\"))
    return flops, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the macros")
    parser.add_argument("--simulator", required=True, help="wrapper script: KIND FILELIST TOP LOG [PLUSARG ...]")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.chains, *args.models, *args.macros]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"SCAN FAIL missing file {path}")

    # Chains against the netlist
    chains = read_chains(args.chains)
    flops, spares = read_scan_flops(args.netlist)
    listed = [name for chain in range(CHAINS) for name in chains[chain]]
    problems = []
    if len(listed) != len(set(listed)):
        problems.append(f"{len(listed) - len(set(listed))} flops listed in more than one place")
    missing = sorted(set(listed) - flops - spares)
    unchained = sorted(flops - set(listed))
    if missing:
        problems.append(f"{len(missing)} listed flops not in the netlist, first {missing[0]}")
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    if set(listed) & spares:
        problems.append(f"{len(set(listed) & spares)} spare flops in a chain")
    for problem in problems:
        print(f"ERROR {problem}")
    print(f"{len(flops)} scan flops in the netlist, {len(listed)} in {CHAINS} chains, {len(spares)} spare flops left out")

    # Every scan flop has only QN, so each one inverts the bit it passes on.
    with open(out / "chains.hex", "w") as description:
        for chain in range(CHAINS):
            length = len(chains[chain])
            description.write(f"{length:x}\n{length % 2:x}\n")

    netlist = out / "netlist.v"
    print(prepare(args.netlist, netlist))
    with open(out / "files.f", "w") as files:
        for path in [*args.models, *args.macros, netlist, HERE / "scan_tb.sv"]:
            files.write(f"{pathlib.Path(path).resolve()}\n")

    # Simulation
    log = out / "simulation.log"
    command = [args.simulator, "netlist", str(out / "files.f"), "scan_tb", str(log), f"+chains={out / 'chains.hex'}"]
    try:
        status = subprocess.run(command, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"SCAN FAIL simulation passed its time-out of {args.timeout} s, see {log}")
    text = log.read_text(errors="replace") if log.exists() else ""
    for line in text.splitlines():
        if line.startswith(("chain ", "ERROR", "SCAN")) or "SCAN FAIL" in line:
            print(line)

    passed = status == 0 and f"SCAN PASS {CHAINS} chains" in text and not problems
    if not passed:
        sys.exit(f"SCAN FAIL {args.netlist} (simulator exit {status}, see {log})")
    print(f"SCAN PASS {args.netlist}")


if __name__ == "__main__":
    main()
