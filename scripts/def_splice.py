#!/usr/bin/env python3
"""Takes the named nets, connections and wiring, from one DEF into another of the same design.

For a metal-only change: every net listed in --nets is copied whole from --routed into --base (replaced, or added
when --base lacks it), and all else of --base is kept as it is, byte for byte. It stops when a listed net is
missing from --routed, or when the two files differ in their cells.
"""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def split_section(text, section, path):
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}\n", text, re.S | re.M)
    if not match:
        raise SpliceError(f"{path}: no {section} section")
    return match


def statements(body, path):
    """Net or component statements of a section body, in order, as (name, text)."""
    entries = []
    current = None
    for line in body.splitlines(keepends=True):
        if current is None:
            found = re.match(r"\s*-\s+(\S+)", line)
            if not found:
                raise SpliceError(f"{path}: a statement starts with: {line.strip()[:60]}")
            current = [found.group(1), line]
        else:
            current[1] += line
        if line.rstrip().endswith(";"):
            entries.append((plain(current[0]), current[1]))
            current = None
    if current is not None:
        raise SpliceError(f"{path}: the section ends inside a statement")
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the DEF to change")
    parser.add_argument("--routed", required=True, help="the DEF that holds the new nets")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.base) as handle:
            base = handle.read()
        with open(args.routed) as handle:
            routed = handle.read()
        with open(args.nets) as handle:
            wanted = [plain(line.strip()) for line in handle if line.strip()]
        if not wanted:
            raise SpliceError(f"{args.nets}: no nets")
        base_cells = [name for name, _ in statements(split_section(base, "COMPONENTS", args.base).group(2), args.base)]
        routed_cells = [name for name, _ in statements(split_section(routed, "COMPONENTS", args.routed).group(2),
                                                       args.routed)]
        if sorted(base_cells) != sorted(routed_cells):
            raise SpliceError("the two layouts differ in their cells")
        routed_nets = dict(statements(split_section(routed, "NETS", args.routed).group(2), args.routed))
        missing = [name for name in wanted if name not in routed_nets]
        if missing:
            raise SpliceError(f"{args.routed} lacks the nets {', '.join(missing[:5])}")
        section = split_section(base, "NETS", args.base)
        entries = statements(section.group(2), args.base)
        names = {name for name, _ in entries}
        replaced = 0
        body = []
        for name, text in entries:
            if name in wanted:
                body.append(routed_nets[name])
                replaced += 1
            else:
                body.append(text)
        added = [name for name in wanted if name not in names]
        body.extend(routed_nets[name] for name in added)
        count = len(entries) + len(added)
        spliced = (base[:section.start()] + f"NETS {count} ;\n" + "".join(body) + "END NETS\n" + base[section.end():])
    except (OSError, SpliceError) as error:
        print(f"def splice: FAIL: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(spliced)
    print(f"def splice: {replaced} nets replaced and {len(added)} added from {args.routed}; {count} nets in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
