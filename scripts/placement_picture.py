#!/usr/bin/env python3
"""Placement picture of a layout: standard cells coloured by the RTL unit they belong to, macros labelled by unit,
spare-cell clusters marked; no straps, wires or fill.

A cell's unit is the first level of its flat hierarchical name (u_tracker.g_bank\\[3\\].x is in u_tracker).
Synthesis leaves most logic gates with bare names such as _012345_; each of these takes the unit that most of
its neighbours on the DEF's nets belong to, spreading out from the named cells one net step at a time, so
that the picture shows where each unit's logic sits and not only its registers. Cells at the top with names
of their own (clock tree, port, hold and repair buffers) and bare gates that reach no unit are drawn in one
neutral colour. Fill, decap and tap cells are left out. Drawn with KLayout's Python module.
"""

import argparse
import colorsys
import re
import sys
import time
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from lef_macros import read_lef_macros

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^(spare_c\d+)_")
BARE = re.compile(r"^_\d+_$")
INDEXED = re.compile(r"^(.*)\[\d+\]$")
ORIENT_SWAP = ("W", "E", "FW", "FE")
# nets with more pins than this (clock leaves, resets, scan enable, ties) say nothing about a gate's unit
MAX_NET_PINS = 32

TOP_LEVEL = "top level"
TOP_LEVEL_NOTE = "clock tree, ports, hold, repair"
# Tableau 10 without its grey, given out to the unit groups in the order of their names, so that two layouts of
# one RTL get the same colours; a group of indexed units (g_lane[0..3]) shares one hue in steps of lightness
PALETTE = ["#b07aa1", "#4e79a7", "#e15759", "#59a14f", "#9c755f", "#76b7b2", "#edc948", "#f28e2b", "#ff9da7"]
TOP_COLOUR = "#c4c4c4"
SPARE_COLOUR = "#000000"
TEXT_COLOUR = "#000000"
FRAME_COLOUR = "#606060"

FONT = 2
# advance of a character of that font, in text sizes
CHARACTER = 0.86
LEGEND_WIDTH = 330
MARGIN = 16
TITLE_HEIGHT = 64
BOTTOM_HEIGHT = 44


class PictureError(Exception):
    pass


def read_def(path):
    """DEF units, die box, placed components and the instance pins of every net; the routing is skipped."""
    design = {"dbu": None, "die": None, "components": [], "nets": []}
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "COMPONENTS":
                break
        statement = []
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                read_component(design, statement)
                statement = []
        for line in handle:
            if line.startswith("NETS "):
                break
        pins = None
        for line in handle:
            text = line.lstrip()
            if text.startswith("- "):
                pins = []
                design["nets"].append(pins)
            elif text.startswith("END NETS"):
                break
            elif pins is None or not text.startswith("("):
                pins = None
                continue
            cut = text.find("+")
            pins.extend(instance for instance, _ in pair.findall(text if cut < 0 else text[:cut]))
            if cut >= 0:
                pins = None
    if design["dbu"] is None or design["die"] is None:
        raise PictureError(f"{path}: no UNITS or DIEAREA statement")
    if not design["components"]:
        raise PictureError(f"{path}: no placed components")
    return design


