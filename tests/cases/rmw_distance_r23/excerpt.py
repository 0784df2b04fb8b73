#!/usr/bin/env python3
"""Writes layout.def of this case from a layout DEF: its header, die, the count banks' macros and their
read-modify-write registers, placed as in the layout. Run with the released compact layout of run r23
(final DEF sha256 b7351403...):  excerpt.py build/armavir_rte_compact/final/final.def > layout.def"""

import re
import sys

KEEP = re.compile(r"^\s+- u_completion\.g_bank\\\[\d+\\\]\.u_bank\."
                  r"(a[0-9]_\S+ (SDFH|DFF)|u_regfile\.\S+ fakeregfile)")
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")

lines = open(sys.argv[1]).read().splitlines()
kept = []
section = None
for line in lines:
    words = line.split()
    if words and words[0] == "COMPONENTS":
        section = "COMPONENTS"
        continue
    if words[:2] == ["END", "COMPONENTS"]:
        break
    if section is None and words and words[0] in HEADER:
        print(line)
    elif section and KEEP.match(line):
        kept.append(line)
print(f"COMPONENTS {len(kept)} ;")
print("\n".join(kept))
print("END COMPONENTS")
print("END DESIGN")
