#!/usr/bin/env python3
"""Copies a GDSII stream with the first coordinate of its first XY record moved by one database unit."""
import struct
import sys

source, target = sys.argv[1], sys.argv[2]
data = bytearray(open(source, "rb").read())
offset = 0
while offset < len(data):
    length, kind = struct.unpack(">HH", data[offset:offset + 4])
    if kind == 0x1003:  # XY
        (x,) = struct.unpack(">i", data[offset + 4:offset + 8])
        data[offset + 4:offset + 8] = struct.pack(">i", x + 1)
        break
    offset += length
else:
    sys.exit(f"{source}: no XY record")
open(target, "wb").write(data)