def read_component(design, words):
    """One '- name master + PLACED ( x y ) orient ;' statement."""
    if words[0] != "-":
        return
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            design["components"].append(
                (words[1], words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
            return


def unit_of(name):
    """First hierarchy level of a flat name, without the DEF escapes, or None at the top."""
    if "." not in name:
        return None
    return name.split(".", 1)[0].replace("\\", "")


def classify(design, masters):
    """Cells, macros and spares, each with its box in DEF units and its unit."""
    dbu = design["dbu"]
    cells = []
    macros = []
    spares = {}
    missing = set()
    for name, master, x, y, orient in design["components"]:
        if PHYSICAL.match(master):
            continue
        size = masters[master]["size"] if master in masters else None
        if size is None:
            missing.add(master)
            continue
        width, height = (round(value * dbu) for value in size)
        if orient in ORIENT_SWAP:
            width, height = height, width
        box = (x, y, x + width, y + height)
        spare = SPARE.match(name)
        if spare:
            spares.setdefault(spare.group(1), []).append(box)
        elif masters[master]["class"] == "BLOCK":
            macros.append({"name": name.replace("\\", ""), "unit": unit_of(name) or TOP_LEVEL, "box": box})
        else:
            unit = unit_of(name)
            cells.append({"name": name, "unit": unit, "named": unit is not None, "box": box,
                          "bare": bool(BARE.match(name))})
    if missing:
        raise PictureError(f"no LEF size for {len(missing)} masters, for instance {sorted(missing)[0]}")
    return cells, macros, spares


def attribute(cells, nets):
    """Gives each bare gate the unit most of its neighbours belong to, one net step at a time outward from the
    named cells; returns the number of gates so attributed."""
    index = {cell["name"]: number for number, cell in enumerate(cells)}
    neighbours = {number: [] for number, cell in enumerate(cells) if cell["bare"]}
    for net in nets:
        members = [index[name] for name in net if name in index]
        if len(members) < 2 or len(members) > MAX_NET_PINS:
            continue
        for member in members:
            if member in neighbours:
                neighbours[member].extend(other for other in members if other != member)
    label = {number: cell["unit"] for number, cell in enumerate(cells) if cell["unit"]}
    order = {unit: rank for rank, unit in enumerate(sorted(set(label.values())))}
    frontier = {number for number in neighbours if any(other in label for other in neighbours[number])}
    attributed = 0
    while frontier:
        found = {}
        for number in frontier:
            votes = Counter(label[other] for other in neighbours[number] if other in label)
            if votes:
                found[number] = max(votes, key=lambda unit: (votes[unit], -order[unit]))
        label.update(found)
        attributed += len(found)
        frontier = {other for number in found for other in neighbours[number]
                    if other in neighbours and other not in label}
    for number, unit in label.items():
        cells[number]["unit"] = unit
    for cell in cells:
        cell["unit"] = cell["unit"] or TOP_LEVEL
    return attributed


def hex_colour(text):
    return int(text.lstrip("#"), 16)


def shade(colour, lightness_step):
    """The colour made lighter (positive step) or darker (negative), in HLS lightness."""
    red, green, blue = ((colour >> shift & 0xff) / 255 for shift in (16, 8, 0))
    hue, lightness, saturation = colorsys.rgb_to_hls(red, green, blue)
    lightness = min(0.95, max(0.12, lightness + lightness_step))
    red, green, blue = colorsys.hls_to_rgb(hue, lightness, saturation)
    return (round(red * 255) << 16) | (round(green * 255) << 8) | round(blue * 255)


def unit_colours(units):
    """A colour for each unit; indexed units of one group share a hue, dark to light."""
    groups = {}
    for unit in sorted(units):
        match = INDEXED.match(unit)
        groups.setdefault(match.group(1) if match else unit, []).append(unit)
    if len(groups) > len(PALETTE):
        raise PictureError(f"{len(groups)} unit groups, more than the {len(PALETTE)} colours")
    colours = {}
    for hue, (_, members) in zip(PALETTE, sorted(groups.items())):
        base = hex_colour(hue)
        for rank, unit in enumerate(members):
            step = 0.0 if len(members) == 1 else -0.15 + 0.32 * rank / (len(members) - 1)
            colours[unit] = shade(base, step)
    return colours


class Canvas:
    """A layout whose shapes are placed in picture pixels, top left at (0, 0), or in DEF units on the die."""

    def __init__(self, design, width):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design["dbu"]
        self.top = self.layout.create_cell("picture")
        self.layers = []
        left, bottom, right, top = design["die"]
        die_pixels = width - 3 * MARGIN - LEGEND_WIDTH
        if die_pixels < 200:
            raise PictureError(f"width {width} leaves no room for the die")
        self.scale = (right - left) / die_pixels
        self.width = width
        self.die_height = round((top - bottom) / self.scale)
        self.height = TITLE_HEIGHT + self.die_height + BOTTOM_HEIGHT
        self.x0 = left - MARGIN * self.scale
        self.y0 = top + TITLE_HEIGHT * self.scale

    def grow(self, height):
        self.height = max(self.height, round(height))

    def point(self, x, y):
        return db.Point(round(self.x0 + x * self.scale), round(self.y0 - y * self.scale))

    def pixel_box(self, x, y, width, height):
        return db.Box(self.point(x, y + height), self.point(x + width, y))

    def layer(self, fill, frame=None, line=0, hollow=False):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame is None else frame, line, hollow))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(db.Box(*box) if isinstance(box, tuple) else box)

    def text(self, layer, string, x, y, size, halign=0, valign=0, vertical=False):
        """Text at a pixel place, size in pixels; halign and valign 0, 1, 2: left/bottom, centre, right/top."""
        rotation = db.Trans.R90 if vertical else db.Trans.R0
        place = self.point(x, y)
        text = db.Text(string, db.Trans(rotation, place.x, place.y))
        text.size = round(size * self.scale)
        text.font = FONT
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def save(self, path):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                           ("apply-text-trans", "true"), ("text-color", TEXT_COLOUR)):
            view.set_config(key, value)
        view.clear_layers()
        # the last layer in the list is drawn on top
        for index, fill, frame, line, hollow in self.layers:
            info = self.layout.get_info(index)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        corner = self.point(0, 0)
        far = self.point(self.width, self.height)
        target = db.DBox(corner.x * self.layout.dbu, far.y * self.layout.dbu,
                         far.x * self.layout.dbu, corner.y * self.layout.dbu)
        view.save_image_with_options(path, self.width, self.height, 0, 3, 0, target, False)


