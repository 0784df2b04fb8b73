#!/usr/bin/env python3
"""Compares two DEFs of one design: cells, connections and each net's wiring by layer.

Prints the cells added, removed, moved or of another master, the nets whose pins differ, the nets whose wiring
differs, and for every metal and via layer the count of wire pieces and vias that were added or removed: the
layers, and so the masks, that a change touched. Exit status 0 when it could read both files, whatever they differ
in; 2 when it could not.
"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def statements(lines):
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)


def via_layers(text):
    """Cut layer of each via in the DEF's VIAS section and of the technology's fixed vias named like V1..V9."""
    layers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", text, re.S | re.M):
        cut = re.search(r"\+ (?:LAYERS|RECT)\s+\S+\s+(V\d)", match.group(2))
        if cut:
            layers[match.group(1)] = cut.group(1)
    return layers


def read(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    if not sections["COMPONENTS"] or not sections["NETS"]:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    cells = {}
    for tokens in statements(sections["COMPONENTS"].splitlines()):
        if tokens and tokens[0] == "-":
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    place = (token, tokens[index + 2], tokens[index + 3], tokens[index + 5])
            cells[tokens[1]] = (tokens[2], place)
    nets = {}
    for tokens in statements(sections["NETS"].splitlines()):
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        nets[name] = (sorted(pins), shapes(" ".join(tokens[index:])))
    return cells, nets, via_layers(sections["VIAS"])


def shapes(routing):
    """Multiset of (layer, kind, geometry) of a net's regular wiring."""
    pieces = collections.Counter()
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", routing)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        body = " ".join(words[1:])
        body = re.sub(r"\+\s*SHAPE\s+\S+", "", body)
        points = []
        last = None
        for match in POINT.finditer(body):
            x = match.group(1) if match.group(1) != "*" else last[0]
            y = match.group(2) if match.group(2) != "*" else last[1]
            last = (x, y)
            points.append(last)
        for first, second in zip(points, points[1:]):
            pieces[(layer, "wire", tuple(sorted((first, second))))] += 1
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", body)
        if rect and points:
            pieces[(layer, "patch", (points[-1], rect.groups()))] += 1
        for via in re.finditer(r"\)\s*(\w+)(?=\s|$)", body):
            if via.group(1) not in ("RECT", "MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE") and points:
                pieces[(via.group(1), "via", points[-1])] += 1
        if len(points) == 1 and not rect:
            pieces[(layer, "point", points[0])] += 1
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", type=int, default=40, help="nets listed at most")
    args = parser.parse_args()
    try:
        cells_a, nets_a, vias_a = read(args.before)
        cells_b, nets_b, vias_b = read(args.after)
    except (OSError, ValueError) as error:
        print(f"layout diff: FAIL: {error}")
        return 2
    vias = {**vias_a, **vias_b}

    added = sorted(set(cells_b) - set(cells_a))
    removed = sorted(set(cells_a) - set(cells_b))
    remastered = sorted(name for name in set(cells_a) & set(cells_b) if cells_a[name][0] != cells_b[name][0])
    moved = sorted(name for name in set(cells_a) & set(cells_b) if cells_a[name][1] != cells_b[name][1])
    print(f"cells: {len(cells_a)} before, {len(cells_b)} after; added {len(added)}, removed {len(removed)}, "
          f"other master {len(remastered)}, moved {len(moved)}")
    for label, names in (("added", added), ("removed", removed), ("other master", remastered), ("moved", moved)):
        for name in names[:10]:
            print(f"  {label}: {name}")

    new_nets = sorted(set(nets_b) - set(nets_a))
    gone_nets = sorted(set(nets_a) - set(nets_b))
    repinned = sorted(name for name in set(nets_a) & set(nets_b) if nets_a[name][0] != nets_b[name][0])
    rewired = sorted(name for name in set(nets_a) & set(nets_b) if nets_a[name][1] != nets_b[name][1])
    print(f"nets: {len(new_nets)} new, {len(gone_nets)} gone, {len(repinned)} with other pins, "
          f"{len(rewired)} with other wiring")
    for name in new_nets[:args.list]:
        print(f"  new: {name}")
    for name in gone_nets[:args.list]:
        print(f"  gone: {name}")
    for name in repinned[:args.list]:
        print(f"  other pins: {name}")
    listed = [name for name in rewired if name not in repinned]
    for name in listed[:args.list]:
        print(f"  other wiring only: {name}")
    if len(listed) > args.list:
        print(f"  ... and {len(listed) - args.list} more")

    per_layer = collections.defaultdict(lambda: [0, 0])
    for name in set(nets_a) | set(nets_b):
        before = nets_a.get(name, ([], collections.Counter()))[1]
        after = nets_b.get(name, ([], collections.Counter()))[1]
        for key, count in (after - before).items():
            layer = vias.get(key[0], key[0]) if key[1] == "via" else key[0]
            per_layer[layer][0] += count
        for key, count in (before - after).items():
            layer = vias.get(key[0], key[0]) if key[1] == "via" else key[0]
            per_layer[layer][1] += count
    print("layer  pieces added  pieces removed")
    for layer in sorted(per_layer):
        print(f"{layer:<6} {per_layer[layer][0]:>12} {per_layer[layer][1]:>15}")
    if not per_layer:
        print("(no wiring differs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
