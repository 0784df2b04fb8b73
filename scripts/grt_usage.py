#!/usr/bin/env python3
"""Global-route usage by layer at the three places where the routing margin is least, and the route's overflow.

Reads what scripts/grt_usage.tcl wrote: the route guides, the layers (direction, pitch, share of tracks held back)
and the three regions. A layer's demand in a region is the gcell edges that its guides cross there: a guide
over k gcells along the layer's direction crosses k - 1 edges, and a guide of one gcell (a pin's or a via's) none,
as the router counts them. Its capacity is the tracks that cross the region, times the edges along it, less the
share held back. Blockages by macros and supply straps are not taken off, so the figures compare
layouts with each other (the same floorplan and grid) rather than stand for the router's own count. The overflow
is the router's own, from its log. The run stops on a line it cannot read and on a log without the overflow.
"""

import argparse
import collections
import re
import sys


class UsageError(Exception):
    pass


def read_layers(path):
    layers, regions = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "layer" and len(words) == 5:
                layers[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "region" and len(words) == 6:
                regions[words[1]] = tuple(float(value) for value in words[2:])
            else:
                raise UsageError(f"{path}: cannot read: {line.strip()}")
    if not layers or len(regions) != 3:
        raise UsageError(f"{path}: expected the layers and three regions")
    return layers, regions


def read_guides(path, dbu):
    boxes = []
    with open(path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                inside = True
            elif words == [")"]:
                inside = False
            elif inside:
                if len(words) != 5:
                    raise UsageError(f"{path}: cannot read guide: {line.strip()}")
                x0, y0, x1, y1 = (int(value) / dbu for value in words[:4])
                boxes.append((words[4], x0, y0, x1, y1))
    if not boxes:
        raise UsageError(f"{path}: no guides")
    return boxes


def overflow(log_path):
    with open(log_path) as handle:
        text = handle.read()
    counts = re.findall(r"GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges", text)
    total = re.search(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
    if not total:
        raise UsageError(f"{log_path}: no final congestion report")
    final = int(total.group(6))
    tightest = re.search(r"GRT-9011\] (Tightest area [^\n]*)", text)
    return final, counts[-1] if counts else None, tightest.group(1) if tightest else "no tightest area reported"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True, help="GRT_OUT of scripts/grt_usage.tcl")
    parser.add_argument("--log", required=True, help="the log of that run")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    try:
        layers, regions = read_layers(f"{args.folder}/layers.txt")
        boxes = read_guides(f"{args.folder}/route.guide", args.dbu)
        final, last, tightest = overflow(args.log)
    except (UsageError, OSError, ValueError) as error:
        print(f"grt usage: FAIL: {error}")
        return 1
    # the gcell: the smallest guide side
    gcell = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in boxes)
    if gcell <= 0:
        raise SystemExit("grt usage: FAIL: a guide of no size")
    demand = collections.Counter()
    for layer, x0, y0, x1, y1 in boxes:
        if layer not in layers:
            continue
        direction = layers[layer][0]
        length = (x1 - x0) if direction == "HORIZONTAL" else (y1 - y0)
        edges = round(length / gcell) - 1
        if edges <= 0:
            continue
        for name, (rx0, ry0, rx1, ry1) in regions.items():
            ox = min(x1, rx1) - max(x0, rx0)
            oy = min(y1, ry1) - max(y0, ry0)
            if ox <= 0 or oy <= 0:
                continue
            inside = ox if direction == "HORIZONTAL" else oy
            demand[(name, layer)] += edges * inside / length
    lines = [f"global route, {args.label}: final overflow {final} tracks; {tightest}; gcell {gcell:.3f} um"]
    header = f"{'region':18s}" + "".join(f"{layer:>8s}" for layer in layers)
    lines.append(header)
    for name, (rx0, ry0, rx1, ry1) in regions.items():
        cells = []
        for layer, (direction, pitch, reserve) in layers.items():
            across, along = (ry1 - ry0, rx1 - rx0) if direction == "HORIZONTAL" else (rx1 - rx0, ry1 - ry0)
            capacity = across / pitch * (along / gcell) * (1 - reserve)
            cells.append(f"{100 * demand[(name, layer)] / capacity:7.1f}%")
        lines.append(f"{name:18s}" + "".join(f"{cell:>8s}" for cell in cells))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
