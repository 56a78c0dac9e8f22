#!/usr/bin/env python3
"""Spoiled copies of the trial top's routed DEF for the pin-access self-test: the block moved off the track grid, or one net's wiring cut."""

import re
import sys


def main():
    mode, source, out = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read()
    if mode == "shift":
        text, count = re.subn(r"(-\s+u_upmixer\s+upmixer\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))",
                              lambda m: f"{m.group(1)}{int(m.group(2)) + 24}{m.group(3)}", text)
    elif mode == "cut":
        net = sys.argv[4]
        pattern = rf"(\n\s*-\s+{re.escape(net)}\s[^\n]*\n)(.*?;\n)"
        text, count = re.subn(pattern, lambda m: m.group(1).rstrip("\n") + " ;\n", text, count=1, flags=re.S)
    else:
        sys.exit(f"spoil_def: unknown mode {mode}")
    if count != 1:
        sys.exit(f"spoil_def: {mode} changed {count} places")
    open(out, "w").write(text)


if __name__ == "__main__":
    main()
