#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from layout_files import CheckError, kit_lefs, read_lef, section, unescape

LAYERS = [f"M{index}" for index in range(1, 10)]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
ROUTE_WORDS = ("ROUTED", "NEW", "FIXED", "COVER")
BUCKET_UM = 2.0
SEARCH_UM = 0.5
WORST = 5


# CLASSES
# A leaf net reaches a register or SRAM clock pin. A trunk net feeds only buffers and clock
# gates, from the port down to the last buffer ahead of the leaves.
def net_class(connections, components, masters):
    for inst, pin in connections:
        if inst == "PIN":
            continue
        master = components[inst]
        if masters[master]["class"] == "BLOCK" or (SEQUENTIAL.match(master) and pin == "CLK"):
            return "leaf"
    return "trunk"


# WIRES
# Length of every routed segment by layer, in um. A point may repeat a coordinate with '*',
# and a RECT patch or a via adds no length.
def wire_lengths(words, units):
    lengths = defaultdict(float)
    index = 0
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ROUTE_WORDS:
            layer = words[index + 1]
            if layer not in LAYERS:
                raise CheckError(f"unparsed wire layer {layer}")
            last = None
            index += 2
            continue
        if word == "RECT":
            index += 6
            continue
        if word == "(" and layer:
            end = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = end + 1
            continue
        if word == "+" and layer and words[index + 1] not in ROUTE_WORDS:
            layer = None
        index += 1
    return lengths


# TECHNOLOGY AND CELL SHAPES
# Width and minimum spacing of each routing layer, the metal of each fixed via, and the pin
# and obstruction shapes of each macro, all in DEF units. A layer's minimum spacing is its
# plain SPACING statement, or else the first entry of its spacing table. Quoted LEF58
# properties are skipped, since their rules repeat the SPACING keyword.
def read_shapes(paths, units):
    layers = {}
    vias = {}
    macros = {}
    block = name = target = None
    quoted = False
    for path in paths:
        with open(path) as lef:
            for line in lef:
                if line.count('"') % 2:
                    quoted = not quoted
                    continue
                words = line.split("#")[0].split()
                if quoted or not words:
                    continue
                key = words[0]
                if block is None:
                    if key == "LAYER" and len(words) == 2:
                        block, name = "layer", words[1]
                        layers[name] = {"routing": False, "width": None, "spacing": None, "table": False}
                    elif key == "VIA" and len(words) >= 2:
                        block, name, target = "via", words[1], None
                        vias[name] = defaultdict(list)
                    elif key == "MACRO":
                        block, name, target = "macro", words[1], None
                        macros[name] = {"origin": (0.0, 0.0), "pins": defaultdict(lambda: defaultdict(list)),
                                        "obstructions": defaultdict(list)}
                    elif key in ("VIARULE", "SITE") and len(words) >= 2:
                        block, name = "other", words[1]
                    elif key in ("PROPERTYDEFINITIONS", "UNITS"):
                        block, name = "other", key
                    continue
                if key == "END" and len(words) == 2 and words[1] == name:
                    block = name = target = None
                    continue
                if block == "layer":
                    layer = layers[name]
                    if key == "TYPE":
                        layer["routing"] = words[1] == "ROUTING"
                    elif key == "WIDTH" and len(words) == 3 and words[2] == ";" and layer["width"] is None:
                        layer["width"] = dbu(words[1], units)
                    elif key == "SPACING" and len(words) == 3 and words[2] == ";":
                        spacing = dbu(words[1], units)
                        layer["spacing"] = spacing if layer["spacing"] is None else min(layer["spacing"], spacing)
                    elif key == "SPACINGTABLE":
                        layer["table"] = True
                    elif key == "WIDTH" and layer["table"]:
                        if layer["spacing"] is None:
                            layer["spacing"] = dbu(words[2], units)
                        layer["table"] = False
                elif block == "via":
                    if key == "LAYER":
                        target = words[1]
                    elif key == "RECT" and target in LAYERS:
                        vias[name][target].append(lef_rect(words, units))
                elif block == "macro":
                    macro = macros[name]
                    if key == "ORIGIN":
                        macro["origin"] = (dbu(words[1], units), dbu(words[2], units))
                    elif key == "PIN":
                        target = ("pin", words[1])
                    elif key == "OBS":
                        target = ("obstruction", None)
                    elif key == "LAYER" and target:
                        target = (target[0], target[1], words[1])
                    elif key == "RECT" and target and len(target) == 3 and target[2] in LAYERS:
                        rect = lef_rect(words, units)
                        if target[0] == "pin":
                            macro["pins"][target[1]][target[2]].append(rect)
                        else:
                            macro["obstructions"][target[2]].append(rect)
                    elif key == "POLYGON" and target and len(target) == 3 and target[2] in LAYERS:
                        raise CheckError(f"{name} has a polygon on {target[2]}, which this check does not read")
    for name in LAYERS:
        if name not in layers or not layers[name]["routing"] or layers[name]["width"] is None:
            raise CheckError(f"the LEF gives no width for {name}")
    return layers, vias, macros


