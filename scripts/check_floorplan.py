#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

from lef_macros import read_lef_macros

MACROS = ("fakeram7_64x256", "fakeram7_64x28", "fakeregfile_64x64", "fakeregfile_128x64")
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


SPARE_CELL = re.compile(r"^spare_c\d+_")


class CheckError(Exception):
    pass


def read_settings(paths):
    """Reads the plain 'set name value' lines of the flow's settings: the shared file, then a grade's overlay,
    whose values take the place of the shared ones."""
    settings = {}
    for path in paths:
        settings.update(read_settings_file(path))
    return settings


def read_settings_file(path):
    """Reads the plain 'set name value' lines of one settings file."""
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", line)
            if not match:
                raise CheckError(f"{path}:{number}: not a plain setting: {line}")
            name, value = match.groups()
            if value.startswith("{"):
                settings[name] = value[1:-1].split()
            else:
                try:
                    settings[name] = float(value)
                except ValueError:
                    settings[name] = value
    return settings


def read_lefs(paths):
    """Size, class and signal-pin side of every LEF macro."""
    masters = {}
    for name, macro in read_lef_macros(paths).items():
        pin_x = [rect[0] for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        width = macro["size"][0] if macro["size"] else 0
        if pin_x and max(pin_x) < width / 2:
            side = "west"
        elif pin_x and min(pin_x) > width / 2:
            side = "east"
        else:
            side = None
        masters[name] = {"size": macro["size"], "class": macro["class"], "pin_side": side}
    return masters


def def_statements(lines):
    """Yields the ';'-ended statements of a DEF section as token lists."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise CheckError("DEF section ends inside a statement")


def read_def(path):
    with open(path) as handle:
        text = handle.read().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "blockages": [], "regions": {}, "net_layers": set()}
    section = None
    body = []
    for line in text:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS"):
                section = words[0]
                body = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
            continue
        body.append(line)
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path}: no {key.upper()} statement")
    return design


def parse_section(design, section, body):
    for tokens in def_statements(body):
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        if section == "COMPONENTS":
            entry = {"master": tokens[2], "status": None, "at": None, "orient": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                    entry["status"] = token
                    entry["at"] = (float(tokens[index + 2]), float(tokens[index + 3]))
                    entry["orient"] = tokens[index + 5]
            design["components"][name] = entry
        elif section == "PINS":
            entry = {"layers": [], "at": None, "rects": [], "use": "SIGNAL"}
            for index, token in enumerate(tokens):
                if token == "LAYER":
                    numbers = [float(tokens[index + offset]) for offset in (3, 4, 7, 8)]
                    entry["layers"].append(tokens[index + 1])
                    entry["rects"].append(numbers)
                elif token in ("PLACED", "FIXED") and tokens[index + 1] == "(":
                    entry["at"] = (float(tokens[index + 2]), float(tokens[index + 3]))
                elif token == "USE":
                    entry["use"] = tokens[index + 1]
            design["pins"][name] = entry
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            design["nets"][name] = connections
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED") and index + 1 < len(tokens):
                    design["net_layers"].add(tokens[index + 1])
        elif section == "SPECIALNETS":
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(tokens):
                    design["special_layers"].add(tokens[index + 1])
        elif section == "REGIONS":
            numbers = [float(token) for token in tokens[2:] if re.fullmatch(r"-?\d+", token)]
            design["regions"][name] = [numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4)]
    if section == "BLOCKAGES":
        for tokens in def_statements(body):
            if "PLACEMENT" in tokens and "SOFT" not in tokens and "PARTIAL" not in tokens:
                numbers = [float(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                design["blockages"].append(numbers[:4])


def box_of(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["at"][0] / dbu, component["at"][1] / dbu
    return (x, y, x + width, y + height)


def pin_edge(component, masters):
    side = masters[component["master"]]["pin_side"]
    orient = DEF_ORIENT.get(component["orient"], "R0")
    if orient in ("MY", "R180"):
        side = {"west": "east", "east": "west"}.get(side)
    return side


def layer_rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def base_port(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check(args):
    faults = []
    settings = read_settings(args.settings)
    for key in ("core_utilization", "aspect_ratio", "child_bank_scope", "count_bank_scope", "core_margin", "macro_halo",
                "macro_orientations", "child_channel_min", "count_channel_min", "pin_layers_horizontal",
                "pin_layers_vertical", "pins_west", "pins_east", "pins_north", "pins_south",
                "scan_chains", "scan_balance", "signal_layers", "top_signal_layer", "supply_pin_layer",
                "max_placed_utilization", "reset_sync_flops"):
        if key not in settings:
            raise CheckError(f"{' '.join(args.settings)}: setting {key} is missing")

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [path for path in glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/lef/*.lef"))
             if os.path.basename(path)[:-4] in MACROS and path not in lefs]
    if not lefs:
        raise CheckError("no LEF files found")
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    margin = settings["core_margin"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    for name, component in design["components"].items():
        if component["master"] not in masters:
            raise CheckError(f"component {name}: master {component['master']} is in no LEF")
        if component["at"] is None:
            faults.append(f"placement: {name} is not placed")

    # outline and utilization
    ratio = core_width / core_height
    if abs(ratio - settings["aspect_ratio"]) > 0.02 * settings["aspect_ratio"]:
        faults.append(f"outline: core is {core_width:.2f} x {core_height:.2f} um, ratio {ratio:.3f}, "
                      f"not {settings['aspect_ratio']}")
    macro_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                     for component in design["components"].values()
                     if masters[component["master"]]["class"] == "BLOCK")
    if args.netlist:
        cell_area = netlist_area(args.netlist, masters)
        start = (cell_area + macro_area) / core_area
        if abs(start - settings["core_utilization"]) > 0.01:
            faults.append(f"utilization: synthesized cells {cell_area:.1f} um2 and macros give {start:.3f} "
                          f"of the core, not {settings['core_utilization']}")
        print(f"outline: core {core_width:.2f} x {core_height:.2f} um ({core_area:.0f} um2), synthesized cells "
              f"{cell_area:.0f} um2, macros {macro_area:.0f} um2, starting utilization {start:.3f}")
    placed_area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        placed_area += width * height
    placed = placed_area / core_area
    print(f"utilization: cells, taps and macros {placed_area:.0f} um2, {placed:.3f} of the core")
    if placed > settings["max_placed_utilization"]:
        faults.append(f"utilization: {placed:.3f} of the core is placed, above {settings['max_placed_utilization']}")

    # macros: orientation, inside the core, channels in front of pin edges, halos
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    def role(name, master):
        if master == "fakeram7_64x256":
            return "context table"
        if master == "fakeram7_64x28":
            return "parent table"
        if master.startswith("fakeregfile_") and name.startswith(settings["child_bank_scope"] + "."):
            return "child bank"
        if master.startswith("fakeregfile_") and name.startswith(settings["count_bank_scope"] + "."):
            return "count bank"
        return "other"
    roles = {name: role(name, component["master"]) for name, component in macros.items()}
    counts = {kind: sum(1 for value in roles.values() if value == kind)
              for kind in ("context table", "parent table", "child bank", "count bank", "other")}
    if counts != {"context table": 1, "parent table": 1, "child bank": 8, "count bank": 8, "other": 0}:
        faults.append(f"macros: found {counts}")
    boxes = {}
    for name, component in macros.items():
        if component["at"] is None:
            continue
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        if orient not in settings["macro_orientations"]:
            faults.append(f"macros: {name} is in {orient}")
        if component["status"] != "FIXED":
            faults.append(f"macros: {name} is not fixed")
        box = box_of(component, masters, dbu)
        boxes[name] = box
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"macros: {name} lies outside the core")
    for name, component in macros.items():
        if name not in boxes:
            continue
        box = boxes[name]
        side = pin_edge(component, masters)
        if roles[name] == "context table" and side != "east":
            faults.append(f"macros: the context table {name} has its pins facing {side}, not east")
        if side is None:
            continue
        need = {"child bank": settings["child_channel_min"],
                "count bank": settings["count_channel_min"]}.get(roles[name], 0.0)
        free = (box[0] - core[0]) if side == "west" else (core[2] - box[2])
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if side == "west" and other_box[2] <= box[0] + 1e-6:
                free = min(free, box[0] - other_box[2])
            if side == "east" and other_box[0] >= box[2] - 1e-6:
                free = min(free, other_box[0] - box[2])
        if free < need - 1e-6:
            faults.append(f"macros: {name} has {free:.2f} um in front of its pins, below {need}")
        front = (box[0] - need, box[1], box[0], box[3]) if side == "west" else (box[2], box[1], box[2] + need, box[3])
        for blockage in design["blockages"]:
            blocked = [value / dbu for value in blockage]
            if blocked[0] < front[2] and front[0] < blocked[2] and blocked[1] < front[3] and front[1] < blocked[3]:
                faults.append(f"macros: a placement blockage stands in front of the pins of {name}")
    tables = {roles[name]: box for name, box in boxes.items() if roles[name] in ("context table", "parent table")}
    side = settings.get("parent_table_side", "below")
    if len(tables) == 2:
        parent, context = tables["parent table"], tables["context table"]
        beside = parent[2] <= context[0] + 1e-6 and parent[1] >= context[1] - 1e-6 and parent[3] <= context[3] + 1e-6
        below = parent[3] <= context[1] + 1e-6
        if side == "west" and not beside:
            faults.append("macros: the parent table does not stand beside the context table on its west side")
        elif side == "below" and not below:
            faults.append("macros: the parent table does not stand below the context table")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                faults.append(f"macros: {names[first]} overlaps {names[second]}")

    # halos: no cell but the row end caps within the halo of a macro
    halo = settings["macro_halo"]
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component["at"] is None:
            continue
        box = box_of(component, masters, dbu)
        for macro, macro_box in boxes.items():
            if (box[0] < macro_box[2] + halo - 1e-3 and macro_box[0] - halo + 1e-3 < box[2] and
                    box[1] < macro_box[3] + halo - 1e-3 and macro_box[1] - halo + 1e-3 < box[3]):
                intruders += 1
                if intruders <= 10:
                    faults.append(f"halo: {name} lies within {halo} um of {macro}")
    if intruders > 10:
        faults.append(f"halo: {intruders} cells in all lie within the halos")

    # pins: edge and layer by interface, buses in bit order
    sides = {}
    for side in ("west", "east", "north", "south"):
        for prefix in settings[f"pins_{side}"]:
            sides[prefix] = side
    buses = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            bad = sorted(set(layer for layer in pin["layers"] if layer != settings["supply_pin_layer"]))
            if bad or not pin["layers"]:
                faults.append(f"pins: supply pin {name} is on {bad or 'no layer'}, not {settings['supply_pin_layer']}")
            continue
        if pin["at"] is None or not pin["rects"]:
            faults.append(f"pins: {name} is not placed")
            continue
        rect = pin["rects"][0]
        x0, y0 = (pin["at"][0] + rect[0]) / dbu, (pin["at"][1] + rect[1]) / dbu
        x1, y1 = (pin["at"][0] + rect[2]) / dbu, (pin["at"][1] + rect[3]) / dbu
        edge = ("west" if x0 <= die[0] + 1e-3 else "east" if x1 >= die[2] - 1e-3 else
                "south" if y0 <= die[1] + 1e-3 else "north" if y1 >= die[3] - 1e-3 else "inside")
        want = sides.get(base_port(name))
        if want is None:
            faults.append(f"pins: {name} belongs to no interface of the settings")
            continue
        if edge != want:
            faults.append(f"pins: {name} is on the {edge} edge, not {want}")
        layers = settings["pin_layers_horizontal"] if want in ("west", "east") else settings["pin_layers_vertical"]
        if pin["layers"][0] not in layers:
            faults.append(f"pins: {name} is on {pin['layers'][0]}, not {' or '.join(layers)}")
        along = (y0 + y1) / 2 if want in ("west", "east") else (x0 + x1) / 2
        buses.setdefault(base_port(name), []).append((bit_of(name), along))
    for bus, bits in buses.items():
        positions = [along for _, along in sorted(bits)]
        steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
        if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            faults.append(f"pins: {bus} is not in bit order along its edge")
    for prefix, side in sides.items():
        if prefix not in buses:
            faults.append(f"pins: no port {prefix}")
    lanes = [along for bus, bits in buses.items() if sides.get(bus) == "east" for _, along in bits]
    if "lane_stretch_min" in settings and len(lanes) > 1:
        stretch = (max(lanes) - min(lanes)) * len(lanes) / (len(lanes) - 1)
        # pins sit on their layer's tracks, so the stretch may come out a track short
        if stretch < settings["lane_stretch_min"] - 0.064:
            faults.append(f"pins: the lane pins stretch {stretch:.3f} um, below {settings['lane_stretch_min']}")
    faults += check_pin_order(design, dbu, read_pin_order(args.pin_order))

    # routing layers
    top = settings["signal_layers"].split("-")[-1] if isinstance(settings["signal_layers"], str) else None
    if top != settings["top_signal_layer"] or layer_rank(top) > layer_rank("M7"):
        faults.append(f"routing: signal layers {settings['signal_layers']} do not end at M7")
    high = [layer for layer in design["net_layers"] if layer_rank(layer) > layer_rank(settings["top_signal_layer"])]
    if high:
        faults.append(f"routing: signal wires on {sorted(high)}")
    for name, pin in design["pins"].items():
        if pin["use"] == "SIGNAL" and any(layer_rank(layer) > layer_rank(settings["top_signal_layer"])
                                         for layer in pin["layers"]):
            faults.append(f"routing: pin {name} lies above {settings['top_signal_layer']}")
    if settings["supply_pin_layer"] not in design["special_layers"]:
        faults.append(f"routing: the grid has no {settings['supply_pin_layer']} straps")

    faults += check_scan(design, settings)
    return faults


def read_pin_order(path):
    """Pins and interface ranges of the pin order file."""
    pins = {}
    interfaces = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "pin" and len(words) == 7:
                pins[words[1]] = {"edge": words[2], "along": float(words[3]), "layer": words[4],
                                  "at": (float(words[5]), float(words[6]))}
            elif words[0] == "interface" and len(words) >= 6:
                interfaces[words[1]] = (words[2], float(words[3]), float(words[4]), words[5:])
            else:
                raise CheckError(f"{path}:{number}: not a pin or interface line: {line.strip()}")
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins, interfaces


def check_pin_order(design, dbu, order):
    """Every signal pin at the layer and centre that the pin order gives, within its interface's range."""
    pins, interfaces = order
    faults = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None or not pin["rects"]:
            continue
        want = pins.get(name)
        if want is None:
            faults.append(f"pin order: {name} has no place in the pin order")
            continue
        rect = pin["rects"][0]
        x = (pin["at"][0] + (rect[0] + rect[2]) / 2) / dbu
        y = (pin["at"][1] + (rect[1] + rect[3]) / 2) / dbu
        if pin["layers"][0] != want["layer"] or abs(x - want["at"][0]) > 0.001 or abs(y - want["at"][1]) > 0.001:
            faults.append(f"pin order: {name} is at ({x:.3f}, {y:.3f}) on {pin['layers'][0]}, the pin order "
                          f"puts it at ({want['at'][0]:.3f}, {want['at'][1]:.3f}) on {want['layer']}")
    for name, want in pins.items():
        if name not in design["pins"]:
            faults.append(f"pin order: {name} is in the pin order but not in the layout")
        base = base_port(name)
        interface = "test" if base in ("clk", "rst_n", "test_mode") or base.startswith("scan_") else base.split("_")[0]
        if interface not in interfaces:
            faults.append(f"pin order: {name} belongs to no interface of the pin order")
            continue
        edge, begin, end, layers = interfaces[interface]
        if want["edge"] != edge or not begin - 0.001 <= want["along"] <= end + 0.001 or want["layer"] not in layers:
            faults.append(f"pin order: {name} lies outside the range of interface {interface}")
    return faults


def netlist_area(path, masters):
    area = 0.0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if match and match.group(1) in masters and masters[match.group(1)]["class"] != "BLOCK":
                width, height = masters[match.group(1)]["size"]
                area += width * height
    if area == 0.0:
        raise CheckError(f"{path}: no cells of the libraries found")
    return area


def check_scan(design, settings):
    """Traces every chain from scan_in[i] to scan_out[i] through SI pins and repair buffers."""
    faults = []
    components = design["components"]
    # spare flops (flow/spares.tcl) stand outside the chains, with their inputs tied
    spares = {name for name, component in components.items()
              if component["master"].startswith("SDFH") and SPARE_CELL.match(name)}
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")} - spares
    plain = [name for name, component in components.items()
             if re.match(r"DFF(HQN|LQN|HQ|LQ)x", component["master"])]
    resettable = [name for name, component in components.items() if component["master"].startswith("DFFASRHQN")]
    if plain:
        faults.append(f"scan: {len(plain)} flops were not swapped, such as {plain[0]}")
    if len(resettable) != settings["reset_sync_flops"]:
        faults.append(f"scan: {len(resettable)} flops stay outside the chains, "
                      f"not the {int(settings['reset_sync_flops'])} of the reset synchronizer")

    loads = {}
    drives = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_net[pin] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
                if pin in ("QN", "Y"):
                    drives[(instance, pin)] = net

    def next_flop(net, seen):
        """The flop whose SI the net reaches, directly or through buffers and inverters."""
        frontier = [net]
        for _ in range(8):
            found = []
            following = []
            for current in frontier:
                for instance, pin in loads.get(current, []):
                    if pin == "SI":
                        found.append(instance)
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", components[instance]["master"]):
                        out = drives.get((instance, "Y"))
                        if out and out not in seen:
                            seen.add(out)
                            following.append(out)
            if found:
                return found
            frontier = following
        return []

    chains = int(settings["scan_chains"])
    lengths = []
    stitched = set()
    for chain in range(chains):
        start = pin_net.get(f"scan_in[{chain}]")
        end = pin_net.get(f"scan_out[{chain}]")
        if start is None or end is None:
            faults.append(f"scan: chain {chain} has no net on scan_in or scan_out")
            continue
        net = start
        length = 0
        seen = set()
        while True:
            found = next_flop(net, seen)
            if len(found) > 1:
                faults.append(f"scan: chain {chain} branches at {net} into {found[:3]}")
                break
            if not found:
                break
            flop = found[0]
            if flop not in flops:
                faults.append(f"scan: chain {chain} enters {flop}, which is no scan flop")
                break
            if flop in stitched:
                faults.append(f"scan: {flop} sits in two chains or a loop")
                break
            stitched.add(flop)
            length += 1
            net = drives.get((flop, "QN"))
            if net is None:
                faults.append(f"scan: {flop} in chain {chain} drives nothing")
                break
        if not reaches_port(net, f"scan_out[{chain}]", design, components, drives, loads):
            faults.append(f"scan: chain {chain} does not end at scan_out[{chain}]")
        lengths.append(length)
    missing = flops - stitched
    if missing:
        faults.append(f"scan: {len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if lengths:
        print(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all; "
              f"{len(spares)} spare flops outside them")
        if max(lengths) - min(lengths) > settings["scan_balance"]:
            faults.append(f"scan: chains run from {min(lengths)} to {max(lengths)} flops, "
                          f"more than {int(settings['scan_balance'])} apart")
    return faults


def reaches_port(net, port, design, components, drives, loads):
    """Whether the net reaches the output port, directly or through buffers and inverters."""
    frontier = [net]
    for _ in range(8):
        following = []
        for current in frontier:
            if current is None:
                continue
            if ("PIN", port) in design["nets"].get(current, []):
                return True
            for instance, pin in loads.get(current, []):
                if pin == "A" and re.match(r"(BUF|INV|HB)", components[instance]["master"]):
                    following.append(drives.get((instance, "Y")))
        frontier = following
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="flow settings (Tcl): flow/settings.tcl, then a grade's overlay if any")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--pin-order", required=True, help="pin order file that the floorplan places the pins from")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and macros)")
    args = parser.parse_args()
    try:
        faults = check(args)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: the check could not run: {error}")
        return 2
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check: " + ("passed" if not faults else f"{len(faults)} faults"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
