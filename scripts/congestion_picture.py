#!/usr/bin/env python3
"""Congestion picture of a global route: the die and its macros, a heat map of gcell usage over capacity, the gcell
edges that the route's report gives as over capacity, with their capacity and usage, and the tightest area that
its log names. A stage whose route left no edge over writes no report, so a missing report passes only when every
congestion total in the log shows no overflow. Drawn with KLayout's Python module.
"""

import argparse
import re
import sys
import time

from lef_macros import read_lef_macros
from placement_picture import (LEGEND_WIDTH, MARGIN, TITLE_HEIGHT, Canvas, PictureError, classify, hex_colour,
                               macro_label, read_def)

KIND = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"^srcs:(?: net:\S+)*$")
COMMENT = re.compile(r"^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX = re.compile(r"^bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", re.M)
TIGHTEST = re.compile(r"Tightest area \((-?[\d.]+), (-?[\d.]+)\) \((-?[\d.]+), (-?[\d.]+)\) um: (\d+)%")
HEADER = "x0,y0,x1,y1,value (%)"

# heat bins: percent, colour
HEAT_BINS = [(50, "#fff2ae"), (70, "#fed976"), (80, "#feb24c"), (90, "#fd8d3c"), (95, "#e31a1c"), (100, "#800026")]
# marker colours by tracks over
OVER_COLOURS = ["#1f5fd6", "#7b2fbe", "#000000"]
MACRO_FRAME = "#404040"
FRAME_COLOUR = "#606060"
TIGHTEST_COLOUR = "#00a0a0"
MARKER = 18
LABEL_SIZE = 11


def read_report(path):
    """Edges of a congestion report, each once: kind, capacity, usage, tracks over, layer and box in um."""
    edges = {}
    entry = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            pattern = (KIND, SOURCES, COMMENT, BOX)[len(entry)]
            match = pattern.match(text)
            if not match:
                raise PictureError(f"{path}:{number}: cannot read: {text}")
            entry.append(match)
            if len(entry) == 4:
                kind, _, comment, box = entry
                capacity, usage, over = (int(value) for value in comment.groups())
                corners = tuple(float(value) for value in box.groups()[:4])
                edge = {"kind": kind.group(1).lower(), "capacity": capacity, "usage": usage, "over": over,
                        "layer": box.group(5), "box": corners}
                edges[(edge["kind"], corners, edge["layer"])] = edge
                entry = []
    if entry:
        raise PictureError(f"{path}: the last edge ends after {len(entry)} of its 4 lines")
    return list(edges.values())


def read_log(path):
    """Overflow of every congestion total in the log, and the last tightest area: box in um and percent."""
    with open(path) as handle:
        text = handle.read()
    totals = [int(match.group(3)) for match in TOTAL.finditer(text)]
    areas = TIGHTEST.findall(text)
    tightest = None
    if areas:
        *corners, percent = areas[-1]
        tightest = (tuple(float(value) for value in corners), int(percent))
    return totals, tightest


def read_heatmap(path):
    """Gcells of the heat map: box in um and percent."""
    gcells = []
    with open(path) as handle:
        header = handle.readline().strip()
        if header != HEADER:
            raise PictureError(f"{path}:1: expected the header {HEADER}, read: {header}")
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            words = line.strip().split(",")
            try:
                x0, y0, x1, y1, value = (float(word) for word in words)
            except ValueError:
                raise PictureError(f"{path}:{number}: cannot read: {line.strip()}") from None
            gcells.append((x0, y0, x1, y1, value))
    if not gcells:
        raise PictureError(f"{path}: no gcells")
    return gcells


def heat_bin(value):
    found = None
    for number, (low, _) in enumerate(HEAT_BINS):
        if value >= low:
            found = number
    return found


def over_rank(over):
    """Index of an edge's marker colour by its tracks over."""
    return min(max(over, 1), len(OVER_COLOURS)) - 1


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def place_label(taken, x, y, width, height, bounds):
    """A free place for a label beside a marker at pixel (x, y): right, left, above, below, then further down."""
    half = MARKER / 2 + 4
    tries = [(x + half, y - height / 2), (x - half - width, y - height / 2), (x - width / 2, y - half - height),
             (x - width / 2, y + half)]
    tries += [(x + half, y - height / 2 + step * (height + 2)) for step in range(1, 40)]
    for left, top in tries:
        box = (left, top, left + width, top + height)
        inside = bounds[0] <= left and left + width <= bounds[2] and bounds[1] <= top and top + height <= bounds[3]
        if inside and not any(overlaps(box, other) for other in taken):
            taken.append(box)
            return left, top
    taken.append((x + half, y, x + half + width, y + height))
    return x + half, y


def draw(design, macros, edges, gcells, tightest, title, subtitle, output, width):
    canvas = Canvas(design, width)
    dbu = design["dbu"]
    heat_layers = [canvas.layer(hex_colour(colour)) for _, colour in HEAT_BINS]
    die_layer = canvas.layer(hex_colour(FRAME_COLOUR), hex_colour(FRAME_COLOUR), 1, hollow=True)
    macro_layer = canvas.layer(hex_colour(MACRO_FRAME), hex_colour(MACRO_FRAME), 2, hollow=True)
    tightest_layer = canvas.layer(hex_colour(TIGHTEST_COLOUR), hex_colour(TIGHTEST_COLOUR), 3, hollow=True)
    plate = canvas.layer(0xffffff, hex_colour(FRAME_COLOUR), 1)
    marker_layers = [canvas.layer(hex_colour(colour), hex_colour(colour), 3, hollow=True) for colour in OVER_COLOURS]
    ink = canvas.layer(0x000000)

    counts = [0] * len(HEAT_BINS)
    if gcells:
        # The map writes four significant digits, so a gcell is drawn up to the next gcell's edge.
        xs = sorted({gcell[0] for gcell in gcells} | {max(gcell[2] for gcell in gcells)})
        ys = sorted({gcell[1] for gcell in gcells} | {max(gcell[3] for gcell in gcells)})
        next_x = dict(zip(xs, xs[1:]))
        next_y = dict(zip(ys, ys[1:]))
        for x0, y0, _, _, value in gcells:
            number = heat_bin(value)
            if number is None:
                continue
            counts[number] += 1
            corners = (x0, y0, next_x[x0], next_y[y0])
            canvas.box(heat_layers[number], tuple(round(corner * dbu) for corner in corners))

    canvas.box(die_layer, design["die"])
    for macro in macros:
        canvas.box(macro_layer, macro["box"])
        left, bottom, right, top = macro["box"]
        _, level = macro_label(macro)
        text = f"{macro['unit']} {level}".strip()
        along = max(right - left, top - bottom) / canvas.scale
        if along > 0.86 * 10 * len(text) + 8:
            x = ((left + right) / 2 - canvas.x0) / canvas.scale
            y = (canvas.y0 - (top + bottom) / 2) / canvas.scale
            canvas.text(ink, text, x, y, 10, 1, 1, top - bottom > right - left)

    if tightest:
        corners, _ = tightest
        canvas.box(tightest_layer, tuple(round(corner * dbu) for corner in corners))

    # markers, then their labels
    die_left, die_bottom, die_right, die_top = design["die"]
    bounds = ((die_left - canvas.x0) / canvas.scale, (canvas.y0 - die_top) / canvas.scale,
              (die_right - canvas.x0) / canvas.scale, (canvas.y0 - die_bottom) / canvas.scale)
    placed = []
    for edge in sorted(edges, key=lambda edge: (-edge["over"], edge["box"])):
        x0, y0, x1, y1 = edge["box"]
        x = ((x0 + x1) / 2 * dbu - canvas.x0) / canvas.scale
        y = (canvas.y0 - (y0 + y1) / 2 * dbu) / canvas.scale
        layer = marker_layers[over_rank(edge["over"])]
        canvas.box(layer, canvas.pixel_box(x - MARKER / 2, y - MARKER / 2, MARKER, MARKER))
        placed.append((edge, x, y))
    taken = [(x - MARKER / 2, y - MARKER / 2, x + MARKER / 2, y + MARKER / 2) for _, x, y in placed]
    for edge, x, y in placed:
        text = f"{edge['kind'][0].upper()} cap {edge['capacity']} use {edge['usage']}, {edge['over']} over"
        label_width, label_height = 0.86 * LABEL_SIZE * len(text) + 8, 1.5 * LABEL_SIZE
        left, top = place_label(taken, x, y, label_width, label_height, bounds)
        canvas.box(plate, canvas.pixel_box(left, top, label_width, label_height))
        canvas.text(ink, text, left + 4, top + label_height / 2, LABEL_SIZE, 0, 1)

    canvas.text(ink, title, MARGIN, 24, 19, 0, 1)
    canvas.text(ink, subtitle, MARGIN, 48, 12, 0, 1)

    # scale bar
    die_um = (die_right - die_left) / dbu
    length = max(step for step in (1, 2, 5, 10, 20, 25, 50, 100, 200, 500, 1000) if step <= die_um / 4)
    bar = length * dbu / canvas.scale
    y = TITLE_HEIGHT + canvas.die_height + 22
    canvas.box(ink, canvas.pixel_box(MARGIN, y, bar, 3))
    for tick in range(6):
        canvas.box(ink, canvas.pixel_box(MARGIN + (bar - 1) * tick / 5, y - 5, 1, 5))
    canvas.text(ink, f"{length:g} um", MARGIN + bar + 8, y + 1, 12, 0, 1)

    # legend
    x = width - LEGEND_WIDTH - MARGIN / 2
    y = TITLE_HEIGHT + 8
    canvas.text(ink, "gcell usage over capacity", x, y, 14, 0, 1)
    y += 24
    if gcells:
        for number in reversed(range(len(HEAT_BINS))):
            low = HEAT_BINS[number][0]
            text = f"{low}% and over" if number == len(HEAT_BINS) - 1 else f"{low} to {HEAT_BINS[number + 1][0]}%"
            canvas.box(heat_layers[number], canvas.pixel_box(x, y - 7, 22, 14))
            canvas.text(ink, text, x + 30, y, 12, 0, 1)
            canvas.text(ink, f"{counts[number]:,}", x + LEGEND_WIDTH - 12, y, 12, 2, 1)
            y += 21
        for line in ("gcells: all layers, fuller direction,", "from a new global route of the DEF",
                     "by the open router with the flow's", "routing layers and reserve"):
            canvas.text(ink, line, x, y, 10, 0, 1)
            y += 14
    else:
        canvas.text(ink, "no heat map given", x, y, 12, 0, 1)
        y += 14
    y += 20
    canvas.text(ink, "edges over capacity", x, y, 14, 0, 1)
    y += 24
    for number, layer in enumerate(marker_layers):
        over = number + 1
        text = f"{over} track{'s' if over > 1 else ''} over" + (" or more" if over == len(OVER_COLOURS) else "")
        canvas.box(layer, canvas.pixel_box(x + 3, y - 8, 16, 16))
        canvas.text(ink, text, x + 30, y, 12, 0, 1)
        matching = sum(1 for edge in edges if over_rank(edge["over"]) == number)
        canvas.text(ink, f"{matching}", x + LEGEND_WIDTH - 12, y, 12, 2, 1)
        y += 23
    for line in ("from the flow's global route report;", "label: direction (H or V), capacity,",
                 "usage and tracks over"):
        canvas.text(ink, line, x, y, 10, 0, 1)
        y += 14
    if tightest:
        y += 16
        canvas.box(tightest_layer, canvas.pixel_box(x + 1, y - 7, 20, 14))
        canvas.text(ink, f"tightest area, {tightest[1]}% of what", x + 30, y, 12, 0, 1)
        canvas.text(ink, "detailed routing can fill (log)", x + 30, y + 16, 12, 0, 1)
        y += 30
    y += 16
    canvas.text(ink, "macros outlined", x, y, 10, 0, 1)
    canvas.grow(y + 20)
    canvas.save(output)
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the global route stage's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the sizes")
    parser.add_argument("--report", required=True, help="the stage's congestion report")
    parser.add_argument("--log", required=True, help="the stage's log")
    parser.add_argument("--heatmap", help="CSV of scripts/congestion_map.tcl")
    parser.add_argument("--title", required=True, help="title line, naming the configuration")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    args = parser.parse_args()

    start = time.time()
    try:
        totals, tightest = read_log(args.log)
        try:
            edges = read_report(args.report)
        except FileNotFoundError:
            if not totals or any(totals):
                raise PictureError(f"no {args.report}, and the log {args.log} does not show a route without "
                                   f"overflow (totals {totals})") from None
            edges = []
        gcells = read_heatmap(args.heatmap) if args.heatmap else []
        masters = read_lef_macros(args.lef)
        design = read_def(args.def_path)
        _, macros, _ = classify(design, masters)
        worst = max((gcell[4] for gcell in gcells), default=None)
        subtitle = (f"{args.def_path}: {len(edges)} gcell edges over capacity in {args.report}"
                    + (f"; heat map up to {worst:.0f}%" if gcells else ""))
        canvas = draw(design, macros, edges, gcells, tightest, args.title, subtitle, args.output, args.width)
    except (OSError, ValueError, RuntimeError, PictureError) as error:
        print(f"congestion picture: FAIL: {error}")
        return 1
    for edge in sorted(edges, key=lambda edge: (-edge["over"], edge["box"])):
        x0, y0, x1, y1 = edge["box"]
        print(f"{edge['kind']:<10} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um: capacity {edge['capacity']}, "
              f"usage {edge['usage']}, {edge['over']} over")
    print(f"{args.output}: {canvas.width} x {canvas.height}, {len(edges)} edges, {len(gcells):,} gcells, "
          f"{time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