# Half a DEF unit is kept, since via and wire edges can fall there.
def dbu(value, units):
    return round(float(value) * units * 2) / 2


def lef_rect(words, units):
    if words[1] == "MASK":
        words = words[2:]
    x1, y1, x2, y2 = (dbu(value, units) for value in words[1:5])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# DEF VIAS
# Metal of each via that the DEF defines, either from a via rule's cut array or as listed
# rectangles.
def def_vias(text, units):
    vias = {}
    for words in section(text, "VIAS", 2):
        shapes = defaultdict(list)
        options = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                x1, y1, x2, y2 = (float(words[i]) for i in (index + 4, index + 5, index + 8, index + 9))
                if layer in LAYERS:
                    shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 11
            elif words[index] == "+" and words[index + 1] == "POLYGON":
                raise CheckError(f"via {words[1]} has a polygon")
            elif words[index] == "+":
                option = words[index + 1]
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                options[option] = words[index + 2:end]
                index = end
            else:
                raise CheckError(f"unparsed via {words[1]}")
        if "VIARULE" in options:
            cut_x, cut_y = (float(value) for value in options["CUTSIZE"])
            space_x, space_y = (float(value) for value in options["CUTSPACING"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ("1", "1")))
            bottom, _, top = options["LAYERS"]
            enclosure = [float(value) for value in options["ENCLOSURE"]]
            origin = [float(value) for value in options.get("ORIGIN", ("0", "0"))]
            offset = [float(value) for value in options.get("OFFSET", ("0", "0", "0", "0"))]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, (grow_x, grow_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                center_x, center_y = origin[0] + shift_x, origin[1] + shift_y
                shapes[layer].append((center_x - half_x - grow_x, center_y - half_y - grow_y,
                                      center_x + half_x + grow_x, center_y + half_y + grow_y))
        vias[words[1]] = shapes
    return vias


# NON-DEFAULT RULES
# Width and spacing of each layer in each rule, as the DEF writes them. A spacing that the
# rule leaves out is None.
def nondefault_rules(text):
    rules = {}
    for words in section(text, "NONDEFAULTRULES", 2):
        layers = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                values = {"WIDTH": None, "SPACING": None}
                index += 3
                while index < len(words) and words[index] != "+":
                    if words[index] in values:
                        values[words[index]] = float(words[index + 1])
                        index += 2
                    else:
                        index += 1
                layers[layer] = (values["WIDTH"], values["SPACING"])
            else:
                index += 1
        rules[words[1]] = layers
    return rules


# PLACEMENT
# A macro shape in DEF coordinates for the placed location and orientation of its cell
def place(rect, location, orient, size):
    x, y = location
    width, height = size
    x1, y1, x2, y2 = rect
    corners = {
        "N": (x1, y1, x2, y2),
        "S": (width - x2, height - y2, width - x1, height - y1),
        "FN": (width - x2, y1, width - x1, y2),
        "FS": (x1, height - y2, x2, height - y1),
        "W": (height - y2, x1, height - y1, x2),
        "E": (y1, width - x2, y2, width - x1),
        "FW": (y1, x1, y2, x2),
        "FE": (height - y2, width - x2, height - y1, width - x1),
    }
    if orient not in corners:
        raise CheckError(f"unparsed orientation {orient}")
    a, b, c, d = corners[orient]
    return (x + a, y + b, x + c, y + d)


# ROUTED SHAPES
# Every rectangle of metal in a net's routing, as (layer, rectangle, kind, ruled). A regular
# wire takes its rule's width, or the layer's width where it has no rule or is tapered, and
# reaches half its width past each end point. A special wire gives its own width and ends
# flush.
def route_shapes(words, layers, vias, rules, rule=None, special=False):
    shapes = []
    index = 0
    layer = None
    while index < len(words):
        word = words[index]
        if word in ROUTE_WORDS and index + 1 < len(words) and words[index + 1] in layers:
            layer = words[index + 1]
            index += 2
            path_rule = rule
            if special:
                width = float(words[index])
                index += 1
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "MASK", "STYLE", "+"):
                if words[index] == "TAPER":
                    path_rule = None
                    index += 1
                elif words[index] == "TAPERRULE":
                    path_rule = words[index + 1]
                    index += 2
                elif words[index] == "+" and words[index + 1] == "SHAPE":
                    index += 3
                elif words[index] == "+":
                    break
                else:
                    index += 2
            if not special:
                width = layers[layer]["width"]
                if path_rule:
                    if path_rule not in rules:
                        raise CheckError(f"rule {path_rule} is not in the DEF")
                    width = rules[path_rule].get(layer, (None, None))[0] or width
            ruled = bool(path_rule)
            last = None
            continue
        if word in ROUTE_WORDS or word in ("+", ";"):
            if word == "+" and layer and index + 1 < len(words) and words[index + 1] not in ROUTE_WORDS:
                layer = None
            elif word in ROUTE_WORDS and layer:
                raise CheckError(f"unparsed wire layer {words[index + 1]}")
            index += 1
            continue
        if layer is None:
            index += 1
            continue
        if word == "(":
            end = words.index(")", index)
            x = last[0] if words[index + 1] == "*" else float(words[index + 1])
            y = last[1] if words[index + 2] == "*" else float(words[index + 2])
            extension = float(words[index + 3]) if end == index + 4 else (0.0 if special else width / 2)
            point = (x, y, extension)
            if last is not None and (x, y) != last[:2]:
                (xa, ya, ea), (xb, yb, eb) = sorted((last, point))
                half = width / 2
                if ya == yb:
                    rect = (xa - ea, ya - half, xb + eb, ya + half)
                elif xa == xb:
                    rect = (xa - half, ya - ea, xa + half, yb + eb)
                else:
                    raise CheckError(f"diagonal wire on {layer} at ({x}, {y})")
                shapes.append((layer, rect, "wire", ruled))
            last = point
            index = end + 1
            continue
        if word == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[index + 2:index + 6])
            shapes.append((layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2), "patch", ruled))
            index += 7
            continue
        if word == "VIRTUAL":
            last = None
            index += 1
            continue
        if word == "MASK":
            index += 2
            continue
        if word in vias:
            columns = rows = 1
            step_x = step_y = 0.0
            if index + 1 < len(words) and words[index + 1] == "DO":
                columns, rows = int(words[index + 2]), int(words[index + 4])
                step_x, step_y = float(words[index + 6]), float(words[index + 7])
                index += 7
            for column in range(columns):
                for row in range(rows):
                    x, y = last[0] + column * step_x, last[1] + row * step_y
                    for via_layer, rects in vias[word].items():
                        for x1, y1, x2, y2 in rects:
                            shapes.append((via_layer, (x + x1, y + y1, x + x2, y + y2), "via", ruled))
            others = [name for name in vias[word] if name != layer]
            if len(others) == 1:
                layer = others[0]
            index += 1
            continue
        raise CheckError(f"unparsed routing word {word}")
    return shapes


