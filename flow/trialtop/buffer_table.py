#!/usr/bin/env python3
"""Table of the trial top's stand-in buffers and their wires to the block's pins, with the ports over budget."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_PS = 30.0


def fail(message):
    print(f"BUFFERS FAIL {message}")
    sys.exit(1)


def read_report(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("corner ") or lines[-1] != "end":
        fail(f"{path} is cut short")
    number = r"(-?\d+\.\d+)"
    ports, crossings = [], []
    for line in lines[1:-1]:
        match = re.fullmatch(rf"port (\S+) (input|output) (\S+) {number} {number} {number}", line)
        if match:
            name, direction, cell = match.group(1, 2, 3)
            outside, delay, wire = (float(value) for value in match.group(4, 5, 6))
            ports.append((name, direction, cell, delay, wire, outside))
            continue
        match = re.fullmatch(rf"feedthrough (\S+) (\S+) {number} {number} {number} {number} {number}", line)
        if not match:
            fail(f"{path}: unparsed line '{line}'")
        crossings.append((match.group(1), match.group(2), *(float(value) for value in match.group(3, 4, 5, 6, 7))))
    if not ports or not crossings:
        fail(f"{path} names no port or no feedthrough")
    return lines[0].split()[1], ports, crossings


def signal_pins(lef):
    """The block's signal pins, from its abstract: every PIN that is not a supply."""
    path = Path(lef)
    if not path.is_file():
        fail(f"{path} is missing")
    pins, name, supply = [], None, False
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name, supply = words[1], False
        elif words[:1] == ["USE"] and name and words[1].rstrip(";") in ("POWER", "GROUND"):
            supply = True
        elif name and words == ["END", name]:
            if not supply:
                pins.append(name)
            name = None
    if not pins:
        fail(f"{path} names no signal pin")
    return pins


def grouped(names):
    """Bus bits folded into one entry each: fs_out_data[0:127] when they run without a gap."""
    buses, order = {}, []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in buses:
            buses[base] = []
            order.append(base)
        buses[base].append(bit)
    words = []
    for base in order:
        bits = sorted(bit for bit in buses[base] if bit is not None)
        if not bits:
            words.append(base)
            continue
        runs, start = [], bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1:
                runs.append(f"{start}" if start == previous else f"{start}:{previous}")
                start = bit
        words.append(f"{base}[{','.join(runs)}]")
    return words


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract, whose every signal pin the report must list")
    parser.add_argument("report")
    args = parser.parse_args()
    corner, ports, crossings = read_report(args.report)
    listed = {name for name, *_ in ports}
    missing = [pin for pin in signal_pins(args.lef) if pin not in listed]
    if missing:
        fail(f"{args.report} lists no buffer for {len(missing)} block pins: {', '.join(grouped(missing))}")

    port_rows = [(name, direction, cell, f"{delay:.1f}", f"{wire:.1f}", f"{delay + wire:.1f}", f"{outside:.1f}")
                 for name, direction, cell, delay, wire, outside in ports]
    crossing_rows = [(first, last, f"{in_buffer:.1f}", f"{crossing:.1f}", f"{out_buffer:.1f}",
                      f"{in_buffer + crossing + out_buffer:.1f}", f"{outside:.1f}", f"{inside:.1f}")
                     for first, last, outside, in_buffer, crossing, out_buffer, inside in crossings]
    # The clock buffer's delay is part of the clock's arrival, which the budgets' reference includes.
    over = [name for name, _, _, delay, wire, _ in ports if delay + wire > LIMIT_PS and name != "clk"]
    crossing_over = [first for first, _, _, in_buffer, crossing, out_buffer, _ in crossings
                     if in_buffer > LIMIT_PS or out_buffer > LIMIT_PS]

    lines = [f"Stand-in buffers of {args.label} at {corner}: late arrivals with the 5% derate (ps). The port side",
             "runs from the top's pin, with its BUFx2_ASAP7_75t_R driver for an input, to the buffer, or from the",
             "buffer to the top's pin and its 4 fF load.", ""]
    lines += table(("Port", "Direction", "Buffer", "Buffer delay", "Wire to block pin", "Sum", "Port side"),
                   port_rows)
    lines += ["", "Feedthrough (ps)", ""]
    lines += table(("Input", "Output", "First buffer", "Crossing wire", "Second buffer", "Sum", "Input side",
                    "Output side"), crossing_rows)
    lines += ["", f"Data ports over {LIMIT_PS:.0f} ps (buffer and wire to the block pin): {len(over)} of {len(ports) - 1}"]
    lines += [f"  {word}" for word in grouped(over)]
    lines += [f"Feedthrough bits with a buffer over {LIMIT_PS:.0f} ps: {len(crossing_over)} of {len(crossings)}"]
    lines += [f"  {word}" for word in grouped(crossing_over)]
    Path(args.out).write_text("\n".join(lines) + "\n")

    worst = sorted(ports, key=lambda row: row[3] + row[4], reverse=True)
    print(f"{args.label} {corner}: table in {args.out}")
    for name, direction, cell, delay, wire, _ in worst[:5]:
        print(f"  {name} {direction} {cell}: buffer {delay:.1f} + wire {wire:.1f} = {delay + wire:.1f} ps")
    slowest = max(crossings, key=lambda row: row[3] + row[4] + row[5])
    print(f"  feedthrough {slowest[0]}: buffers {slowest[3]:.1f} and {slowest[5]:.1f}, crossing {slowest[4]:.1f} ps")
    print(f"BUFFERS {args.label}: {len(over)} of {len(ports) - 1} data ports over {LIMIT_PS:.0f} ps"
          + (f" ({', '.join(grouped(over))})" if over else ""))


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
