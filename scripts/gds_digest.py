#!/usr/bin/env python3
"""Digest of a GDS file with the dates of its library and structures left out."""

import hashlib
import struct
import sys

# Record types whose body is only the creation and modification dates
DATED = (0x01, 0x05)


def digest(path):
    data = open(path, "rb").read()
    total = hashlib.sha256()
    if data[2:4] != b"\x00\x02":
        raise SystemExit(f"FAIL gds digest: {path} does not begin with a GDS header")
    index = 0
    kind = None
    while index < len(data):
        length, kind = struct.unpack(">HB", data[index:index + 3])
        if length < 4:
            raise SystemExit(f"FAIL gds digest: {path}: bad record at byte {index}")
        record = data[index:index + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        total.update(record)
        index += length
    if kind != 0x04:
        raise SystemExit(f"FAIL gds digest: {path} does not end its library")
    return total.hexdigest()[:16]


for name in sys.argv[1:]:
    print(digest(name), name)