# SPACING INDEX
# Trunk shapes sit in square buckets, each entered in every bucket that it reaches within the
# search distance, so that any other shape finds its near trunk shapes in its own buckets.
class TrunkIndex:
    def __init__(self, bucket, search):
        self.bucket = bucket
        self.search = search
        self.shapes = []
        self.grid = defaultdict(list)
        self.nearest = []

    def cells(self, layer, rect, margin=0.0):
        x1, y1, x2, y2 = rect
        for column in range(int((x1 - margin) // self.bucket), int((x2 + margin) // self.bucket) + 1):
            for row in range(int((y1 - margin) // self.bucket), int((y2 + margin) // self.bucket) + 1):
                yield (layer, column, row)

    def add(self, net, layer, rect, kind, ruled):
        number = len(self.shapes)
        self.shapes.append((net, layer, rect, kind, ruled))
        self.nearest.append(None)
        for cell in self.cells(layer, rect, self.search):
            self.grid[cell].append(number)

    def near(self, layer, rect):
        return any(cell in self.grid for cell in self.cells(layer, rect))

    def measure(self, owner, net, layer, rect, kind):
        seen = set()
        for cell in self.cells(layer, rect):
            for number in self.grid.get(cell, ()):
                if number in seen:
                    continue
                seen.add(number)
                trunk_net, _, trunk_rect, _, _ = self.shapes[number]
                if trunk_net == net:
                    continue
                gap_x = max(0.0, rect[0] - trunk_rect[2], trunk_rect[0] - rect[2])
                gap_y = max(0.0, rect[1] - trunk_rect[3], trunk_rect[1] - rect[3])
                squared = gap_x * gap_x + gap_y * gap_y
                best = self.nearest[number]
                if best is None or squared < best[0]:
                    self.nearest[number] = (squared, owner, kind, rect)


# Point midway across the gap between two rectangles
def gap_point(first, second):
    x1, x2 = sorted((max(first[0], second[0]), min(first[2], second[2])))
    y1, y2 = sorted((max(first[1], second[1]), min(first[3], second[3])))
    return ((x1 + x2) / 2, (y1 + y2) / 2)


# TRUNK SPACING
# The narrowest gap from every trunk shape to metal of any other net on its layer: wires,
# patches and vias of the other nets, special wires and vias, I/O pins, and the pins and
# obstructions of placed cells. Routing blockages and cut layers are not metal and are left
# out.
def trunk_spacing(text, units, statements, trunk_nets, components, masters, lefs, has_rules):
    layers, vias, macros = read_shapes(lefs, units)
    vias.update(def_vias(text, units))
    rules = nondefault_rules(text) if has_rules else {}

    index = TrunkIndex(BUCKET_UM * units, SEARCH_UM * units)
    pin_nets = {}
    for words in statements:
        name = unescape(words[1])
        position = 2
        while position + 3 < len(words) and words[position] == "(":
            pin_nets[(unescape(words[position + 1]), unescape(words[position + 2]))] = name
            position += 4
        if name in trunk_nets:
            rule = trunk_nets[name]
            for layer, rect, kind, ruled in route_shapes(words, layers, vias, rules, rule):
                index.add(name, layer, rect, kind, ruled)
    used = sorted({shape[1] for shape in index.shapes}, key=LAYERS.index)

    # Other nets' routing
    for words in statements:
        name = unescape(words[1])
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        for layer, rect, kind, _ in route_shapes(words, layers, vias, rules, rule):
            if layer in used:
                index.measure(name, name, layer, rect, kind)

    # Special nets
    for words in section(text, "SPECIALNETS", 2):
        name = unescape(words[1])
        for layer, rect, kind, _ in route_shapes(words, layers, vias, rules, special=True):
            if layer in used:
                index.measure(name, name, layer, rect, "special " + kind)

    # I/O pins
    for words in section(text, "PINS", 2):
        net = unescape(words[words.index("NET") + 1]) if "NET" in words else None
        pending = []
        position = 2
        while position < len(words):
            if words[position] == "LAYER":
                layer = words[position + 1]
                start = words.index("(", position)
                x1, y1, x2, y2 = (float(words[i]) for i in (start + 1, start + 2, start + 5, start + 6))
                pending.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                position = start + 8
            elif words[position] in ("PLACED", "FIXED", "COVER"):
                location = (float(words[position + 2]), float(words[position + 3]))
                for layer, rect in pending:
                    if layer in used:
                        index.measure(unescape(words[1]), net, layer,
                                      place(rect, location, words[position + 5], (0.0, 0.0)), "I/O pin")
                pending = []
                position += 6
            elif words[position] in ("POLYGON", "VIA"):
                raise CheckError(f"pin {words[1]} has a {words[position].lower()}, which this check does not read")
            else:
                position += 1

    # Cell pins and obstructions, only for cells near the trunk
    for inst, (master, location, orient) in components.items():
        if location is None:
            continue
        macro = macros.get(master)
        if macro is None:
            raise CheckError(f"{master} has no shapes in the LEF")
        width, height = (value * units for value in masters[master]["size"])
        size = (width, height) if orient in ("N", "S", "FN", "FS") else (height, width)
        box = (location[0], location[1], location[0] + size[0], location[1] + size[1])
        if not any(index.near(layer, box) for layer in used):
            continue
        origin_x, origin_y = macro["origin"]
        groups = [(f"{inst}/{pin}", pin_nets.get((inst, unescape(pin))), shapes, "cell pin")
                  for pin, shapes in macro["pins"].items()]
        groups.append((inst, None, macro["obstructions"], "obstruction"))
        for owner, net, shapes, kind in groups:
            for layer in used:
                for x1, y1, x2, y2 in shapes.get(layer, ()):
                    rect = place((x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y),
                                 location, orient, (width, height))
                    index.measure(owner, net, layer, rect, kind)

    # Required spacing by layer
    # A rule that widens a layer and writes no spacing for it is taken to double the LEF's.
    rule_names = {name for name in trunk_nets.values() if name}
    if len(rule_names) > 1:
        raise CheckError(f"the trunk nets carry {len(rule_names)} rules: {', '.join(sorted(rule_names))}")
    rule = rule_names.pop() if rule_names else None
    if rule and rule not in rules:
        raise CheckError(f"the trunk rule {rule} is not in the DEF's NONDEFAULTRULES")
    required = {}
    for layer in used:
        width, spacing = rules[rule].get(layer, (None, None)) if rule else (None, None)
        default = layers[layer]["spacing"]
        if default is None:
            raise CheckError(f"the LEF gives no spacing for {layer}")
        if spacing is not None:
            required[layer] = (spacing, "rule")
        elif width is not None and width > layers[layer]["width"]:
            required[layer] = (2 * default, "twice LEF")
        else:
            required[layer] = (default, "LEF")
    return index, used, required, rule


# REPORT
# Per layer: the required spacing and where it comes from, the narrowest gap, the trunk shapes
# under the requirement, and the share of trunk wire that the router wrote with the rule. A
# ruled wire written as taper keeps the layer's own width.
def report_spacing(index, used, required, rule, units):
    failures = []
    narrowest = {}
    with_rule = {}
    print(f"trunk spacing, rule {rule}, searched to {SEARCH_UM:.3f} um")
    print("layer  required  from       narrowest  below  shapes  with_rule_pct")
    for layer in used:
        numbers = [n for n, shape in enumerate(index.shapes) if shape[1] == layer]
        found = [n for n in numbers if index.nearest[n] is not None]
        limit, source = required[layer]
        below = [n for n in found if index.nearest[n][0] < limit * limit]
        wire = [index.shapes[n] for n in numbers if index.shapes[n][3] == "wire"]
        total = sum(length(shape[2]) for shape in wire)
        if total:
            with_rule[layer] = 100 * sum(length(shape[2]) for shape in wire if shape[4]) / total
        if found:
            narrowest[layer] = min(index.nearest[n][0] for n in found) ** 0.5 / units
        shown = f"{narrowest[layer]:9.3f}" if layer in narrowest else f">{SEARCH_UM:8.3f}"
        share = f"{with_rule[layer]:13.1f}" if layer in with_rule else f"{'no wire':>13}"
        print(f"{layer:5}  {limit / units:8.3f}  {source:9}  {shown}  {len(below):5}  {len(numbers):6}  {share}")
        if below:
            nets = {index.shapes[n][0] for n in below}
            failures.append(f"{len(below)} trunk shapes of {len(nets)} nets on {layer} are closer than "
                            f"{limit / units:.3f} um")

    # Closest shape of each net, worst nets first
    for layer in used:
        worst = {}
        for n, shape in enumerate(index.shapes):
            if shape[1] == layer and index.nearest[n] is not None:
                if shape[0] not in worst or index.nearest[n][0] < index.nearest[worst[shape[0]]][0]:
                    worst[shape[0]] = n
        print(f"closest on {layer}:")
        for n in sorted(worst.values(), key=lambda n: index.nearest[n][0])[:WORST]:
            net, _, rect, kind, _ = index.shapes[n]
            squared, owner, other_kind, other_rect = index.nearest[n]
            x, y = gap_point(rect, other_rect)
            print(f"  {squared ** 0.5 / units:.3f} um  {net} {kind} at ({x / units:.3f}, {y / units:.3f})"
                  f"  to {other_kind} of {owner}")

    for layer in used:
        print(f"FIGURE trunk_spacing_{layer}_um {narrowest.get(layer, SEARCH_UM):.3f}")
    for layer in used:
        if required[layer][1] != "LEF" and layer in with_rule:
            print(f"FIGURE trunk_wire_with_rule_{layer}_pct {with_rule[layer]:.1f}")
    return failures


def length(rect):
    return max(rect[2] - rect[0], rect[3] - rect[1])


def main():
    parser = argparse.ArgumentParser(description="clock wire length by tree level and layer, and the trunk's spacing")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()

    try:
        lefs = kit_lefs(args.lef)
        masters, _ = read_lef(lefs)
        text = open(args.def_file).read()
        units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units_match:
            raise CheckError("the DEF gives no units")
        units = int(units_match.group(1))
        components = {}
        for words in section(text, "COMPONENTS", 3):
            placed = [word for word in ("PLACED", "FIXED", "COVER") if word in words]
            location = None
            orient = None
            if placed:
                at = words.index(placed[0])
                location = (float(words[at + 2]), float(words[at + 3]))
                orient = words[at + 5]
            components[unescape(words[1])] = (words[2], location, orient)
        for master, _, _ in components.values():
            if master not in masters:
                raise CheckError(f"{master} is in no LEF")

        totals = {"trunk": defaultdict(float), "leaf": defaultdict(float)}
        counts = {"trunk": 0, "leaf": 0}
        with_rule = {"trunk": 0, "leaf": 0}
        trunk_nets = {}
        statements = section(text, "NETS", 2)
        placed_masters = {name: placed[0] for name, placed in components.items()}
        for words in statements:
            if "USE" not in words or words[words.index("USE") + 1] != "CLOCK":
                continue
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            kind = net_class(connections, placed_masters, masters)
            counts[kind] += 1
            if "NONDEFAULTRULE" in words:
                with_rule[kind] += 1
            if kind == "trunk":
                trunk_nets[unescape(words[1])] = (
                    words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None)
            lengths = wire_lengths(words, units)
            if not lengths:
                raise CheckError(f"clock net {words[1]} has no routed wire")
            for layer, length in lengths.items():
                totals[kind][layer] += length
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1

    if not counts["leaf"] or not counts["trunk"]:
        print("FAIL: no clock nets of one class")
        return 1

    used = [layer for layer in LAYERS if any(totals[kind][layer] for kind in totals)]
    print("class  nets  with_rule  " + "  ".join(f"{layer:>8}" for layer in used) + "     total  M5-M7")
    for kind in ("trunk", "leaf"):
        total = sum(totals[kind].values())
        upper = sum(totals[kind][layer] for layer in ("M5", "M6", "M7"))
        print(f"{kind:5} {counts[kind]:5} {with_rule[kind]:10}  "
              + "  ".join(f"{totals[kind][layer]:8.0f}" for layer in used)
              + f"  {total:8.0f}  {100 * upper / total:4.1f}%")
    for kind in ("trunk", "leaf"):
        total = sum(totals[kind].values())
        print(f"FIGURE clock_wire_{kind}_um {total:.0f}")
        print(f"FIGURE clock_wire_{kind}_upper_pct {100 * sum(totals[kind][l] for l in ('M5', 'M6', 'M7')) / total:.1f}")

    # TRUNK RULE
    # The sign-off routing check holds trunk wires to the LEF's spacing only, so the rule's own
    # spacing is measured here. A layout without the rule is still measured, against the LEF's
    # spacing, and then fails.
    failures = []
    has_rules = "\nNONDEFAULTRULES " in text
    if not has_rules:
        failures.append("the DEF has no NONDEFAULTRULES section")
    bare = sorted(name for name, rule in trunk_nets.items() if rule is None)
    if bare:
        failures.append(f"{len(bare)} of {len(trunk_nets)} trunk nets carry no rule, {bare[0]} first")
    try:
        index, used, required, rule = trunk_spacing(text, units, statements, trunk_nets, components, masters,
                                                    lefs, has_rules)
        failures += report_spacing(index, used, required, rule, units)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        failures.append(str(error))
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: every trunk shape keeps the spacing of rule {rule}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
