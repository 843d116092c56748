#!/usr/bin/env python3
"""Counts routed signal wires that pass over the SRAMs of a DEF, by layer.

Usage: sram_crossings.py DESIGN.def [MACRO]
"""
import re
import sys

SRAM_SIZE = (8.36, 33.6)

text = open(sys.argv[1]).read()
macro = sys.argv[2] if len(sys.argv) > 2 else "fakeregfile_128x64"
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# SRAM OUTLINES
boxes = []
for found in re.finditer(rf"-\s+(\S+)\s+{macro}\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
    x = int(found.group(2)) / units
    y = int(found.group(3)) / units
    width, height = SRAM_SIZE if found.group(4) in ("N", "S", "FN", "FS") else SRAM_SIZE[::-1]
    boxes.append((x, y, x + width, y + height))
if not boxes:
    sys.exit(f"sram_crossings: no instance of {macro} in {sys.argv[1]}")

# ROUTED SEGMENTS
segments = {}
nets = {}
section = text[text.index("\nNETS"):text.index("END NETS")]
for block in section.split(";\n"):
    head = re.match(r"\s*-\s+(\S+)", block)
    if not head:
        continue
    for part in re.split(r"(?=\b(?:ROUTED|NEW)\b)", block):
        layer = re.match(r"(?:ROUTED|NEW)\s+(\S+)", part)
        if not layer:
            continue
        points = []
        for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            x = points[-1][0] if x_text == "*" else float(x_text) / units
            y = points[-1][1] if y_text == "*" else float(y_text) / units
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            for left, bottom, right, top in boxes:
                if max(x0, x1) > left and min(x0, x1) < right and max(y0, y1) > bottom and min(y0, y1) < top:
                    name = layer.group(1)
                    segments[name] = segments.get(name, 0) + 1
                    nets.setdefault(name, set()).add(head.group(1))

print(f"sram_crossings: {len(boxes)} instances of {macro}")
for name in sorted(segments):
    print(f"sram_crossings: {name}: {segments[name]} segments of {len(nets[name])} nets over an SRAM")
