#!/usr/bin/env python3
"""Copies a layout netlist with the scan outputs made inner wires, for eqcheck against a reference without them."""

import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        sys.exit(f"{source}: none of {ports} is a port")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text)
        if count != 1:
            sys.exit(f"{source}: no single declaration of output {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
