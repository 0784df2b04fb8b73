#!/usr/bin/env python3
"""Writes the floorplan record's tables (macros, channels, guides, pins, power grid) from a final DEF."""

import argparse
import collections
import glob
import hashlib
import os
import re
import sys

from lef_macros import read_lef_macros

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
EDGES = ("west", "east", "south", "north")


class TableError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", line)
            if not match:
                raise TableError(f"{path}:{number}: not a plain setting: {line}")
            name, value = match.groups()
            settings[name] = value[1:-1].split() if value.startswith("{") else value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise TableError(f"flow settings have no {name}")
    return kind(settings[name])


# DEF reading

def statements(lines):
    """Joins the lines of a DEF section into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise TableError(f"unterminated statement: {' '.join(text)[:80]}")


def read_def(path):
    sections = {}
    header = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current:
                if words[:2] == ["END", current]:
                    current = None
                else:
                    sections[current].append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "REGIONS"):
                current = words[0]
                sections.setdefault(current, [])
            elif words[0] == "UNITS":
                header["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                header["die"] = numbers[:4]
    if current:
        raise TableError(f"{path}: section {current} has no END")
    return header, sections


def unescape(name):
    return name.replace("\\", "")


def read_components(lines, masters):
    macros = []
    for statement in statements(lines):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match and match.group(2) in masters:
            name, master, x, y, orient = match.groups()
            macros.append({"name": unescape(name), "master": master, "x": int(x), "y": int(y), "orient": orient})
    return macros


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_pins(lines):
    signals = {}
    supplies = collections.defaultdict(list)
    for statement in statements(lines):
        name = re.match(r"- (\S+)", statement)
        if not name:
            raise TableError(f"pin statement not understood: {statement[:80]}")
        name = unescape(name.group(1))
        rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not rects or not place:
            raise TableError(f"pin {name} has no placed shape")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            supplies[name] = [(layer, int(x0), int(y0), int(x1), int(y1)) for layer, x0, y0, x1, y1 in rects]
            continue
        layer, x0, y0, x1, y1 = rects[0]
        dx, dy = transform(orient, (int(x0) + int(x1)) / 2, (int(y0) + int(y1)) / 2)
        signals[name] = {"layer": layer, "x": x + dx, "y": y + dy}
    return signals, supplies


def read_special_nets(lines):
    """Wires of the supply nets as (net, layer, width, shape, x0, y0, x1, y1); vias are left out."""
    wires = []
    net = None
    segment = re.compile(r"(?:\+ ROUTED|NEW) (M\d+|Pad) (\d+)(?: \+ SHAPE (\w+))?(?: \+ MASK \d+)? "
                         r"\( (-?\d+) (-?\d+) \)(?: \( (-?\d+|\*) (-?\d+|\*) \)| (\w+))? ?;?$")
    for line in lines:
        text = line.strip()
        start = re.match(r"- (\S+)", text)
        if start:
            net = start.group(1)
            text = text[start.end():]
            if "+ ROUTED" not in text:
                continue
            text = text[text.index("+ ROUTED"):]
        elif text.startswith("+ USE") or text == ";":
            continue
        match = segment.match(text)
        if not match:
            raise TableError(f"special net {net}: line not understood: {text[:80]}")
        layer, width, shape, x0, y0, x1, y1, via = match.groups()
        if via or x1 is None:
            continue
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        wires.append((net, layer, int(width), shape or "", x0, y0, x1, y1))
    return wires


# tables

def um(value, dbu, places=3):
    return f"{value / dbu:.{places}f}"


def simple_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [f".. rubric:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def bus_ranges(names):
    """Ports in settings order, buses as name[high:low]."""
    buses = collections.OrderedDict()
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    text = []
    for base, bits in buses.items():
        if bits == [None]:
            text.append(f"``{base}``")
        else:
            text.append(f"``{base}[{max(bits)}:{min(bits)}]``")
    return ", ".join(text)


def macro_rows(macros, sizes, dbu, halo):
    rows = []
    for macro in sorted(macros, key=lambda item: (-item["y"], item["x"])):
        width, height = sizes[macro["master"]]
        rows.append([f"``{macro['name']}``", f"``{macro['master']}``", um(macro["x"], dbu), um(macro["y"], dbu),
                     DEF_ORIENT.get(macro["orient"], macro["orient"]), f"{width:.3f} x {height:.3f}", f"{halo:.1f}"])
    return rows


def macro_boxes(macros, sizes, dbu):
    boxes = []
    for macro in macros:
        width, height = (round(value * dbu) for value in sizes[macro["master"]])
        if macro["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((macro["x"], macro["y"], macro["x"] + width, macro["y"] + height, macro))
    return boxes


def channel_rows(boxes, core, dbu):
    """Free stretches of each macro row, from the core's west edge to its east edge."""
    rows = []
    by_row = collections.defaultdict(list)
    for box in boxes:
        by_row[box[1]].append(box)
    for bottom in sorted(by_row, reverse=True):
        row = sorted(by_row[bottom])
        if len(row) < 2:
            continue
        top = max(box[3] for box in row)
        name = os.path.commonprefix([box[4]["name"] for box in row]).split(".")[0]
        left = core[0]
        for box in row + [(core[2], 0, core[2], 0, None)]:
            if box[0] - left > 0:
                rows.append([f"``{name}`` row", um(left, dbu, 2), um(box[0], dbu, 2), um(bottom, dbu, 2),
                             um(top, dbu, 2), um(box[0] - left, dbu, 2)])
            left = max(left, box[2])
    return rows


