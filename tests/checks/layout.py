"""Readers of the few DEF and netlist sections that the target checks use."""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NETLIST_CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def section(lines, name):
    """Lines between 'NAME count ;' and 'END NAME'; exits if the section is missing or cut off."""
    start = next((i for i, line in enumerate(lines) if line.split()[:1] == [name]), None)
    if start is None:
        sys.exit(f"no {name} section")
    for end in range(start + 1, len(lines)):
        if lines[end].split()[:2] == ["END", name]:
            return lines[start + 1:end]
    sys.exit(f"{name} section has no end")


def read_def(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        sys.exit(f"can't read {path}: {error.strerror}")


def units(lines):
    for line in lines:
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            return int(fields[3])
    sys.exit("no UNITS DISTANCE MICRONS line")


def def_cells(lines):
    """Instance name to master, from COMPONENTS."""
    cells = {}
    for line in section(lines, "COMPONENTS"):
        match = COMPONENT.match(line)
        if match:
            cells[match.group(1)] = match.group(2)
    return cells


def netlist_cells(path):
    """Instance name to master, from a flat structural Verilog netlist."""
    cells = {}
    try:
        source = open(path)
    except OSError as error:
        sys.exit(f"can't read {path}: {error.strerror}")
    with source:
        for line in source:
            match = NETLIST_CELL.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells
