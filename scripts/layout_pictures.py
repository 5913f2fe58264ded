#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from layout_files import CheckError, kit_lefs, read_lef, section, unescape

# UNITS
# Colours and the hierarchy that names each unit. Clock tree cells, reset synchronizers and
# cells that reach no register are drawn in grey.
UNITS = [
    ("capture and interpolators", "#1f6fd0", ("u_capture", "u_interp", "u_timing_loop", "u_symbol_nco")),
    ("combiner", "#f08a00", ("u_combiner",)),
    ("Viterbi and burst DFTs", "#2a9d3a", ("u_viterbi", "u_burst_dft")),
    ("zone tables and wedge control", "#8d4fc4", ("u_zone_tables", "u_wedge_ctrl")),
    ("results and FIFO", "#d62c2c", ("u_results",)),
    ("ring and registers", "#00a5a8", ("u_ring_if", "u_regs")),
]
OTHER = "clock tree and other"
OTHER_COLOUR = "#a0a0a0"
SPARES = "spare cell groups"
SPARE_COLOUR = "#000000"
SPARE = re.compile(r"^spare_(g\d+)_")
UNIT_OF_MODULE = {module: name for name, _, modules in UNITS for module in modules}

# Each clock in three shades: register clock pins, wires, then buffers and clock gates
CLOCKS = {
    "clk_ch": ("#f3b9b9", "#d62c2c", "#7a0c0c"),
    "clk_svc": ("#b9d3f3", "#1f6fd0", "#0b3a78"),
    "clk_ring": ("#bfe6c4", "#2a9d3a", "#0d5419"),
}
SRAM_PIN = "#ffd21f"
TEXT_GREYS = ("#000000", "#ffffff", "#606060", "#909090", "#c0c0c0", "#e0e0e0")

ROUTING_COLOURS = {
    "M1": "#b0b0b0",
    "M2": "#3d7fd9",
    "M3": "#2f9e4f",
    "M4": "#e09a00",
    "M5": "#d63a5a",
    "M6": "#8a4fc8",
    "M7": "#0f9f9f",
}

SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV)")
ORIENTATIONS = {"N": 0, "S": 0, "FN": 0, "FS": 0, "E": 1, "W": 1, "FE": 1, "FW": 1}
WIRING = ("ROUTED", "FIXED", "COVER")


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    module = parts[1] if parts[0] == "u_datapath" and len(parts) > 2 else parts[0]
    return UNIT_OF_MODULE.get(re.sub(r"\d+$", "", module), OTHER)


# DEF
class Design:
    pass


def placement(words, what):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise CheckError(f"unparsed placement of {what}")
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    raise CheckError(f"{what} is not placed")


# WIRES
# Wire segments of one net as (layer, x1, y1, x2, y2). A point may repeat a coordinate with
# '*', and RECT patches and vias add no segment.
def wire_segments(words, start, name):
    segments = []
    layer = last = None
    index = start
    while index < len(words):
        word = words[index]
        if word == "+":
            keyword = words[index + 1]
            if keyword in WIRING:
                layer, last = words[index + 2], None
                index += 3
            else:
                layer = None
                index += 2
            continue
        if layer is None:
            index += 1
            continue
        if word == "NEW":
            layer, last = words[index + 1], None
            index += 2
        elif word == "RECT":
            index += 6
        elif word == "(":
            end = words.index(")", index)
            if end - index not in (3, 4):
                raise CheckError(f"unparsed point in net {name}")
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            if last is not None and (x, y) != last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = end + 1
        else:
            index += 1
    return segments


# Routing layers with their default wire widths, from the technology LEF
def routing_widths(paths):
    widths = {}
    layer = routing = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer, routing = words[1], False
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    routing = True
                elif layer and routing and words[:1] == ["WIDTH"] and layer not in widths:
                    widths[layer] = float(words[1])
                elif words[:1] == ["END"] and words[1:2] == [layer]:
                    layer = None
    missing = [layer for layer in ROUTING_COLOURS if layer not in widths]
    if missing:
        raise CheckError(f"no LEF gives the width of {', '.join(missing)}")
    return widths


def read_design(path, masters, sites):
    text = open(path).read()
    design = Design()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} gives no UNITS or DIEAREA")
    design.dbu = 1.0 / int(units.group(1))
    design.die = db.Box(*(int(value) for value in die.groups()))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise CheckError(f"{path} has no rows or an unparsed row")
    design.core = db.Box()
    for site, x, y, count, step in rows:
        width, height = (round(size / design.dbu) for size in sites[site])
        x, y = int(x), int(y)
        design.core += db.Box(x, y, x + (int(count) - 1) * int(step) + width, y + height)

    # CELLS
    design.cells = {}
    for words in section(text, "COMPONENTS", 3, path):
        name, master = unescape(words[1]), words[2]
        if master not in masters or masters[master]["size"] is None:
            raise CheckError(f"{master} is in no LEF")
        x, y, orientation = placement(words, name)
        if orientation not in ORIENTATIONS:
            raise CheckError(f"unparsed orientation {orientation} of {name}")
        width, height = (round(size / design.dbu) for size in masters[master]["size"])
        if ORIENTATIONS[orientation]:
            width, height = height, width
        design.cells[name] = (master, db.Box(x, y, x + width, y + height))

    # PINS
    design.pins = {}
    for words in section(text, "PINS", 4, path):
        if "SPECIAL" in words:
            continue
        if words[2:4] != ["+", "NET"]:
            raise CheckError(f"unparsed pin {words[1]}")
        x, y, _ = placement(words, f"pin {words[1]}")
        design.pins[unescape(words[1])] = (x, y, unescape(words[4]))

    # NETS
    # Connections and wires of every net. Each pin's direction comes from its cell's LEF.
    design.drivers = {}
    design.loads = defaultdict(list)
    design.cell_nets = defaultdict(list)
    design.wires = {}
    for words in section(text, "NETS", 2, path):
        net = unescape(words[1])
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                raise CheckError(f"unparsed connection in net {net}")
            inst, pin = unescape(words[index + 1]), words[index + 2]
            index += 4
            if inst == "PIN":
                if design.pins.get(pin) is None:
                    raise CheckError(f"net {net} names the unknown pin {pin}")
                continue
            if inst not in design.cells:
                raise CheckError(f"net {net} names the unknown instance {inst}")
            direction = masters[design.cells[inst][0]]["pins"].get(pin)
            if direction is None:
                raise CheckError(f"{design.cells[inst][0]} has no pin {pin}")
            if direction == "OUTPUT":
                design.drivers[net] = inst
            else:
                design.loads[net].append((inst, pin))
            design.cell_nets[inst].append((pin, net, direction))
        design.wires[net] = wire_segments(words, index, net)
        for segment in design.wires[net]:
            if segment[0] not in ROUTING_COLOURS:
                raise CheckError(f"net {net} has a wire on {segment[0]}, which no picture draws")
    return design


# CLOCK TREES
# Buffers, inverters and clock gates behind each clock port, the nets between them and the
# register and SRAM clock pins they reach, traced as the flow traces its skew groups.
def clock_trees(design):
    trees = {}
    for port in CLOCKS:
        if port not in design.pins:
            raise CheckError(f"no clock port {port}")
        tree = {"nets": set(), "cells": set(), "sinks": set()}
        nets = [design.pins[port][2]]
        while nets:
            net = nets.pop()
            if net in tree["nets"]:
                continue
            tree["nets"].add(net)
            for inst, pin in design.loads.get(net, []):
                master = design.cells[inst][0]
                if CLOCK_GATE.match(master) or TREE_CELL.match(master):
                    tree["cells"].add(inst)
                    nets += [out for _, out, direction in design.cell_nets[inst] if direction == "OUTPUT"]
                else:
                    tree["sinks"].add(inst)
        if not tree["sinks"]:
            raise CheckError(f"clock {port} reaches no register")
        trees[port] = tree
    return trees


