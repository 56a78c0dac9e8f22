#!/usr/bin/env python3
"""Port slack through the block's timing view against flat timing of the routed layout."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
CHECKS = ("setup", "hold")
LIMIT_PS = 2.0


def fail(message):
    print(f"LIBERTY FAIL {message}")
    sys.exit(1)


# Wrapper netlist

def command_wrapper(args):
    text = Path(args.liberty).read_text()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not cell:
        fail(f"{args.liberty}: no cell")
    ports = {}
    for name, direction in re.findall(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text):
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            ports.setdefault(bit.group(1), [direction, []])[1].append(int(bit.group(2)))
        else:
            ports[name] = [direction, None]
    if not ports:
        fail(f"{args.liberty}: no pins")

    names = sorted(ports)
    lines = [f"module {cell.group(1)}_wrapper ("]
    lines += [f"    {name}{',' if index < len(names) - 1 else ''}" for index, name in enumerate(names)]
    lines.append(");")
    for name in names:
        direction, bits = ports[name]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"    {direction} {width}{name};")
    lines.append(f"    {cell.group(1)} u_block (")
    lines += [f"        .{name}({name}){',' if index < len(names) - 1 else ''}" for index, name in enumerate(names)]
    lines += ["    );", "endmodule"]
    Path(args.out).write_text("\n".join(lines) + "\n")


# Wrapper constraints

def read_report(path):
    """{(port, check): None or (slack, ignored latency)} and the reference register's arrivals."""
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("corner ") or lines[-1] != "end":
        fail(f"{path} is cut short")
    ports, reference = {}, None
    number = r"(-?\d+\.\d+)"
    for line in lines[1:-1]:
        match = re.fullmatch(rf"reference (\S+) {number} {number}", line)
        if match:
            reference = (match.group(1), float(match.group(2)), float(match.group(3)))
            continue
        if re.fullmatch(r"port \S+ \w+ \w+ incomplete", line):
            fail(f"{path}: more paths than the report lists at '{line.split()[1]}'")
        match = re.fullmatch(rf"port (\S+) (input|output) (setup|hold) (?:none|{number} {number})", line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        key = (match.group(1), match.group(3))
        ports[key] = None if match.group(4) is None else (float(match.group(4)), float(match.group(5)))
    if not ports:
        fail(f"{path} names no port")
    return lines[0].split()[1], ports, reference


def command_constraints(args):
    corner, ports, reference = read_report(args.flat)
    if reference is None:
        fail(f"{args.flat} gives no reference register")
    name, early, late = reference

    text = Path(args.sdc).read_text()
    period = re.search(r"create_clock -name clk -period (\S+)", text)
    if not period:
        fail(f"{args.sdc}: no clock clk")
    # The budgets' reference register lies inside the block, so a virtual clock stands for it, with
    # that register's early and late arrival at this corner as its latency.
    out = [f"# wrapper of the timing view at {corner}, from {args.sdc} and {args.flat}"]
    for line in text.splitlines():
        line, count = re.subn(r"-clock clk -reference_pin \[get_pins \{[^}]*\}\]", "-clock reference", line)
        out.append(line)
        if line.startswith("create_clock -name clk "):
            out.append(f"create_clock -name reference -period {period.group(1)}")
            out.append(f"set_clock_latency -source -early {early:.3f} [get_clocks reference]")
            out.append(f"set_clock_latency -source -late {late:.3f} [get_clocks reference]")
        if line.startswith("set_clock_uncertainty ") and line.endswith("[get_clocks clk]"):
            out.append(line.replace("[get_clocks clk]", "[get_clocks reference]"))
    drivers = [line for line in Path(args.drivers).read_text().splitlines() if line.startswith("set_driving_cell ")]
    if not drivers:
        fail(f"{args.drivers}: no port driver")
    out += ["", "# Port drivers of the block's own sign-off"] + drivers
    Path(args.out).write_text("\n".join(out) + "\n")


# Comparison

def command_compare(args):
    folder = Path(args.folder)
    failures, summary = [], []
    for corner in CORNERS:
        _, flat, _ = read_report(folder / f"flat_{corner}.txt")
        _, view, _ = read_report(folder / f"view_{corner}.txt")
        if set(flat) != set(view):
            missing = sorted({port for port, _ in set(flat) ^ set(view)})
            fail(f"{args.label} {corner}: ports differ between the layout and the view: {', '.join(missing[:5])}")

        worst, where, compared = 0.0, "", 0
        for key in sorted(flat):
            port, check = key
            if flat[key] is None and view[key] is None:
                continue
            if view[key] is None:
                failures.append(f"{corner} {port} {check} has no arc in the view")
                continue
            if flat[key] is None:
                failures.append(f"{corner} {port} {check} is timed in the view only")
                continue
            flat_slack = sum(flat[key])
            view_slack = sum(view[key])
            difference = view_slack - flat_slack
            compared += 1
            if abs(difference) > abs(worst):
                worst, where = difference, f"{port} {check}"
            if abs(difference) > LIMIT_PS:
                failures.append(f"{corner} {port} {check} differs by {difference:+.2f} ps "
                                f"(layout {flat_slack:.2f}, view {view_slack:.2f})")
        if not compared:
            fail(f"{args.label} {corner}: no port was compared")
        summary.append(f"{corner} {worst:+.2f} ps ({where}, {compared} checks)")
        print(f"{args.label} {corner}: worst difference {worst:+.2f} ps at {where}, {compared} checks compared")

    for line in failures[:20]:
        print(f"  {line}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"LIBERTY {verdict} {args.label}: {'; '.join(summary)}; limit {LIMIT_PS:.0f} ps"
          + (f"; {len(failures)} failures" if failures else ""))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="netlist that instantiates the view's cell")
    wrapper.add_argument("liberty")
    wrapper.add_argument("out")
    wrapper.set_defaults(handler=command_wrapper)

    constraints = commands.add_parser("constraints", help="the hand-off SDC around the wrapper")
    constraints.add_argument("--sdc", required=True)
    constraints.add_argument("--drivers", required=True)
    constraints.add_argument("--flat", required=True)
    constraints.add_argument("--out", required=True)
    constraints.set_defaults(handler=command_constraints)

    compare = commands.add_parser("compare", help="view against layout at every corner")
    compare.add_argument("--label", required=True)
    compare.add_argument("folder")
    compare.set_defaults(handler=command_compare)

    args = parser.parse_args()
    try:
        args.handler(args)
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
