#!/usr/bin/env python3
"""Distance of each count bank's read-modify-write registers from the bank's pin edge.

The read-modify-write stage of a count bank (doc/spec.rst, Known risks) is the bank module's A3, A4 and A5
registers with their forwarding (the instances a3_*, a4_* and a5_* under the bank module that holds the macro;
flow/settings.tcl, count_guide_registers). For each bank the report counts the registers whose centre lies more
than the limit from the macro's pin edge, and gives the worst distance. The distance is Manhattan, from the
register's centre to the nearest point of the pin edge (the macro's west or east side, whichever holds its
signal pins, from its bottom to its top). It fails when a layout holds no count bank or a bank no such
register, a bank's pin side can't be told, or more registers lie beyond the limit than --allow lets pass.
"""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, box_of, pin_edge, read_def, read_lefs, read_settings  # noqa: E402

REGISTER = re.compile(r"^(SDFH|SDFL|DFF|ASYNC_DFF)")


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF (placed or routed)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the cells' sizes")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="flow/settings.tcl, then a configuration's overlay if any")
    parser.add_argument("--limit", type=float, default=12.0, help="distance from the pin edge, um (12)")
    parser.add_argument("--allow", type=int, default=0,
                        help="registers beyond the limit that may stand, over all banks (0)")
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()

    lines = []
    try:
        settings = read_settings(args.settings)
        scope = settings["count_bank_scope"]
        levels = int(settings["count_guide_levels"])
        pattern = settings["count_guide_registers"]
        pattern = " ".join(pattern) if isinstance(pattern, list) else str(pattern)
        masters = read_lefs(args.lef)
        design = read_def(args.def_path)
        dbu = design["dbu"]
        banks = {}
        for name, component in design["components"].items():
            plain = unescape(name)
            master = masters.get(component["master"])
            if not plain.startswith(scope + ".") or not master or master["class"] != "BLOCK":
                continue
            prefix = ".".join(plain.split(".")[:-levels]) + "."
            side = pin_edge(component, masters)
            if side is None:
                raise CheckError(f"{plain}: the pin side of {component['master']} can't be told")
            x0, y0, x1, y1 = box_of(component, masters, dbu)
            banks[prefix] = {"macro": plain, "edge": x0 if side == "west" else x1, "side": side,
                             "bottom": y0, "top": y1, "distances": []}
        if not banks:
            raise CheckError(f"{args.def_path}: no count bank under {scope}")
        for name, component in design["components"].items():
            plain = unescape(name)
            if not REGISTER.match(component["master"]):
                continue
            for prefix, bank in banks.items():
                if plain.startswith(prefix) and fnmatch.fnmatchcase(plain[len(prefix):], pattern):
                    if component["at"] is None:
                        raise CheckError(f"{plain} is not placed")
                    x0, y0, x1, y1 = box_of(component, masters, dbu)
                    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                    dy = max(bank["bottom"] - cy, 0.0, cy - bank["top"])
                    bank["distances"].append((abs(cx - bank["edge"]) + dy, plain))
                    break
        beyond_total = 0
        lines.append(f"layout {args.def_path}")
        lines.append(f"registers {pattern} of each count bank, limit {args.limit:.1f} um from the pin edge (Manhattan)")
        lines.append(f"{'bank':<28} {'side':<5} {'edge x':>8} {'registers':>9} {'beyond':>6} {'worst um':>8}  worst register")
        for prefix in sorted(banks, key=lambda key: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", key)]):
            bank = banks[prefix]
            if not bank["distances"]:
                raise CheckError(f"{prefix}: no register matches {pattern}")
            beyond = sum(1 for distance, _ in bank["distances"] if distance > args.limit)
            worst, worst_name = max(bank["distances"])
            beyond_total += beyond
            lines.append(f"{prefix[:-1]:<28} {bank['side']:<5} {bank['edge']:>8.2f} {len(bank['distances']):>9} "
                         f"{beyond:>6} {worst:>8.1f}  {worst_name[len(prefix):]}")
        for prefix, bank in banks.items():
            for distance, name in sorted(bank["distances"], reverse=True):
                if distance > args.limit:
                    lines.append(f"beyond: {name} {distance:.1f} um")
        total = sum(len(bank["distances"]) for bank in banks.values())
        lines.append(f"registers beyond {args.limit:.1f} um: {beyond_total} of {total} (allowed {args.allow})")
        status = "PASS" if beyond_total <= args.allow else "FAIL"
        lines.append(f"read-modify-write distance: {status}")
    except (CheckError, KeyError, OSError, ValueError) as error:
        lines.append(f"fault: {error}")
        lines.append("read-modify-write distance: FAIL: the report could not be made")
        status = "FAIL"
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
