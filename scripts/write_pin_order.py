#!/usr/bin/env python3
"""Writes the pin order of a layout (DEF): every signal pin with its edge, place, layer and centre."""

import argparse
import re
import sys

EDGE_ORDER = ("west", "south", "east", "north")


def read_pins(path):
    """Die box, database units and the signal pins of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                          r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if not match:
            raise ValueError(f"{path}: pin {name} has no layer or place")
        layer = match.group(1)
        low_x, low_y, high_x, high_y, at_x, at_y = (int(value) for value in match.groups()[1:])
        pins[name] = (layer, (at_x + (low_x + high_x) / 2) / dbu, (at_y + (low_y + high_y) / 2) / dbu)
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return die, pins


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        raise ValueError(f"pin at ({x:.3f}, {y:.3f}) lies inside the die")
    return edge


def interface_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base in ("clk", "rst_n", "scan_en", "test_mode") or base.startswith("scan_"):
        return "test"
    return base.split("_")[0]


def bit_key(name):
    match = re.search(r"\[(\d+)\]$", name)
    return (re.sub(r"\[\d+\]$", "", name), int(match.group(1)) if match else -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF whose pins are written")
    parser.add_argument("output", help="pin order file")
    args = parser.parse_args()
    try:
        die, pins = read_pins(args.def_file)
        rows = []
        for name, (layer, x, y) in pins.items():
            edge = edge_of(x, y, die)
            along = y if edge in ("west", "east") else x
            rows.append((interface_of(name), edge, along, name, layer, x, y))
    except (OSError, ValueError) as error:
        print(f"pin order: {error}")
        return 1

    interfaces = {}
    for interface, edge, along, name, layer, _, _ in rows:
        entry = interfaces.setdefault(interface, {"edges": set(), "along": [], "layers": set()})
        entry["edges"].add(edge)
        entry["along"].append(along)
        entry["layers"].add(layer)
    for interface, entry in interfaces.items():
        if len(entry["edges"]) != 1:
            print(f"pin order: interface {interface} spans edges {sorted(entry['edges'])}")
            return 1

    rows.sort(key=lambda row: (EDGE_ORDER.index(row[1]), row[2]))
    with open(args.output, "w") as out:
        out.write(f"# Pin order of armavir_rte. The first version was written by scripts/write_pin_order.py from\n"
                  f"# the pins of {args.def_file}; the floorplan places every pin from this file.\n"
                  f"# Places are in um from the die's lower left corner; 'along' is y on the west and east\n"
                  f"# edges and x on the south and north edges, and x and y give the pin's centre.\n\n")
        out.write("# interface   edge    from      to        layers\n")
        for interface, entry in sorted(interfaces.items(), key=lambda item: (
                EDGE_ORDER.index(next(iter(item[1]["edges"]))), min(item[1]["along"]))):
            out.write(f"interface {interface:<8} {next(iter(entry['edges'])):<7} {min(entry['along']):9.3f} "
                      f"{max(entry['along']):9.3f} {' '.join(sorted(entry['layers']))}\n")
        out.write("\n# port              edge    along     layer  x         y\n")
        for interface, edge, along, name, layer, x, y in rows:
            out.write(f"pin {name:<17} {edge:<7} {along:9.3f} {layer:<6} {x:9.3f} {y:9.3f}\n")
    print(f"pin order: {len(rows)} pins in {len(interfaces)} interfaces written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
