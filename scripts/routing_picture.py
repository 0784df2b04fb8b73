#!/usr/bin/env python3
"""Routing picture of a routed layout: a panel for each routing layer (or for several, as M2+M3) with its signal
wires over the macros and the faint standard cells, and its own supply straps and rails fainter still; other
layers, vias and fill are left out. A box in um draws that part of the die alone. Drawn with KLayout's Python
module.
"""

import argparse
import sys
import time

import klayout.db as db

from lef_macros import read_lef_macros
from placement_picture import (LEGEND_WIDTH, MARGIN, PHYSICAL, TITLE_HEIGHT, Canvas, PictureError, hex_colour,
                               macro_label, unit_of)

# DEF reader settings
WIRE_DATATYPE = 0
SPECIAL_DATATYPE = 10
VIA_PREFIX = "VIA_"
NAME_PROPERTY = 1
# layer colours, M1 first
LAYER_COLOURS = ["#7f7f7f", "#2f5f98", "#d62728", "#2ca02c", "#e07b00", "#8c4fa8", "#138c8c", "#8c564b", "#bcbd22"]
CELL_COLOUR = "#ececec"
MACRO_COLOUR = "#c9ced6"
MACRO_FRAME = "#5a6270"
STRAP_COLOUR = "#d2d2d2"
FRAME_COLOUR = "#606060"
LABEL_HEIGHT = 24
GAP = 18


def read_routing_layers(path):
    """Routing layers of a technology LEF in their order, with their directions."""
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
            elif name and words[:2] == ["TYPE", "ROUTING"]:
                layers[name] = None
            elif name in layers and words[0] == "DIRECTION":
                layers[name] = words[1].lower()
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
    if not layers:
        raise PictureError(f"{path}: no routing layers")
    return layers


def read_layout(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.routing_datatype = WIRE_DATATYPE
    config.special_routing_datatype = SPECIAL_DATATYPE
    config.via_cellname_prefix = VIA_PREFIX
    config.instance_property_name = NAME_PROPERTY
    layout = db.Layout()
    try:
        layout.read(def_path, options)
    except RuntimeError as error:
        raise PictureError(f"{def_path}: {error}") from error
    return layout


def named_layer(layout, name, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and info.datatype == datatype:
            return index
    return None


def die_box(layout):
    outline = named_layer(layout, "OUTLINE", 0)
    shapes = list(layout.top_cell().shapes(outline).each()) if outline is not None else []
    if not shapes:
        raise PictureError("no DIEAREA in the DEF")
    return shapes[0].bbox()


def placed_boxes(layout, masters):
    """Boxes of the standard cells (fill, decap and taps left out) and of the macros with their names."""
    cells, macros = [], []
    missing = set()
    for instance in layout.top_cell().each_inst():
        master = layout.cell(instance.cell_index).name
        if master.startswith(VIA_PREFIX) or PHYSICAL.match(master):
            continue
        if master not in masters or masters[master]["size"] is None:
            missing.add(master)
            continue
        width, height = (round(value / layout.dbu) for value in masters[master]["size"])
        box = instance.trans * db.Box(0, 0, width, height)
        if masters[master]["class"] == "BLOCK":
            name = str(instance.property(NAME_PROPERTY) or master).replace("\\", "")
            macros.append({"name": name, "unit": unit_of(name) or name, "box": box})
        else:
            cells.append(box)
    if missing:
        raise PictureError(f"no LEF size for {len(missing)} masters, for instance {sorted(missing)[0]}")
    if not macros and not cells:
        raise PictureError("no placed cells")
    return cells, macros


def parse_box(words, die, dbu):
    if words is None:
        return die
    x0, y0, x1, y1 = (round(float(word) / dbu) for word in words)
    box = db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)) & die
    if box.empty() or box.width() == 0 or box.height() == 0:
        corners = ", ".join(f"{value * dbu:.1f}" for value in (die.left, die.bottom, die.right, die.top))
        raise PictureError(f"box {' '.join(words)} um lies outside the die ({corners}) um")
    return box


