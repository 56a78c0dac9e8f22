#!/usr/bin/env python3
"""Cell counts of synthesized netlists, buffers and tie cells aside."""

import re
import sys

ASIDE = ("BUF", "HB", "TIE")


def count(path):
    masters = re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+|fake\w+)\s", open(path).read(), re.M)
    logic = [m for m in masters if not m.startswith(ASIDE)]
    registers = [m for m in masters if m.startswith(("DFF", "SDF"))]
    return len(masters), len(logic), len(registers)


print(f"{'netlist':50} {'cells':>8} {'logic':>8} {'registers':>10}")
for path in sys.argv[1:]:
    total, logic, registers = count(path)
    print(f"{path:50} {total:8} {logic:8} {registers:10}")
