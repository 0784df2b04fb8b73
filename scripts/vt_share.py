#!/usr/bin/env python3
"""Counts the routed netlist's cells by threshold voltage and reports the utilization of the placed and final layouts."""

import argparse
import re
import sys

from lef_macros import read_lef_macros

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
KIT_CELL = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)$")
# physical cells that carry no logic: fill, decap and the well taps
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACROS = ("fakeram7_64x256", "fakeram7_64x28", "fakeregfile_64x64", "fakeregfile_128x64")


class CheckError(Exception):
    pass


def count_flavours(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:]
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macros = 0
    for cell, _name in CELL.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "endmodule", "module"):
            continue
        match = KIT_CELL.fullmatch(cell)
        if cell in MACROS:
            macros += 1
        elif not match:
            raise CheckError(f"{path}: cell {cell} is neither a kit cell nor a macro")
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            counts[FLAVOURS[match.group(2)]] += 1
    return counts, physical, macros


def utilization(path, masters):
    """Cell, tap and macro area over the rows' extent, read from a DEF."""
    dbu = None
    rows = []
    area = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = float(words[11]), float(words[12])
                site = words[2]
                rows.append((x, y, site, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-":
                master = words[2]
                if master not in masters or masters[master]["size"] is None:
                    raise CheckError(f"{path}: master {master} is in no LEF")
                if masters[master]["class"] == "BLOCK":
                    kind = "macros"
                elif master.startswith("TAPCELL"):
                    kind = "taps"
                elif PHYSICAL.match(master):
                    kind = "fill"
                else:
                    kind = "cells"
                width, height = masters[master]["size"]
                area[kind] += width * height
    if dbu is None or not rows:
        raise CheckError(f"{path}: no UNITS or no ROW statements")
    site_width = min(row[5] for row in rows if row[3] > 1) / dbu
    row_height = min(row[6] for row in rows if row[4] > 1) / dbu if any(row[4] > 1 for row in rows) else None
    x0 = min(row[0] for row in rows) / dbu
    y0 = min(row[1] for row in rows) / dbu
    x1 = max(row[0] / dbu + row[3] * site_width for row in rows)
    heights = sorted({row[1] for row in rows})
    pitch = (heights[1] - heights[0]) / dbu if len(heights) > 1 else row_height
    y1 = max(heights) / dbu + pitch
    core = (x1 - x0) * (y1 - y0)
    return area, core, (x1 - x0, y1 - y0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-slvt", type=float, default=0.28)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    try:
        counts, physical, macros = count_flavours(args.netlist)
        total = sum(counts.values())
        if not total:
            raise CheckError(f"{args.netlist}: no cells counted")
        masters = read_lef_macros(args.lef)
        layouts = {name: utilization(path, masters)
                   for name, path in (("placed", args.placed), ("final", args.final))}
    except (OSError, ValueError, IndexError, CheckError) as error:
        print(f"vt share: FAIL: {error}")
        return 1

    share = counts["SLVT"] / total
    lines.append(f"netlist {args.netlist}: {total} cells counted; {physical} fill, decap and tap cells and "
                 f"{macros} macros left out")
    lines.append("flavour  cells   share")
    for name, count in counts.items():
        lines.append(f"{name:7}  {count:6}  {100 * count / total:5.1f}%")
    lines.append("")
    # Utilization is one figure: standard cells, taps and macros over the core, fill and decap left out.
    lines.append("layout  core um2   cells um2  taps um2  macros um2  utilization")
    for name, (area, core, _) in layouts.items():
        used = area["cells"] + area["taps"] + area["macros"]
        lines.append(f"{name:6}  {core:8.0f}  {area['cells']:10.0f}  {area['taps']:8.0f}  {area['macros']:10.0f}  "
                     f"{100 * used / core:10.1f}%")
    verdict_ok = share <= args.max_slvt
    final_area, final_core, _ = layouts["final"]
    placed_area, placed_core, _ = layouts["placed"]
    summary = (f"SLVT {100 * share:.1f}% of {total} cells (limit {100 * args.max_slvt:.0f}%), utilization "
               f"(cells, taps and macros over the core) placed "
               f"{100 * (placed_area['cells'] + placed_area['taps'] + placed_area['macros']) / placed_core:.1f}% and final "
               f"{100 * (final_area['cells'] + final_area['taps'] + final_area['macros']) / final_core:.1f}%")
    lines.append("")
    lines.append(("vt share: PASS: " if verdict_ok else "vt share: FAIL: ") + summary)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:-1]))
    print(lines[-1])
    return 0 if verdict_ok else 1


if __name__ == "__main__":
    sys.exit(main())