class Panels:
    """The grid of panels in canvas units: one panel the size of the drawn box, a label line above each."""

    def __init__(self, box, count, columns, width, dbu):
        self.columns = min(columns, count)
        self.rows = (count + self.columns - 1) // self.columns
        room = width - 3 * MARGIN - LEGEND_WIDTH
        self.panel_width = (room - (self.columns - 1) * GAP) / self.columns
        if self.panel_width < 150:
            raise PictureError(f"width {width} leaves no room for {self.columns} panels side by side")
        self.scale = box.width() / self.panel_width
        self.panel_height = box.height() / self.scale
        height = self.rows * (LABEL_HEIGHT + self.panel_height) + (self.rows - 1) * GAP
        top = round(box.top + LABEL_HEIGHT * self.scale)
        self.extent = {"dbu": round(1 / dbu),
                       "die": (box.left, round(top - height * self.scale), round(box.left + room * self.scale), top)}

    def offset(self, number):
        """Shift in layout units and top left corner in pixels of panel number."""
        column, row = number % self.columns, number // self.columns
        x = column * (self.panel_width + GAP)
        y = row * (LABEL_HEIGHT + self.panel_height + GAP)
        return (db.Trans(round(x * self.scale), round(-y * self.scale)),
                MARGIN + x, TITLE_HEIGHT + y + LABEL_HEIGHT)


def layer_colour(routing, name):
    return hex_colour(LAYER_COLOURS[list(routing).index(name) % len(LAYER_COLOURS)])


def draw(layout, routing, panels_layers, box, cells, macros, args):
    source = layout.top_cell()
    clip = db.Region(box)
    panels = Panels(box, len(panels_layers), args.columns, args.width, layout.dbu)
    canvas = Canvas(panels.extent, args.width)
    base = canvas.layout.create_cell("base")

    # drawn bottom to top
    fills = {"cells": canvas.layer(hex_colour(CELL_COLOUR)), "straps": canvas.layer(hex_colour(STRAP_COLOUR)),
             "macros": canvas.layer(hex_colour(MACRO_COLOUR), hex_colour(MACRO_FRAME), 1)}
    die_layer = canvas.layer(hex_colour(FRAME_COLOUR), hex_colour(FRAME_COLOUR), 1, hollow=True)
    names = [name for panel in panels_layers for name in panel]
    wire_layers = {name: canvas.layer(layer_colour(routing, name)) for name in dict.fromkeys(names)}
    plate = canvas.layer(0xffffff, hex_colour(FRAME_COLOUR), 1)
    ink = canvas.layer(0x000000)

    base.shapes(die_layer).insert(box)
    for cell in cells:
        if cell.overlaps(box):
            base.shapes(fills["cells"]).insert(cell & box)
    for macro in macros:
        if macro["box"].overlaps(box):
            base.shapes(fills["macros"]).insert(macro["box"] & box)

    lengths = {}
    for number, panel in enumerate(panels_layers):
        shift, left, top = panels.offset(number)
        cell = canvas.layout.create_cell(f"panel_{number}")
        canvas.top.insert(db.CellInstArray(base.cell_index(), shift))
        canvas.top.insert(db.CellInstArray(cell.cell_index(), shift))
        for name in panel:
            special = named_layer(layout, name, SPECIAL_DATATYPE)
            if special is not None:
                cell.shapes(fills["straps"]).insert(db.Region(source.shapes(special)) & clip)
            wires = named_layer(layout, name, WIRE_DATATYPE)
            region = db.Region(source.shapes(wires)) & clip if wires is not None else db.Region()
            cell.shapes(wire_layers[name]).insert(region)
            # Half the perimeter of merged wires is their length, give or take a wire width a segment.
            lengths[name] = region.perimeter() / 2 * layout.dbu
        canvas.text(ink, ", ".join(f"{name} {routing[name]}" for name in panel), left, top - LABEL_HEIGHT / 2,
                    14, 0, 1)
    if not any(lengths.values()):
        raise PictureError(f"no signal wires on {', '.join(names)}: not a routed layout")
    label_macros(canvas, macros, box, ink, plate)

    subtitle = (f"{args.def_path}: signal wires by layer over {len(macros)} macros and {len(cells):,} cells"
                f"{'' if args.box is None else ', box ' + ' '.join(args.box) + ' um'}")
    canvas.text(ink, args.title, MARGIN, 24, 19, 0, 1)
    canvas.text(ink, subtitle, MARGIN, 48, 12, 0, 1)

    # legend
    x = canvas.width - LEGEND_WIDTH - MARGIN / 2
    y = TITLE_HEIGHT + LABEL_HEIGHT + 8
    canvas.text(ink, "signal wires", x, y, 14, 0, 1)
    y += 24
    for name, layer in wire_layers.items():
        canvas.box(layer, canvas.pixel_box(x, y - 7, 22, 14))
        canvas.text(ink, f"{name} {routing[name]}", x + 30, y, 12, 0, 1)
        shown = f"{lengths[name] / 1000:,.1f} mm" if lengths[name] >= 1000 else f"{lengths[name]:.0f} um"
        canvas.text(ink, shown, x + LEGEND_WIDTH - 12, y, 12, 2, 1)
        y += 21
    canvas.text(ink, "length in the drawn box", x + 30, y - 5, 10, 0, 1)
    y += 30
    for key, text in (("macros", "macros"), ("cells", "standard cells"), ("straps", "supply straps and rails")):
        canvas.box(fills[key], canvas.pixel_box(x, y - 7, 22, 14))
        canvas.text(ink, text, x + 30, y, 12, 0, 1)
        y += 21
    canvas.text(ink, "of the panel's layers", x + 30, y - 5, 10, 0, 1)
    y += 28
    left_out = [name for name in routing if name not in wire_layers]
    canvas.text(ink, f"not drawn: {', '.join(['vias', 'fill'] + left_out)}", x, y, 10, 0, 1)
    canvas.grow(y + 20)

    # scale bar
    width_um = box.width() * layout.dbu
    steps = (0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 25, 50, 100, 200, 500)
    length = max((step for step in steps if step <= width_um / 5), default=steps[0])
    bar = length / layout.dbu / canvas.scale
    y = canvas.height - 22
    canvas.box(ink, canvas.pixel_box(MARGIN, y, bar, 3))
    for tick in range(6):
        canvas.box(ink, canvas.pixel_box(MARGIN + (bar - 1) * tick / 5, y - 5, 1, 5))
    canvas.text(ink, f"{length:g} um", MARGIN + bar + 8, y + 1, 12, 0, 1)
    return canvas