# UNIT OF EACH CELL
# Registers, clock gates and SRAMs carry their unit in their names. A logic cell takes the unit
# of the nearest registers that its output reaches, by the number of connections at that
# depth, through logic only. A cell whose output reaches no register, for example one that
# drives only output ports, takes the unit of the nearest registers or placed cells that drive
# it. Clock tree cells are drawn as other, and a tie goes to the unit listed first.
def cell_units(design, masters, trees):
    clock_nets = set().union(*(tree["nets"] for tree in trees.values()))
    tree_cells = set().union(*(tree["cells"] for tree in trees.values()))
    order = {name: index for index, (name, _, _) in enumerate(UNITS)}
    order[OTHER] = len(UNITS)

    units = {}
    how = Counter()
    sources = {}
    logic = set()
    for inst in design.cell_nets:
        master = design.cells[inst][0]
        named = unit_of_name(inst)
        if SPARE.match(inst):
            continue
        if masters[master]["class"] == "BLOCK" or SEQUENTIAL.match(master) or CLOCK_GATE.match(master):
            if named is None:
                raise CheckError(f"register {inst} has no hierarchical name")
            sources[inst] = named
        elif inst not in tree_cells:
            logic.add(inst)

    def spread(start, step):
        frontier = dict(start)
        while frontier:
            votes = defaultdict(Counter)
            for inst, unit in frontier.items():
                for other in step(inst):
                    if other in logic and other not in units:
                        votes[other][unit] += 1
            frontier = {}
            for inst, counts in votes.items():
                best = max(counts.values())
                frontier[inst] = min((unit for unit, count in counts.items() if count == best), key=order.get)
            units.update(frontier)

    def drivers_of(inst):
        for _, net, direction in design.cell_nets[inst]:
            if direction != "OUTPUT" and net not in clock_nets and net in design.drivers:
                yield design.drivers[net]

    def loads_of(inst):
        for _, net, direction in design.cell_nets[inst]:
            if direction == "OUTPUT" and net not in clock_nets:
                for load, _ in design.loads.get(net, []):
                    yield load

    spread(sources, drivers_of)
    how["by the registers that a cell reaches"] = len(units)
    spread({**sources, **units}, loads_of)
    how["by the cells that drive a cell"] = len(units) - sum(how.values())
    for inst in logic:
        units.setdefault(inst, OTHER)
    how["reaching and driven by no register"] = len(logic) - sum(how.values())
    how["by name"] = len(set(sources) - tree_cells)
    how["clock tree"] = len(tree_cells)
    for inst, unit in sources.items():
        units[inst] = OTHER if inst in tree_cells else unit
    for inst in tree_cells:
        units[inst] = OTHER
    for inst in design.cells:
        if SPARE.match(inst):
            units[inst] = SPARES
    how["spare cells"] = sum(unit == SPARES for unit in units.values())
    return units, how


# DRAWING
# One layout holds the picture's shapes and one layer for each style. The layers are drawn in
# the order they are made, the last on top.
class Picture:
    def __init__(self, design):
        self.design = design
        self.um = round(1 / design.dbu)
        self.layout = db.Layout()
        self.layout.dbu = design.dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, outline=False, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, outline, width))
        return self.top.shapes(index)

    def save(self, path, box, width, oversampling):
        self.render(self.layout, self.top, self.styles, path, box, width, oversampling)

    # A strip of the picture's colours, with greys for the edges of its text, to which the
    # picture can be cut down without losing a colour that covers few pixels
    def save_palette(self, path):
        colours = sorted({colour for style in self.styles for colour in style[1:3]} | set(TEXT_GREYS))
        layout = db.Layout()
        top = layout.create_cell("palette")
        styles = []
        for number, colour in enumerate(colours):
            index = layout.layer(number + 1, 0)
            top.shapes(index).insert(db.Box(number * 1000, 0, number * 1000 + 1000, 4000))
            styles.append((index, colour, colour, False, 0))
        self.render(layout, top, styles, path, db.Box(0, 0, len(colours) * 1000, 4000), len(colours), 1)

    @staticmethod
    def render(layout, top, styles, path, box, width, oversampling):
        view = lay.LayoutView()
        view.show_layout(layout, False)
        view.active_cellview().cell = top
        view.clear_layers()
        for index, fill, frame, outline, line_width in styles:
            style = lay.LayerPropertiesNode()
            style.source_layer = layout.get_info(index).layer
            style.source_datatype = 0
            style.fill_color = int(fill[1:], 16)
            style.frame_color = int(frame[1:], 16)
            style.dither_pattern = 1 if outline else 0
            style.width = line_width
            view.insert_layer(view.end_layers(), style)
        # Font 2 of the view is a plain sans-serif stroke font that scales with the text size.
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, oversampling, 0, box.to_dtype(layout.dbu), False)


