#!/usr/bin/env python3
"""Abstract LEF of a revision against its GDS, both ways."""
import argparse
import re
import sys

import klayout.db as db

SHAPES = ("RECT", "POLYGON")
BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}
SIMPLE = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_SIMPLE = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "EEQ", "SOURCE"}
PIN_SIMPLE = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
              "GROUNDSENSITIVITY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
              "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALCUTAREA"}


class Unreadable(Exception):
    pass


# Abstract

def statements(path):
    """The LEF as lists of words, one list a statement, comments dropped."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error.strerror}")
    statement = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        for word in words:
            if word == ";":
                yield statement
                statement = []
            else:
                statement.append(word)
        # Block statements end with their line and have no semicolon
        if statement and statement[0] in BLOCKS:
            yield statement
            statement = []
    if statement:
        raise Unreadable(f"{path}: ends inside '{' '.join(statement)}'")


def shape(words, dbu, path):
    """A RECT or POLYGON statement as a polygon in GDS units."""
    numbers = words[1:]
    if numbers[:1] == ["MASK"]:
        numbers = numbers[2:]
    try:
        values = [round(float(value) / dbu) for value in numbers]
    except ValueError:
        raise Unreadable(f"{path}: unreadable shape '{' '.join(words)}'")
    if words[0] == "RECT" and len(values) == 4:
        return db.Polygon(db.Box(*values))
    if words[0] == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        return db.Polygon([db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)])
    raise Unreadable(f"{path}: unreadable shape '{' '.join(words)}'")


def read_abstract(path, dbu):
    """Macro name, size, pins (use and shapes by layer) and obstructions by layer."""
    abstract = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    context = []
    layer = None
    pin = None
    for words in statements(path):
        where = context[-1] if context else None
        keyword = words[0] if words else ""

        if keyword == "END":
            if words == ["END"] and where in ("PORT", "OBS", "UNITS"):
                context.pop()
            elif len(words) == 2 and words[1] == "LIBRARY" and not context:
                pass
            elif len(words) == 2 and where in ("MACRO", "PIN", "UNITS", "PROPERTYDEFINITIONS"):
                context.pop()
            else:
                raise Unreadable(f"{path}: unexpected '{' '.join(words)}'")
            layer = None
            continue

        if where is None:
            if keyword in SIMPLE:
                continue
            if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                context.append(keyword)
                continue
            if keyword == "MACRO" and len(words) == 2:
                if abstract["name"] is not None:
                    raise Unreadable(f"{path}: more than one macro")
                abstract["name"] = words[1]
                context.append("MACRO")
                continue
        elif where in ("UNITS", "PROPERTYDEFINITIONS"):
            continue
        elif where == "MACRO":
            if keyword in MACRO_SIMPLE:
                continue
            if keyword == "ORIGIN":
                if [float(value) for value in words[1:3]] != [0.0, 0.0]:
                    raise Unreadable(f"{path}: ORIGIN {' '.join(words[1:])} is not at 0 0")
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                abstract["size"] = (round(float(words[1]) / dbu), round(float(words[3]) / dbu))
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = abstract["pins"].setdefault(words[1], {"use": "SIGNAL", "shapes": {}})
                context.append("PIN")
                continue
            if words == ["OBS"]:
                context.append("OBS")
                continue
        elif where == "PIN":
            if keyword == "USE" and len(words) == 2:
                pin["use"] = words[1]
                continue
            if keyword in PIN_SIMPLE:
                continue
            if words == ["PORT"]:
                context.append("PORT")
                continue
        elif where in ("PORT", "OBS"):
            if keyword == "LAYER" and len(words) >= 2:
                layer = words[1]
                continue
            if keyword == "CLASS" and where == "PORT":
                continue
            if keyword in SHAPES and layer is not None:
                target = pin["shapes"] if where == "PORT" else abstract["obstructions"]
                target.setdefault(layer, db.Region()).insert(shape(words, dbu, path))
                continue
        raise Unreadable(f"{path}: unparsed statement '{' '.join(words)}'")

    if context:
        raise Unreadable(f"{path}: ends inside {context[-1]}")
    if abstract["name"] is None or abstract["size"] is None:
        raise Unreadable(f"{path}: no macro with a SIZE")
    return abstract


# Layout

def layer_map(path):
    """Layer names of the kit's technology file to GDS layer and datatype."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error.strerror}")
    mapping = {name: (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    if not mapping:
        raise Unreadable(f"{path}: no layer map")
    return mapping


def layout_layer(layout, mapping, name):
    if name not in mapping:
        raise Unreadable(f"the layer map has no {name}")
    return layout.layer(*mapping[name])


def box_text(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"


def pieces(region, dbu, limit=4):
    merged = region.merged()
    boxes = [box_text(polygon.bbox(), dbu) for polygon in merged.each()]
    more = f" and {len(boxes) - limit} more" if len(boxes) > limit else ""
    return ", ".join(boxes[:limit]) + more


class Layout:
    """The GDS with the nets of the connected layers, named by the pin labels on them."""

    def __init__(self, path, mapping, connect):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Unreadable(f"can't read {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path}: {len(tops)} top cells")
        self.top = tops[0]
        self.dbu = self.layout.dbu
        self.mapping = mapping

        outline = db.Region(self.top.begin_shapes_rec(layout_layer(self.layout, mapping, "DIEAREA")))
        if outline.is_empty():
            raise Unreadable(f"{path}: no die area shape")
        self.die = outline.bbox()

        # Nets across the connected layers. Every label on one of them names the net under it.
        self.extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(self.layout, self.top, []))
        self.layers = {name: self.extraction.make_layer(layout_layer(self.layout, mapping, name), name)
                       for name in connect}
        labels = [name for name in connect if f"{name}.LABEL" in mapping]
        for name in connect:
            self.extraction.connect(self.layers[name])
        for lower, upper in zip(connect, connect[1:]):
            self.extraction.connect(self.layers[lower], self.layers[upper])
        self.extraction.extract_netlist()
        circuit = self.extraction.netlist().circuit_by_name(self.top.name)

        self.names = {}
        for name, index in ((name, layout_layer(self.layout, mapping, f"{name}.LABEL")) for name in labels):
            for text in self.top.begin_shapes_rec(index).each():
                if not text.shape().is_text():
                    continue
                label = text.shape().text.transformed(text.trans())
                position = db.Point(label.x, label.y)
                net = self.extraction.probe_net(self.layers[name], position)
                if net is None:
                    raise Unreadable(f"{path}: label {label.string} at ({label.x * self.dbu:.3f} {label.y * self.dbu:.3f}) lies on no {name}")
                self.names.setdefault(net.cluster_id, set()).add(label.string)
        self.nets = [net for net in circuit.each_net()] if circuit else []

    def metal(self, net, name):
        return self.extraction.shapes_of_net(net, self.layers[name], True)

    def drawn(self, name, box=None):
        index = layout_layer(self.layout, self.mapping, name)
        shapes = self.top.begin_shapes_rec_touching(index, box) if box else self.top.begin_shapes_rec(index)
        return db.Region(shapes).merged()

    def labels(self, name):
        """Label strings and positions on layer NAME, if the layer map has labels for it."""
        if f"{name}.LABEL" not in self.mapping:
            return []
        index = layout_layer(self.layout, self.mapping, f"{name}.LABEL")
        found = []
        for text in self.top.begin_shapes_rec(index).each():
            if text.shape().is_text():
                label = text.shape().text.transformed(text.trans())
                found.append((label.string, db.Point(label.x, label.y)))
        return found

    def label_names(self, name, polygons):
        """Label strings of layer NAME that lie on the given metal."""
        index = layout_layer(self.layout, self.mapping, f"{name}.LABEL")
        found = set()
        for text in self.top.begin_shapes_rec_touching(index, polygons.bbox()).each():
            if text.shape().is_text():
                label = text.shape().text.transformed(text.trans())
                if polygons.interacting(db.Region(db.Box(label.x - 1, label.y - 1, label.x + 1, label.y + 1))).count():
                    found.add(label.string)
        return found


# Check

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the revision")
    parser.add_argument("--gds", required=True, help="final GDS of the same revision")
    parser.add_argument("--layers", required=True, help="the kit's KLayout technology file, for the layer map")
    parser.add_argument("--blocked", nargs="+", required=True, help="layers blocked over the whole die")
    parser.add_argument("--open", required=True, help="top layer, open but for the supply pins")
    parser.add_argument("--connect", nargs="+", required=True,
                        help="layers from the open one down, metal and cut in turn, that join its shapes to their labels")
    parser.add_argument("--label", required=True, help="name of the revision in the verdict")
    args = parser.parse_args()

    try:
        mapping = layer_map(args.layers)
        layout = Layout(args.gds, mapping, args.connect[::-1])
        abstract = read_abstract(args.lef, layout.dbu)
    except (Unreadable, ValueError) as error:
        sys.exit(f"ABSTRACT FAIL {args.label}: {error}")

    dbu = layout.dbu
    top = args.open
    problems = []

    # Outline
    width, height = abstract["size"]
    if (layout.die.left, layout.die.bottom, layout.die.right, layout.die.top) != (0, 0, width, height):
        problems.append(f"abstract size {width * dbu:.3f} x {height * dbu:.3f} against the GDS die {box_text(layout.die, dbu)}")
    die = db.Region(db.Box(0, 0, width, height))

    # Blocked layers and the open one
    obstructions = abstract["obstructions"]
    for name in args.blocked:
        region = obstructions.get(name, db.Region())
        uncovered = die - region
        if region.is_empty():
            problems.append(f"{name} has no obstruction")
        elif not uncovered.is_empty():
            problems.append(f"{name} is not blocked over the whole die: {uncovered.area() * dbu * dbu:.1f} um2 open at {pieces(uncovered, dbu)}")
    straps = layout.drawn(top)
    if straps.is_empty():
        sys.exit(f"ABSTRACT FAIL {args.label}: the GDS has no shape on {top}")
    outside = obstructions.get(top, db.Region()) - straps
    if not outside.is_empty():
        problems.append(f"{top} obstruction outside the straps: {outside.area() * dbu * dbu:.1f} um2 at {pieces(outside, dbu)}")

    # Supply pins on the open layer alone
    pins = abstract["pins"]
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    if not supplies:
        problems.append("no supply pin (USE POWER or GROUND)")
    for name in supplies:
        for layer, region in sorted(pins[name]["shapes"].items()):
            if layer != top:
                problems.append(f"supply pin {name} has {region.count()} shapes on {layer}, where the top has no access")
        if top not in pins[name]["shapes"]:
            problems.append(f"supply pin {name} has no shape on {top}")

    # Every layout shape on the open layer inside a pin of its own net
    nets = {}
    traced = db.Region()
    for net in layout.nets:
        metal = layout.metal(net, top)
        if metal.is_empty():
            continue
        traced += metal
        names = layout.names.get(net.cluster_id, set())
        if not names:
            problems.append(f"can't tell the net of {top} metal at {pieces(metal, dbu)}: no label on it")
            continue
        if len(names) > 1:
            problems.append(f"{top} metal at {pieces(metal, dbu)} carries the labels {', '.join(sorted(names))}")
            continue
        name = next(iter(names))
        nets[name] = nets.get(name, db.Region()) + metal
    if not nets:
        problems.append(f"no {top} shape of a labelled net in the GDS")
    untraced = straps - traced
    if not untraced.is_empty():
        problems.append(f"can't tell the net of {top} metal at {pieces(untraced, dbu)}: it joins no net of the top cell")
    for name, metal in sorted(nets.items()):
        pin = pins.get(name, {"shapes": {}})["shapes"].get(top, db.Region())
        outside = metal - pin
        if outside.is_empty():
            continue
        others = sorted(other for other, entry in pins.items()
                        if other != name and not (entry["shapes"].get(top, db.Region()) & outside).is_empty())
        where = f", in pin {', '.join(others)}" if others else ""
        problems.append(f"{top} metal of {name} outside pin {name}: {pieces(outside, dbu)}{where}")

    # Every pin shape covered by layout metal of its own net
    covered = 0
    for name, pin in sorted(pins.items()):
        for layer, region in sorted(pin["shapes"].items()):
            if layer in args.connect:
                net_metal = db.Region()
                for net in layout.nets:
                    if layout.names.get(net.cluster_id) == {name}:
                        net_metal += layout.metal(net, layer)
                uncovered = region - net_metal
                if not uncovered.is_empty():
                    others = sorted(other for other, metal in nets.items() if other != name and layer == top
                                    and not (metal & uncovered).is_empty())
                    where = f", where {', '.join(others)} metal lies" if others else ""
                    problems.append(f"pin {name} on {layer} not covered by metal of {name}: {pieces(uncovered, dbu)}{where}")
                    continue
            else:
                # Signal pins: the metal under the pin shape, and the pin labels on it
                drawn = layout.drawn(layer, region.bbox())
                under = drawn.interacting(region)
                uncovered = region - under
                labels = layout.label_names(layer, under) if not under.is_empty() else set()
                if not uncovered.is_empty():
                    problems.append(f"pin {name} on {layer} not covered by metal: {pieces(uncovered, dbu)}")
                    continue
                if labels != {name}:
                    found = ", ".join(sorted(labels)) or "none"
                    problems.append(f"pin {name} on {layer} lies on metal labelled {found}")
                    continue
            covered += region.count()

    # Every signal pin label of the GDS on a pin shape of the abstract
    labelled = 0
    for layer in args.blocked + [top]:
        for name, point in layout.labels(layer):
            if name in supplies:
                continue
            labelled += 1
            shapes = pins.get(name, {"shapes": {}})["shapes"].get(layer, db.Region())
            if not shapes.interacting(db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))).count():
                problems.append(f"GDS pin {name} on {layer} at ({point.x * dbu:.3f} {point.y * dbu:.3f}) has no pin shape there in the abstract")
    if labelled == 0:
        problems.append("the GDS has no signal pin label")

    for problem in problems[:30]:
        print(f"ERROR {problem}")
    if len(problems) > 30:
        print(f"ERROR and {len(problems) - 30} more")
    if problems:
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        sys.exit(f"ABSTRACT FAIL {args.label}: {count} in {args.lef} against {args.gds}")
    shapes = ", ".join(f"{name} {metal.merged().count()}" for name, metal in sorted(nets.items()))
    print(f"ABSTRACT PASS {args.label}: {top} metal ({shapes} pieces, nets from the GDS pin labels through "
          f"{', '.join(args.connect[1:])}) inside the pins of its net, {covered} pin shapes on their nets' metal, "
          f"{labelled} signal pin labels of the GDS on their pins, "
          f"{', '.join(args.blocked)} blocked over the die, no {top} obstruction outside the straps")


if __name__ == "__main__":
    main()
