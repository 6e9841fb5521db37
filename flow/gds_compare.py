#!/usr/bin/env python3
"""Compares two GDS files record by record, apart from the dates of the library and of each structure."""
import struct
import sys

# BGNLIB and BGNSTR hold the dates of writing
DATED = (0x01, 0x05)


def records(path):
    data = open(path, "rb").read()
    found = []
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"{path}: a record is cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        body = data[position + 4:position + length]
        found.append((kind, b"" if kind >> 8 in DATED else body))
        position += length
    if not found or found[-1][0] >> 8 != 0x04:
        raise SystemExit(f"{path}: no ENDLIB record")
    return found


first = records(sys.argv[1])
second = records(sys.argv[2])
if first != second:
    print(f"FAIL {sys.argv[1]} and {sys.argv[2]} differ ({len(first)} and {len(second)} records)")
    sys.exit(1)
print(f"PASS {sys.argv[1]} and {sys.argv[2]}: {len(first)} records, the same apart from dates")
