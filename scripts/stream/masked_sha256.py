#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the dates of its library and structure records set to zero."""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def masked_digest(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset} runs past the file")
        record = data[offset:offset + length]
        if kind in DATED:
            if length != 28:
                raise ValueError(f"{path}: dated record of length {length} at byte {offset}")
            record = record[:4] + bytes(24)
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    if records == 0 or kind != 0x0400:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: masked_sha256.py STREAM...")
    for path in sys.argv[1:]:
        print(f"{masked_digest(path)}  {path}")


if __name__ == "__main__":
    main()
