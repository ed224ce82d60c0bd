#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its library and structure headers set to zero.

Each GDS write stamps the time into every BGNLIB and BGNSTR record, so two writes of the same layout differ in
those bytes alone. Usage: gds_undated_hash.py FILE...
"""
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def undated_hash(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_undated_hash: {path}: record header cut off at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_undated_hash: {path}: record of length {length} at byte {offset}")
        body = data[offset:offset + length]
        if record in DATED_RECORDS:
            body = body[:4] + bytes(length - 4)
            dated += 1
        digest.update(body)
        offset += length
        if record == 0x0400:
            break
    else:
        sys.exit(f"gds_undated_hash: {path}: no ENDLIB record")
    return digest.hexdigest(), hashlib.sha256(data).hexdigest(), dated


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    for path in sys.argv[1:]:
        undated, whole, dated = undated_hash(path)
        print(f"{undated[:16]} undated, {whole[:16]} as written, {dated} dated records: {path}")


if __name__ == "__main__":
    main()
