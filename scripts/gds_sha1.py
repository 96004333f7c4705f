#!/usr/bin/env python3
"""sha1 of GDS files with the write dates of the library and cell headers zeroed"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def content_sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"{path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: record of {length} bytes at byte {position}")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        position += length
        if kind == 0x0400:
            break
    if records == 0 or kind != 0x0400:
        raise SystemExit(f"{path}: no ENDLIB record")
    return digest.hexdigest()


for name in sys.argv[1:]:
    print(f"{content_sha1(name)}  {name} (dates zeroed)")
