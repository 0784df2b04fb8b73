#!/usr/bin/env python3
"""Map of the clock tree's buffers over the die, for one or more layouts side by side.

Reads the clock network of each DEF from the clock port through buffers and clock gates, and draws every clock
buffer at its place in one of four classes: leaf buffers (they drive registers), buffers with a single clock gate
as their only load, buffers that drive a macro clock pin, and the trunk (all others). Macros are drawn as grey
boxes, clock gates as small hollow squares. The legend of each panel counts the classes. A report, not a check.
Drawn with KLayout's Python module.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

from lef_macros import read_lef_macros

CLASSES = [
    ("leaf", "leaf buffers (drive registers)", "#4e79a7"),
    ("gate", "buffers with one clock gate as their only load", "#e15759"),
    ("macro", "buffers that drive a macro clock pin", "#59a14f"),
    ("trunk", "trunk buffers", "#000000"),
]
GATE_COLOUR = "#b07aa1"
MACRO_COLOUR = "#d8d8d8"
FRAME_COLOUR = "#606060"
TEXT_COLOUR = "#000000"
FONT = 2
CHARACTER = 0.86
MARGIN = 20
TITLE_HEIGHT = 60
LEGEND_HEIGHT = 120


class MapError(Exception):
    pass


def read_def(path):
    """DEF units, die box, components (name: master, x, y) and each net's (instance, pin) pairs."""
    dbu = die = None
    components = {}
    nets = {}
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "COMPONENTS":
                break
        statement = []
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                if statement[0] == "-":
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in statement:
                            at = statement.index(keyword)
                            components[statement[1]] = (statement[2], int(statement[at + 2]), int(statement[at + 3]))
                statement = []
        for line in lines:
            if line.startswith("NETS "):
                break
        name = None
        for line in lines:
            text = line.lstrip()
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = []
            if name is None:
                continue
            cut = text.find("+")
            nets[name].extend(pair.findall(text if cut < 0 else text[:cut]))
            if cut >= 0 or text.rstrip().endswith(";"):
                name = None
    if dbu is None or die is None or not components:
        raise MapError(f"{path}: no UNITS, DIEAREA or placed components")
    return dbu, die, components, nets


def clock_network(components, nets, port, masters):
    """Clock buffers with their class, and the clock gates, found from the clock port's net."""
    net_of_pin = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of_pin[(instance, pin)] = net
    start = [net for net, pins in nets.items() if ("PIN", port) in pins]
    if len(start) != 1:
        raise MapError(f"clock port {port} is on {len(start)} nets")
    buffers = {}
    gates = []
    queue = list(start)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN" or instance not in components:
                continue
            master = components[instance][0]
            if master.startswith("BUF") and pin == "A":
                output = net_of_pin.get((instance, "Y"))
                if output:
                    buffers[instance] = output
                    queue.append(output)
            elif master.startswith("ICG") and pin == "CLK":
                gates.append(instance)
                output = net_of_pin.get((instance, "GCLK"))
                if output:
                    queue.append(output)
    classes = {}
    for instance, output in buffers.items():
        loads = [(i, p) for i, p in nets[output] if i != instance and i != "PIN"]
        kinds = Counter()
        for load, pin in loads:
            master = components[load][0] if load in components else ""
            if master in masters:
                kinds["macro"] += 1
            elif master.startswith("ICG"):
                kinds["gate"] += 1
            elif master.startswith("BUF"):
                kinds["buffer"] += 1
            elif pin == "CLK":
                kinds["register"] += 1
        if kinds["register"]:
            classes[instance] = "leaf"
        elif kinds["macro"]:
            classes[instance] = "macro"
        elif kinds["gate"] == 1 and len(loads) == 1:
            classes[instance] = "gate"
        else:
            classes[instance] = "trunk"
    return classes, gates


def text(layout, cell, layer, string, x, y, size, halign=0, valign=0):
    label = db.Text(string, db.Trans(db.Trans.R0, round(x), round(y)))
    label.size = round(size)
    label.font = FONT
    label.halign = halign
    label.valign = valign
    cell.shapes(layer).insert(label)