def guide_rows(region_lines, macros, dbu):
    rows = []
    for statement in statements(region_lines):
        match = re.match(r"- (\S+) ((?:\( -?\d+ -?\d+ \) ?)+).*?\+ TYPE (\w+)", statement)
        if not match:
            raise TableError(f"region not understood: {statement[:80]}")
        name, boxes, kind = match.groups()
        numbers = [int(value) for value in re.findall(r"-?\d+", boxes)]
        flat = re.sub(r"[^A-Za-z0-9]+", "_", name)
        bank = next((macro["name"] for macro in macros
                     if "guide_" + re.sub(r"[^A-Za-z0-9]+", "_", macro["name"]) == flat), None)
        x0, y0, x1, y1 = numbers[:4]
        rows.append([f"``{bank}``" if bank else f"``{name}``", kind.lower(), um(x0, dbu, 2), um(y0, dbu, 2),
                     um(x1, dbu, 2), um(y1, dbu, 2), f"{(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f}"])
    return rows


def pin_edge(pin, die, tolerance):
    x, y = pin["x"], pin["y"]
    near = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(near, key=near.get)
    return edge if near[edge] <= tolerance else None


def pin_groups(settings):
    """Interfaces by edge as the settings list them: one group for each X with an X_valid port, the rest
    of the edge in one group."""
    groups = []
    for edge in EDGES:
        names = setting(settings, f"pins_{edge}", list)
        interfaces = [name[:-len("_valid")] for name in names if name.endswith("_valid")]
        rest = [name for name in names if not any(name.startswith(prefix + "_") for prefix in interfaces)]
        for prefix in interfaces:
            groups.append((edge, prefix, [name for name in names if name.startswith(prefix + "_")]))
        if rest:
            groups.append((edge, None, rest))
    return groups


def pin_rows(pins, die, dbu, settings):
    rows = []
    placed = set()
    for edge, prefix, ports in pin_groups(settings):
        members = []
        for port in ports:
            bits = [name for name in pins if name == port or re.fullmatch(re.escape(port) + r"\[\d+\]", name)]
            if not bits:
                raise TableError(f"port {port} has no pin in the layout")
            members += sorted(bits, key=lambda name: [int(part) if part.isdigit() else part
                                                      for part in re.split(r"(\d+)", name)])
        for name in members:
            found = pin_edge(pins[name], die, dbu)
            if found != edge:
                raise TableError(f"pin {name} is on the {found or 'no'} edge, the settings put it on the {edge} edge")
            placed.add(name)
        along = sorted(pins[name]["y" if edge in ("west", "east") else "x"] for name in members)
        layers = collections.Counter(pins[name]["layer"] for name in members)
        pitch = (along[-1] - along[0]) / (len(along) - 1) if len(along) > 1 else 0.0
        rows.append([edge, bus_ranges(ports) if prefix is None else f"``{prefix}_*``", len(members),
                     um(along[0], dbu, 2), um(along[-1], dbu, 2), um(pitch, dbu, 3),
                     ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))])
    unplaced = sorted(set(pins) - placed)
    if unplaced:
        raise TableError(f"pins that no edge of the settings lists: {', '.join(unplaced[:5])}")
    return rows


def common_step(positions):
    steps = collections.Counter(b - a for a, b in zip(positions, positions[1:]) if b > a)
    return steps.most_common(1)[0][0] if steps else None


def grid_rows(wires, boxes, dbu, halo):
    """Straps and rails by layer, width and place: the core, or the macros of one master."""
    margin = round(halo * dbu)
    groups = collections.defaultdict(list)
    for net, layer, width, shape, x0, y0, x1, y1 in wires:
        if shape not in ("STRIPE", "FOLLOWPIN", "RING", ""):
            continue
        vertical = x0 == x1
        where = "rows" if shape == "FOLLOWPIN" else "core"
        home = None
        for bx0, by0, bx1, by1, macro in boxes:
            if (bx0 - margin <= min(x0, x1) and max(x0, x1) <= bx1 + margin and
                    by0 - margin <= min(y0, y1) and max(y0, y1) <= by1 + margin):
                home = macro
                break
        if home and shape != "FOLLOWPIN":
            where = home["master"]
        groups[(int(layer[1:]) if layer[1:].isdigit() else 99, layer, width, where, vertical)].append(
            (net, home["name"] if home else "", x0 if vertical else y0))
    rows = []
    for (_, layer, width, where, vertical), members in sorted(groups.items()):
        steps = collections.Counter()
        spots = collections.defaultdict(set)
        for net, home, position in members:
            spots[(net, home)].add(position)
        for positions in spots.values():
            step = common_step(sorted(positions))
            if step:
                steps[step] += 1
        pitch = um(steps.most_common(1)[0][0], dbu, 2) if steps else "single"
        nets = ", ".join(sorted({net for net, _, _ in members}))
        homes = {home for _, home, _ in members if home}
        place = {"rows": "standard-cell rows", "core": "core"}.get(where, f"over ``{where}`` ({len(homes)})")
        rows.append([layer, "vertical" if vertical else "horizontal", um(width, dbu, 3), pitch, nets,
                     len(members), place])
    if not rows:
        raise TableError("the supply nets have no straps or rails")
    return rows


