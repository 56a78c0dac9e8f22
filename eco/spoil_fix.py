#!/usr/bin/env python3
"""Spoiled copies of a metal fix's final layout, for the selftest of its scan and floorplan checks."""
import argparse
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from change_list import read_chains

SPARE_FLOP = re.compile(r"^spare_(\d+)_flop$")
SPARE = re.compile(r"^spare_(\d+)_")


def unescape(name):
    return name.replace("\\", "")


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def spare_clusters_used(path):
    used = set()
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            for field in line.split("\t")[1:3]:
                match = SPARE.match(field)
                if match:
                    used.add(match.group(1))
    return used


def write_chains(path, chains):
    with open(path, "w") as handle:
        for chain in sorted(chains):
            handle.write(f"chain {chain} " + " ".join(def_name(name) for name in chains[chain]) + "\n")


def flop_places(text):
    """Origins of the scan flops of the DEF: {instance: (x, y)}."""
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    pattern = re.compile(r"^\s*- (\S+) SDF\S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
    return {unescape(m.group(1)): (int(m.group(2)), int(m.group(3))) for m in pattern.finditer(text, start, end)}


class Layout:
    """A final DEF and its netlist, rewired pin by pin in both."""

    def __init__(self, def_path, netlist_path):
        self.text = open(def_path).read()
        self.netlist = open(netlist_path).read()

    def nets_section(self):
        return self.text.index("\nNETS "), self.text.index("\nEND NETS")

    def def_net(self, instance, pin):
        """Name of the net on a pin in the DEF, and the place of the terminal."""
        start, end = self.nets_section()
        terminal = f"( {def_name(instance)} {pin} )"
        place = self.text.find(terminal, start, end)
        if place < 0:
            sys.exit(f"spoil_fix: {instance}/{pin} is on no net of the DEF")
        statement = self.text.rindex("\n    - ", start, place) + len("\n    - ")
        return unescape(self.text[statement:self.text.index(" ", statement)]), place, len(terminal)

    def instance_block(self, instance):
        match = re.search(r"^ \S+ \\?" + re.escape(instance) + r" +\(", self.netlist, re.M)
        if not match:
            sys.exit(f"spoil_fix: no instance {instance} in the netlist")
        return match.end(), self.netlist.index(");", match.end())

    def netlist_net(self, instance, pin):
        start, end = self.instance_block(instance)
        match = re.search(r"\." + pin + r"\(([^()]*)\)", self.netlist[start:end])
        if not match:
            sys.exit(f"spoil_fix: {instance}/{pin} is on no net of the netlist")
        return match.group(1)

    def move(self, instance, pin, token):
        """Connects a pin to the net that the netlist writes as token, in the DEF and the netlist."""
        new = unescape(token.strip())
        old, place, length = self.def_net(instance, pin)
        if unescape(self.netlist_net(instance, pin).strip()) != old:
            sys.exit(f"spoil_fix: {instance}/{pin} is on {old} in the DEF but not in the netlist")
        self.text = self.text[:place - 1] + self.text[place + length:]
        start, end = self.nets_section()
        head = re.compile(r"^    - " + re.escape(def_name(new)) + r"(?= )", re.M).search(self.text, start, end)
        if not head:
            sys.exit(f"spoil_fix: no net {new} in the DEF")
        self.text = self.text[:head.end()] + f" ( {def_name(instance)} {pin} )" + self.text[head.end():]

        start, end = self.instance_block(instance)
        block = re.sub(r"\." + pin + r"\([^()]*\)", lambda m: f".{pin}({token})", self.netlist[start:end], count=1)
        self.netlist = self.netlist[:start] + block + self.netlist[end:]
        print(f"  {instance}/{pin}: {old} -> {new}")

    def write(self, stem):
        pathlib.Path(stem + ".def").write_text(self.text)
        pathlib.Path(stem + ".v").write_text(self.netlist)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of a metal fix")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--changes", required=True, help="the fix's change list, whose spare clusters are left alone")
    parser.add_argument("--out", required=True, help="folder of the spoiled copies")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Nearest pair of an unused spare flop and a chain link
    used = spare_clusters_used(args.changes)
    chains = read_chains(args.chains)
    layout = Layout(args.layout, args.netlist)
    places = flop_places(layout.text)
    spares = [name for name in places if SPARE_FLOP.match(name) and SPARE_FLOP.match(name).group(1) not in used]
    links = [(chain, index) for chain, names in chains.items() for index in range(len(names) - 1)]
    if not spares or not links:
        sys.exit(f"spoil_fix: {len(spares)} unused spare flops and {len(links)} chain links in the layout")
    distance, spare, chain, index = min((math.dist(places[spare], places[chains[chain][index]]), spare, chain, index)
                                        for spare in spares for chain, index in links)
    after, before = chains[chain][index:index + 2]
    cluster = SPARE_FLOP.match(spare).group(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout.text).group(1))
    print(f"{spare}, unused, lies {distance / units:.1f} um from {after} in chain {chain}")

    # Spare flop put into the chain
    print(f"chained: {spare} between {after} and {before}")
    layout.move(spare, "SI", layout.netlist_net(after, "QN"))
    layout.move(before, "SI", layout.netlist_net(spare, "QN"))
    layout.write(str(out / "chained"))
    chains[chain].insert(index + 1, spare)
    write_chains(out / "chained_chains.txt", chains)

    # Spare flop taken off its hold inverter
    print(f"unheld: {spare} data input on its cluster's tie-low net")
    layout = Layout(args.layout, args.netlist)
    layout.move(spare, "D", f"spare_{cluster}_low")
    layout.write(str(out / "unheld"))


if __name__ == "__main__":
    main()
