#!/usr/bin/env python3
"""Compare two GDS files record by record with the library and structure time stamps left out."""
import hashlib
import sys

# BGNLIB and BGNSTR carry two time stamps of six 2-byte values each
STAMPED = {0x01, 0x05}


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    at = 0
    while at < len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4 or at + length > len(data):
            sys.exit(f"{path}: bad record at byte {at}")
        record = data[at:at + length]
        if record[2] in STAMPED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        at += length
        if record[2] == 0x04:
            return sha.hexdigest()
    sys.exit(f"{path}: no ENDLIB record")


if len(sys.argv) != 3:
    sys.exit("usage: compare_gds.py A.gds B.gds")
first, second = (digest(path) for path in sys.argv[1:])
same = first == second
print(f"compare_gds: {sys.argv[1]} and {sys.argv[2]} {'are equal' if same else 'differ'} without time stamps")
sys.exit(0 if same else 1)