def macro_label(macro):
    """Unit and the level below it, without the macro's own wrapper levels."""
    levels = re.split(r"\.(?![^\[]*\])", macro["name"])
    return macro["unit"], levels[1] if len(levels) > 2 else ""


def text_width(string, size):
    return CHARACTER * size * len(string)


def draw(design, cells, macros, spares, counts, title, subtitle, output, width):
    canvas = Canvas(design, width)
    units = sorted(unit for unit in counts if unit != TOP_LEVEL)
    colours = unit_colours(units)
    colours[TOP_LEVEL] = hex_colour(TOP_COLOUR)

    cell_layers = {unit: canvas.layer(colour) for unit, colour in colours.items()}
    spare_cell_layer = canvas.layer(hex_colour(SPARE_COLOUR))
    macro_layers = {unit: canvas.layer(shade(colours[unit], 0.28), shade(colours[unit], -0.25), 2)
                    for unit in sorted({macro["unit"] for macro in macros})}
    spare_layer = canvas.layer(hex_colour(SPARE_COLOUR), hex_colour(SPARE_COLOUR), 1, hollow=True)
    die_layer = canvas.layer(hex_colour(FRAME_COLOUR), hex_colour(FRAME_COLOUR), 1, hollow=True)
    plate = canvas.layer(0xffffff, hex_colour(FRAME_COLOUR), 1)
    ink = canvas.layer(hex_colour(TEXT_COLOUR))

    canvas.box(die_layer, design["die"])
    for cell in cells:
        canvas.box(cell_layers[cell["unit"]], cell["box"])
    pad = round(0.6 / canvas.layout.dbu)
    for boxes in spares.values():
        for box in boxes:
            canvas.box(spare_cell_layer, box)
        outline = db.Box(min(b[0] for b in boxes), min(b[1] for b in boxes),
                         max(b[2] for b in boxes), max(b[3] for b in boxes)).enlarged(pad, pad)
        canvas.box(spare_layer, outline)
    for macro in macros:
        canvas.box(macro_layers[macro["unit"]], macro["box"])
        left, bottom, right, top = macro["box"]
        centre = db.Point((left + right) // 2, (bottom + top) // 2)
        px = (centre.x - canvas.x0) / canvas.scale
        py = (canvas.y0 - centre.y) / canvas.scale
        vertical = top - bottom > right - left
        across = min(right - left, top - bottom) / canvas.scale
        along = max(right - left, top - bottom) / canvas.scale
        # unit and instance, or the instance alone (the fill tells the unit), or both on a plate below
        lines = None
        for choice in ([line for line in macro_label(macro) if line], macro_label(macro)[1:]):
            if not choice or not choice[0]:
                continue
            size = min(12.0, across / (1.3 * len(choice) + 0.6),
                       0.9 * along / (CHARACTER * max(map(len, choice))))
            if size >= 8:
                lines = choice
                break
        if lines is None:
            lines = [line for line in macro_label(macro) if line]
            size = 10
            py += (top - bottom) / canvas.scale / 2 + 4 + 0.65 * size * len(lines)
            plate_width = max(text_width(line, size) for line in lines) + 12
            plate_height = 1.3 * size * len(lines)
            canvas.box(plate, canvas.pixel_box(px - plate_width / 2, py - plate_height / 2, plate_width, plate_height))
            vertical = False
        for number, line in enumerate(lines):
            offset = 1.24 * size * (number - (len(lines) - 1) / 2)
            if vertical:
                canvas.text(ink, line, px + offset, py, size, 1, 1, True)
            else:
                canvas.text(ink, line, px, py + offset, size, 1, 1)

    canvas.text(ink, title, MARGIN, 24, 19, 0, 1)
    canvas.text(ink, subtitle, MARGIN, 48, 12, 0, 1)

    # scale bar: a round length near a fifth of the die
    die_um = (design["die"][2] - design["die"][0]) / design["dbu"]
    length = max(step for step in (1, 2, 5, 10, 20, 25, 50, 100, 200, 500, 1000) if step <= die_um / 4)
    bar = length * design["dbu"] / canvas.scale
    y = TITLE_HEIGHT + canvas.die_height + 22
    canvas.box(ink, canvas.pixel_box(MARGIN, y, bar, 3))
    for tick in range(6):
        canvas.box(ink, canvas.pixel_box(MARGIN + (bar - 1) * tick / 5, y - 5, 1, 5))
    canvas.text(ink, f"{length:g} um", MARGIN + bar + 8, y + 1, 12, 0, 1)
    die_right = (design["die"][2] - canvas.x0) / canvas.scale
    canvas.text(ink, f"die {die_um:.3f} x {(design['die'][3] - design['die'][1]) / design['dbu']:.3f} um",
                die_right, y + 1, 12, 2, 1)

    # legend
    x = width - LEGEND_WIDTH - MARGIN / 2
    y = TITLE_HEIGHT + 8
    canvas.text(ink, "standard cells by unit", x, y, 14, 0, 1)
    y += 24
    for unit in units + [TOP_LEVEL]:
        canvas.box(cell_layers[unit], canvas.pixel_box(x, y - 7, 22, 14))
        canvas.text(ink, unit, x + 30, y, 12, 0, 1)
        canvas.text(ink, f"{counts[unit]:,}", x + LEGEND_WIDTH - 12, y, 12, 2, 1)
        y += 21
    canvas.text(ink, TOP_LEVEL_NOTE, x + 30, y - 5, 10, 0, 1)
    y += 16
    canvas.text(ink, "bare synthesized gates take the unit of", x, y, 10, 0, 1)
    canvas.text(ink, "the cells they connect to", x, y + 14, 10, 0, 1)
    y += 40
    canvas.text(ink, "macros", x, y, 14, 0, 1)
    y += 24
    for unit, layer in macro_layers.items():
        number = sum(1 for macro in macros if macro["unit"] == unit)
        canvas.box(layer, canvas.pixel_box(x + 3, y - 8, 16, 16))
        canvas.text(ink, unit, x + 30, y, 12, 0, 1)
        canvas.text(ink, f"{number}", x + LEGEND_WIDTH - 12, y, 12, 2, 1)
        y += 23
    y += 12
    canvas.text(ink, "spare cells", x, y, 14, 0, 1)
    y += 24
    canvas.box(spare_layer, canvas.pixel_box(x + 1, y - 6, 20, 12))
    canvas.box(spare_cell_layer, canvas.pixel_box(x + 5, y - 2, 12, 4))
    sizes = sorted({len(boxes) for boxes in spares.values()})
    per = f"{sizes[0]} cells" if len(sizes) == 1 else f"{sizes[0]} to {sizes[-1]} cells"
    canvas.text(ink, f"cluster of {per}", x + 30, y, 12, 0, 1)
    canvas.text(ink, f"{len(spares)}", x + LEGEND_WIDTH - 12, y, 12, 2, 1)
    y += 30
    canvas.text(ink, "not drawn: fill, decap, taps, wires, straps", x, y, 10, 0, 1)
    canvas.grow(y + 20)
    canvas.save(output)
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the sizes")
    parser.add_argument("--title", required=True, help="title line, naming the configuration")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    start = time.time()
    try:
        masters = read_lef_macros(args.lef)
        design = read_def(args.def_path)
        cells, macros, spares = classify(design, masters)
    except (OSError, ValueError, PictureError) as error:
        print(f"placement picture: FAIL: {error}")
        return 1
    attributed = attribute(cells, design["nets"])
    counts = Counter(cell["unit"] for cell in cells)
    named = Counter(cell["unit"] for cell in cells if cell["named"] or not cell["bare"])
    subtitle = (f"{args.def_path}: {len(cells) + sum(map(len, spares.values())):,} cells, {len(macros)} macros, "
                f"{len(spares)} spare clusters")
    try:
        canvas = draw(design, cells, macros, spares, counts, args.title, subtitle, args.output, args.width)
    except (OSError, RuntimeError, PictureError) as error:
        print(f"placement picture: FAIL: {error}")
        return 1

    print(f"{'unit':<12} {'named':>7} {'gates':>7} {'cells':>7} {'macros':>6}")
    for unit in sorted(counts, key=lambda unit: (unit == TOP_LEVEL, unit)):
        number = sum(1 for macro in macros if macro["unit"] == unit)
        print(f"{unit:<12} {named[unit]:>7} {counts[unit] - named[unit]:>7} {counts[unit]:>7} {number:>6}")
    print(f"spare cells: {sum(map(len, spares.values()))} in {len(spares)} clusters")
    print(f"bare gates joined to a unit: {attributed}, left at the top: {counts[TOP_LEVEL] - named[TOP_LEVEL]}")
    print(f"{args.output}: {canvas.width} x {canvas.height}, {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
