#!/usr/bin/env python3
"""Writes a copy of a timing view with one arc of a pin removed, or with its constraint 3 ps higher."""

import re
import sys
from pathlib import Path

SHIFT_PS = 3.0


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit(f"spoil_liberty: unbalanced group at {start}")


def main():
    action, pin, timing_type, source, target = sys.argv[1:6]
    text = Path(source).read_text()

    found = re.search(rf'pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text)
    if not found:
        sys.exit(f"spoil_liberty: no pin {pin} in {source}")
    pin_end = group_end(text, found.start())
    arc = None
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text[found.start():pin_end]):
        start = found.start() + match.start()
        end = group_end(text, start)
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[start:end]):
            arc = (start, end)
            break
    if arc is None:
        sys.exit(f"spoil_liberty: pin {pin} has no {timing_type} arc")

    start, end = arc
    if action == "remove":
        spoiled = ""
    elif action == "shift":
        def shift(values):
            numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + SHIFT_PS:g}", values.group(1))
            return f"values({numbers})"
        spoiled = re.sub(r"values\(([^)]*)\)", shift, text[start:end])
    else:
        sys.exit(f"spoil_liberty: unknown action {action}")
    Path(target).write_text(text[:start] + spoiled + text[end:])
    print(f"spoil_liberty: {action} {timing_type} of {pin} in {target}")


if __name__ == "__main__":
    main()