# Core, die outline and the placed cells under the wires, in one colour. The layers are
# returned in drawing order.
def background(picture, masters, cell_colour):
    design = picture.design
    layers = [picture.layer("#f3f3f3", "#9a9a9a"), picture.layer("#ffffff", "#7a7a7a", outline=True),
              picture.layer(cell_colour), picture.layer("#f6ecc8", "#404040")]
    layers[0].insert(design.core)
    layers[1].insert(design.die)
    for inst in design.cell_nets:
        master, box = design.cells[inst]
        layers[3 if masters[master]["class"] == "BLOCK" else 2].insert(box)
    return layers


# A segment with the half width added all round, as the router extends its wire ends
def wire(segment, width):
    _, x1, y1, x2, y2 = segment
    half = width // 2
    return db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def marker(shapes, centre, size):
    half = size // 2
    shapes.insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))


# TEXT
# The font's advance is about 0.86 of the text size and a line takes about 1.55 of it. A name
# breaks into lines after its dots. Text layers have a line width of 0, since the view marks
# each text's origin with a dot in the line width.
ADVANCE = 0.86
LINE = 1.55


def label(shapes, text, x, y, size, rotation=0, halign=1):
    item = db.Text(text, db.Trans(rotation, False, x, y))
    item.size = size
    item.halign = halign
    item.valign = 1
    shapes.insert(item)


def text_lines(name, size, room):
    characters = int(room / (ADVANCE * size))
    lines = [""]
    for part in re.split(r"(?<=\.)", name):
        if len(part) > characters:
            return None
        if lines[-1] and len(lines[-1]) + len(part) > characters:
            lines.append("")
        lines[-1] += part
    return lines


# The largest size, in steps of 0.1 um up to the given one, at which every name fits its box
# along the long side
def fitting_size(names, largest, um):
    for tenths in range(round(largest * 10), 9, -1):
        size = tenths * um // 10
        fits = True
        for name, box in names:
            long_side, short_side = sorted((box.width(), box.height()), reverse=True)
            lines = text_lines(name, size, long_side - um)
            fits = fits and lines is not None and len(lines) * LINE * size <= short_side - um
        if fits:
            return size
    raise CheckError("the SRAM names fit no text size")