def supply_rows(supplies, dbu):
    rows = []
    for net, shapes in sorted(supplies.items()):
        layers = collections.Counter(layer for layer, *_ in shapes)
        widths = sorted({min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in shapes})
        rows.append([net, ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())),
                     ", ".join(um(width, dbu, 3) for width in widths)])
    return rows


def tables(run, settings, sizes, dbu, die, core, macros, pins, supplies, wires, regions):
    """The tables, each between a pair of comments that the record's include directives select."""
    halo = setting(settings, "macro_halo", float)
    boxes = macro_boxes(macros, sizes, dbu)
    lines = [".. macros start", ""]
    lines += simple_table(f"Macros, run {run}",
                          ["Instance", "Master", "Origin x (um)", "Origin y (um)", "Orientation", "Size (um)",
                           "Halo (um)"],
                          macro_rows(macros, sizes, dbu, halo))
    lines += [".. macros end", "", ".. channels start", ""]
    lines += simple_table(f"Channels of the macro rows, run {run}",
                          ["Row", "From x", "To x", "Bottom y", "Top y", "Width (um)"],
                          channel_rows(boxes, core, dbu))
    lines += simple_table(f"Guide regions, run {run}",
                          ["Bank", "Type", "x0", "y0", "x1", "y1", "Size (um)"],
                          guide_rows(regions, macros, dbu))
    lines += [".. channels end", "", ".. pins start", ""]
    lines += simple_table(f"Pin groups, run {run}",
                          ["Edge", "Group", "Pins", "First (um)", "Last (um)", "Pitch (um)", "Layers (pins)"],
                          pin_rows(pins, die, dbu, settings))
    lines += [".. pins end", "", ".. grid start", ""]
    lines += simple_table(f"Power grid, run {run}",
                          ["Layer", "Direction", "Width (um)", "Pitch (um)", "Nets", "Shapes", "Where"],
                          grid_rows(wires, boxes, dbu, halo))
    lines += simple_table(f"Supply pins, run {run}", ["Net", "Layer (shapes)", "Width (um)"],
                          supply_rows(supplies, dbu))
    return lines + [".. grid end"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--lef", action="append", help="macro LEF files (default: the kit's fakeram and fakeregfile)")
    parser.add_argument("--run", required=True, help="run that the layout belongs to")
    parser.add_argument("--output", required=True, help="rST file to write")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef/fake*.lef")))
        sizes = {name: macro["size"] for name, macro in read_lef_macros(lefs).items()
                 if macro["class"] == "BLOCK" and macro["size"]}
        if not sizes:
            raise TableError("no macro LEF found (set FLOW_HOME or give --lef)")

        header, sections = read_def(args.def_file)
        missing = [what for what, present in (("UNITS", "dbu" in header), ("DIEAREA", "die" in header)) if not present]
        if missing:
            raise TableError(f"the DEF has no {' and no '.join(missing)}")
        dbu = header["dbu"]
        die = header["die"]
        margin = round(setting(settings, "core_margin", float) * dbu)
        core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

        macros = read_components(sections.get("COMPONENTS", []), sizes)
        pins, supplies = read_pins(sections.get("PINS", []))
        wires = read_special_nets(sections.get("SPECIALNETS", []))
        faults = []
        if not macros:
            faults.append("no macros in COMPONENTS")
        if not pins:
            faults.append("no signal pins in PINS")
        if not supplies:
            faults.append("no supply pins in PINS")
        if not wires:
            faults.append("no supply wires in SPECIALNETS")
        if not sections.get("REGIONS"):
            faults.append("no guide regions in REGIONS")
        if faults:
            raise TableError("; ".join(faults))

        with open(args.def_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()[:12]
        lines = [f".. Generated by scripts/floorplan_tables.py from {args.def_file} (sha256 {digest}) and "
                 f"{args.settings}; do not edit.", ""]
        lines += tables(args.run, settings, sizes, dbu, die, core, macros, pins, supplies, wires,
                        sections["REGIONS"])
    except (TableError, OSError, KeyError, ValueError) as error:
        print(f"floorplan tables: FAIL: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"floorplan tables: {len(macros)} macros, {len(pins)} pins and {len(wires)} supply wires "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
