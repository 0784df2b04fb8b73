#!/usr/bin/env python3
"""Spare cells of a layout: counts by kind, cluster places, and the largest distance from a register to a usable cluster.

Spares are the cells that flow/spares.tcl names spare_cNN_<kind>[_k], with the tie cells spare_cNN_tiehi and
spare_cNN_tielo. A spare is free when each of its inputs is on a tie net of its own cluster (the flop's clock
on any net) and its output drives nothing. A cluster is usable when it has a free flop and a free gate of each
kind that flow/settings.tcl lists. The distance is Manhattan, from a register's centre to a cluster's centre
(the centre of its cells' bounding box). It fails when the layout holds no spares, a spare is not of its
listed master or not fixed, a register lies farther than spare_reach from every usable cluster, a cluster stands
in a keep-out box measured from the context table (spare_keepouts_context), or, where the settings give
spare_share, the spares' share of the placed cells lies outside it.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, box_of, read_def, read_lefs  # noqa: E402

SPARE = re.compile(r"^(spare_c\d+)_([a-z0-9]+?)(?:_(\d+))?$")
REGISTER = re.compile(r"^(SDFH|SDFL|DFF|ASYNC_DFF|DHLx|DLLx)")
OUTPUTS = ("Y", "QN", "Q", "H", "L", "CON", "SN")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_spare_settings(paths):
    """The spare kinds with their masters and counts, the flop, the tie masters and spare_reach from the settings:
    the shared file, then a grade's overlay, whose lines take the place of the shared ones."""
    texts = []
    for path in paths:
        with open(path) as handle:
            texts.append((path, handle.read()))
    where = " ".join(paths)

    def last(pattern):
        found = None
        for _, text in texts:
            found = list(re.finditer(pattern, text, re.M))[-1:] or found
        return found[0] if found else None

    lists = {}
    for key in ("spare_kinds", "spare_masters", "spare_counts"):
        found = last(rf"^set {key} \{{([^{{}}]*)\}}")
        if not found:
            raise CheckError(f"{where}: no {key} list")
        lists[key] = found.group(1).split()
    if not len(lists["spare_kinds"]) == len(lists["spare_masters"]) == len(lists["spare_counts"]):
        raise CheckError(f"{where}: spare_kinds, spare_masters and spare_counts differ in length")
    kinds = {kind: {"master": master, "count": int(count)}
             for kind, master, count in zip(lists["spare_kinds"], lists["spare_masters"], lists["spare_counts"])}
    values = {}
    for key in ("spare_flop", "spare_tie_high", "spare_tie_low", "spare_reach"):
        found = last(rf"^set {key} (\S+)")
        if not found:
            raise CheckError(f"{where}: no {key}")
        values[key] = found.group(1)
    for key in ("spare_keepouts_context", "spare_share"):
        found = last(rf"^set {key} \{{([^{{}}]*)\}}")
        values[key] = [float(value) for value in found.group(1).split()] if found else []
    if len(values["spare_keepouts_context"]) % 4 or len(values["spare_share"]) not in (0, 2):
        raise CheckError(f"{where}: spare_keepouts_context needs four numbers a box, spare_share two")
    return kinds, values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF (placed or routed)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the cells' sizes")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="flow/settings.tcl, then a grade's overlay (flow/settings_GRADE.tcl) if any")
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        kinds, values = read_spare_settings(args.settings)
        masters = read_lefs(args.lef)
        design = read_def(args.def_path)
    except (OSError, ValueError, CheckError) as error:
        print(f"spare report: FAIL: {error}")
        return 1
    dbu = design["dbu"]
    components = design["components"]
    reach = float(values["spare_reach"])
    flop_kind = next((kind for kind, entry in kinds.items() if entry["master"] == values["spare_flop"]), None)
    if flop_kind is None:
        faults.append(f"the spare flop {values['spare_flop']} is not in spare_cells")
    gate_kinds = [kind for kind in kinds if kind != flop_kind]
    expected_master = {kind: entry["master"] for kind, entry in kinds.items()}
    expected_master["tiehi"] = values["spare_tie_high"]
    expected_master["tielo"] = values["spare_tie_low"]

    pins_of = {}
    by_instance = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of.setdefault(net, []).append((instance, pin))
            if instance.startswith("spare_c"):
                by_instance.setdefault(instance, []).append((pin, net))

    clusters = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster, kind = match.group(1), match.group(2)
        if kind not in expected_master:
            faults.append(f"{name}: unknown spare kind {kind}")
            continue
        if component["master"] != expected_master[kind]:
            faults.append(f"{name} is {component['master']}, not {expected_master[kind]}")
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status'] or 'unplaced'}, not fixed")
        if component["at"] is None or component["master"] not in masters:
            faults.append(f"{name} has no place or no LEF master")
            continue
        box = box_of(component, masters, dbu)
        free = True
        ties = (f"{cluster}_hi", f"{cluster}_lo")
        for pin, net in by_instance.get(name, []):
            if pin in OUTPUTS:
                others = [entry for entry in pins_of[net] if entry != (name, pin)]
                if kind not in ("tiehi", "tielo") and others:
                    free = False
            elif pin == "CLK":
                continue
            elif net not in ties:
                free = False
        clusters.setdefault(cluster, []).append({"name": name, "kind": kind, "box": box, "free": free})

    if not clusters:
        print("spare report: FAIL: no spare cells found (instances named spare_cNN_*)")
        return 1

    counts = {kind: [0, 0] for kind in expected_master}
    places = {}
    usable = []
    for cluster, cells in sorted(clusters.items()):
        x0 = min(cell["box"][0] for cell in cells)
        y0 = min(cell["box"][1] for cell in cells)
        x1 = max(cell["box"][2] for cell in cells)
        y1 = max(cell["box"][3] for cell in cells)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        places[cluster] = (centre, sum(1 for cell in cells if cell["free"]), len(cells))
        for cell in cells:
            counts[cell["kind"]][0] += 1
            counts[cell["kind"]][1] += cell["free"]
        free_kinds = {cell["kind"] for cell in cells if cell["free"]}
        if flop_kind in free_kinds and all(kind in free_kinds for kind in gate_kinds):
            usable.append((cluster, centre))

    registers = []
    for name, component in components.items():
        if SPARE.match(name) or not REGISTER.match(component["master"]) or component["at"] is None:
            continue
        if component["master"] not in masters:
            faults.append(f"{name}: no LEF master {component['master']}")
            continue
        x0, y0, x1, y1 = box_of(component, masters, dbu)
        registers.append((name, ((x0 + x1) / 2, (y0 + y1) / 2)))
    if not registers:
        faults.append("no registers found")

    worst = (0.0, None, None)
    for name, (x, y) in registers:
        best = None
        for cluster, (cx, cy) in usable:
            distance = abs(cx - x) + abs(cy - y)
            if best is None or distance < best[0]:
                best = (distance, cluster)
        if best is None:
            worst = (float("inf"), name, None)
            break
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])

    keepouts = []
    if values["spare_keepouts_context"]:
        tables = [component for component in components.values()
                  if component["master"] == "fakeram7_64x256" and component["at"] is not None]
        if len(tables) != 1:
            faults.append(f"keep-outs follow the context table, and the layout holds {len(tables)} placed")
        else:
            x0, y0, x1, y1 = box_of(tables[0], masters, dbu)
            edge = x1 if tables[0]["orient"] in ("FN", "S") else x0
            numbers = values["spare_keepouts_context"]
            for index in range(0, len(numbers), 4):
                keepouts.append((edge + numbers[index], y0 + numbers[index + 1],
                                 edge + numbers[index + 2], y1 + numbers[index + 3]))
    for cluster, cells in sorted(clusters.items()):
        for box in keepouts:
            if any(cell["box"][0] < box[2] and box[0] < cell["box"][2] and cell["box"][1] < box[3] and
                   box[1] < cell["box"][3] for cell in cells):
                faults.append(f"{cluster} stands in the keep-out ({box[0]:.2f}, {box[1]:.2f}) to "
                              f"({box[2]:.2f}, {box[3]:.2f}) beside the context table")

    total = sum(entry[0] for entry in counts.values())
    placed = sum(1 for component in components.values()
                 if component["at"] is not None and component["master"] in masters
                 and masters[component["master"]]["class"] == "CORE" and not PHYSICAL.match(component["master"]))
    share = 100.0 * total / placed if placed else 0.0
    if values["spare_share"]:
        low, high = values["spare_share"]
        if not low <= share <= high:
            faults.append(f"spares are {share:.2f}% of {placed} placed cells, outside {low:g} to {high:g}%")
    lines.append(f"layout: {args.def_path}")
    lines.append(f"spare cells: {total} in {len(clusters)} clusters, {sum(entry[1] for entry in counts.values())} free; "
                 f"{len(usable)} clusters usable (a free flop and a free gate of each kind)")
    lines.append(f"placed cells: {placed}, of which spares {share:.2f}%")
    lines.append("")
    lines.append(f"{'kind':<8} {'master':<24} {'cells':>6} {'free':>6}")
    for kind, (count, free) in counts.items():
        lines.append(f"{kind:<8} {expected_master[kind]:<24} {count:>6} {free:>6}")
    lines.append("")
    lines.append(f"{'cluster':<10} {'x (um)':>8} {'y (um)':>8} {'free':>5} {'cells':>6}")
    for cluster, ((cx, cy), free, size) in places.items():
        lines.append(f"{cluster:<10} {cx:>8.2f} {cy:>8.2f} {free:>5} {size:>6}")
    lines.append("")
    if worst[1] is None:
        lines.append("registers: none")
    elif worst[2] is None:
        lines.append(f"registers: {len(registers)}; {worst[1]} has no usable cluster")
        faults.append("no usable cluster")
    else:
        lines.append(f"registers: {len(registers)}; largest distance to a usable cluster {worst[0]:.2f} um "
                     f"({worst[1]} to {worst[2]}), limit {reach:.2f} um")
        if worst[0] > reach:
            faults.append(f"{worst[1]} lies {worst[0]:.2f} um from the nearest usable cluster, over {reach:.2f} um")

    for fault in faults:
        lines.append(f"fault: {fault}")
    verdict = (f"spare report: FAIL: {len(faults)} faults" if faults else
               f"spare report: PASS: {total} spare cells, every register within {worst[0]:.2f} um of a usable cluster")
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