# LEGEND
# Entries fill rows of the given number of columns, each column as wide as its longest text.
# The picture's frame takes in the die and the legend below it, with a margin in um. The
# view's font draws strokes a pixel wide, which fade when a picture drawn large is scaled
# down, so such a picture takes filled letters from the polygon font. That font has capitals
# only, 0.7 um high at magnification 1.
def legend_and_frame(picture, entries, columns, size, margin, top=None, filled=False):
    die, um = picture.design.die, picture.um
    size, margin = round(size * um), round(margin * um)
    texts = picture.layer("#202020", width=0)
    lengths = [max(len(text) for text, _ in entries[column::columns]) for column in range(columns)]
    row_height = round(1.8 * size)
    top = die.bottom - 3 * um if top is None else top
    for number, (text, colour) in enumerate(entries):
        column = number % columns
        x = die.left + sum(round((4.2 + ADVANCE * length) * size) for length in lengths[:column])
        centre = top - size - number // columns * row_height
        swatch = db.Box(x, centre - size // 2, x + round(1.6 * size), centre + size // 2)
        picture.layer(colour, "#404040").insert(swatch)
        if filled:
            glyphs = db.TextGenerator.default_generator().text(text, picture.layout.dbu, size / um / 0.7)
            texts.insert(glyphs.moved(x + round(2.2 * size), centre - glyphs.bbox().center().y))
        else:
            label(texts, text, x + round(2.2 * size), centre, size, halign=0)
    bottom = top - (len(entries) + columns - 1) // columns * row_height
    return db.Box(die.left - margin, bottom - 2 * um, die.right + margin, die.top + margin)


# FLOORPLAN BY UNIT
def floorplan_picture(design, masters, units, path, width):
    picture = Picture(design)
    um = picture.um
    picture.layer("#f3f3f3", "#9a9a9a").insert(design.core)
    picture.layer("#ffffff", "#7a7a7a", outline=True).insert(design.die)

    layers = {name: picture.layer(colour) for name, colour, _ in UNITS}
    layers[OTHER] = picture.layer(OTHER_COLOUR)
    layers[SPARES] = picture.layer(SPARE_COLOUR)
    for inst, unit in units.items():
        master, box = design.cells[inst]
        if masters[master]["class"] != "BLOCK":
            layers[unit].insert(box)

    # Each spare group is framed 1 um outside its cells, so that it shows at the picture's scale.
    groups = defaultdict(db.Box)
    for inst, (_, box) in design.cells.items():
        match = SPARE.match(inst)
        if match:
            groups[match.group(1)] += box
    frames = picture.layer(SPARE_COLOUR, SPARE_COLOUR, outline=True, width=2)
    for box in groups.values():
        frames.insert(box.enlarged(um, um))

    # Each SRAM carries the name of its wrapper, whose macro is always u_macro. The names run
    # up the macros, which are all taller than wide.
    macro_shapes = picture.layer("#f6ecc8", "#404040")
    text_shapes = picture.layer("#202020", width=0)
    macros = sorted((re.sub(r"\.u_macro$", "", inst), box) for inst, (master, box) in design.cells.items()
                    if masters[master]["class"] == "BLOCK")
    size = fitting_size(macros, 3.0, um)
    for name, box in macros:
        macro_shapes.insert(box)
        lines = text_lines(name, size, box.height() - um)
        centre = box.center()
        for number, line in enumerate(lines):
            offset = round((number - (len(lines) - 1) / 2) * LINE * size)
            label(text_shapes, line, centre.x + offset, centre.y, size, rotation=1)

    # Pins are drawn larger than they are, as ticks into the die from its edge.
    pin_shapes = picture.layer("#202020")
    depth, side = round(1.8 * um), round(0.25 * um)
    die = design.die
    for x, y, _ in design.pins.values():
        distances = [x - die.left, die.right - x, y - die.bottom, die.top - y]
        edge = distances.index(min(distances))
        if edge == 0:
            pin_shapes.insert(db.Box(die.left, y - side, die.left + depth, y + side))
        elif edge == 1:
            pin_shapes.insert(db.Box(die.right - depth, y - side, die.right, y + side))
        elif edge == 2:
            pin_shapes.insert(db.Box(x - side, die.bottom, x + side, die.bottom + depth))
        else:
            pin_shapes.insert(db.Box(x - side, die.top - depth, x + side, die.top))

    entries = [(name, colour) for name, colour, _ in UNITS] + [(OTHER, OTHER_COLOUR)]
    if groups:
        entries.append((SPARES, SPARE_COLOUR))
    picture.save(path, legend_and_frame(picture, entries, 3, 3.0, 3.0), width, 3)
    picture.save_palette(path.replace(".png", "_palette.png"))


# ROUTING BY LAYER
# Lower layers are drawn first, so the upper layers lie on top as they do on the chip. The
# picture is drawn 4000 pixels wide, four times its size in doc/, and scaled down by make.
# Below the die a window of it is drawn again at the die's width, large enough to tell single
# wires apart. The window is centred at the given fractions of the die's width and height.
ROUTED_WIDTH = 4000
DETAIL_CENTRE = (0.85, 0.35)
DETAIL_WIDTH = 16.0
DETAIL_ASPECT = 3.0


def routed_picture(design, masters, widths, path, width):
    picture = Picture(design)
    um, die = picture.um, design.die
    under = background(picture, masters, "#dcdcdc")
    layers = {name: picture.layer(colour) for name, colour in ROUTING_COLOURS.items()}
    for net in sorted(design.wires):
        for segment in design.wires[net]:
            layers[segment[0]].insert(wire(segment, round(widths[segment[0]] * um)))

    # DETAIL WINDOW
    centre = db.Point(round(die.left + DETAIL_CENTRE[0] * die.width()), round(die.bottom + DETAIL_CENTRE[1] * die.height()))
    half_width = round(DETAIL_WIDTH * um / 2)
    half_height = round(half_width / DETAIL_ASPECT)
    window = db.Box(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)
    scale = die.width() / window.width()
    top = die.bottom - 4 * um
    magnify = db.ICplxTrans(scale, 0, False, die.left - window.left * scale, top - window.top * scale)
    for shapes in list(under[2:]) + list(layers.values()):
        inside = [shape.box & window for shape in shapes.each_overlapping(window)]
        for box in inside:
            shapes.insert(box.transformed(magnify))
    under[0].insert(window.transformed(magnify))
    under[1].insert(window.transformed(magnify))
    picture.layer("#000000", "#000000", outline=True, width=8).insert(window)

    entries = list(ROUTING_COLOURS.items())
    bottom = top - window.transformed(magnify).height() - 3 * um
    picture.save(path, legend_and_frame(picture, entries, len(entries), 3.0, 3.0, bottom, filled=True), width, 1)


# CLOCK TREES
# A register clock pin is a dot at its cell's centre. An SRAM clock pin is marked where its
# clock wire ends inside the macro, and each clock port is named outside the die. Clock wires
# are drawn 0.15 um wide, under a pixel, since at their own width they fade into the cells.
def clock_tree_picture(design, masters, trees, path, width):
    picture = Picture(design)
    um = picture.um
    background(picture, masters, "#dedede")
    layers = {port: [picture.layer(sink), picture.layer(wire_colour), picture.layer(cell, "#000000")]
              for port, (sink, wire_colour, cell) in CLOCKS.items()}
    sram_pins = picture.layer(SRAM_PIN, "#000000", width=2)
    port_names = picture.layer("#202020", width=0)

    for port, tree in trees.items():
        sinks, wires, tree_cells = layers[port]
        for inst in sorted(tree["sinks"]):
            master, box = design.cells[inst]
            if masters[master]["class"] != "BLOCK":
                marker(sinks, box.center(), round(0.8 * um))
                continue
            ends = sorted((x, y) for net in tree["nets"] for segment in design.wires[net]
                          for x, y in (segment[1:3], segment[3:5]) if box.contains(db.Point(x, y)))
            if not ends:
                raise CheckError(f"no clock wire ends inside {inst}")
            marker(sram_pins, db.Point(*ends[0]), round(2.4 * um))
        for net in sorted(tree["nets"]):
            for segment in design.wires[net]:
                wires.insert(wire(segment, round(0.15 * um)))
        for inst in sorted(tree["cells"]):
            marker(tree_cells, design.cells[inst][1].center(), round(1.4 * um))

        x, y, _ = design.pins[port]
        marker(tree_cells, db.Point(x, y), round(2.0 * um))
        die, gap, size = design.die, round(1.5 * um), round(2.8 * um)
        if y >= die.top - um:
            label(port_names, port, x, die.top + gap + size // 2, size)
        elif y <= die.bottom + um:
            label(port_names, port, x, die.bottom - gap - size // 2, size)
        elif x >= die.right - um:
            label(port_names, port, die.right + gap + size // 2, y, size, rotation=1)
        else:
            label(port_names, port, die.left - gap - size // 2, y, size, rotation=1)

    entries = []
    for port, (sink, wire_colour, cell) in CLOCKS.items():
        entries += [(f"{port} wires", wire_colour), (f"{port} buffers and clock gates", cell),
                    (f"{port} register clock pins", sink)]
    entries.append(("SRAM clock pins", SRAM_PIN))
    picture.save(path, legend_and_frame(picture, entries, 3, 2.8, 6.0), width, 3)
    picture.save_palette(path.replace(".png", "_palette.png"))


def main():
    parser = argparse.ArgumentParser(description="pictures of a routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--out", required=True, help="folder for layout.png, layout_routed.png and clock_tree.png")
    args = parser.parse_args()

    try:
        lefs = kit_lefs(args.lef)
        masters, sites = read_lef(lefs)
        widths = routing_widths(lefs)
        design = read_design(args.def_file, masters, sites)
        trees = clock_trees(design)
        units, how = cell_units(design, masters, trees)

        # REPORT
        print(f"{len(design.cell_nets)} connected cells in {args.def_file}")
        for name, count in sorted(Counter(units.values()).items(), key=lambda item: -item[1]):
            print(f"  {name:32} {count:6}")
        print("unit given")
        for name, count in how.items():
            print(f"  {name:40} {count:6}")
        for port, tree in trees.items():
            print(f"{port}: {len(tree['nets'])} nets, {len(tree['cells'])} buffers and clock gates, {len(tree['sinks'])} clock pins")

        floorplan_picture(design, masters, units, os.path.join(args.out, "layout.png"), 800)
        routed_picture(design, masters, widths, os.path.join(args.out, "layout_routed.png"), ROUTED_WIDTH)
        clock_tree_picture(design, masters, trees, os.path.join(args.out, "clock_tree.png"), 1000)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: no pictures drawn: {error!r}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
