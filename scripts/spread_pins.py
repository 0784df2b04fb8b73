#!/usr/bin/env python3
"""Writes the pin order of a configuration with its own outline (doc/floorplan.rst, Pins): every pin of the
template pin order keeps its interface, edge, layer and place in the order, and each interface's pins are spread
evenly over the stretch of edge that the floorplan rule gives for the configuration's outline and macro rows:

* in on the upper half and up on the lower half of the west edge, between the count row and the child row,
  each bounded by the macro halos;
* the four lanes on the east edge, lane 0 at the top, in four equal parts from the bottom of the parent table
  to the top of the context table, or, with the parent table beside the context table, over lane_stretch_min
  down from that top;
* the four ack ports on the south edge, port 0 at the west end, in four equal parts of the count row's width;
* clock, reset, test and scan pins on the north edge, over the middle channel of the child row.

Pin i of an interface of n pins goes to the track of its layer nearest to begin + (i + 1/2) (end - begin) / n."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_lefs, read_settings  # noqa: E402

# pin tracks of the kit's layers: offset and pitch across the edge's direction, in um
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
# centre of a pin shape from the die edge, by layer, as the floorplan's place_pin draws it
DEPTH = {"M4": 0.042, "M5": 0.042, "M6": 0.035, "M7": 0.035}
EDGE_ORDER = ("west", "south", "east", "north")


def read_template(path):
    """Pins of a pin order file in order along their edge, grouped by interface."""
    interfaces = {}
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "interface" and len(words) >= 6:
                interfaces[words[1]] = words[2]
            elif words[0] == "pin" and len(words) == 7:
                pins.append((words[1], words[2], float(words[3]), words[4]))
            else:
                raise CheckError(f"{path}:{number}: not a pin or interface line: {line.strip()}")
    groups = {name: [] for name in interfaces}
    for name, edge, along, layer in sorted(pins, key=lambda pin: pin[2]):
        base = re.sub(r"\[\d+\]$", "", name)
        interface = "test" if base in ("clk", "rst_n", "scan_en", "test_mode") or base.startswith("scan_") \
            else base.split("_")[0]
        if interface not in groups or interfaces[interface] != edge:
            raise CheckError(f"{path}: pin {name} lies outside its interface's edge")
        groups[interface].append((name, layer))
    return interfaces, groups


def stretches(settings, masters, count_master):
    """Die size and each interface's stretch (edge, begin, end) by the floorplan rule."""
    margin = settings["core_margin"]
    halo = settings["macro_halo"]
    x0, y0 = margin, margin
    x1 = margin + settings["frozen_core_width"]
    y1 = margin + settings["frozen_core_height"]
    child_width, child_height = masters["fakeregfile_64x64"]["size"]
    count_width, count_height = masters[count_master]["size"]
    context_width, context_height = masters["fakeram7_64x256"]["size"]
    parent_width, parent_height = masters["fakeram7_64x28"]["size"]
    child_bottom = y1 - child_height
    child_gap = (x1 - x0 - 8 * child_width) / 5.0
    context_x = x1 - settings["east_strip"] - context_width
    context_y = child_bottom - settings["context_table_gap"] - context_height
    side = settings.get("parent_table_side", "below")
    if side == "below":
        parent_y = context_y - settings["parent_table_gap"] - parent_height
    elif side == "west":
        parent_y = context_y + context_height - parent_height
    else:
        raise CheckError(f"parent_table_side is {side}, not below or west")
    count_top = y0 + settings["count_lift"] + count_height
    count_right = x1 if count_top + 2 * halo <= min(parent_y, context_y) else context_x - settings["count_channel_min"]
    band_bottom = count_top + halo
    band_top = child_bottom - halo
    band_middle = (band_bottom + band_top) / 2.0
    result = {"in": ("west", band_middle, band_top), "up": ("west", band_bottom, band_middle)}
    lane_top = context_y + context_height
    lane_bottom = parent_y if side == "below" else lane_top - settings["lane_stretch_min"]
    lane_step = (lane_top - lane_bottom) / 4.0
    for lane in range(4):
        top = lane_top - lane * lane_step
        result[f"lane{lane}"] = ("east", top - lane_step, top)
    ack_step = (count_right - x0) / 4.0
    for port in range(4):
        result[f"ack{port}"] = ("south", x0 + port * ack_step, x0 + (port + 1) * ack_step)
    north_begin = x0 + 2 * child_gap + 4 * child_width
    result["test"] = ("north", north_begin, north_begin + child_gap)
    return (x1 + margin, y1 + margin), result


def snap(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--template", required=True, help="pin order whose pins, order and layers are kept")
    parser.add_argument("--settings", nargs="+", required=True, help="flow/settings.tcl, then the overlay")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--count-master", default="fakeregfile_64x64", help="macro of the count banks")
    parser.add_argument("--output", required=True, help="pin order file to write")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        masters = read_lefs(args.lef)
        template_edges, groups = read_template(args.template)
        (die_width, die_height), ranges = stretches(settings, masters, args.count_master)
        rows = []
        for interface, pins in groups.items():
            edge, begin, end = ranges[interface]
            if edge != template_edges[interface]:
                raise CheckError(f"interface {interface}: the rule puts it on the {edge} edge, the template on "
                                 f"{template_edges[interface]}")
            step = (end - begin) / len(pins)
            last = {}
            for index, (name, layer) in enumerate(pins):
                along = snap(begin + (index + 0.5) * step, layer)
                if not begin <= along <= end or along <= last.get("any", -1.0) or \
                        along - last.get(layer, -1.0) < TRACKS[layer][1] - 1e-9:
                    raise CheckError(f"interface {interface}: {len(pins)} pins do not fit {begin:.3f} to {end:.3f}")
                last["any"] = last[layer] = along
                depth = DEPTH[layer]
                x, y = {"west": (depth, along), "east": (die_width - depth, along),
                        "south": (along, depth), "north": (along, die_height - depth)}[edge]
                rows.append((interface, edge, along, name, layer, x, y))
    except (OSError, KeyError, CheckError) as error:
        print(f"spread pins: {error}")
        return 1
    rows.sort(key=lambda row: (EDGE_ORDER.index(row[1]), row[2]))
    with open(args.output, "w") as out:
        out.write(f"# Pin order of armavir_rte, generated by scripts/spread_pins.py: the pins, order and layers of\n"
                  f"# {args.template}, spread by the floorplan rule over the outline of {' '.join(args.settings)}.\n"
                  f"# Places are in um from the die's lower left corner; 'along' is y on the west and east\n"
                  f"# edges and x on the south and north edges, and x and y give the pin's centre.\n\n")
        out.write("# interface   edge    from      to        layers\n")
        spans = {}
        for interface, edge, along, _, layer, _, _ in rows:
            entry = spans.setdefault(interface, [edge, along, along, set()])
            entry[1], entry[2] = min(entry[1], along), max(entry[2], along)
            entry[3].add(layer)
        for interface, (edge, low, high, layers) in sorted(spans.items(), key=lambda item: (
                EDGE_ORDER.index(item[1][0]), item[1][1])):
            out.write(f"interface {interface:<8} {edge:<7} {low:9.3f} {high:9.3f} {' '.join(sorted(layers))}\n")
        out.write("\n# port              edge    along     layer  x         y\n")
        for interface, edge, along, name, layer, x, y in rows:
            out.write(f"pin {name:<17} {edge:<7} {along:9.3f} {layer:<6} {x:9.3f} {y:9.3f}\n")
    print(f"spread pins: {len(rows)} pins written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