def draw(panels, masters, title, output, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    layers = {}

    def layer(key, fill, frame=None, hollow=False, line=0):
        if key not in layers:
            layers[key] = (layout.layer(len(layers) + 1, 0), fill, frame or fill, hollow, line)
        return layers[key][0]

    frame = layer("frame", "#ffffff", FRAME_COLOUR, True, 1)
    words = layer("text", TEXT_COLOUR)
    macro_layer = layer("macros", MACRO_COLOUR, "#a0a0a0")
    gate_layer = layer("gates", GATE_COLOUR, GATE_COLOUR, True, 1)
    class_layers = {key: layer(key, colour) for key, _, colour in CLASSES}
    die_width = max(die[2] - die[0] for _, _, die, _, _, _ in panels)
    die_height = max(die[3] - die[1] for _, _, die, _, _, _ in panels)
    panel_pixels = (width - MARGIN * (len(panels) + 1)) / len(panels)
    scale = die_width / panel_pixels
    height = round(TITLE_HEIGHT + die_height / scale + LEGEND_HEIGHT + MARGIN)
    mark = 1.6 * scale
    for number, (label, dbu, die, components, classes, gates) in enumerate(panels):
        factor = 1000 / dbu
        left = MARGIN * scale + number * (panel_pixels + MARGIN) * scale
        bottom = LEGEND_HEIGHT * scale

        def place(x, y):
            return left + (x - die[0]) * factor, bottom + (y - die[1]) * factor

        x0, y0 = place(die[0], die[1])
        x1, y1 = place(die[2], die[3])
        top.shapes(frame).insert(db.Box(round(x0), round(y0), round(x1), round(y1)))
        for name, (master, x, y) in components.items():
            if master in masters:
                size = masters[master]
                ax, ay = place(x, y)
                top.shapes(macro_layer).insert(db.Box(round(ax), round(ay), round(ax + size[0] * 1000),
                                                      round(ay + size[1] * 1000)))
        for gate in gates:
            gx, gy = place(*components[gate][1:])
            top.shapes(gate_layer).insert(db.Box(round(gx - mark), round(gy - mark), round(gx + mark), round(gy + mark)))
        for instance, key in classes.items():
            cx, cy = place(*components[instance][1:])
            top.shapes(class_layers[key]).insert(db.Box(round(cx - mark), round(cy - mark), round(cx + mark), round(cy + mark)))
        text(layout, top, words, label, (x0 + x1) / 2, y1 + 6 * scale, 16 * scale, 1, 2)
        counts = Counter(classes.values())
        row = bottom - 24 * scale
        for key, meaning, _ in CLASSES:
            top.shapes(class_layers[key]).insert(db.Box(round(x0), round(row), round(x0 + 12 * scale), round(row + 12 * scale)))
            text(layout, top, words, f"{counts[key]:5d}  {meaning}", x0 + 18 * scale, row + 6 * scale, 12 * scale, 0, 1)
            row -= 20 * scale
        top.shapes(gate_layer).insert(db.Box(round(x0), round(row), round(x0 + 12 * scale), round(row + 12 * scale)))
        text(layout, top, words, f"{len(gates):5d}  clock gates; {len(classes)} clock buffers in all", x0 + 18 * scale, row + 6 * scale,
             12 * scale, 0, 1)
    text(layout, top, words, title, MARGIN * scale, (height - 22) * scale, 20 * scale, 0, 1)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("apply-text-trans", "true"), ("text-color", TEXT_COLOUR)):
        view.set_config(key, value)
    view.clear_layers()
    for key in ["frame", "macros", "gates"] + [key for key, _, _ in CLASSES] + ["text"]:
        index, fill, outline, hollow, line = layers[key]
        info = layout.get_info(index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(outline[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    target = db.DBox(0, 0, width * scale * layout.dbu, height * scale * layout.dbu)
    view.save_image_with_options(output, width, height, 0, 3, 0, target, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", action="append", required=True, help="a layout's DEF; repeat for panels")
    parser.add_argument("--label", action="append", required=True, help="each panel's label, in the order of --def")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--port", default="clk")
    parser.add_argument("--title", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()
    if len(args.defs) != len(args.label):
        print("clock tree map: FAIL: give one --label for each --def")
        return 1
    try:
        sizes = read_lef_macros(args.lef)
        masters = {name: macro["size"] for name, macro in sizes.items() if macro["class"] == "BLOCK" and macro["size"]}
        panels = []
        for path, label in zip(args.defs, args.label):
            dbu, die, components, nets = read_def(path)
            classes, gates = clock_network(components, nets, args.port, masters)
            if not classes:
                raise MapError(f"{path}: no clock buffer found from port {args.port}")
            counts = Counter(classes.values())
            print(f"{label}: " + ", ".join(f"{key} {counts[key]}" for key, _, _ in CLASSES) + f", gates {len(gates)}")
            panels.append((label, dbu, die, components, classes, gates))
        draw(panels, masters, args.title, args.output, args.width)
    except (MapError, OSError, KeyError, ValueError) as error:
        print(f"clock tree map: FAIL: {error}")
        return 1
    print(f"clock tree map: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
