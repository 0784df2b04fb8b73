#!/usr/bin/env python3
"""Members of the count banks' guide regions at each stage of a layout: how many instances each guide's group
holds, how many of them are the bank's read-modify-write registers, and how many stand inside the region.

A report, not a check. Give the stages' DEFs in flow order; a DEF without a GROUPS section has no member.
"""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box_of, def_statements, read_def, read_lefs, read_settings  # noqa: E402

REGISTER = re.compile(r"^(SDFH|SDFL|DFF|ASYNC_DFF)")


def read_groups(path):
    """Group name to (region, members) from a DEF's GROUPS section."""
    groups = {}
    body = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["GROUPS"]:
                inside = True
            elif words[:2] == ["END", "GROUPS"]:
                break
            elif inside:
                body.append(line)
    for tokens in def_statements(body):
        if not tokens or tokens[0] != "-":
            continue
        region = tokens[tokens.index("REGION") + 1] if "REGION" in tokens else None
        end = tokens.index("+") if "+" in tokens else len(tokens)
        groups[tokens[1]] = (region, [name.replace("\\", "") for name in tokens[2:end]])
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_paths", nargs="+", required=True, help="stage DEFs, in flow order")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--bank", default="0", help="count bank index, or all")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pattern = settings["count_guide_registers"]
    pattern = " ".join(pattern) if isinstance(pattern, list) else str(pattern)
    masters = read_lefs(args.lef)
    print(f"{'stage':<12} {'guide':<8} {'members':>7} {'loop regs':>9} {'inside':>6} {'outside':>7} "
          f"{'unplaced':>8} {'worst um':>8} {'loop regs in design':>19}")
    for path in args.def_paths:
        stage = os.path.basename(path).rsplit(".", 1)[0]
        design = read_def(path)
        groups = read_groups(path)
        dbu = design["dbu"]
        components = {name.replace("\\", ""): component for name, component in design["components"].items()}
        for name, boxes in sorted(design["regions"].items()):
            match = re.search(r"g_bank_(\d+)_", name)
            if not match or (args.bank != "all" and match.group(1) != args.bank):
                continue
            bank = match.group(1)
            prefix = f"{settings['count_bank_scope']}.g_bank[{bank}].u_bank."
            loop = [plain for plain, component in components.items() if plain.startswith(prefix)
                    and fnmatch.fnmatchcase(plain[len(prefix):], pattern) and REGISTER.match(component["master"])]
            members = groups.get(name, (None, []))[1]
            x0, y0, x1, y1 = [value / dbu for value in boxes[0]]
            inside = 0
            unplaced = 0
            worst = 0.0
            for member in members:
                component = components.get(member)
                if component is None or component["at"] is None or component["status"] not in ("PLACED", "FIXED"):
                    unplaced += 1
                    continue
                left, bottom, right, top = box_of(component, masters, dbu)
                cx, cy = (left + right) / 2, (bottom + top) / 2
                distance = max(x0 - cx, 0, cx - x1) + max(y0 - cy, 0, cy - y1)
                if distance == 0:
                    inside += 1
                worst = max(worst, distance)
            loop_members = sum(1 for member in members if member in set(loop))
            print(f"{stage:<12} {'bank ' + bank:<8} {len(members):>7} {loop_members:>9} {inside:>6} "
                  f"{len(members) - inside - unplaced:>7} {unplaced:>8} {worst:>8.1f} {len(loop):>19}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
