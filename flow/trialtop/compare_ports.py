#!/usr/bin/env python3
"""Port slack of the trial top through the block's timing view against flat timing, every corner and mode."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
LIMIT_PS = 2.0


def fail(message):
    print(f"PORTS FAIL {message}")
    sys.exit(1)


def read_report(path, side, corner, mode):
    """{(port, check): slack or None}, with the reference arrival, of one session."""
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} is cut short")
    if lines[0] != f"corner {corner} mode {mode} side {side}":
        fail(f"{path} starts with '{lines[0]}'")
    ports, reference = {}, None
    number = r"(-?\d+\.\d+)"
    for line in lines[1:-1]:
        match = re.fullmatch(rf"reference {number} {number}", line)
        if match:
            reference = (float(match.group(1)), float(match.group(2)))
            continue
        if re.fullmatch(rf"bound (rst_n|ref_tick) {number}", line):
            continue
        match = re.fullmatch(rf"port (\S+) (input|output) (setup|hold) (?:none|{number})", line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        key = (match.group(1), match.group(3))
        ports[key] = None if match.group(4) is None else float(match.group(4))
    if reference is None:
        fail(f"{path} gives no reference arrival")
    if not ports:
        fail(f"{path} names no port")
    return ports, reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--port", help="compare this port alone")
    parser.add_argument("folder", help="flat_MODE_CORNER.txt and view_MODE_CORNER.txt of every mode and corner")
    args = parser.parse_args()
    folder = Path(args.folder)

    failures, summary = [], []
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            flat, flat_reference = read_report(folder / f"flat_{name}.txt", "flat", corner, mode)
            view, view_reference = read_report(folder / f"view_{name}.txt", "view", corner, mode)
            if set(flat) != set(view):
                missing = sorted({port for port, _ in set(flat) ^ set(view)})
                fail(f"{args.label} {mode} {corner}: ports differ between the runs: {', '.join(missing[:5])}")

            worst, where, compared = 0.0, "", 0
            for key in sorted(flat):
                port, check = key
                if args.port and port != args.port:
                    continue
                if flat[key] is None and view[key] is None:
                    continue
                if view[key] is None:
                    failures.append(f"{mode} {corner} {port} {check} is timed flat only")
                    continue
                if flat[key] is None:
                    failures.append(f"{mode} {corner} {port} {check} is timed through the view only")
                    continue
                difference = view[key] - flat[key]
                compared += 1
                if abs(difference) > abs(worst):
                    worst, where = difference, f"{port} {check}"
                if abs(difference) > LIMIT_PS:
                    failures.append(f"{mode} {corner} {port} {check} differs by {difference:+.2f} ps "
                                    f"(flat {flat[key]:.2f}, view {view[key]:.2f})")
            if not compared:
                fail(f"{args.label} {mode} {corner}: no port was compared")
            offset = [view_reference[index] - flat_reference[index] for index in (0, 1)]
            summary.append(f"{mode} {corner} {worst:+.2f}")
            print(f"{args.label} {mode} {corner}: worst difference {worst:+.2f} ps at {where}, {compared} checks "
                  f"compared; reference {flat_reference[0]:.1f}/{flat_reference[1]:.1f} ps flat, view "
                  f"{offset[0]:+.2f}/{offset[1]:+.2f}")

    for line in failures[:20]:
        print(f"  {line}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"PORTS {verdict} {args.label}: {'; '.join(summary)} ps; limit {LIMIT_PS:.0f} ps"
          + (f"; {len(failures)} failures" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
