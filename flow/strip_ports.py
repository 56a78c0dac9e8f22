#!/usr/bin/env python3
"""Copies a flat netlist with the named output ports turned into inner wires."""

import re
import sys


def main():
    path, names = sys.argv[1], sys.argv[2:]
    text = open(path).read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for name in names:
        header, count = re.subn(rf",\s*{re.escape(name)}\b", "", header)
        if not count:
            header, count = re.subn(rf"\b{re.escape(name)}\s*,\s*", "", header)
        body, declared = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?){re.escape(name)};", rf"\1wire\2{name};", body, flags=re.M)
        if not count or not declared:
            sys.exit(f"strip_ports: no output port {name} in {path}")
    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