def label_macros(canvas, macros, box, ink, plate):
    """Unit and the level below it (u_completion, g_bank[3]) along each macro of the first panel, on two lines or
    on one, or the level alone, as it fits."""
    for macro in macros:
        shown = macro["box"] & box
        if shown.empty():
            continue
        across = min(shown.width(), shown.height()) / canvas.scale
        along = max(shown.width(), shown.height()) / canvas.scale
        unit, level = macro_label(macro)
        for lines in ([unit, level], [f"{unit} {level}"], [level]):
            lines = [line.strip() for line in lines if line.strip()]
            size = min(11.0, 0.85 * along / (0.86 * max(map(len, lines), default=1)))
            if lines and size >= 8 and across >= 1.35 * size * len(lines) + 2:
                break
        else:
            continue
        centre = shown.center()
        x = (centre.x - canvas.x0) / canvas.scale
        y = (canvas.y0 - centre.y) / canvas.scale
        vertical = shown.height() > shown.width()
        width, height = 0.86 * size * max(map(len, lines)) + 6, 1.3 * size * len(lines)
        if vertical:
            canvas.box(plate, canvas.pixel_box(x - height / 2, y - width / 2, height, width))
        else:
            canvas.box(plate, canvas.pixel_box(x - width / 2, y - height / 2, width, height))
        for number, line in enumerate(lines):
            offset = 1.24 * size * (number - (len(lines) - 1) / 2)
            if vertical:
                canvas.text(ink, line, x + offset, y, size, 1, 1, True)
            else:
                canvas.text(ink, line, x, y + offset, size, 1, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the routing layers")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--panels", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"],
                        help="a panel's layers, joined by + to share a panel")
    parser.add_argument("--columns", type=int, default=2, help="panels side by side")
    parser.add_argument("--box", nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="part of the die to draw, in um")
    parser.add_argument("--title", required=True, help="title line, naming the configuration")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    args = parser.parse_args()

    start = time.time()
    try:
        routing = read_routing_layers(args.tech_lef)
        panels_layers = [panel.split("+") for panel in args.panels]
        unknown = sorted({name for panel in panels_layers for name in panel} - set(routing))
        if unknown:
            raise PictureError(f"not routing layers of {args.tech_lef}: {', '.join(unknown)}")
        masters = read_lef_macros(args.lef)
        layout = read_layout(args.def_path, [args.tech_lef] + args.lef)
        box = parse_box(args.box, die_box(layout), layout.dbu)
        cells, macros = placed_boxes(layout, masters)
        canvas = draw(layout, routing, panels_layers, box, cells, macros, args)
        canvas.save(args.output)
    except (OSError, ValueError, RuntimeError, PictureError) as error:
        print(f"routing picture: FAIL: {error}")
        return 1
    print(f"{args.output}: {canvas.width} x {canvas.height}, {len(panels_layers)} panels, "
          f"{time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
